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
