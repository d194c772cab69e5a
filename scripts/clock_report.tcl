source flow/settings.tcl

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set def_file [setting CLOCK_DEF build/layout/brx_final.def]
set corner_name [setting CLOCK_CORNER slow]
set sdc_path [setting CLOCK_SDC constraints/brx_func.sdc]
set spef_file [setting CLOCK_SPEF ""]
set out_dir [setting CLOCK_OUT build/own/clocks]

file mkdir $out_dir
set report [open $out_dir/$corner_name.txt w]
proc say {text} {
    puts $text
    puts $::report $text
}
proc cannot {text} {
    say "clock_report: cannot run: $text"
    say "clock_report: FAIL (not checked)"
    close $::report
    exit 2
}

# corner views, with the macros' fast view characterized at -55 C
array set cell_suffix {slow slow_1p08V_125C fast fast_1p32V_m40C typical typ_1p20V_25C}
array set macro_suffix {slow slow_1p08V_125C fast fast_1p32V_m55C typical typ_1p20V_25C}
if {![info exists cell_suffix($corner_name)]} {
    cannot "corner $corner_name is none of slow, fast and typical"
}
set libraries [list $kit_platform/lib/sg13g2_stdcell_$cell_suffix($corner_name).lib]
foreach master $macro_masters {
    set found [glob -nocomplain $kit_platform/lib/${master}_$macro_suffix($corner_name).lib \
        $kit/sg13g2_sram/lib/${master}_$macro_suffix($corner_name).lib]
    if {![llength $found]} {
        cannot "no $corner_name view of $master"
    }
    lappend libraries [lindex $found 0]
}
foreach path [concat $libraries [list $def_file $sdc_path]] {
    if {![file readable $path]} {
        cannot "missing $path"
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach library $libraries {
    read_liberty $library
}
read_def $def_file
read_sdc $sdc_path
set_propagated_clock [all_clocks]

# parasitics: the given spef, else extracted from the routing, else estimated from placement
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$spef_file ne ""} {
    if {![file readable $spef_file]} {
        cannot "missing $spef_file"
    }
    read_spef $spef_file
    set parasitics "from $spef_file"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_platform/IHP_rcx_patterns.rules
    write_spef $out_dir/$corner_name.spef
    read_spef $out_dir/$corner_name.spef
    set parasitics "extracted with the platform's rules, nominal"
} else {
    source $kit_platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set with_macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set with_macros 1
        break
    }
}
if {$with_macros} {
    set bar_share 0.03
    set bar_least 0.5
} else {
    set bar_share 0.02
    set bar_least 0.3
}
say "clock_report: $corner_name corner, $def_file, parasitics $parasitics, constraints $sdc_path"
say "clock_report: registers on port paths within [format %g [expr {100 * $bar_share}]]% of the period or [format %g [expr {1000 * $bar_least}]] ps of the mean, whichever is larger"

# latency of a clock pin: midway between early and late arrival, less the source edge that clocks it
proc pin_latency {pin edge} {
    set best ""
    foreach transition {rise fall} {
        set early [get_property $pin arrival_min_$transition]
        set late [get_property $pin arrival_max_$transition]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} continue
        set value [expr {($early + $late) / 2 - $edge}]
        if {$value > -1e-6 && ($best eq "" || $value < $best)} {
            set best $value
        }
    }
    return $best
}

proc is_macro {pin} {
    get_property [get_cells -of_objects $pin] is_macro
}

# registers on port paths: timed inputs reach their data pins, timed outputs are reached from their clock pins
set port_registers {}
# the resets are bounded by set_max_delay alone and reach every register's reset pin, so they carry no port budget
set reset_ports {rst_n axi_aresetn trst_n}
foreach port [get_ports *] {
    if {[get_full_name $port] in $reset_ports} continue
    set slack [get_property $port slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    if {[get_property $port direction] eq "input"} {
        set found [get_fanout -from $port -endpoints_only -trace_arcs enabled]
    } else {
        set found [get_fanin -to $port -startpoints_only -trace_arcs enabled]
    }
    foreach pin $found {
        if {[get_property $pin is_port]} continue
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}

set failures 0
set unchecked 0
say [format "%-10s %7s %9s %7s %7s %7s %7s %9s %9s %7s  %s" clock period registers min max mean skew port_regs worst_off bar verdict]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set to_ns [expr {$period / [$clock period]}]
    lassign [$clock waveform] rise fall
    set latencies {}
    set macro_latencies {}
    foreach {edges edge} [list -rise_clock [expr {$rise * $to_ns}] -fall_clock [expr {$fall * $to_ns}]] {
        foreach pin [all_registers $edges $clock -clock_pins -edge_triggered] {
            set latency [pin_latency $pin $edge]
            if {$latency eq ""} continue
            if {[is_macro $pin]} {
                lappend macro_latencies $latency
            } else {
                dict set latencies [get_full_name [get_cells -of_objects $pin]] $latency
            }
        }
    }
    if {![dict size $latencies]} {
        say [format "%-10s %7.3f %9s  no register with a propagated arrival: not checked" $name $period 0]
        incr unchecked
        continue
    }
    set values [dict values $latencies]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set bar [expr {max($bar_share * $period, $bar_least)}]
    set worst 0.0
    set worst_register ""
    set count 0
    dict for {register latency} $latencies {
        if {![dict exists $port_registers $register]} continue
        incr count
        if {abs($latency - $mean) > $worst} {
            set worst [expr {abs($latency - $mean)}]
            set worst_register $register
        }
    }
    set verdict [expr {$worst <= $bar ? "pass" : "MISS"}]
    if {$verdict ne "pass"} {
        incr failures
    }
    say [format "%-10s %7.3f %9d %7.3f %7.3f %7.3f %7.3f %9d %9.3f %7.3f  %s" \
        $name $period [llength $values] $low $high $mean [expr {$high - $low}] $count $worst $bar $verdict]
    if {$worst_register ne ""} {
        say "           farthest port register: $worst_register at [format %.3f [dict get $latencies $worst_register]] ns"
    }
    if {[llength $macro_latencies]} {
        say [format "           %d macro clock pins from %.3f to %.3f ns, not counted in the mean" [llength $macro_latencies] \
            [tcl::mathfunc::min {*}$macro_latencies] [tcl::mathfunc::max {*}$macro_latencies]]
    }
}

if {$failures || $unchecked} {
    say "clock_report: FAIL ($failures clocks over the bar, $unchecked not checked)"
    close $report
    exit 1
}
say "clock_report: PASS"
close $report
