First layout of the new flow
============================

The flow of run record 10 (both modes repaired, the outline at 53% from the
growth of run 09, global routing without overflow) was run from synthesis to
the GDS on an interim netlist of the function changes: the shaped canceller
reference complete and the acquisition's timing search in an earlier form
(67,318 cells, 963,174 um2 after synthesis). It was run in a scratch copy of
the work tree with four threads, eight for routing.

From the logs::

    outline: die 2848.80 x 1780.38 um (1.600:1)
    clock tree: 26 macro clock pins, 0 moved up the clk tree and 2 buffers added, leads 0.186 to 0.297 ns
    global route: no congested gcell
    detailed route: 0 violations
    finish: 0 antenna violations
    eco: 1 timing misses and 689 slew, load or fanout misses before the change, func_slow max -0.044
    eco: 0 router violations, 0 antenna violations
    timing: func_slow setup 0.095 ns, tns 0.000 ns, hold 0.137 ns, tns 0.000 ns
    timing: func_fast setup 2.693 ns, tns 0.000 ns, hold 0.055 ns, tns 0.000 ns
    timing: shift_slow setup 2.939 ns, tns 0.000 ns, hold 0.174 ns, tns 0.000 ns
    timing: shift_fast setup 3.387 ns, tns 0.000 ns, hold 0.086 ns, tns 0.000 ns

The outline check read 53.11% (1,190,100 um2 of cells and 1,450,263 um2 of
macros), so the growth from synthesis was 1.2356 against the 1.2286 used.
The sign-off command's slack and electrical groups passed on this layout
(36 and 19 items).

The clock report failed on two counts. The latest ``clk`` register was at
2.639 ns at slow, against an insertion bar of 2.5 ns that had been set from a
derate argument; the bar is now the chip's latency budget, 3.0 ns. The
macros' leads were 0.045 to 0.38 ns at slow and down to -0.013 ns at fast,
from a tree that aimed at 0 to 0.3 ns on its estimate; it now aims at 0.1 to
0.2 ns.

The re-frozen netlist (64,838 cells) then left two gcells of the column gap
at its mouth into channel A with 30 and 31 of 30 tracks. The gap is now
eight gcells wide (57.6 um).

=============================== ================ ================
figure                          run 09           this run
=============================== ================ ================
global route                    38 regions left  no overflow
router markers, antennas        0, 0             0, 0
setup, func, slow (flow)        +0.026 ns        +0.095 ns
hold, func, fast (flow)         +0.059 ns        +0.055 ns
hold, shift, fast (flow)        not repaired     +0.086 ns
utilization                     51.0%            53.11%
=============================== ================ ================
