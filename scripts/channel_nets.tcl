# usage: $OWN_LAYOUT scripts/channel_nets.tcl with CHANNEL_DB (a placed database) and CHANNEL_MASTER in the environment
# exits 2 when the database has not eight banks in four rows, so that a count is never made on a wrong floorplan
foreach name {CHANNEL_DB CHANNEL_MASTER} {
    if {![info exists ::env($name)]} {
        puts "channel_nets: cannot run: $name is not set"
        exit 2
    }
}
if {[catch {read_db $::env(CHANNEL_DB)} message]} {
    puts "channel_nets: cannot run: $message"
    exit 2
}
set block [ord::get_db_block]
set per_um [[ord::get_db_tech] getDbUnitsPerMicron]

# the banks' rows, north to south, and the two channels between them
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(CHANNEL_MASTER)} {
        lappend banks $inst
    }
}
set bottoms [lsort -integer -unique [lmap inst $banks {[$inst getBBox] yMin}]]
set tops [lsort -integer -unique [lmap inst $banks {[$inst getBBox] yMax}]]
if {[llength $banks] != 8 || [llength $bottoms] != 4} {
    puts "channel_nets: cannot run: [llength $banks] banks in [llength $bottoms] rows, expected 8 in 4"
    exit 2
}
set west [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] xMin}]]
set east [tcl::mathfunc::max {*}[lmap inst $banks {[$inst getBBox] xMax}]]
set channels [list A [lindex $tops 2] [lindex $bottoms 3] B [lindex $tops 0] [lindex $bottoms 1]]

# a net crosses a channel's east mouth when it has a pin inside the channel and one east of the field
foreach {channel low high} $channels {
    set crossing 0
    set by_unit [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set inside 0
        set outside 0
        set units {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            if {$x >= $west && $x <= $east && $y >= $low && $y <= $high} {
                set inside 1
            } elseif {$x > $east} {
                set outside 1
            }
            if {[regexp {^(g_lane\\?\[[0-9]+\\?\]|u_[a-z_]+)} [[$iterm getInst] getName] -> unit]} {
                dict set units [string map {\\ {}} $unit] 1
            }
        }
        foreach bterm [$net getBTerms] {
            set outside 1
        }
        if {!($inside && $outside)} continue
        incr crossing
        foreach unit [dict keys $units] {
            dict incr by_unit $unit
        }
    }
    puts [format "channel_nets: channel %s, %.2f um tall, %d nets cross its east mouth" $channel \
        [expr {double($high - $low) / $per_um}] $crossing]
    foreach unit [lsort [dict keys $by_unit]] {
        puts [format "channel_nets:   %-24s %5d" $unit [dict get $by_unit $unit]]
    }
}
