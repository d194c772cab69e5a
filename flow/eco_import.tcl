# the layout tool's interpreter can start without the system's package paths, so tcllib is looked for there too
if {[catch {package require json}]} {
    lappend auto_path /usr/share/tcltk /usr/lib/tcltk
    package require json
}
source flow/corners.tcl

set block [ord::get_db_block]
set tie_cells {1 {sg13g2_tiehi L_HI} 0 {sg13g2_tielo L_LO}}

# the new cones in full, from the same comparison as the register list
if {![info exists ::env(ECO_CONES_JSON)] || ![file readable $::env(ECO_CONES_JSON)]} {
    error "eco: no readable file of the new cones in ECO_CONES_JSON"
}
set cones_file [open $::env(ECO_CONES_JSON)]
set cones [json::json2dict [read $cones_file]]
close $cones_file
set nets [dict get $cones nets]
set cells {}
foreach cell [dict get $cones cells] {
    dict set cells [dict get $cell name] $cell
}
set listed [dict get $cones removed]
foreach register [dict get $cones registers] {
    lappend listed [dict get $register name]
}
if {[lsort $listed] ne [lsort $changed]} {
    error "eco: the registers of $::env(ECO_CONES_JSON) differ from those of $::env(ECO_CONES)"
}

# an added register would need a leaf of the clock tree and a place in a scan chain, and a removed one
# breaks its chain, so both stop the stage rather than leave the layout short of either
if {[llength [dict get $cones removed]]} {
    error "eco: [llength [dict get $cones removed]] registers removed (first [lindex [dict get $cones removed] 0]), which the import does not handle"
}
foreach register [dict get $cones registers] {
    if {[dict get $register kind] ne "changed"} {
        error "eco: register [dict get $register name] is [dict get $register kind], and the import handles changed registers only"
    }
}

# the cells and nets that the changed pins reach
set moves {}
set needed {}
set pending {}
foreach register [dict get $cones registers] {
    set name [dict get $register name]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: register $name is not in the database"
    }
    dict for {pin connection} [dict get $register inputs] {
        if {![dict get $connection changed]} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: register $name has no pin $pin in the database"
        }
        # a clock pin moved onto a new net would leave the clock tree unbalanced
        if {[$iterm getSigType] eq "CLOCK"} {
            error "eco: the clock pin $pin of register $name has a new cone, which the import does not handle"
        }
        lappend moves $inst $pin [dict get $connection net]
        lappend pending [dict get $connection net]
    }
}
set used_nets {}
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $used_nets $net]} continue
    if {![dict exists $nets $net]} {
        error "eco: net $net of the new cones has no driver in $::env(ECO_CONES_JSON)"
    }
    dict set used_nets $net 1
    set driver [dict get $nets $net]
    if {[dict get $driver driver] ne "cell"} continue
    set cell [dict get $driver instance]
    if {![dict exists $cells $cell]} {
        error "eco: net $net is driven by $cell, which is not among the cone cells"
    }
    if {$cell in $needed} continue
    lappend needed $cell
    dict for {pin connection} [dict get $cells $cell pins] {
        if {[dict get $connection direction] eq "input"} {
            lappend pending [dict get $connection net]
        }
    }
}

# every leaf, port and master is found before the database changes, so a bad list stops here
set leaf_nets {}
foreach net [dict keys $used_nets] {
    set driver [dict get $nets $net]
    switch [dict get $driver driver] {
        leaf {
            set inst [$block findInst [dict get $driver instance]]
            if {$inst eq "NULL"} {
                error "eco: leaf [dict get $driver instance] of net $net is not in the database"
            }
            set iterm [$inst findITerm [dict get $driver pin]]
            if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
                error "eco: leaf [dict get $driver instance] has no output pin [dict get $driver pin] in the database"
            }
            dict set leaf_nets $net $iterm
        }
        port {
            set bterm [$block findBTerm [dict get $driver port]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "eco: input port [dict get $driver port] of net $net is not in the database"
            }
            dict set leaf_nets $net $bterm
        }
        constant {
            if {![dict exists $tie_cells [dict get $driver value]]} {
                error "eco: net $net is tied to [dict get $driver value]"
            }
        }
        cell {}
        default {
            error "eco: net $net has a driver of unknown kind [dict get $driver driver]"
        }
    }
}
foreach cell $needed {
    set master [dict get $cells $cell master]
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
        error "eco: cone cell $cell is a $master, which no library holds"
    }
}

# names of the database's own, with an eco_ prefix and a number where that is taken, brackets escaped
# as the database keeps them, and any other character that a netlist or DEF name can't hold (the
# quote of a constant such as 1'b1) turned into an underscore
proc fresh_name {kind base} {
    regsub -all {[^A-Za-z0-9_.$\[\]]} [string map {\\[ [ \\] ]} $base] _ base
    set base [string map {[ \\[ ] \\]} $base]
    set name eco_$base
    set count 0
    while {[$::block find$kind $name] ne "NULL"} {
        set name eco_${base}_[incr count]
    }
    return $name
}

# fill out, and every existing cell locked so that legalizing moves only the new ones
remove_fillers
set saved_status {}
foreach inst [$block getInsts] {
    dict set saved_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
set_routing_layers -signal $signal_layers
global_route -start_incremental

# nets of the cones: leaves and ports keep their database nets, found through their pins
set touched {}
set created_cells {}
set net_of {}
foreach net [dict keys $used_nets] {
    set driver [dict get $nets $net]
    switch [dict get $driver driver] {
        leaf {
            set iterm [dict get $leaf_nets $net]
            if {[$iterm getNet] eq "NULL"} {
                set database_net [odb::dbNet_create $block [fresh_name Net [[$iterm getInst] getName]_[[$iterm getMTerm] getName]]]
                $iterm connect $database_net
            }
            dict set net_of $net [$iterm getNet]
        }
        port {
            dict set net_of $net [[dict get $leaf_nets $net] getNet]
        }
        constant {
            lassign [dict get $tie_cells [dict get $driver value]] master pin
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] [fresh_name Inst tie_$net]]
            set database_net [odb::dbNet_create $block [fresh_name Net $net]]
            [$tie findITerm $pin] connect $database_net
            lappend created_cells $tie
            dict set net_of $net $database_net
        }
        cell {
            dict set net_of $net [odb::dbNet_create $block [fresh_name Net $net]]
        }
    }
    dict set touched [dict get $net_of $net] 1
}

# cone cells
foreach cell $needed {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $cells $cell master]] [fresh_name Inst $cell]]
    dict for {pin connection} [dict get $cells $cell pins] {
        set net [dict get $connection net]
        if {![dict exists $net_of $net]} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: master [dict get $cells $cell master] of $cell has no pin $pin"
        }
        $iterm connect [dict get $net_of $net]
    }
    lappend created_cells $inst
}

# the changed pins onto the new cones
set old_nets {}
foreach {inst pin net} $moves {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend old_nets $old
        dict set touched $old 1
    }
    $iterm connect [dict get $net_of $net]
}

# sweep: a combinational cell left without a load goes, and its inputs are looked at in turn
proc is_load {term} {
    expr {[$term isInputSignal] || [$term getIoType] eq "INOUT"}
}
set removed_cells {}
while {[llength $old_nets]} {
    set old_nets [lassign $old_nets net]
    if {![dict exists $touched $net] || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[is_load $iterm]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {$loads} continue
    if {![llength $drivers]} {
        dict unset touched $net
        odb::dbNet_destroy $net
        continue
    }
    if {[llength $drivers] != 1} continue
    set inst [[lindex $drivers 0] getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch] || $inst in $created_cells
            || [get_property [get_lib_cells */[$master getName]] is_sequential]} continue
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input eq "NULL" || [$input isSpecial] || ![$iterm isInputSignal]} continue
        dict set touched $input 1
        lappend old_nets $input
    }
    dict unset saved_status [$inst getName]
    lappend removed_cells "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    dict unset touched $net
    odb::dbNet_destroy $net
}

# each new cell at the mean of its placed neighbours' pins, from the leaves inwards, then twice more over all
proc pin_centre {term} {
    if {[string match *dbBTerm* $term]} {
        set box [$term getBBox]
    } else {
        lassign [$term getAvgXY] found x y
        if {$found} {
            return [list $x $y]
        }
        set box [[$term getInst] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc place_at_mean {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && [[$other getInst] getPlacementStatus] ne "NONE"} {
                lappend points [pin_centre $other]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend points [pin_centre $bterm]
        }
    }
    if {![llength $points]} {
        return 0
    }
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$x / [llength $points] - [$master getWidth] / 2}] [expr {$y / [llength $points] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return 1
}
set unplaced $created_cells
while {[llength $unplaced]} {
    set waiting [lmap inst $unplaced {
        if {[place_at_mean $inst]} continue
        set inst
    }]
    if {[llength $waiting] == [llength $unplaced]} {
        error "eco: [llength $waiting] new cells reach no placed pin, first [[lindex $waiting 0] getName]"
    }
    set unplaced $waiting
}
foreach pass {1 2} {
    foreach inst $created_cells {
        place_at_mean $inst
    }
}
detailed_placement
dict for {name status} $saved_status {
    [$block findInst $name] setPlacementStatus $status
}

# the nets whose pins changed or moved lose their wires and are routed again
set changes [open $eco_dir/eco_change_cells.txt w]
foreach inst $created_cells {
    puts $changes "added [$inst getName] [[$inst getMaster] getName]"
}
foreach line $removed_cells {
    puts $changes "removed $line"
}
set rerouted 0
foreach net [dict keys $touched] {
    puts $changes "rerouted [$net getName]"
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getPlacementStatus] eq "NONE"} {
            error "eco: [[$iterm getInst] getName] on net [$net getName] is not placed"
        }
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
close $changes
global_route -end_incremental
set_thread_count $route_threads
detailed_route -output_drc $eco_dir/eco_change_drc.rpt -droute_time_limit $route_time_limit -verbose 1
set antennas [check_antennas -report_file $eco_dir/eco_change_antennas.rpt]
if {$antennas} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -output_drc $eco_dir/eco_change_drc.rpt -droute_time_limit $route_time_limit -verbose 1
}
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $eco_dir/eco_change_placement.rpt
puts "eco: check_placement found no fault"

puts "eco: [llength $created_cells] cells added ([llength $needed] of the cones and [expr {[llength $created_cells] - [llength $needed]}] ties), [llength $removed_cells] removed, [expr {[llength $moves] / 3}] register pins moved"
puts "eco: $rerouted nets rerouted, [router_violations $eco_dir/eco_change_drc.rpt] router violations, [check_antennas] antenna violations"
