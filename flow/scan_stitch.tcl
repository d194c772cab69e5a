source flow/common.tcl

open_stage global_place
set block [ord::get_db_block]

# clock domain and edge of a flop, traced back through buffers, inverters and clock gates to a clock port
proc clock_source {inst} {
    global clock_buffers
    set net [[$inst findITerm CLK] getNet]
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] [expr {$inverted ? "fall" : "rise"}]]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "scan stitch: clock of [$inst getName] has no driver"
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        set known 0
        foreach pattern $clock_buffers {
            if {[string match $pattern $master]} {
                set known 1
            }
        }
        if {!$known} {
            error "scan stitch: clock of [$inst getName] passes $master [$cell getName]"
        }
        if {[string match *gcp* $master]} {
            set input [$cell findITerm CLK]
        } else {
            set input [lindex [lmap iterm [$cell getITerms] {
                if {![$iterm isInputSignal]} continue
                set iterm
            }] 0]
        }
        if {[string match *inv* $master]} {
            set inverted [expr {!$inverted}]
        }
        set net [$input getNet]
    }
    error "scan stitch: no clock port found behind [$inst getName]"
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# serpentine through horizontal stripes, so that neighbours in a chain are neighbours on the die
proc serpentine {flops stripe} {
    set keyed {}
    foreach inst $flops {
        lassign [location $inst] x y
        set band [expr {int($y / $stripe)}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# a tie or buffer that drove a scan output before stitching goes once nothing reads it
proc remove_dead {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    if {$driver ne ""} {
        set inputs [lmap iterm [$driver getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            $iterm getNet
        }]
        odb::dbInst_destroy $driver
        foreach input $inputs {
            remove_dead $input
        }
    }
}

# scan flops by domain
set twins {}
foreach {flop twin} [array get scan_twin] {
    lappend twins $twin
}
set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $twins} continue
    lassign [clock_source $inst] clock edge
    dict lappend domains $clock [list $edge $inst]
}
dict for {clock flops} $domains {
    if {![dict exists $scan_chains $clock]} {
        error "scan stitch: [llength $flops] flops on $clock, which has no chain"
    }
}

# synchronizer first stages: the only reader of Q is the D pin of a flop on the same clock,
# and D comes, through buffers and inverters, from a tie, a port or a flop on another clock
set clock_of {}
dict for {clock flops} $domains {
    foreach entry $flops {
        dict set clock_of [lindex $entry 1] $clock
    }
}
proc driver_of {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return port
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                set net [[$inst findITerm A] getNet]
                break
            }
            return $inst
        }
    }
    return ""
}
set first_stages {}
dict for {inst clock} $clock_of {
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL"} continue
    set loads [lmap iterm [$q getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
    if {[llength $loads] != 1 || [llength [$q getBTerms]]} continue
    set next [lindex $loads 0]
    if {[[$next getMTerm] getName] ne "D" || ![dict exists $clock_of [$next getInst]]} continue
    if {[dict get $clock_of [$next getInst]] ne $clock} continue
    set d [[$inst findITerm D] getNet]
    set source [expr {$d eq "NULL" ? "" : [driver_of $d]}]
    if {$source eq "port" || ($source ne "" && ([string match sg13g2_tie* [[$source getMaster] getName]] ||
            ([dict exists $clock_of $source] && [dict get $clock_of $source] ne $clock)))} {
        lappend first_stages $inst
    }
}
puts "scan stitch: [llength $first_stages] synchronizer first stages"

set report [open $layout_dir/scan_chains.txt w]
puts $report "chain\tclock\tlength\tfalling\tfirst\tlast"
set stripe [expr {4 * $row_height * [[ord::get_db_tech] getDbUnitsPerMicron]}]
dict for {clock chains} $scan_chains {
    if {![dict exists $domains $clock]} {
        error "scan stitch: chains [join $chains ,] are for $clock, which clocks no flop"
    }
    set edges {rise {} fall {}}
    foreach entry [dict get $domains $clock] {
        lassign $entry edge inst
        dict lappend edges $edge $inst
    }
    set rising [dict get $edges rise]
    set falling [dict get $edges fall]

    # equal shares of the domain's rising flops in slabs from west to east
    set rising [lmap entry [lsort -integer -index 0 [lmap inst $rising {list [lindex [location $inst] 0] $inst}]] {lindex $entry 1}]
    set count [llength $chains]
    set falling_share [expr {int(ceil(double([llength $falling]) / $count))}]
    for {set index 0} {$index < $count} {incr index} {
        set from [expr {$index * [llength $rising] / $count}]
        set to [expr {($index + 1) * [llength $rising] / $count - 1}]
        set order [serpentine [lrange $rising $from $to] $stripe]

        # falling-edge flops close the chain, so that every flop holds its own bit between shift edges
        set order [concat $order [serpentine [lrange $falling [expr {$index * $falling_share}] [expr {($index + 1) * $falling_share - 1}]] $stripe]]

        # a synchronizer's first stage must feed its second stage and nothing else, so it never drives a scan output
        set last [expr {[llength $order] - 1}]
        if {[lindex $order $last] in $first_stages || [string match $sync_first_stage [[lindex $order $last] getName]]} {
            for {set swap [expr {$last - 1}]} {$swap >= 0} {incr swap -1} {
                set candidate [lindex $order $swap]
                if {$candidate ni $first_stages && ![string match $sync_first_stage [$candidate getName]]} break
            }
            if {$swap < 0} {
                error "scan stitch: chain [lindex $chains $index] holds only synchronizer first stages"
            }
            set held [lindex $order $swap]
            lset order $swap [lindex $order $last]
            lset order $last $held
        }

        set chain [lindex $chains $index]
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "scan stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
        }
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $net
        }
        foreach inst $order {
            [$inst findITerm SCD] connect $net
            set net [pin_net [$inst findITerm Q] "[$inst getName]_scan"]
        }
        set old [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $net
        if {$old ne "NULL"} {
            remove_dead $old
        }
        set lengths($chain) [llength $order]
        puts $report "$chain\t$clock\t[llength $order]\t[expr {min($falling_share, max(0, [llength $falling] - $index * $falling_share))}]\t[[lindex $order 0] getName]\t[[lindex $order end] getName]"
    }
}
close $report
puts "scan stitch: [join [lmap chain [lsort -integer [array names lengths]] {format "chain %d %d" $chain $lengths($chain)}] {, }]"

# a gate whose registers lie in both channels would drive its gated clock across a bank row through the
# column gap, so each channel gets a gate of its own, placed among its registers. the netlist before the
# clones is kept for the equivalence proof
if {$channel_gate_clones} {
    write_verilog $layout_dir/scan_stitch_unclone.v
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
    detailed_placement
    check_placement -verbose
}

global_connect
check_constraints
save_stage scan_stitch 1
write_verilog $layout_dir/scan_stitch.v
