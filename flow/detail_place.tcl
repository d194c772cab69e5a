source flow/common.tcl

open_stage scan_stitch

# the chains' new loads and the scan outputs first, then legal rows
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# setup at the slow corner with ideal clocks, then legal again
# hold waits for the clock tree, so it is cut here, in this stage alone: the setup repair would otherwise pad
# macro inputs on their late paths against the ideal clock
estimate_parasitics -placement
set_false_path -hold -from [all_clocks] -to [all_clocks]
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect
check_constraints

# worst path, then the read, subtract and write-back path of every history bank
estimate_parasitics -placement
set period [get_property [get_clocks clk] period]
set allowed [expr {-$placed_slack_share * $period}]
set wns [worst_slack -max]
set report [open $layout_dir/detail_place_timing.txt w]
puts $report "worst setup slack [format %.3f $wns] ns, allowed [format %.3f $allowed] ns"
puts $report "total negative slack [format %.3f [total_negative_slack -max]] ns"
foreach bank [get_cells -filter "ref_name == $bank_master" *] {
    set name [get_full_name $bank]
    set dout [get_pins -of_objects $bank -filter "direction == output"]
    set din [lmap pin [get_pins -of_objects $bank -filter "direction == input"] {
        if {![string match A_DIN* [get_property $pin lib_pin_name]]} continue
        set pin
    }]
    set slack [get_property [lindex [find_timing_paths -through $dout -to $din] 0] slack]
    with_output_to_variable path { report_checks -through $dout -to $din -format full_clock_expanded -digits 3 }
    puts $report "\n$name A_DOUT to A_DIN slack [format %.3f $slack] ns\n$path"
    puts "bank: $name A_DOUT to A_DIN slack [format %.3f $slack] ns"
}
close $report
puts "timing: worst setup slack [format %.3f $wns] ns, allowed [format %.3f $allowed] ns"

save_stage detail_place 1
