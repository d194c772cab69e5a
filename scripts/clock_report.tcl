# brx's settings, or a derivative's, which start from them
source [expr {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne "" ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]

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

# a warning from a reader means the file and the design disagree, and the figures would rest on guesses
proc read_checked {path args} {
    set failed [catch {with_output_to_variable text $args} message]
    puts -nonewline $text
    set warning [lsearch -inline -regexp [split $text \n] {WARNING|ERROR|not found}]
    if {$warning ne ""} {
        cannot $warning
    }
    if {$failed} {
        cannot "$path: $message"
    }
}
read_checked $def_file read_def $def_file
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $top} {
    cannot "$def_file holds no design $top"
}
read_checked $sdc_path read_sdc $sdc_path
set_propagated_clock [all_clocks]

# parasitics: the given SPEF, else extracted from the routing, else estimated from placement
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
    read_checked $spef_file read_spef $spef_file
    set parasitics "from $spef_file"
} elseif {$routed} {
    foreach {layer ohms} $cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $out_dir/$corner_name.spef
    read_spef $out_dir/$corner_name.spef
    set parasitics "extracted with the platform's nominal rules and the kit's cut resistances"
} else {
    source $kit_platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# every driver with a load must carry parasitics, so that a SPEF of another layout is refused
if {$parasitics ne "estimated from placement"} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set bare 0
    set first ""
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set driver [get_ports -quiet $name]
        if {$driver eq ""} {
            set driver [get_pins -quiet $name]
        }
        set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            incr bare
            if {$first eq ""} {
                set first $name
            }
        }
    }
    if {$bare} {
        cannot "$bare loaded drivers without parasitics, first $first"
    }
}
say "clock_report: $corner_name corner, $def_file, parasitics $parasitics, constraints $sdc_path"

# masters: macros and sequential cells stop the port trace, logic cells pass it on
array set kind {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {[$master isBlock] || ($cell ne "" && [get_property $cell is_memory])} {
            set kind($name) macro
        } elseif {$cell eq ""} {
            set kind($name) none
        } elseif {[get_property $cell is_clock_gate]} {
            set kind($name) gate
        } elseif {[get_property $cell is_sequential]} {
            set kind($name) register
        } else {
            set kind($name) logic
        }
    }
}

# traced ports: those that start or end a clocked path, which leaves out the resets, the ports
# held by case analysis and those bounded by set_max_delay alone
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set traced {input {} output {}}
set untraced {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [[$block findBTerm $name] getSigType] in {POWER GROUND}} continue
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set path [lindex [find_timing_paths -from $port -path_delay min_max] 0]
        set clock [expr {$path eq "" ? "" : [get_property $path startpoint_clock]}]
    } else {
        set path [lindex [find_timing_paths -to $port -path_delay min_max] 0]
        set clock [expr {$path eq "" ? "" : [get_property $path endpoint_clock]}]
    }
    if {$clock eq "" || $clock eq "NULL" || $direction ni {input output}} {
        lappend untraced $name
    } else {
        dict lappend traced $direction $name
    }
}

# port registers: forward from each traced input and back from each traced output, through logic cells only
proc walk {start direction} {
    upvar reached reached
    set ahead [expr {$direction eq "forward" ? "INPUT" : "OUTPUT"}]
    set onward [expr {$direction eq "forward" ? "OUTPUT" : "INPUT"}]
    set seen {}
    set nets [list $start]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen $net] || [$net getSigType] in {POWER GROUND}} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] ne $ahead} continue
                set inst [$iterm getInst]
                set found $::kind([[$inst getMaster] getName])
                if {$found eq "logic"} {
                    foreach other [$inst getITerms] {
                        if {[[$other getMTerm] getIoType] eq $onward && [$other getNet] ne "NULL"} {
                            lappend next [$other getNet]
                        }
                    }
                } elseif {$found ne "none"} {
                    dict set reached [get_full_name [sta::db_inst_to_sta $inst]] $found
                }
            }
        }
        set nets $next
    }
}
set reached {}
foreach {direction ports} [list forward [dict get $traced input] backward [dict get $traced output]] {
    foreach name $ports {
        set net [[$block findBTerm $name] getNet]
        if {$net ne "NULL"} {
            walk $net $direction
        }
    }
}
set stops [dict values $reached]
say "clock_report: [llength [dict get $traced input]] inputs traced forward and [llength [dict get $traced output]] outputs back,\
    to [llength [lsearch -all $stops register]] registers, [llength [lsearch -all $stops macro]] macros and\
    [llength [lsearch -all $stops gate]] clock gates"
say "clock_report: not traced, as clocks: [join $clock_ports {, }]"
say "clock_report: not traced, with no clocked path: [join $untraced {, }]"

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

# sinks of each clock: registers by the edge that clocks them, and every clock pin of the macros
set latency {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set latency $name {register {} macro {}}
    set to_ns [expr {[get_property $clock period] / [$clock period]}]
    lassign [$clock waveform] rise fall
    set rise_edge($name) [expr {$rise * $to_ns}]
    foreach {edges edge} [list -rise_clock $rise_edge($name) -fall_clock [expr {$fall * $to_ns}]] {
        foreach pin [all_registers $edges $clock -clock_pins] {
            set inst [get_cells -of_objects $pin]
            if {$kind([get_property $inst ref_name]) ne "register"} continue
            set value [pin_latency $pin $edge]
            if {$value ne ""} {
                dict set latency $name register [get_full_name $inst] $value
            }
        }
    }
}

# a sink that no clock reaches, such as a macro clock pin cut from its net, is a miss
set unclocked {}
set clocked {}
dict for {name groups} $latency {
    foreach register [dict keys [dict get $groups register]] {
        dict set clocked $register 1
    }
}
foreach inst [$block getInsts] {
    set group $kind([[$inst getMaster] getName])
    set cell [sta::db_inst_to_sta $inst]
    set name [get_full_name $cell]
    if {$group eq "register" && ![dict exists $clocked $name]} {
        lappend unclocked $name
    }
    if {$group ne "macro"} continue
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
        set clocks [get_property $pin clocks]
        set value [expr {[llength $clocks] == 1 ? [pin_latency $pin $rise_edge([get_name $clocks])] : ""}]
        if {$value eq ""} {
            lappend unclocked [get_full_name $pin]
        } else {
            dict set latency [get_name $clocks] macro [get_full_name $pin] $value
        }
    }
}

# the specification's clock figures in ns, the same at every corner: the latest insertion, the window
# around the registers' mean that every sink and so every port register keeps to, and the macros' lead
set insertion_limit 3.0
array set window {clk 0.5 axi_aclk 0.5 tck 1.2}
set lead_range {0.0 0.3}

proc extremes {latencies} {
    set low ""
    set high ""
    dict for {name value} $latencies {
        if {$low eq "" || $value < [dict get $latencies $low]} {
            set low $name
        }
        if {$high eq "" || $value > [dict get $latencies $high]} {
            set high $name
        }
    }
    set values [dict values $latencies]
    list [llength $values] [dict get $latencies $low] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [dict get $latencies $high] $low $high
}
proc figures {label latencies} {
    lassign [extremes $latencies] count low mean high
    say [format "  %-16s %6d %7.3f %7.3f %7.3f %7.3f" $label $count $low $mean $high [expr {$high - $low}]]
}
proc check {label value relation limit {where ""}} {
    upvar misses misses clock_name clock_name
    switch $relation {
        "at most" { set good [expr {$value <= $limit + 1e-9}] }
        "at least" { set good [expr {$value >= $limit - 1e-9}] }
        "within" { set good [expr {$value >= [lindex $limit 0] - 1e-9 && $value <= [lindex $limit 1] + 1e-9}] }
    }
    if {!$good} {
        lappend misses "$clock_name $label [format %.3f $value] ns"
    }
    set bound [join [lmap number $limit { format %.3f $number }] " to "]
    say [string trimright [format "  %-52s %7.3f  %-8s %-14s  %-4s  %s" $label $value $relation $bound [expr {$good ? "pass" : "MISS"}] $where]]
}

set misses {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set registers [dict get $latency $clock_name register]
    set macros [dict get $latency $clock_name macro]
    if {![dict size $registers]} {
        cannot "$clock_name reaches no register with a propagated arrival"
    }
    if {![info exists window($clock_name)]} {
        cannot "the specification gives no figures for $clock_name"
    }
    set ports {}
    dict for {register value} $registers {
        if {[dict exists $reached $register]} {
            dict set ports $register $value
        }
    }
    set sinks [dict merge $registers $macros]
    set mean [lindex [extremes $registers] 2]
    set earliest [expr {max($mean - $window($clock_name), 0.0)}]
    set latest [expr {min($mean + $window($clock_name), $insertion_limit)}]

    say ""
    say [format "%s, period %.3f ns: insertion in ns" $clock_name [get_property $clock period]]
    say [format "  %-16s %6s %7s %7s %7s %7s" sinks count min mean max skew]
    figures "all" $sinks
    figures "registers" $registers
    if {[dict size $ports]} {
        figures "port registers" $ports
    } else {
        say "  port registers   none"
    }
    if {[dict size $macros]} {
        figures "macro pins" $macros
    }

    say [format "  %-52s %7s  %-23s  %s" check value limit verdict]
    lassign [extremes $sinks] count low mean_all high low_name high_name
    check "earliest sink" $low "at least" $earliest $low_name
    check "latest sink" $high "at most" $latest $high_name
    check "skew over all sinks" [expr {$high - $low}] "at most" [expr {2 * $window($clock_name)}]
    if {[dict size $ports]} {
        lassign [extremes $ports] count low mean_ports high low_name high_name
        check "earliest port register" $low "at least" $earliest $low_name
        check "latest port register" $high "at most" $latest $high_name
        check "skew over the port registers" [expr {$high - $low}] "at most" [expr {2 * $window($clock_name)}]
    }
    foreach macro [lsort [dict keys $macros]] {
        check "lead of $macro" [expr {$mean - [dict get $macros $macro]}] within $lead_range
    }
}

# crossings between clk and axi_aclk, registers and macros at both ends, with the edges aligned at the pins,
# for the integration notes
foreach {from to} {clk axi_aclk axi_aclk clk} {
    foreach {delay label} {max setup min hold} {
        set worst ""
        foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
            set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            if {[string first / [lindex $ends 0]] < 0 || [string first / [lindex $ends 1]] < 0} continue
            set worst [get_property $path slack]
            break
        }
        if {$worst eq ""} {
            cannot "no $label path between registers from $from to $to"
        }
        say [format "crossing %s to %s, worst %s slack %.3f ns" $from $to $label $worst]
    }
}

say ""
foreach sink $unclocked {
    say "  no clock reaches $sink"
    lappend misses "$sink has no clock"
}
if {[llength $misses]} {
    say "clock_report: FAIL ([llength $misses] figures outside the specification: [join $misses {; }])"
    close $report
    exit 1
}
say "clock_report: PASS"
close $report
