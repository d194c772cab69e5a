# brx's settings, or a derivative's, which start from them
source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]

proc read_libraries {} {
    global tech_lef cell_lef cell_lib macro_lefs macro_libs
    read_lef $tech_lef
    read_lef $cell_lef
    read_liberty $cell_lib
    foreach lef $macro_lefs lib $macro_libs {
        read_lef $lef
        read_liberty $lib
    }
}

# a constraint whose object is missing is an error, not a warning
proc read_timing_setup {} {
    global sdc_file kit_platform dont_use
    with_output_to_variable messages { read_sdc $sdc_file }
    puts -nonewline $messages
    set missing [lsearch -all -inline -regexp [split $messages \n] {not found}]
    if {[llength $missing]} {
        error "constraints: [llength $missing] objects not found in $sdc_file, first: [lindex $missing 0]"
    }
    source $kit_platform/setRC.tcl
    kit_cuts
    set_dont_use $dont_use
}

# the kit's cut resistances, for extraction and for the estimates before it
proc kit_cuts {} {
    global cut_resistance
    foreach {layer ohms} $cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        if {$layer ne "Cont"} {
            set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
        }
    }
}

# every endpoint timed, every register clocked, no loop
# the scan inputs of flops are left out: functional mode holds them off by case analysis, and shift mode times them
proc check_constraints {} {
    with_output_to_variable messages {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    }
    set found {}
    foreach line [split $messages \n] {
        set line [string trim $line]
        if {$line eq "" || [string match "Warning: There are * unconstrained endpoints." $line] || [string match */SCD $line]} continue
        lappend found $line
    }
    if {[llength $found]} {
        puts $messages
        error "constraints: check_setup found [llength $found] problems, first: [lindex $found 0]"
    }
    puts "constraints: check_setup is clean but for scan inputs"
}

proc open_stage {name} {
    global layout_dir thread_count
    set_thread_count $thread_count
    read_libraries
    read_db $layout_dir/$name.odb
    read_timing_setup
    set_routing_layers -signal $::signal_layers
}

proc save_stage {name {with_def 0}} {
    global layout_dir
    write_db $layout_dir/$name.odb
    if {$with_def} {
        write_def $layout_dir/$name.def
    }
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc snap {value step} {
    expr {round(ceil($value / $step - 1e-9)) * $step}
}

proc snap_down {value step} {
    expr {round(floor($value / $step + 1e-9)) * $step}
}

proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# rx_* on the west edge below the history field, the streams east, the rest north, nothing south
proc constrain_pins {west_top} {
    global west_pins east_pins north_pins core_margin_y
    set west {}
    set east {}
    set north {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set side ""
        foreach {list patterns} [list west $west_pins east $east_pins north $north_pins] {
            foreach pattern $patterns {
                if {$side eq "" && [string match $pattern $name]} {
                    set side $list
                }
            }
        }
        if {$side eq ""} {
            error "pins: port $name has no side"
        }
        lappend $side $name
    }
    set_io_pin_constraint -pin_names $west -region left:$core_margin_y-[format %.2f $west_top]
    set_io_pin_constraint -pin_names $east -region right:*
    set_io_pin_constraint -pin_names $north -region top:*
    puts "pins: [llength $north] north, [llength $west] west below [format %.2f $west_top], [llength $east] east, none south"
}

# every macro fixed, inside the core, on the manufacturing grid, clear of the others
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inst
    }]
    set problems {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "[$inst getName] is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "[$inst getName] leaves the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend problems "[$inst getName] is off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $inst} break
            set them [$other getBBox]
            if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
                lappend problems "[$inst getName] overlaps [$other getName]"
            }
        }
    }
    if {[llength $problems]} {
        error "macros: [join $problems {; }]"
    }
    puts "macros: [llength $macros] fixed, inside the core, on grid and apart"
}
