First layout of the three-lane derivative
=========================================

``make l3-global_route`` on commit 936efef with the derivative's first
settings: ``LANES`` = 3, channels for 1,005 wires, release 1.0's growth of
1.239 for the outline and the clock-gate clones. Synthesis, the flow through
global routing and the picture took about ten minutes at four threads.

Release 1.0's netlist
---------------------

The lane count now defaults to the macro ``BRX_LANES`` in the RTL. Release
1.0's synthesis before and after that change, at two lanes:

=============================== ==================================================================
netlist                         sha256
=============================== ==================================================================
before the change (build/synth) 3848ffe7939ead2520c9e8a658c7f1f51b98abcf1b0c932f777739bc406e5202
after it (second build folder)  3848ffe7939ead2520c9e8a658c7f1f51b98abcf1b0c932f777739bc406e5202
=============================== ==================================================================

Cells by unit
-------------

=============================== ============== ============== ==============
unit                            plan, cells    two lanes      three lanes
=============================== ============== ============== ==============
``canc_lane`` (all)             3 x 10,500     21,052         31,549
``acq``                                        12,072         12,099
``hist_slice`` (x8)             +120 on two    4,028          4,056
``sram_*`` wrappers                            8,413          8,379
``chan_fft``                                   3,870          3,848
``canc_sched``                                 3,242          3,237
``det``                                        2,974          2,972
``chan_pfb``                                   2,752          2,743
top level                                      2,585          2,905
``axi_regs``                                   1,327          1,318
``replay``                                     1,191          1,192
``live_out``, ``rx_in``, TAP,                  1,319          1,331
MBIST, resets
total                           about 76,300   64,825         75,629
area                            about 1.09 mm2 922,088 um2    1,050,888 um2
=============================== ============== ============== ==============

The plan's row for the derivative is release 1.0's synthesis plus a lane of
about 10,500 cells and 120 more in the slices. The count comes out 0.9%
under it and the area 3.6% under: a lane is 10,516 cells and 121,156 um2,
11.5 um2 a cell against 15.6 for the rest of the design. The floorplan's
own sum of the cell area is 1,051,256 um2.

Layout
------

=============================================== =========================
figure                                          run 27
=============================================== =========================
die                                             2,909.28 x 1,818.18 um
channels                                        288.00 um
placed setup slack, slow corner, ideal clocks   +0.205 ns (allowed -0.417)
global route                                    no congested gcell
setup after global routing, slow corner         +0.157 ns
hold after global routing, fast corner          +0.080 ns
standard cells after global routing             88,056, 1.2770 mm2
utilization after global routing                52.57%
clock gates cloned per channel                  7
=============================================== =========================

The layout routes globally and meets timing, but its utilization sits 0.07
points inside the outline window's lower edge: the derivative grows 1.2147
from synthesis to global routing, against release 1.0's 1.237, because the
lanes' adders and multipliers bring fewer flip-flops, and so fewer scan twins
and hold cells, for their area. The next run draws the outline with the
derivative's own growth.

Timing-driven placement put lanes 0 and 1 east of the field and lane 2 along
the north band above channel A (cells between x = 715 and 2,004 um, median
y = 1,697 um).
