Die area against the cell area
==============================

The die area goal of the limits (at most 4,770,000 um2) can be met at the
required 53% utilization only if the placed standard cells shrink. At
1.6:1 that die is 2,762.6 x 1,726.6 um, its core with the present margins
4,672,992 um2, and at the upper edge of the outline tolerance (53.5%) the
cells may take 1,050,105 um2 beside the macros' 1,449,946 um2. Run 16 placed
1,139,508 um2 (without fill), so 89,400 um2 (7.9%) would have to go.

Where the area comes from
-------------------------

The synthesized netlist of commit d89b060 against the final netlist of run
16, by cell family (um2):

================================ =========== =========== ==========
cells                            synthesis   final       change
================================ =========== =========== ==========
flip-flops (dfrbpq to sdfrbpq)   376,766     489,091     +112,325
buffers                          22,310      93,411      +71,101
hold delay cells (dlygate4sd*)   0           28,573      +28,573
tie cells                        0           7,069       +7,069
inverters                        58,043      63,185      +5,142
other logic                      465,286     458,179     -7,107
total                            922,405     1,139,508   +217,103
================================ =========== =========== ==========

Scan takes the largest share: each of the 7,688 registers becomes a scan
flop 14.6 um2 larger. The buffers are the repair of a 2.8 mm die with
1,536-bit bank buses, and the hold cells sit mostly on shift paths and at
the macros' inputs.

Synthesis for area
------------------

The synthesis script was run in a scratch folder with three changes, each
on the same RTL (``LANES = 2``):

================================= ============ ========= =========
synthesis                         cell area    change    registers
================================= ============ ========= =========
as in the flow (keep registers)   922,405      -         7,688
area goal                         922,405      0         7,688
registers free to merge           919,711      -0.3%     7,597
registers free, area goal         911,257      -1.2%     7,597
================================= ============ ========= =========

The area goal builds the balanced netlist too and keeps the smaller, which
was the balanced one. Freeing the registers would also need the sign-off's
register match to accept the merged ones. Neither reaches the 7.9% needed.

Conclusion
----------

Even without any hold cell or tie cell, and with the 1.2% from synthesis
(about 13,700 um2 after growth), the cells would take about 1,090,000 um2,
still 40,000 um2 over what the locked die allows at 53.5%. Only removing
function or scan would close the gap, and neither is allowed. The locked
outline itself (run 12, 56.3%) failed global routing and would fail the
requirements' 53% in any case. The goal stays in the pending list with the
figure of the final layout; the outline stays at 53%.

Not run: a layout of the area-synthesized netlist, since by the figures
above it could not meet the goal.
