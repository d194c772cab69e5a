source flow/common.tcl

set eco_dir $::env(ECO_LAYOUT_DIR)
file mkdir $eco_dir

# the registers whose cones the patched RTL changes, from the comparison of the two syntheses
set cones [open $::env(ECO_CONES)]
set changed {}
set counts {}
foreach line [split [read $cones] \n] {
    if {[regexp {^(changed cones|added registers|removed registers): (\d+)$} $line -> kind count]} {
        dict set counts $kind $count
    } elseif {[regexp {^(changed|added|removed) (\S+)$} $line -> kind name]} {
        lappend changed $name
    }
}
close $cones
if {[dict size $counts] != 3} {
    error "eco: $::env(ECO_CONES) does not give the counts of changed, added and removed registers"
}
puts "eco: [dict get $counts {changed cones}] changed cones, [dict get $counts {added registers}] added and [dict get $counts {removed registers}] removed registers"

# brx's final database
set_thread_count $thread_count
read_libraries
read_db $layout_dir/signoff_eco.odb

# the new cones replace the old ones in the routed database
if {[llength $changed]} {
    source flow/eco_import.tcl
} else {
    puts "eco: no register's cone changed, so the released database is the ECO's database unchanged"
}
write_db $eco_dir/eco_change.odb
write_def $eco_dir/${top}_final.def
write_verilog $eco_dir/${top}_final.v
