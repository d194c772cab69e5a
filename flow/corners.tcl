# slow and fast views in one session, for the stages from the clock tree on,
# with the functional and shift constraints as two modes, so that repair sees all four scenes
proc read_corner_libraries {} {
    global tech_lef cell_lef kit_platform kit macro_masters timing_corners corner_libraries
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $macro_masters {
        read_lef [lindex [glob -nocomplain $kit_platform/lef/$master.lef $kit/sg13g2_sram/lef/$master.lef] 0]
    }
    set corner_libraries {}
    dict for {corner names} $timing_corners {
        lassign $names cell_corner macro_corner
        set files [list $kit_platform/lib/sg13g2_stdcell_$cell_corner.lib]
        foreach master $macro_masters {
            lappend files [lindex [glob -nocomplain \
                $kit_platform/lib/${master}_$macro_corner.lib $kit/sg13g2_sram/lib/${master}_$macro_corner.lib] 0]
        }
        foreach file $files {
            read_liberty $file
        }
        dict set corner_libraries $corner $files
    }
}

proc read_mode_setup {} {
    global timing_modes corner_libraries timing_scenes kit_platform dont_use
    foreach {mode file} $timing_modes {
        with_output_to_variable messages { read_sdc -mode $mode $file }
        puts -nonewline $messages
        set missing [lsearch -all -inline -regexp [split $messages \n] {not found}]
        if {[llength $missing]} {
            error "constraints: [llength $missing] objects not found in $file, first: [lindex $missing 0]"
        }
        dict for {corner files} $corner_libraries {
            if {"${mode}_$corner" in $timing_scenes} continue
            set parasitics [expr {[info exists ::scene_parasitics] ? [list -spef [dict get $::scene_parasitics $corner]] : {}}]
            define_scene ${mode}_$corner -mode $mode -liberty $files {*}$parasitics
            lappend timing_scenes ${mode}_$corner
        }
    }
    set_mode [lindex $timing_modes 0]
    source $kit_platform/setRC.tcl
    kit_cuts
    set_dont_use $dont_use
}

proc propagate_clocks {} {
    global timing_modes
    foreach {mode file} $timing_modes {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode [lindex $timing_modes 0]
}

proc open_corner_stage {name {tree_built 1}} {
    global layout_dir thread_count timing_scenes
    set_thread_count $thread_count
    set timing_scenes {}
    read_corner_libraries
    read_db $layout_dir/$name.odb
    set ::clock_tree_built $tree_built
    read_mode_setup
    if {$tree_built} {
        propagate_clocks
    }
    set_routing_layers -signal $::signal_layers
}

# worst slack of each corner, setup and hold, with the read and write-back path of every history bank
proc report_stage_timing {stage} {
    global layout_dir bank_master
    set report [open $layout_dir/${stage}_timing.txt w]
    foreach name $::timing_scenes {
        set setup [worst_slack -max -scene $name]
        set hold [worst_slack -min -scene $name]
        set line "timing: $name setup [format %.3f $setup] ns, tns [format %.3f [total_negative_slack -max -scene $name]] ns, hold [format %.3f $hold] ns, tns [format %.3f [total_negative_slack -min -scene $name]] ns"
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
