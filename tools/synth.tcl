# words: top, output folder, LANES, then the RTL files
lassign $argv top out lanes
set sources [lrange $argv 3 end]

source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]

set_thread_count $thread_count

# the standard cells come first because their library sets the units
read_liberty $cell_lib
foreach lib $macro_libs {
    read_liberty $lib
}

# wire loads from the process, not from the library's wire load model
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
# where a level asks for clock gates from the registers' enables, the gate cell is freed for them
if {$synth_clock_gating} {
    set_dont_use [lsearch -all -inline -not -exact $dont_use $clock_gate_cell]
} else {
    set_dont_use $dont_use
}

# registers stay as the rtl names them, with the value of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# cells grouped by unit in a flat netlist
set_keep_hierarchy -all -across

read_rtl -top $top -parameter LANES=$lanes -include rtl {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# the clock gate inside every cgate wrapper stays, also where its enable is constant
set clock_gates [lmap cell [get_cells -hierarchical *u_cell] {
    if {[get_property $cell ref_name] ne "sg13g2_slgcp_1"} continue
    set cell
}]
set_dont_touch $clock_gates

if {$synth_clock_gating} {
    set_clock_gating -cells $clock_gate_cell
    synthesize -power $synth_power_weight -stages $out/stages
} else {
    synthesize -stages $out/stages
}
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
write_netlist -flat -paths $out/$top.v

# cells and area by unit instance and by unit, macros aside
set count {}
set area {}
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} continue
    set path {}
    set unit (top)
    foreach level [split [get_full_name $cell] ./] {
        lappend path $level
        if {[string match u_* $level]} {
            set unit [join $path .]
            break
        }
    }
    set keys [list $unit]
    if {[regsub -all {\[[0-9]+\]} $unit {[*]} kind]} {
        lappend keys "$kind (all)"
    }
    foreach key $keys {
        dict incr count $key
        if {![dict exists $area $key]} {
            dict set area $key 0.0
        }
        dict set area $key [expr {[dict get $area $key] + [get_property $cell area]}]
    }
}
set report [open $out/units.txt w]
puts $report [format "%-40s %8s %12s" unit cells "area um2"]
set total 0
set total_area 0.0
foreach unit [lsort [dict keys $count]] {
    puts $report [format "%-40s %8d %12.0f" $unit [dict get $count $unit] [dict get $area $unit]]
    if {![string match "* (all)" $unit]} {
        incr total [dict get $count $unit]
        set total_area [expr {$total_area + [dict get $area $unit]}]
    }
}
puts $report [format "%-40s %8d %12.0f" total $total $total_area]
close $report
