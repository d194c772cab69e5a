source flow/common.tcl

open_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]

set enable [[$block findBTerm $scan_enable_port] getNet]
if {$enable eq "NULL"} {
    error "scan swap: port $scan_enable_port has no net"
}

# every flop becomes its scan twin, with its scan enable on the port and its scan input open until stitching
# the twin has two pins more, which swapMaster refuses, so the flop is made anew under its own name
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[info exists scan_twin($master)]} {
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster $scan_twin($master)] $name]
        dict for {pin net} $nets {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SCE] connect $enable
        incr swapped
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        lappend left "[$inst getName] ($master)"
    }
}
puts "scan swap: $swapped flops replaced by their scan twins"

# latches and clock gates stay; anything else sequential must have a twin
foreach entry $left {
    if {![regexp {\((sg13g2_[sl]*gcp_[0-9]+)\)$} $entry]} {
        error "scan swap: no scan twin for $entry"
    }
}

save_stage scan_swap
