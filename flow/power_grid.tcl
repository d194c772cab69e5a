source flow/common.tcl

open_stage scan_swap
set block [ord::get_db_block]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# outline and history field, as the floorplan left them
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set rows {}
foreach inst [find_macros $bank_master $bank_pattern] {
    set box [$inst getBBox]
    dict set rows [microns [$box yMin]] [microns [$box yMax]]
}
set rows [lsort -real -stride 2 -index 0 $rows]
if {[llength $rows] != 8} {
    error "power grid: expected four bank rows, found [expr {[llength $rows] / 2}]"
}
lassign $rows row4_bottom row4_top row3_bottom row3_top row2_bottom row2_top row1_bottom row1_top
set channel_b [list $row4_top $row3_bottom]
set street [list $row3_top $row2_bottom]
set channel_a [list $row2_top $row1_bottom]
puts "power grid: channel B [join $channel_b { to }], street [join $street { to }], channel A [join $channel_a { to }]"

# topmetal1: VDD and VSS pairs every W/4 / n, so that pairs are centered on the tap columns W/4, W/2 and 3W/4,
# and one more pair just inside each side of the core, so that every rail crosses topmetal1
set quarter [expr {$die_width / 4}]
set top_pitch [snap_down [expr {$quarter / max(1, round($quarter / $top_strap_pitch_target))}] 0.005]
set pair_offset [expr {$top_strap_spacing / 2 + $top_strap_width / 2}]
set top_offset [snap [expr {$top_pitch - $pair_offset - $core_left}] 0.005]
set edge_offsets [list \
    [snap [expr {$top_strap_width / 2 + $rail_width}] 0.005] \
    [snap_down [expr {$die_width - 2 * $core_left - 2 * $top_strap_width - $top_strap_spacing}] 0.005]]
puts "power grid: topmetal1 pairs every [format %.3f $top_pitch] um from [format %.3f $top_pitch] um, and at both sides of the core"

# first pass: topmetal1 and metal5 straps, and the macros' grids
define_pdn_grid -name straps -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid straps -layer TopMetal1 -width $top_strap_width -spacing $top_strap_spacing \
    -pitch $top_pitch -offset $top_offset -number_of_straps [expr {4 * round($quarter / $top_pitch) - 1}] -extend_to_boundary
foreach offset $edge_offsets {
    add_pdn_stripe -grid straps -layer TopMetal1 -width $top_strap_width -spacing $top_strap_spacing \
        -pitch $top_pitch -offset $offset -number_of_straps 1 -extend_to_boundary
}

# metal5 everywhere but over the two bus channels, denser in the street
# each strap lies midway between two rails, clear of the rails' via stacks
proc metal5_straps {from to width rows} {
    global core_bottom row_height
    set pitch [expr {2 * $rows * $row_height}]
    set first [expr {ceil(($from - $core_bottom) / $row_height) + 0.5}]
    set count [expr {int(floor(($to - $core_bottom - $first * $row_height - $rows * $row_height) / $pitch)) + 1}]
    if {$count < 1} {
        return
    }
    add_pdn_stripe -grid straps -layer Metal5 -width $width -spacing [expr {$rows * $row_height - $width}] \
        -pitch $pitch -offset [expr {$first * $row_height}] -number_of_straps $count
}
metal5_straps $core_bottom [lindex $channel_b 0] $strap_width $strap_rows
metal5_straps [lindex $channel_b 1] [lindex $street 0] $strap_width $strap_rows
metal5_straps {*}$street $street_strap_width $street_strap_rows
metal5_straps [lindex $street 1] [lindex $channel_a 0] $strap_width $strap_rows
metal5_straps [lindex $channel_a 1] $core_top $strap_width $strap_rows
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# macros: metal5 across the metal4 supply pins, joined to topmetal1 above
define_pdn_grid -name macros -macro -default -voltage_domains CORE -starts_with POWER -halo [list $halo_x $halo_y]
add_pdn_stripe -grid macros -layer Metal5 -width $macro_strap_width -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}] \
    -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# second pass: rails, with a via stack up to every topmetal1 strap they cross
# pdngen wants rails to reach the strap layer just above them, which metal5, running parallel, never does
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name straps -existing
define_pdn_grid -name rails -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid rails -layer Metal1 -width $rail_width -followpins
add_pdn_connect -grid rails -layers {Metal1 TopMetal1} -max_columns $rail_stack_columns
pdngen -dont_add_pins -feed_rail_ends

# supply pins on topmetal1: quarter points of the north and south edges, and the center
set pin_length $tap_pin_size
foreach net_name $supply_nets {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSpecial
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
}
set layer [[ord::get_db_tech] findLayer TopMetal1]
foreach {x y0 y1} [list \
    $quarter 0 $pin_length \
    [expr {3 * $quarter}] 0 $pin_length \
    $quarter [expr {$die_height - $pin_length}] $die_height \
    [expr {3 * $quarter}] [expr {$die_height - $pin_length}] $die_height \
    [expr {2 * $quarter}] [expr {$die_height / 2 - $pin_length / 2}] [expr {$die_height / 2 + $pin_length / 2}]] {
    set y0 [dbu $y0]
    set y1 [dbu $y1]
    foreach net_name $supply_nets {
        set found 0
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box getTechLayer] ne $layer} continue
                if {[$box xMin] > [dbu [expr {$x + $top_strap_spacing + $top_strap_width}]] || [$box xMax] < [dbu [expr {$x - $top_strap_spacing - $top_strap_width}]]} continue
                if {[$box yMin] > $y0 || [$box yMax] < $y1} continue
                set pin [odb::dbBPin_create [$block findBTerm $net_name]]
                odb::dbBox_create $pin $layer [$box xMin] $y0 [$box xMax] $y1
                $pin setPlacementStatus FIRM
                set found 1
                break
            }
            if {$found} break
        }
        if {!$found} {
            error "power grid: no $net_name strap on topmetal1 at x = [format %.2f $x]"
        }
    }
}
puts "power grid: five topmetal1 pins for each of $supply_nets"

foreach net_name $supply_nets {
    check_power_grid -net $net_name
}

save_stage power_grid
