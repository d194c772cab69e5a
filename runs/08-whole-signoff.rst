Whole sign-off of the routed layout
===================================

The whole sign-off ran on the layout of run 07 (all three corners, both
modes, DRC without the kit's extra rules, LVS), from the work tree of commit
0f30498 with the bench that commit 195871f then took in (its RTL differs
from the frozen one only in an assertion). It took 44 minutes on 10 cores.

Every check that judges the design passed. The run's verdict was FAIL only
on pending rows that the first sign-off (run 06) had listed and that
nothing failed under any more (structure, crossings, electrical, gatesim,
slack, power, ir), which were then removed, and on ``record``, which needs a
run with ``--record``. The one open item is the pass-length goal::

    PASS  slack        setup and hold, recovery and removal, every mode and corner
    PASS  clocks       22 of 22 items passed
    PASS  drc          3 of 3 items passed (the kit's extra rules were not run)
    PASS  lvs          14 of 14 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      every run on the synthesized and the final netlist
    PASS  faults       1 of 1 items passed (the stuck bit fails the mbist run)
    OPEN  goals        bench_pass_cycles: 783 (at most 600)
    figures: ... power_mw=49.668 setup_slack_ns=0.003778 hold_slack_ns=0.046356 wire_length_um=5.33e+06

=============================== ====================== ======================
figure                          run 06 (trial layout)  this run
=============================== ====================== ======================
setup, worst over modes/corners -2.447 ns              +0.004 ns
hold, worst                     -0.155 ns (shift)      +0.046 ns
electrical misses               231 slew, 114 load,    0
                                176 unbuffered ports
gatesim on the final netlist    every run failed       every run passed
power over the storm window     not measured           49.7 mW
static drop                     not measured           within 1.6% (sign-off)
router markers, DRC, LVS        0, not run, not run    0, pass, pass
=============================== ====================== ======================

The changes between the two: the ECO timed the extracted wires and
repaired slew and load with margin, every port got a buffer, the shift
constraints hold the resets released and bound the tck to clk crossing as
in the functional mode, the sign-off configuration lists the BIST
synchronizers and allows the reserved and ignored bits, and the bench no
longer asks ``scan_out`` to stay 0 in functional use.

The project's own scripts on the same layout and run
(``runs/reports`` holds copies of the drop script's tables)::

    VDD: static drop 7.43 mV (0.62% of 1.2 V), limit 24.0 mV: pass
    VSS: static drop 0.66% of 1.2 V: pass
    VDD: worst 47.7% of the DC limit, 0 over; VSS: worst 57.0%, on Metal1
    taps (mA at 1.25 x): VDD south 5.3 and 13.0, north 5.5 and 8.2, centre 19.7
    SCAN FLUSH PASS, all eight chains
    RESET X PASS on the RTL and the final netlist
    outline: 2812.32 x 1757.70 um, 1.600:1, utilization 51.04%

The centre tap carries 38% of each rail's current, as the plan expected of
the tap under the street. Not run: the clock report script (it needs the
sign-off run's SPEF, which the record run rewrites), and the kit's extra DRC
rules and density rules.
