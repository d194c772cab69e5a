set liberty [expr {[info exists ::env(LIBERTY)] ? $::env(LIBERTY) : ""}]
set corner [expr {[info exists ::env(LIBERTY_CORNER)] ? $::env(LIBERTY_CORNER) : ""}]
set netlist [expr {[info exists ::env(LIBERTY_NETLIST)] ? $::env(LIBERTY_NETLIST) : "build/layout/brx_final.v"}]
set out [expr {[info exists ::env(LIBERTY_OUT)] ? $::env(LIBERTY_OUT) : "build/own/liberty"}]
set top brx

proc cannot_run {message} {
    puts "check_liberty: cannot run: $message"
    puts "check_liberty: FAIL (not checked)"
    exit 2
}

# ports by clock
set clocks {clk 8.333 axi_aclk 16.666 tck 40.0}
set groups {
    east    clk      {live_* dsc_* dec_* rpl_*}
    west    clk      {rx_*}
    axi     axi_aclk {s_axi_*}
    jtag    tck      {tms tdi tdo}
}
set unclocked {rst_n axi_aresetn trst_n test_mode scan_en scan_in* scan_out* clk axi_aclk tck}
set constant_outputs {dsc_data[61] dsc_data[62] dsc_data[63]}
set unread_inputs {s_axi_awaddr[0] s_axi_awaddr[1] s_axi_araddr[0] s_axi_araddr[1]}

# nominal voltage and temperatures of each corner, and the band of the worst east clock-to-output
# the fast macros are characterized at -55 C and the cells at -40 C, and a view may carry either.
# the bands lie around the run 07 layout's figures (4.79, 3.01 and 1.99 ns) and apart,
# so that a view written with another corner's delays falls outside its own.
set corners {
    slow {1.08 125 3.6 6.0}
    typ  {1.20 25 2.3 3.6}
    fast {1.32 {-40 -55} 1.4 2.3}
}

if {![dict exists $corners $corner]} {
    cannot_run "LIBERTY_CORNER is '$corner', not one of [dict keys $corners]"
}
foreach file [list $liberty $netlist] {
    if {$file eq "" || ![file readable $file] || [file size $file] == 0} {
        cannot_run "no file '$file'"
    }
}
file mkdir $out

# ports of the netlist
set ports {}
set handle [open $netlist]
set in_header 0
while {[gets $handle line] >= 0} {
    if {[regexp "^module $top\\M" $line]} {
        set in_header 1
        continue
    }
    if {!$in_header} continue
    if {[regexp {^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)\s*;} $line -> direction _ msb lsb name]} {
        lappend ports [list $name $direction $msb $lsb]
    } elseif {[regexp {^\s*(wire|endmodule|sg13g2_|RM_)} $line] && [llength $ports]} {
        break
    }
}
close $handle
if {![llength $ports]} {
    cannot_run "no ports of $top found in $netlist"
}

# one-instance wrapper
set wrapper $out/${top}_${corner}_wrapper.v
set handle [open $wrapper w]
puts $handle "module ${top}_wrapper ("
puts $handle "    [join [lmap port $ports {lindex $port 0}] ",\n    "]\n);"
foreach port $ports {
    lassign $port name direction msb lsb
    puts $handle "    $direction [expr {$msb ne "" ? "\[$msb:$lsb\] " : ""}]$name;"
}
puts $handle "    $top u_block ("
puts $handle "        [join [lmap port $ports {format ".%s(%s)" [lindex $port 0] [lindex $port 0]}] ",\n        "]\n    );"
puts $handle "endmodule"
close $handle

# read and link; an error or a port that the view lacks stops the check
if {[catch {with_output_to_variable messages { read_liberty $liberty }} error]} {
    cannot_run "the Liberty file does not read: $error"
}
puts -nonewline $messages
set cells [get_lib_cells -quiet */$top]
if {[llength $cells] != 1} {
    cannot_run "$liberty holds [llength $cells] cells named $top"
}
if {[catch {with_output_to_variable messages { read_verilog $wrapper; link_design ${top}_wrapper }} error]} {
    cannot_run "the wrapper does not link: $error"
}
puts -nonewline $messages

set misses {}
proc miss {text} {
    lappend ::misses $text
    puts "check_liberty: MISS $text"
}

foreach line [split $messages \n] {
    if {[regexp -nocase {not found|no port|unknown|mismatch} $line]} {
        miss "link: $line"
    }
}

# operating conditions of the corner
lassign [dict get $corners $corner] voltage temperature east_low east_high
set handle [open $liberty]
set head [read $handle 20000]
close $handle
foreach {key expected} [list nom_voltage $voltage nom_temperature $temperature] {
    set found missing
    regexp "$key\\s*:\\s*(\\S+)\\s*;" $head -> found
    set matched 0
    foreach value $expected {
        if {[string is double -strict $found] && abs($found - $value) < 1e-6} {
            set matched 1
        }
    }
    if {!$matched} {
        miss "$key is $found, [join $expected { or }] at $corner"
    }
}

# every port of the netlist on the cell, with its direction
set pin_count 0
foreach port $ports {
    lassign $port name direction msb lsb
    set bits [list $name]
    if {$msb ne ""} {
        set bits {}
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            lappend bits "$name\[$bit\]"
        }
    }
    foreach bit $bits {
        set pin [get_pins -quiet "u_block/$bit"]
        if {![llength $pin]} {
            miss "port $bit of the netlist is not a pin of $top"
            continue
        }
        incr pin_count
        set found [get_property $pin direction]
        if {$found ne $direction} {
            miss "pin $bit is $found in the view, $direction in the netlist"
        }
    }
}
puts "check_liberty: $liberty, cell $top, $pin_count pins match the ports of $netlist"

# clocks at the ports, propagated through the view's own clock tree arcs
dict for {clock period} $clocks {
    set clock_pin [get_lib_pins -quiet */$top/$clock]
    if {![llength $clock_pin] || ![get_property $clock_pin is_clock]} {
        miss "$clock is not a clock pin of $top"
    }
    create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]

# clock-to-output of every output and setup time of every input, from the clock port's edge;
# every arc must be there, lie within its clock's period, and a clock-to-output must be positive
set report [open $out/$corner.txt w]
puts $report "group\tport\tclock\tarc\tns"
set timed 0
foreach {group clock patterns} $groups {
    set period [dict get $clocks $clock]
    foreach direction {output input} {
        set kind [expr {$direction eq "output" ? "clock-to-output" : "setup"}]
        set worst ""
        set worst_port ""
        foreach port [get_ports -quiet -filter "direction == $direction" $patterns] {
            set name [get_full_name $port]
            if {$name in $constant_outputs || $name in $unread_inputs} continue
            if {$direction eq "output"} {
                set_output_delay 0 -clock $clock $port
                set paths [find_timing_paths -path_delay max -from [get_clocks $clock] -to $port]
            } else {
                set_input_delay 0 -clock $clock $port
                set paths [find_timing_paths -path_delay max -from $port -to [get_clocks $clock]]
            }
            if {![llength $paths]} {
                miss "$name has no arc to or from $clock"
                continue
            }
            set value [expr {$period - [get_property [lindex $paths 0] slack]}]
            set span $period
            if {$name eq "tdo"} {
                # tdo leaves on the falling edge of tck
                set value [expr {$value - $period / 2.0}]
                set span [expr {$period / 2.0}]
            }
            incr timed
            puts $report "$group\t$name\t$clock\t$kind\t[format %.3f $value]"
            if {$value >= $span || ($direction eq "output" && $value <= 0)} {
                miss "$name $kind [format %.3f $value] ns is not within the $span ns of its clock"
            }
            if {$worst eq "" || $value > $worst} {
                set worst $value
                set worst_port $name
            }
        }
        if {$worst eq ""} continue
        puts "check_liberty: $corner $group $kind at most [format %.3f $worst] ns ($worst_port)"
        if {$group eq "east" && $direction eq "output" && ($worst < $east_low || $worst > $east_high)} {
            miss "worst east clock-to-output [format %.3f $worst] ns lies outside the $corner band of $east_low to $east_high ns"
        }
    }
}
close $report

# every data port but the unclocked ones is timed
set untimed {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set skip 0
    foreach pattern [concat $unclocked $constant_outputs] {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} continue
    set ok 0
    foreach {group clock patterns} $groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set ok 1
            }
        }
    }
    if {!$ok} {
        lappend untimed $name
    }
}
if {[llength $untimed]} {
    miss "[llength $untimed] ports belong to no port group, first [lindex $untimed 0]"
}

puts "check_liberty: $timed port arcs checked, report in $out/$corner.txt"
if {[llength $misses]} {
    puts "check_liberty: FAIL ([llength $misses] misses)"
    exit 1
}
puts "check_liberty: PASS"
exit 0
