source flow/common.tcl
source flow/corners.tcl

set part $::env(VIEW_PART)
set views_dir $layout_dir/views
file mkdir $views_dir

# constraints by mode at the slow corner, with the abstract and the netlist
if {$part eq "design"} {
    set mode $::env(VIEW_NAME)
    set timing_corners [dict create slow [dict get $view_corners slow]]
    set sdc_file constraints/${top}_$mode.sdc
    open_corner_stage eco
    write_sdc -map_hpins $views_dir/${top}_$mode.sdc
    if {$mode eq "func"} {
        write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
        write_verilog $views_dir/$top.v
    }
    puts "views: constraints of $mode written to $views_dir"
} else {
    # one corner a session, because with several loaded a view can take another corner's clock-to-output
    set corner $::env(VIEW_NAME)
    set timing_corners [dict create $corner [dict get $view_corners $corner]]

    # the functional constraints without the inputs' driving cell, which would count into every arc of the timing view
    set source [open $sdc_file]
    set lines [split [read $source] \n]
    close $source
    set sdc_file $views_dir/${top}_func_undriven.sdc
    set copy [open $sdc_file w]
    puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
    close $copy

    open_corner_stage eco
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $views_dir/${top}_$corner.spef
    read_spef $views_dir/${top}_$corner.spef
    write_timing_model -library_name ${top}_$corner $views_dir/${top}_$corner.lib
    puts "views: $corner parasitics and timing view written to $views_dir"
}
