source flow/common.tcl
source flow/corners.tcl

open_corner_stage detail_place 0
set block [ord::get_db_block]

# sinks of each tree, macros apart
foreach clock {clk axi_aclk tck} {
    set pins [all_registers -clock $clock -clock_pins]
    set macro_pins [lsearch -all -inline -regexp [lmap pin $pins {
        list [get_property [get_cells -of_objects $pin] ref_name] $pin
    }] {^RM_}]
    puts "clock tree: $clock has [llength $pins] register clock pins, [llength $macro_pins] of them on macros"
}

# a buffer at every port that switches
buffer_ports -inputs -outputs

# leaves of at most eight sinks, because the kit's fanout limit of 8 binds the tree too
set_cts_config -sink_clustering_size $cts_cluster_size -buf_list $cts_buffers -root_buf $cts_root_buffer
# a level may set the slew that the tree aims at on register clock pins; without one the tree takes the libraries'
set cts_slew_options [expr {[info exists cts_max_slew] && $cts_max_slew ne "" ? [list -max_slew $cts_max_slew] : {}}]
clock_tree_synthesis -apply_ndr none -max_skew $cts_max_skew {*}$cts_slew_options
propagate_clocks
estimate_parasitics -placement

proc clock_arrival {pin} {
    get_property $pin arrival_max_rise
}

proc clock_driver {pin} {
    get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"
}

# macros lead the registers' mean arrival by macro_lead_min to macro_lead_max: a late pin moves up the clk tree,
# and the balancing chain below that point then loses its load and is removed; an early pin gets buffers
set register_pins [lmap pin [all_registers -clock clk -clock_pins] {
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set pin
}]
set register_sum 0.0
foreach pin $register_pins {
    set register_sum [expr {$register_sum + [clock_arrival $pin]}]
}
set register_mean [expr {$register_sum / [llength $register_pins]}]
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_*" *] -filter "lib_pin_name == A_CLK || lib_pin_name == A_BIST_CLK"]

set moved 0
set unloaded {}
foreach pin $macro_pins {
    if {$register_mean - [clock_arrival $pin] >= $macro_lead_min} continue
    set target ""
    set driver [clock_driver $pin]
    while {[llength $driver] == 1 && [get_property [get_cells -of_objects $driver] ref_name] in $cts_buffers} {
        set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        if {$register_mean - [clock_arrival $input] > $macro_lead_max} break
        set upper [get_nets -of_objects $input]
        if {[llength [get_pins -of_objects $upper -filter "direction == input"]] < $cts_cluster_size} {
            set target $upper
        }
        set driver [clock_driver $input]
    }
    if {$target eq ""} continue
    set old [get_nets -of_objects $pin]
    set iterm [$block findITerm [get_full_name $pin]]
    $iterm disconnect
    $iterm connect [$block findNet [get_full_name $target]]
    lappend unloaded [get_full_name $old]
    incr moved
}
while {[llength $unloaded]} {
    set next {}
    set removed {}
    foreach name [lsort -unique $unloaded] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
        set buffer [[lindex [$net getITerms] 0] getInst]
        set input [lindex [lmap iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} { set iterm } else continue
        }] 0]
        lappend next [[$input getNet] getName]
        lappend removed $buffer
    }
    foreach buffer $removed {
        set net [[lindex [lmap iterm [$buffer getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    set unloaded [expr {[llength $removed] ? $next : {}}]
}
estimate_parasitics -placement

set delayed 0
foreach pin $macro_pins {
    set name [get_full_name $pin]
    set added 0
    while {$register_mean - [clock_arrival [get_pins $name]] > $macro_lead_max} {
        if {$added == $balance_limit} {
            error "clock tree: $name still leads by more than $macro_lead_max ns after $added buffers"
        }
        incr delayed
        insert_buffer -load_pins [get_pins $name] -buffer_cell $balance_buffer \
            -buffer_name macro_clock_delay_$delayed -net_name macro_clock_delay_$delayed
        estimate_parasitics -placement
        incr added
    }
}
set leads [lmap pin $macro_pins { expr {$register_mean - [clock_arrival [get_pins [get_full_name $pin]]]} }]
puts "clock tree: [llength $macro_pins] macro clock pins, $moved moved up the clk tree and $delayed buffers added,\
    leads [format %.3f [tcl::mathfunc::min {*}$leads]] to [format %.3f [tcl::mathfunc::max {*}$leads]] ns on the registers' mean of [format %.3f $register_mean] ns"

# axi_aclk is balanced to clk at the registers that cross between the two, by a chain at its root
proc crossing_pins {from to} {
    set found {}
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 2000 -endpoint_path_count 1] {
        foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
            foreach pin [get_pins -of_objects [get_cells -of_objects $point] -filter "is_clock"] {
                lappend found [get_full_name $pin]
            }
        }
    }
    return $found
}
proc mean_arrival {names clock} {
    set sum 0.0
    set count 0
    foreach name [lsort -unique $names] {
        set pin [get_pins $name]
        if {[get_name [get_property $pin clocks]] ne $clock} continue
        set sum [expr {$sum + [clock_arrival $pin]}]
        incr count
    }
    expr {$count ? $sum / $count : 0.0}
}
set crossing [concat [crossing_pins clk axi_aclk] [crossing_pins axi_aclk clk]]
set root [get_nets -of_objects [get_ports axi_aclk]]
set added 0
while {[set gap [expr {[mean_arrival $crossing clk] - [mean_arrival $crossing axi_aclk]}]] >= $balance_step / 2} {
    if {$added == $balance_limit} {
        error "clock tree: axi_aclk still [format %.3f $gap] ns ahead of clk after $added buffers"
    }
    insert_buffer -net $root -buffer_cell $balance_buffer -buffer_name axi_aclk_balance -net_name axi_aclk_balance
    incr added
}
puts "clock tree: axi_aclk delayed by $added ${balance_buffer}, [format %.3f $gap] ns from clk at [llength [lsort -unique $crossing]] crossing clock pins"

# port budgets count from the mean arrival at the registers, so the constraints are read again on the tree
set ::clock_tree_built 1
read_mode_setup
propagate_clocks

# the read, subtract and write-back path of every history bank gets no padding: hold cells go on the early legs alone
set read_nets {}
foreach bank [get_cells -filter "ref_name == $bank_master" *] {
    set dout [get_pins -of_objects $bank -filter "direction == output"]
    set din [lmap pin [get_pins -of_objects $bank -filter "direction == input"] {
        if {![string match A_DIN* [get_property $pin lib_pin_name]]} continue
        set pin
    }]
    set cone [dict create]
    foreach pin [get_fanout -from $dout -flat] {
        dict set cone [get_full_name $pin] 1
    }
    foreach pin [get_fanin -to $din -flat] {
        if {[dict exists $cone [get_full_name $pin]]} {
            lappend read_nets [get_full_name [get_nets -of_objects $pin]]
        }
    }
}
set read_nets [lsort -unique $read_nets]
set_dont_touch [get_nets $read_nets]
puts "clock tree: [llength $read_nets] nets of the read and write-back paths kept free of hold cells"

estimate_parasitics -placement
report_clock_skew -digits 3
report_stage_timing cts_built

# setup, then hold with margin, in both modes at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew -digits 3
report_stage_timing cts
save_stage cts
