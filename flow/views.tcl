source flow/common.tcl
source flow/corners.tcl

set part $::env(VIEW_PART)
set name $::env(VIEW_NAME)
set views_dir $layout_dir/views
file mkdir $views_dir

# one mode and one corner a session, so that the database opens with exactly one scene.
# with several corners loaded, a timing view can take another corner's clock-to-output.
if {$part eq "design"} {
    set corner slow
    set sdc_file constraints/${top}_$name.sdc
} else {
    set corner $name

    # the functional constraints without the inputs' driving cell, which would count into every arc of the timing view
    set source [open constraints/${top}_func.sdc]
    set lines [split [read $source] \n]
    close $source
    set sdc_file $views_dir/${top}_func_undriven.sdc
    set copy [open $sdc_file w]
    puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
    close $copy
}
if {![dict exists $view_corners $corner]} {
    error "views: no corner $corner in view_corners"
}
set timing_corners [dict create $corner [dict get $view_corners $corner]]
set timing_modes [list [expr {$part eq "design" ? $name : "func"}] $sdc_file]

open_corner_stage eco

# constraints by mode, with the abstract and the netlist; else parasitics and the timing view of one corner
if {$part eq "design"} {
    write_sdc -map_hpins $views_dir/${top}_$name.sdc
    if {$name eq "func"} {
        write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
        write_verilog $views_dir/$top.v
    }
    puts "views: constraints of $name written to $views_dir"
} else {
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $views_dir/${top}_$corner.spef
    read_spef $views_dir/${top}_$corner.spef
    write_timing_model -library_name ${top}_$corner $views_dir/${top}_$corner.lib
    puts "views: $corner parasitics and timing view written to $views_dir"
}
