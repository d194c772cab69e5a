# slow and fast views in one session, for the stages from the clock tree on
# hold is repaired at both corners, and setup is judged at the slow one
proc read_corner_libraries {} {
    global tech_lef cell_lef kit_platform kit macro_masters timing_corners
    define_corners {*}[dict keys $timing_corners]
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $macro_masters {
        read_lef [lindex [glob -nocomplain $kit_platform/lef/$master.lef $kit/sg13g2_sram/lef/$master.lef] 0]
    }
    dict for {corner names} $timing_corners {
        lassign $names cell_corner macro_corner
        read_liberty -corner $corner $kit_platform/lib/sg13g2_stdcell_$cell_corner.lib
        foreach master $macro_masters {
            read_liberty -corner $corner [lindex [glob -nocomplain \
                $kit_platform/lib/${master}_$macro_corner.lib $kit/sg13g2_sram/lib/${master}_$macro_corner.lib] 0]
        }
    }
}

proc open_corner_stage {name {tree_built 1}} {
    global layout_dir thread_count
    set_thread_count $thread_count
    read_corner_libraries
    read_db $layout_dir/$name.odb
    set ::clock_tree_built $tree_built
    read_timing_setup
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_routing_layers -signal $::signal_layers
}

# worst slack of each corner, setup and hold, with the read and write-back path of every history bank
proc report_stage_timing {stage} {
    global layout_dir bank_master
    set report [open $layout_dir/${stage}_timing.txt w]
    foreach corner [sta::corners] {
        set name [$corner name]
        set setup [worst_slack -max -corner $name]
        set hold [worst_slack -min -corner $name]
        set line "timing: $name setup [format %.3f $setup] ns, tns [format %.3f [total_negative_slack -max -corner $name]] ns, hold [format %.3f $hold] ns, tns [format %.3f [total_negative_slack -min -corner $name]] ns"
        puts $line
        puts $report $line
    }
    foreach bank [get_cells -filter "ref_name == $bank_master" *] {
        set dout [get_pins -of_objects $bank -filter "direction == output"]
        set din [lmap pin [get_pins -of_objects $bank -filter "direction == input"] {
            if {![string match A_DIN* [get_property $pin lib_pin_name]]} continue
            set pin
        }]
        set slack [get_property [lindex [find_timing_paths -through $dout -to $din] 0] slack]
        set line "bank: [get_full_name $bank] A_DOUT to A_DIN slack [format %.3f $slack] ns"
        puts $line
        puts $report $line
    }
    with_output_to_variable paths { report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 }
    puts $report \n$paths
    with_output_to_variable paths { report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 }
    puts $report \n$paths
    close $report
}

# markers of the router's own checker, counted from its report
proc router_violations {report_file} {
    detailed_route -check_only -output_drc $report_file -verbose 0
    if {![file exists $report_file]} {
        error "detailed route: the checker wrote no report to $report_file"
    }
    set report [open $report_file]
    set count [regexp -all -line {^violation type:} [read $report]]
    close $report
    return $count
}
