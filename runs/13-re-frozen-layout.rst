Layout of the re-frozen design
==============================

The re-frozen RTL synthesizes to 64,838 cells (922,405 um2). The flow of
runs 10 and 11 gave a die of 2,818.56 x 1,761.48 um. Global routing first
left two gcells of the column gap, where it opens into channel A, with 30
and 31 of 30 tracks::

    Vertical capacity:30 usage:30  (835.2, 1087.2) - (842.4, 1094.4)
    Vertical capacity:30 usage:31  (878.4, 1087.2) - (885.6, 1094.4)

The gap was widened by one gcell to 57.6 um, which takes 7.2 um from the
east third, and the flow was run again from the floorplan.

From the logs::

    clock tree: 26 macro clock pins, 0 moved up the clk tree and 22 buffers added, leads 0.102 to 0.198 ns on the registers' mean of 2.278 ns
    global route: no congested gcell
    detailed route: 0 violations
    finish: 0 antenna violations
    eco: 1 timing misses and 689 slew, load or fanout misses before the change, func_slow max -0.276
    eco: 0 router violations, 0 antenna violations
    timing: func_slow setup 0.043 ns, tns 0.000 ns, hold 0.147 ns, tns 0.000 ns
    timing: func_fast setup 2.687 ns, tns 0.000 ns, hold 0.047 ns, tns 0.000 ns
    timing: shift_slow setup 2.942 ns, tns 0.000 ns, hold 0.260 ns, tns 0.000 ns
    timing: shift_fast setup 3.401 ns, tns 0.000 ns, hold 0.086 ns, tns 0.000 ns

Every bank's read, subtract and write-back path has +0.134 to +0.246 ns.
The outline check reads 53.10% (75,545 cells of 1.133 mm2, macros
1.450 mm2), 1.6001:1; the growth from synthesis was again 1.2286. The
figures are the flow's own, from its extraction; the sign-off of this layout
is run 14.

The ECO stage found one setup miss of 0.276 ns on the detailed-routed
wires and 689 slew, load or fanout misses, and repaired them; the 689 come
from the flow's own extraction, which reads the wires longer than the
placement estimate.
