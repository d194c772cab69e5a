source flow/common.tcl

open_stage power_grid
set block [ord::get_db_block]

# a first pass places the cells, pins then move to their cells, and the second pass follows them
global_placement -skip_io -density $place_density
set field_bottom [tcl::mathfunc::min {*}[lmap inst [find_macros $bank_master $bank_pattern] {microns [[$inst getBBox] yMin]}]]
constrain_pins [expr {$field_bottom - $halo_y}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -exclude bottom:* -min_distance 2

# the banks' read data also goes to the slice's read register and the BIST compare, which the placer pulls
# toward the east: those readers hang behind one buffer at the macro pin, so that the long wire is off the
# read, subtract and write-back path
set split 0
foreach bank [get_cells -filter "ref_name == $bank_master" *] {
    set douts [get_pins -of_objects $bank -filter "direction == output"]
    set dins [lmap pin [get_pins -of_objects $bank -filter "direction == input"] {
        if {![string match A_DIN* [get_property $pin lib_pin_name]]} continue
        set pin
    }]
    set cone [dict create]
    foreach pin [get_fanin -to $dins -flat] {
        dict set cone [get_full_name $pin] 1
    }
    foreach dout $douts {
        set loads [get_pins -of_objects [get_nets -of_objects $dout] -filter "direction == input"]
        set far [lmap pin $loads { if {[dict exists $cone [get_full_name $pin]]} continue; set pin }]
        if {![llength $far] || [llength $far] == [llength $loads]} continue
        lassign [[$block findITerm [get_full_name $dout]] getAvgXY] found x y
        incr split
        insert_buffer -load_pins $far -buffer_cell $read_split_buffer -location [list [microns $x] [microns $y]] \
            -buffer_name read_split_$split -net_name read_split_$split
    }
}
if {$split} {
    set_dont_touch [get_cells read_split_*]
}
puts "global placement: $split read data pins of the history banks with their other readers behind a buffer"

global_placement -timing_driven -density $place_density

# a gate whose registers lie in both channels would drive its gated clock across a bank row through the
# column gap, so each channel gets a gate of its own, placed among its registers
if {$channel_gate_clones} {
    set banks [find_macros $bank_master $bank_pattern]
    set bottoms [lsort -real -unique [lmap inst $banks {microns [[$inst getBBox] yMin]}]]
    set tops [lsort -real -unique [lmap inst $banks {microns [[$inst getBBox] yMax]}]]
    set field_west [tcl::mathfunc::min {*}[lmap inst $banks {microns [[$inst getBBox] xMin]}]]
    set field_east [tcl::mathfunc::max {*}[lmap inst $banks {microns [[$inst getBBox] xMax]}]]
    set channels [dict create \
        a [list [lindex $tops 2] [lindex $bottoms 3]] \
        b [list [lindex $tops 0] [lindex $bottoms 1]]]
    set street [expr {([lindex $tops 1] + [lindex $bottoms 2]) / 2}]
    set cloned 0
    foreach gate [$block getInsts] {
        if {[[$gate getMaster] getName] ne $channel_gate_master} continue
        set gated [[$gate findITerm GCLK] getNet]
        if {$gated eq "NULL"} continue
        set sinks [dict create north {} south {}]
        set found [dict create a 0 b 0]
        foreach iterm [$gated getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} {
                lassign [[$iterm getInst] getLocation] x y
            }
            set x [microns $x]
            set y [microns $y]
            dict lappend sinks [expr {$y > $street ? "north" : "south"}] $iterm
            dict for {channel span} $channels {
                lassign $span low high
                if {$x >= $field_west && $x <= $field_east && $y >= $low && $y <= $high} {
                    dict incr found $channel
                }
            }
        }
        if {![dict get $found a] || ![dict get $found b]} continue

        # the clone takes the smaller half, channel a north of the street and channel b south of it
        set north [dict get $sinks north]
        set south [dict get $sinks south]
        if {[llength $north] < [llength $south]} {
            set moved $north
            set suffix channel_a
        } else {
            set moved $south
            set suffix channel_b
        }
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$suffix"]
        foreach iterm [$gate getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {$net eq "NULL" || $pin eq "GCLK"} continue
            [$clone findITerm $pin] connect $net
        }
        set clone_net [odb::dbNet_create $block "[$gated getName]_$suffix"]
        [$clone findITerm GCLK] connect $clone_net
        set sum_x 0
        set sum_y 0
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $clone_net
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $clone setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
        $clone setPlacementStatus PLACED
        incr cloned
        puts "clock gates: [$gate getName] has registers in both channels, [llength $moved] of them moved to its clone for $suffix"
    }
    puts "clock gates: $cloned gates cloned per channel"
}

# the history banks' write data leaves its last gate straight for the macro, so that no buffer or hold cell
# ever lands on the read, subtract and write-back path
set write_nets {}
foreach bank [get_cells -filter "ref_name == $bank_master" *] {
    foreach pin [get_pins -of_objects $bank -filter "direction == input"] {
        if {[string match A_DIN* [get_property $pin lib_pin_name]]} {
            lappend write_nets [get_nets -of_objects $pin]
        }
    }
}
set_dont_touch $write_nets
puts "global placement: [llength $write_nets] write data nets of the history banks kept as they are"

# slew, capacitance and fanout, the scan enable's tree among them
estimate_parasitics -placement
repair_design

# legal rows, so that the chains are stitched and the floorplan checked on real places
detailed_placement
check_placement -verbose
check_macros
global_connect
foreach net $supply_nets {
    check_power_grid -net $net
}

report_worst_slack -max -digits 3
report_tns -digits 3
save_stage global_place
