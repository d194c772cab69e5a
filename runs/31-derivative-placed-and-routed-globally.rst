Derivative placed and globally routed at its outline
====================================================

``make l3-global_route`` with the derivative's column gap of ten gcells
(72.0 um), then ``make l3-equiv l3-picture l3-channel-nets
l3-check-floorplan`` and ``signoff run signoff/brx_l3.toml --early`` on the
stitched and on the detail-placed DEF. The clock gates are cloned once the
chains are stitched (the equivalence proof needs the netlist from just
before the clones, run 32). A first pass of this run cloned them after
global placement instead (seven clones, +0.061 ns after global routing,
53.18%); it was repeated with the settings file only reordered, and every
stage's log lines and the global route's DEF came out identical.

=============================================== =========================
figure                                          run 31
=============================================== =========================
die                                             2,897.28 x 1,810.62 um,
                                                5.2459 mm2 (1.6002:1)
core                                            2,877.12 x 1,787.94 um
street                                          882.54 to 924.66 um,
                                                centre 1.71 um below H/2
channels                                        288.00 um each
field                                           x 50.40 to 1,691.68 um
standard cells after global routing             88,446, 1.2772 mm2
growth, synthesis to global routing             1.2149
utilization after global routing                53.02%
clock gates cloned per channel                  8
placed setup slack, slow corner, ideal clocks   +0.194 ns (allowed -0.417)
setup after the tree, slow corner               +0.184 ns
setup after global routing, slow corner         +0.029 ns
hold after global routing, fast corner          +0.072 ns
global route                                    no congested gcell
band density after global placement             at most 38% (limit 70%)
floorplan check                                 15 of 15 passed
equivalence (two steps)                         EQUIVALENT, EQUIVALENT
early sign-off                                  SIGNOFF PARTIAL, 4 passed
                                                (lock, constrained, sdc,
                                                exceptions), both DEFs
=============================================== =========================

Placed timing is taken with scan flops, clock gates and their clones, 5% OCV
and 250 ps of setup uncertainty, at the slow corner with ideal clocks.
Read, subtract and write-back of each bank, ``A_DOUT`` to ``A_DIN``:

====== ============ ===================
bank   placed, ns   after global route
====== ============ ===================
0      +0.289       +0.125
1      +0.231       +0.119
2      +0.280       +0.124
3      +0.272       +0.115
4      +0.242       +0.115
5      +0.222       +0.109
6      +0.274       +0.158
7      +0.194       +0.109
====== ============ ===================

The worst setup paths after global routing are inside lane 1's correlator
(``ref_im`` to ``dot_re``, +0.029 ns) and from banks 5 and 4 to their
slices' read registers (+0.034 and +0.040 ns).

Nets across the channels' east mouths after global routing, counted by
``scripts/channel_nets.tcl`` (a pin inside the channel and one east of the
field). The same script on release 1.0's globally routed database of this
machine's build gives 569 and 304; run 04's 717 was counted after the tree
by another rule.

========== ========== ================ =============================
channel    height     nets at the      lanes 0 / 1 / 2 among them
                      mouth
========== ========== ================ =============================
A          288.00 um  576              213 / 183 / 53
B          288.00 um  308              15 / 19 / 25
========== ========== ================ =============================

The clones: the load gates of slices 0 to 3 (9, 9, 9 and 12 registers to
channel B), the read gates of slices 4, 5 and 6 (30 registers to channel B,
7 and 2 to channel A) and lane 2's head gate (2 registers to channel B).

The script fails on a wrong input: with the 256x48 named as the bank master
it stops with ``cannot run: 1 banks in 1 rows, expected 8 in 4`` (exit 2),
and on a missing database with exit 2.

Die area from the placed count
------------------------------

At exactly 53% of this layout's 1.2772 mm2 of cells and 1.4503 mm2 of
macros the core holds 5.1462 mm2, and around it at 1.6:1 with the same
margins the die is 2,897.7 x 1,811.1 um, 5.2479 mm2. The drawn die of
5.2459 mm2 is that outline rounded to whole rows and sites. Release 1.0 adds
about 0.2% of cell area after global routing, which would leave the
derivative's final layout near 53.1%.
