source flow/common.tcl

set_thread_count $thread_count
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $top
read_timing_setup
set block [ord::get_db_block]

# outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set planned_area [expr {$cell_area * $final_growth + $macro_area}]
set core_area [expr {$planned_area / $utilization}]
# the die is 1.6:1 and the core inside its margins holds the planned area:
# (r H - 2 mx) (H - 2 my) = core area, solved for the die height H
set linear [expr {2 * $core_margin_x + 2 * $aspect_ratio * $core_margin_y}]
set constant [expr {4 * $core_margin_x * $core_margin_y - $core_area}]
set die_height [expr {($linear + sqrt($linear ** 2 - 4 * $aspect_ratio * $constant)) / (2 * $aspect_ratio)}]
set core_height [expr {round(($die_height - 2 * $core_margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_width [snap [expr {$die_height * $aspect_ratio - 2 * $core_margin_x}] $site_width]
set die_width [expr {$core_width + 2 * $core_margin_x}]

puts "outline: standard cells [format %.0f $cell_area] um2 after synthesis, x $final_growth in the final layout"
puts "outline: [format %.0f [expr {$cell_area * $final_growth}]] um2 of cells + [format %.0f $macro_area] um2 of macros"
puts "outline: [format %.0f $core_area] um2 at [expr {round(100 * $utilization)}]% -> core [format %.2f $core_width] x [format %.2f $core_height] um"
puts "outline: die [format %.2f $die_width] x [format %.2f $die_height] um ([format %.3f [expr {$die_width / $die_height}]]:1), margins $core_margin_x and $core_margin_y um"

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers

# channel height
set tracks_per_um 0.0
foreach layer {Metal3 Metal5} {
    set tracks_per_um [expr {$tracks_per_um + $track_share($layer) / $track_pitch($layer)}]
}
set channel_needed [expr {$channel_wires / $tracks_per_um}]
set channel_height [snap [expr {max($channel_needed, $channel_min)}] $gcell_size]
puts "channel: $channel_wires wires / ([join [lmap layer {Metal3 Metal5} {format "%.1f/%.2f" $track_share($layer) $track_pitch($layer)}] " + "]) tracks per um = [format %.1f $channel_needed] um"
puts "channel: [format %.2f $channel_height] um between bank edges (at least $channel_min, whole gcells)"

# history field
set bank [[ord::get_db] findMaster $bank_master]
set bank_width [microns [$bank getWidth]]
set bank_height [microns [$bank getHeight]]
set x0 [expr {$core_margin_x + $field_west_gap}]
set x1 [snap [expr {$x0 + $bank_width + $column_gap}] $site_width]
set center_y [expr {$die_height / 2}]
# the banks' pin edges, which face the channels, lie on the global router's gcell lines, so that no gcell
# at a channel's edge is part channel and part macro; the street's own edges then fall between lines
# the street is centred after that rounding, which can make it up to a gcell taller than asked
set bank_offset [expr {fmod($bank_height, $gcell_size)}]
set street_span [expr {ceil(($street_height + 2 * $bank_offset) / $gcell_size) * $gcell_size - 2 * $bank_offset}]
set street_bottom [expr {round(($center_y - $street_span / 2 - $bank_offset) / $gcell_size) * $gcell_size + $bank_offset}]
set street_top [expr {$street_bottom + $street_span}]
set row_bottom(2) $street_top
set row_bottom(1) [expr {$street_top + $bank_height + $channel_height}]
set row_bottom(3) [expr {$street_bottom - $bank_height}]
set row_bottom(4) [expr {$row_bottom(3) - $channel_height - $bank_height}]
set field_top [expr {$row_bottom(1) + $bank_height}]
set field_right [expr {$x1 + $bank_width}]
puts "field: x [format %.2f $x0] to [format %.2f $field_right], y [format %.2f $row_bottom(4)] to [format %.2f $field_top]"
puts "field: street [format %.2f $street_bottom] to [format %.2f $street_top], center [format %.2f [expr {($street_bottom + $street_top) / 2}]] against H/2 = [format %.2f $center_y]"

set banks {}
foreach inst [find_macros $bank_master $bank_pattern] {
    if {![regexp $bank_index [$inst getName] -> index]} {
        error "floorplan: no bank number in [$inst getName]"
    }
    dict set banks $index $inst
}
if {[dict size $banks] != 8} {
    error "floorplan: found [dict size $banks] history banks, expected 8"
}
set row 1
foreach entry $bank_rows {
    lassign $entry west east orient
    foreach index [list $west $east] x [list $x0 $x1] {
        set inst [dict get $banks $index]
        $inst setOrient $orient
        $inst setLocation [dbu $x] [dbu $row_bottom($row)]
        $inst setPlacementStatus FIRM
        puts "field: bank $index row $row $orient at ([format %.2f $x], [format %.2f $row_bottom($row)]) [$inst getName]"
    }
    incr row
}

# south band, flush with the core's south-west corner
set x $core_margin_x
set south_top $core_margin_y
foreach entry $south_macros {
    lassign $entry master pattern
    set candidates [lmap inst [find_macros $master $pattern] {
        if {[$inst getPlacementStatus] eq "FIRM"} continue
        set inst
    }]
    if {![llength $candidates]} {
        error "floorplan: no unplaced $master matching $pattern"
    }
    set inst [lindex $candidates 0]
    set master [$inst getMaster]
    $inst setOrient MX
    $inst setLocation [dbu $x] [dbu $core_margin_y]
    $inst setPlacementStatus FIRM
    puts "south: [$master getName] MX at ([format %.2f $x], $core_margin_y) [$inst getName]"
    set x [snap [expr {$x + [microns [$master getWidth]] + $south_gap}] $site_width]
    set south_top [expr {max($south_top, $core_margin_y + [microns [$master getHeight]])}]
}
if {$x - $south_gap > $core_margin_x + $core_width} {
    error "floorplan: the south band needs [format %.2f $x] um of width"
}
if {$south_top + 2 * $halo_y > $row_bottom(4)} {
    error "floorplan: the south band macros reach into the history field"
}

# north band, flush with the core's north-east corner
set x [expr {$core_margin_x + $core_width}]
foreach entry $north_macros {
    lassign $entry master pattern
    foreach inst [find_macros $master $pattern] {
        set master [$inst getMaster]
        set x [snap_down [expr {$x - [microns [$master getWidth]]}] $site_width]
        set y [expr {$core_margin_y + $core_height - [microns [$master getHeight]]}]
        if {$x < $field_right + 2 * $halo_x && $y < $field_top + 2 * $halo_y} {
            error "floorplan: [$inst getName] overlaps the history field"
        }
        $inst setOrient R0
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
        puts "north: [$master getName] R0 at ([format %.2f $x], [format %.2f $y]) [$inst getName]"
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        error "floorplan: no place for macro [$inst getName]"
    }
}
check_macros

# keep-outs
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $row_min_width

# placement keep-outs where the rows are cut, which global placement would not see otherwise
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - [dbu $halo_x]}] [expr {[$box yMin] - [dbu $halo_y]}] \
        [expr {[$box xMax] + [dbu $halo_x]}] [expr {[$box yMax] + [dbu $halo_y]}]
}
set gap_bottom [dbu [expr {$row_bottom(4) - $halo_y}]]
set gap_top [dbu [expr {$field_top + $halo_y}]]
odb::dbBlockage_create $block [dbu $core_margin_x] $gap_bottom [dbu [expr {$x0 - $halo_x}]] $gap_top
odb::dbBlockage_create $block [dbu [expr {$x0 + $bank_width + $halo_x}]] $gap_bottom [dbu [expr {$x1 - $halo_x}]] $gap_top

# the street inside the field carries the supply under the center tap: a cell there reaches its
# channel only through the column gap, which then overflows
odb::dbBlockage_create $block [dbu $core_margin_x] [dbu $street_bottom] [dbu [expr {$field_right + $halo_x}]] [dbu $street_top]

# the gaps west of and between the bank columns carry vertical wires only
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box yMax]] <= $row_bottom(4) - $halo_y - $row_height || [microns [$box yMin]] >= $field_top + $halo_y + $row_height} continue
    set west_gap [expr {[microns [$box xMax]] <= $x0}]
    set in_column_gap [expr {[microns [$box xMin]] >= $x0 + $bank_width && [microns [$box xMax]] <= $x1}]
    if {$west_gap || $in_column_gap} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "field: $removed row segments removed from the gaps beside the bank columns"

# pins
constrain_pins [expr {$row_bottom(4) - $halo_y}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -exclude bottom:* -min_distance 2

save_stage floorplan
