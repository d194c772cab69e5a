source flow/common.tcl
source flow/corners.tcl

# the last misses as sign-off times them: its parasitics of this same layout, corner by corner
set_thread_count $thread_count
set timing_scenes {}
read_corner_libraries
read_db $layout_dir/eco.odb
set parasitics_dir $::env(SIGNOFF_PARASITICS)
set scene_parasitics {}
dict for {corner names} $timing_corners {
    set spef $parasitics_dir/[lindex $names 0].spef
    if {![file readable $spef]} {
        error "signoff eco: no parasitics of corner $corner in $parasitics_dir"
    }
    read_spef -name $corner $spef
    dict set scene_parasitics $corner $corner
}
set ::clock_tree_built 1
read_mode_setup
propagate_clocks
set_routing_layers -signal $signal_layers

set misses {}
foreach scene $timing_scenes {
    foreach check {max min} {
        set slack [worst_slack -$check -scene $scene]
        if {$slack < $signoff_eco_margin} {
            lappend misses "$scene $check [format %.3f $slack]"
        }
    }
}
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set limit_misses [regexp -all -line {\(VIOLATED\)} $limits]
puts "signoff eco: [llength $misses] scenes under the margin and $limit_misses slew, load or fanout misses[expr {[llength $misses] ? ", [join $misses {, }]" : ""}]"

remove_fillers
global_route -start_incremental

# clk sinks at both corners, as the specification's clock figures count them: the slow corner's late arrival
# and the fast corner's early one, each without the constraints' 5% derate. a pin that moves loses its net's
# sign-off parasitics, so the figures printed here are estimates, and the clock report reads the final ones
set block [ord::get_db_block]
set late_derate 1.05
set early_derate 0.95
proc corner_arrivals {pin} {
    list [expr {[get_property $pin arrival_max_rise] / $::late_derate}] [expr {[get_property $pin arrival_min_rise] / $::early_derate}]
}
proc clock_driver {pin} {
    get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"
}
proc is_tree_buffer {pin} {
    expr {[llength $pin] == 1 && [get_property [get_cells -of_objects $pin] ref_name] in $::cts_buffers}
}
proc register_means {} {
    set sums {0.0 0.0}
    set pins [all_registers -clock clk -clock_pins]
    set count 0
    foreach pin $pins {
        if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lassign [corner_arrivals $pin] slow fast
        lset sums 0 [expr {[lindex $sums 0] + $slow}]
        lset sums 1 [expr {[lindex $sums 1] + $fast}]
        incr count
    }
    lmap sum $sums { expr {$sum / $count} }
}

# one buffer of the tree up: the pin moves to the input net of its driver, and buffers left without a load go
proc move_up {pin} {
    set driver [clock_driver $pin]
    set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    set upper [get_nets -of_objects $input]
    if {[llength [get_pins -of_objects $upper -filter "direction == input"]] >= $::cts_cluster_size} {
        return 0
    }
    set old [$::block findNet [get_full_name [get_nets -of_objects $pin]]]
    set iterm [$::block findITerm [get_full_name $pin]]
    $iterm disconnect
    $iterm connect [$::block findNet [get_full_name $upper]]
    while {[llength [$old getITerms]] == 1} {
        set buffer [[lindex [$old getITerms] 0] getInst]
        set next [lindex [lmap term [$buffer getITerms] { if {[$term isInputSignal]} { $term getNet } else continue }] 0]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old
        set old $next
    }
    return 1
}

set macro_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_*" *] -filter "lib_pin_name == A_CLK || lib_pin_name == A_BIST_CLK"]
lassign $clock_lead_aim lead_min lead_max
set late_limit [expr {$clock_window - $clock_window_margin}]
set moved 0
set delayed 0
set sized 0
for {set round 0} {$round < $clock_fix_rounds} {incr round} {
    lassign [register_means] mean_slow mean_fast
    set changes 0

    # a late register: the smallest buffer on its way from the root is sized up one step, and where all are
    # of the largest size, its leaf buffer moves one level up, since the lateness is then the wire
    set late {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lassign [corner_arrivals $pin] slow fast
        if {$slow - $mean_slow > $late_limit || $fast - $mean_fast > $late_limit} {
            lappend late $pin
        }
    }
    set resized {}
    set lifted {}
    foreach pin $late {
        set choice ""
        set driver [clock_driver $pin]
        while {[is_tree_buffer $driver]} {
            set cell [get_cells -of_objects $driver]
            set step [lsearch $cts_buffers [get_property $cell ref_name]]
            if {$step < [llength $cts_buffers] - 1 && ($choice eq "" || $step < [lindex $choice 1])} {
                set choice [list [get_full_name $cell] $step]
            }
            set driver [clock_driver [get_pins -of_objects $cell -filter "direction == input"]]
        }
        if {$choice eq ""} {
            set leaf [get_cells -of_objects [clock_driver $pin]]
            set leaf_input [get_pins -of_objects $leaf -filter "direction == input"]
            if {[get_full_name $leaf] in $lifted || ![is_tree_buffer [clock_driver $leaf_input]]} continue
            if {[move_up $leaf_input]} {
                lappend lifted [get_full_name $leaf]
                incr moved
                incr changes
            }
            continue
        }
        if {[lindex $choice 0] in $resized} continue
        lassign $choice name step
        replace_cell [get_cells $name] [lindex $cts_buffers [expr {$step + 1}]]
        lappend resized $name
        incr sized
        incr changes
    }

    # a macro's clock leads the registers' mean at both corners
    foreach pin $macro_pins {
        set name [get_full_name $pin]
        lassign [corner_arrivals [get_pins $name]] slow fast
        set lead_slow [expr {$mean_slow - $slow}]
        set lead_fast [expr {$mean_fast - $fast}]
        if {min($lead_slow, $lead_fast) < $lead_min} {
            set driver [clock_driver [get_pins $name]]
            if {![is_tree_buffer $driver]} continue
            lassign [corner_arrivals [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]] upper_slow
            if {$mean_slow - $upper_slow > $lead_max} continue
            if {[move_up [get_pins $name]]} {
                incr moved
                incr changes
            }
        } elseif {max($lead_slow, $lead_fast) > $lead_max} {
            incr delayed
            insert_buffer -load_pins [get_pins $name] -buffer_cell $balance_buffer \
                -buffer_name signoff_clock_delay_$delayed -net_name signoff_clock_delay_$delayed
            incr changes
        }
    }
    puts "signoff eco: clock round $round, [llength $late] late registers, [llength $resized] buffers sized up and [llength $lifted] leaves lifted,\
        means [format %.3f $mean_slow] ns slow and [format %.3f $mean_fast] ns fast"
    if {!$changes} break
}
set leads {}
lassign [register_means] mean_slow mean_fast
foreach pin $macro_pins {
    lassign [corner_arrivals $pin] slow fast
    lappend leads [expr {$mean_slow - $slow}] [expr {$mean_fast - $fast}]
}
puts "signoff eco: clock tree, $sized buffers sized up, $moved pins moved up and $delayed macro clock pins delayed,\
    leads [format %.3f [tcl::mathfunc::min {*}$leads]] to [format %.3f [tcl::mathfunc::max {*}$leads]] ns"

repair_design -slew_margin $signoff_eco_limit_margin -cap_margin $signoff_eco_limit_margin

# the modes hold the test ports constant, and the flow's timing then gives the nets behind them no slew, so
# repair passes them by; sign-off checks their slew and load all the same (an inverter driving 0.43 pF of
# the scan enable's tree, run 38). Their limits are repaired with the case analysis lifted, and the
# constraints' own case analysis is set again before the timing repair
if {[llength $constant_repair_ports]} {
    foreach {mode file} $timing_modes {
        set_mode $mode
        unset_case_analysis [get_ports $constant_repair_ports]
    }
    set_mode [lindex $timing_modes 0]
    repair_design -slew_margin $signoff_eco_limit_margin -cap_margin $signoff_eco_limit_margin
    set restored 0
    foreach {mode file} $timing_modes {
        set_mode $mode
        set sdc [open $file]
        foreach line [split [read $sdc] \n] {
            if {[regexp {^\s*set_case_analysis\s} $line]} {
                eval $line
                incr restored
            }
        }
        close $sdc
    }
    set_mode [lindex $timing_modes 0]
    puts "signoff eco: limits repaired on the nets behind [join $constant_repair_ports {, }] with their case analysis lifted,\
        $restored case analysis lines set again"
}
repair_timing -setup -setup_margin $signoff_eco_margin
repair_timing -hold -hold_margin $signoff_eco_margin
detailed_placement
global_route -end_incremental
set_thread_count $route_threads
detailed_route -output_drc $layout_dir/signoff_eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1
set antennas [check_antennas -report_file $layout_dir/signoff_eco_antennas.rpt]
if {$antennas} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -output_drc $layout_dir/signoff_eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1
}
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage signoff_eco
write_def $layout_dir/${top}_final.def
write_verilog $layout_dir/${top}_final.v
puts "signoff eco: [router_violations $layout_dir/signoff_eco_drc.rpt] router violations, [check_antennas] antenna violations"

extract_parasitics -ext_model_file $extraction_rules -for_timing
report_stage_timing signoff_eco
