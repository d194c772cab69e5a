BRX integration notes
=====================

``brx`` is a hard block of 2,818.56 x 1,761.48 um with a core of 2,798.40 x
1,738.80 um (run 21), and has 13 SRAM macros inside. It runs on one supply
(VDD and VSS at 1.2 V nominal) and is clocked by ``clk`` at 120 MHz,
``axi_aclk`` at 60 MHz and ``tck`` at up to 25 MHz. Ports and registers are
specified in the BRX interface document, and the block's clocks, floorplan
and grid in the BRX specification.

Unless a section says otherwise, the figures here come from run 21 (commit
76ba4e6), which built the final layout from a clean checkout with ``make
signoff`` and ran the sign-off command and the project's own checks on it.
The views, the scan flush and the BIST runs were made from that layout's
final database with the make targets named below. Each figure that depends
on the layout names the make target that renews it. Run 23 (commit fc8ee92,
the release commit) built the same layout again from a clean checkout: its
23 recorded figures equal run 21's, as do the tap currents and grid summary
of the drop script and the clock and crossing figures that run 21's record
gives. The power section's figures come from run 46 (commit a67c0cd), the
recorded sign-off of the same layout on the storm of release 1.2.1.

The die, 4,964,837 um2, is inside the specification's bound of
5,000,000 um2. Release 1.0 is signed off: the recorded sign-off of run 23
and the release run on its build (run 25) both end ``SIGNOFF PASS``, and
every own check of the project passes.

Release 1.1, an ECO that is not yet signed off, changes one select of the
acquisition in the RTL and no cell: its synthesized netlist, final layout
and netlist are release 1.0's byte for byte (run 23), so these notes and the
views serve both.

Deliverables
------------

All views are built from the final database
``build/layout/signoff_eco.odb`` by ``make views`` (``flow/views.tcl``), one
corner or mode in a session of its own. ``make views-check`` holds them to
the layout, and ``make views-commit`` copies the four committed files into
``views/``, where the sign-off's rebuilt check compares them with a fresh
build.

==================================== ========================================== ===========
file                                 contents                                   kept in git
==================================== ========================================== ===========
``build/layout/brx.gds``             merged layout (``make gds``)               no
``views/brx.lef``                    abstract: pins, and obstructions over the  yes
                                     whole outline
``build/layout/views/brx.v``         final netlist, flat                        no
``views/brx_slow.lib``               timing view, 1.08 V, 125 C                 yes
``views/brx_typ.lib``                timing view, 1.20 V, 25 C                  yes
``views/brx_fast.lib``               timing view, 1.32 V, -40 C (macros -55 C)  yes
``build/layout/views/brx_*.spef``    parasitics of each corner                  no
``build/layout/views/brx_func.sdc``  constraints of the functional mode         no
``build/layout/views/brx_shift.sdc`` constraints of scan shift                  no
==================================== ========================================== ===========

The committed views are copies of ``build/layout/views/brx.lef`` and
``brx_CORNER.lib`` from the final layout, so that the chip can start from a
checkout. They were rebuilt at commit fbcd6cd, passed ``make views-check``,
and the sign-offs of runs 21, 23 and 24 found all four equal to a fresh
build. The DEF, GDS, netlist and SPEF stay in the build folder.

Placement, pins and layers
--------------------------

The block is a rectangle, long side east-west. Signal pins are on Metal3 on
the west and east edges and on Metal4 on the north edge. The south edge has
none. The sample input is on the southern part of the west edge, facing the
downconverter, and the streams are on the east edge, facing the
demodulator.

The abstract closes Metal1 to Metal5 and TopMetal1 over the whole outline,
pins included, so the chip places nothing inside the outline and routes
nothing on those layers over it. Every pin is reached from outside its edge
on its own layer. TopMetal2 is free for the chip over the whole block, and
the block has no shape on TopMetal2 or TopVia2. The abstract carries antenna
figures for every signal pin that is connected inside, which the chip's
antenna repair must read.

The table below is written by ``scripts/pin_table.py`` from the final DEF
(``make pin-table``). A bus is listed on one line with the span of its pin
centres along the edge, counted from the west end of the north edge and
from the south end of the west and east edges. Bits of different buses
interleave within a span, so the exact places come from the LEF.

.. pin table begin

===== ================== ========= ====== ==== ===========================
edge  ports              direction layer  pins centres along the edge (um)
===== ================== ========= ====== ==== ===========================
north scan_in[7:0]       input     Metal4 8    1.92 to 18.72
north s_axi_awaddr[11:0] input     Metal4 12   21.12 to 1967.52
north tdi                input     Metal4 1    441.12
north tms                input     Metal4 1    460.32
north tdo                output    Metal4 1    465.12
north tck                input     Metal4 1    467.52
north trst_n             input     Metal4 1    520.32
north rst_n              input     Metal4 1    743.52
north test_mode          input     Metal4 1    832.32
north axi_aresetn        input     Metal4 1    1221.12
north scan_out[7:0]      output    Metal4 8    1341.12 to 1365.12
north clk                input     Metal4 1    1691.52
north scan_en            input     Metal4 1    1722.72
north s_axi_rdata[31:0]  output    Metal4 32   1861.92 to 2106.72
north s_axi_araddr[11:0] input     Metal4 12   1873.92 to 2814.72
north s_axi_awready      output    Metal4 1    1907.52
north s_axi_arready      output    Metal4 1    1931.52
north s_axi_wvalid       input     Metal4 1    1933.92
north s_axi_wdata[31:0]  input     Metal4 32   1938.72 to 2087.52
north s_axi_awvalid      input     Metal4 1    1941.12
north s_axi_arvalid      input     Metal4 1    1972.32
north s_axi_rready       input     Metal4 1    1991.52
north s_axi_wstrb[3:0]   input     Metal4 4    1996.32 to 2065.92
north s_axi_bready       input     Metal4 1    1998.72
north s_axi_bresp[1:0]   output    Metal4 2    2001.12 to 2005.92
north s_axi_rresp[1:0]   output    Metal4 2    2008.32 to 2013.12
north s_axi_rvalid       output    Metal4 1    2010.72
north s_axi_bvalid       output    Metal4 1    2015.52
north s_axi_wready       output    Metal4 1    2039.52
north axi_aclk           input     Metal4 1    2094.72
west  rx_q[11:0]         input     Metal3 12   123.48 to 171.78
west  rx_i[11:0]         input     Metal3 12   133.98 to 163.38
west  rx_valid           input     Metal3 1    173.88
east  live_i[15:0]       output    Metal3 16   335.58 to 451.08
east  live_q[15:0]       output    Metal3 16   346.08 to 446.88
east  live_chan[4:0]     output    Metal3 5    398.58 to 478.38
east  live_valid         output    Metal3 1    425.88
east  dsc_data[63:0]     output    Metal3 64   543.48 to 1511.58
east  dec_data[32:0]     input     Metal3 33   650.58 to 860.58
east  dec_last           input     Metal3 1    835.38
east  dec_valid          input     Metal3 1    837.48
east  dec_ready          output    Metal3 1    839.58
east  rpl_valid          output    Metal3 1    1081.08
east  rpl_ready          input     Metal3 1    1085.28
east  rpl_data[65:0]     output    Metal3 66   1087.38 to 1242.78
east  dsc_valid          output    Metal3 1    1089.48
east  dsc_ready          input     Metal3 1    1091.58
east  rpl_last           output    Metal3 1    1116.78
===== ================== ========= ====== ==== ===========================

Supply pins, centres and sizes in um:

=== ========= ======= ======= ==========
net layer     x       y       size
=== ========= ======= ======= ==========
VDD TopMetal1 699.62  5.00    6.0 x 10.0
VDD TopMetal1 2108.86 5.00    6.0 x 10.0
VDD TopMetal1 1404.24 880.74  6.0 x 10.0
VDD TopMetal1 699.62  1756.48 6.0 x 10.0
VDD TopMetal1 2108.86 1756.48 6.0 x 10.0
VSS TopMetal1 709.62  5.00    6.0 x 10.0
VSS TopMetal1 2118.86 5.00    6.0 x 10.0
VSS TopMetal1 1414.24 880.74  6.0 x 10.0
VSS TopMetal1 709.62  1756.48 6.0 x 10.0
VSS TopMetal1 2118.86 1756.48 6.0 x 10.0
=== ========= ======= ======= ==========

.. pin table end

Fill, density and the kit's extra rules
---------------------------------------

The block is delivered without metal fill. Its rows are closed with the
kit's plain fill cells (``sg13g2_fill_1`` and ``sg13g2_fill_2``, no decap),
and its GDS holds no fill shapes on Activ, GatPoly, Metal1 to Metal5,
TopMetal1 or TopMetal2. The chip's fill step and the chip's density rules
cover the block's area. What the block's layout leaves to the chip:

- Fill inside the outline. The abstract closes Metal1 to Metal5 and
  TopMetal1 over the whole outline, so fill there must be placed on the
  merged GDS with the block's own shapes as the keep-out, not from the
  abstract. TopMetal2 has no shape of the block.
- The kit's density rules: global minimum and maximum density of Activ,
  GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2, and the Activ
  coverage of every 800 x 800 um window. The block alone cannot meet the
  minimum rules: it has no fill, and no TopMetal2 at all. They are checked
  on the chip after fill, where windows also straddle the block's edge.
  The sign-off configuration does not enable the density check on the
  block.
- The kit's extra DRC rules (the residual rules outside the main set, which
  the kit's DRC deck runs unless they are turned off). The sign-off
  configuration sets them off (``[decks] extra_rules = false``), since a
  sign-off release of more than 10,000 cells leaves them out. They were run
  once on the final GDS (run 36): 862 rules with the main ones, latch-up
  among them, and no marker, in 2 hours 52 minutes. The macros are the
  kit's and were checked at their boundary only.
- Timing with fill. The sign-off parasitics and the timing views hold no
  fill. Fill that the chip adds inside the outline adds coupling
  capacitance that they do not see; the block's setup slack at the slow
  corner was +0.092 ns in run 21, so the chip should extract the block
  with its fill and time it again.

Power
-----

Each rail enters at five TopMetal1 pins: the quarter points of the north
and south edges and the centre, VDD and VSS side by side 10 um apart. The
chip's TopMetal2 straps must drop onto all ten pins with TopVia2 arrays.
Inside the block the grid is TopMetal1 straps north-south over everything,
Metal5 straps east-west between the rows, and Metal1 rails.

The collision storm drew 48.4 mW over its window in the sign-off of run 46,
on the storm that holds the requirements' peak with either lane count (run
44). The current of each tap at 1.25 times that power, from the project's
drop script on run 46 (``runs/reports/supply_taps.csv``), is:

============ =============== =============== ========
tap          VDD (mA)        VSS (mA)        share
============ =============== =============== ========
south W/4    5.37            5.52            11%
south 3W/4   12.16           11.07           23%
north W/4    5.88            6.70            13%
north 3W/4   6.81            7.48            14%
centre       20.19           19.64           40%
total        50.41           50.41
============ =============== =============== ========

The centre tap carries the largest share because it feeds the street
between the bank rows. The block's drop and density were checked only with
all ten pins fed, so the chip must reach every one of them.

The block's own static drop at 1.25 times the storm power is 7.16 mV
(0.60% of the supply) on VDD and 7.45 mV (0.62%) on VSS, measured from
ideal sources at the ten pins. The specification allows 2% per rail at this
power. In the chip the drop from the supply to these pins adds to the
block's, so the chip's share is at most 1.38% of the supply at each pin (2%
less the block's 0.62%).

The worst segment or via of each layer, as a share of the technology LEF's
DC limit at the same power, is below. The limit is 70%.

=========== ======== ========
layer       VDD      VSS
=========== ======== ========
Metal1      20.1%    26.4%
Via1        7.6%     8.5%
Metal2      none     none
Via2        7.6%     8.5%
Metal3      none     none
Via3        7.6%     8.5%
Metal4      22.5%    19.4%
Via4        10.5%    9.1%
Metal5      31.2%    29.5%
TopVia1     22.0%    27.6%
TopMetal1   13.5%    12.3%
=========== ======== ========

Metal2 and Metal3 carry the grid's current only inside the via stacks from
Metal1 to Metal4, so the run's grid model has no segment on them. The worst
item of either rail is a VDD segment on Metal5 beside the south 3W/4 pin, at
(2103.4, 17.4) um, and the worst via is a VSS TopVia1 array under the centre
pin.

Every figure of this section rests on the sign-off run's ``ir`` check and
is renewed after the final layout by ``make signoff``, whose ``own-ir``
target rewrites ``build/own/ir/taps.csv`` and ``summary.csv`` and draws the
maps of drop and current density of each rail. The copies kept in
``runs/reports/`` (``supply_taps.csv`` and ``grid_summary.csv``) and the VDD
drop and VSS density maps in ``doc/pictures/`` are those of run 46. They
replace run 21's figures on the earlier storm (48.2 mW, drop 0.595% and
0.619%, density 31.1% and 29.4%, centre tap 20.14 mA), which stay in that
run's record. The block draws the same on both storms, since its two lanes
already ran back to back through the earlier window.

Clocks
------

============ ========= =================================================
clock        period    relation
============ ========= =================================================
``clk``      8.333 ns  core
``axi_aclk`` 16.666 ns ``clk``'s source divided by two outside the block,
                       rising on every second rising edge of ``clk``
``tck``      40 ns     asynchronous to both
============ ========= =================================================

``clk`` and ``axi_aclk`` are timed together, and the registers that cross
between them have no synchronizer. Inside the block the ``axi_aclk`` tree is
balanced to the ``clk`` tree at the crossing registers. The chip must
therefore bring the two clocks to the block's pins with their common edges
aligned. The crossing paths are internal to the block and are not in the
timing views, so the chip's timing of the views does not see this skew.
The slack of those paths, with the edges aligned at the pins and the
uncertainty of the functional constraints already taken, is:

================================ ============= =============
crossing                         setup, slow   hold, fast
================================ ============= =============
``clk`` to ``axi_aclk``          4.547 ns      0.153 ns
``axi_aclk`` to ``clk``          2.845 ns      0.269 ns
================================ ============= =============

An ``axi_aclk`` that arrives late eats the hold slack of the first row, and
one that arrives early eats the hold slack of the second. The chip must
hold ``axi_aclk`` at the pin within 0.26 ns before and 0.15 ns after
``clk``. The project's clock report prints these slacks at each corner on
the sign-off parasitics, between registers and macros in both directions,
so every run of ``make own-checks`` (``own-clocks``) renews them.

Insertion delay from the pin to the registers and macros, from the
project's clock report on run 21 with the sign-off parasitics, is below.
Earliest, latest and skew are taken over every sink (the registers and both
clock pins of every macro), and the mean over the registers alone:

============ ====== ========== ========== ========== ========== =========
clock        corner earliest   latest     mean       skew       registers
============ ====== ========== ========== ========== ========== =========
``clk``      slow   1.955 ns   2.570 ns   2.199 ns   0.615 ns   7,386
``clk``      fast   0.843 ns   1.236 ns   0.934 ns   0.393 ns   7,386
``axi_aclk`` slow   2.201 ns   2.225 ns   2.210 ns   0.024 ns   222
``axi_aclk`` fast   0.944 ns   0.960 ns   0.950 ns   0.016 ns   222
``tck``      slow   1.251 ns   1.284 ns   1.280 ns   0.033 ns   80
``tck``      fast   0.582 ns   0.599 ns   0.598 ns   0.017 ns   80
============ ====== ========== ========== ========== ========== =========

The earliest ``clk`` arrival is bank 6's macro at the slow corner and the
detector's at the fast corner, since the SRAM macros' clock pins lead the
registers by design. Their lead on the register mean is 0.115 to 0.244 ns at
the slow corner and 0.027 to 0.091 ns at the fast corner, against the
specification's 0 to 0.3 ns. The clock report passes at both corners. The
last ECO stage of the flow holds these figures on the sign-off parasitics
(layout flow notes, "Clock trees").

The timing views carry the insertion of each corner as clock-tree arcs
(``min_clock_tree_path`` and ``max_clock_tree_path``), at an input transition
of 0.1 ns:

============ ================ ================ ================
clock        slow             typical          fast
============ ================ ================ ================
``clk``      1.771 to 2.351   1.221 to 1.689   0.868 to 1.288
``axi_aclk`` 2.212 to 2.231   1.426 to 1.439   0.989 to 1.007
``tck``      1.173 to 1.205   0.818 to 0.849   0.609 to 0.628
============ ================ ================ ================

The views are timed on the flow's own extraction, not on the sign-off
parasitics, so their arcs differ from the clock report. A chip that balances
its own tree against the block should aim the block's ``clk`` pin about
2.2 ns (slow) or 0.93 ns (fast) ahead of the chip registers that exchange
data with it, so that the block's mean register arrival meets theirs. The
clock report is renewed by ``make own-checks`` (``own-clocks``) and the view
figures by ``make views``.

Ports
-----

The block was closed with these budgets outside it. A budget counts from
the mean arrival of the block's clock at its own registers, so the views'
clock-to-output and setup figures include the insertion above.

============================== ============ ============================ =========
ports                          clock        budget outside the block     load
============================== ============ ============================ =========
``rx_*``                       ``clk``      3.3 ns input                 
``live_*``, ``dsc_*``,         ``clk``      3.8 ns input and output      30 fF
``dec_*``, ``rpl_*``
``s_axi_*``                    ``axi_aclk`` 8.3 ns input and output      10 fF
``tms``, ``tdi``, ``tdo``      ``tck``      16 ns (40% of the period);   10 fF
                                            ``tdo`` leaves on the
                                            falling edge
``scan_in``, ``scan_out``      shift clock  16 ns (40% of 40 ns)         10 fF
============================== ============ ============================ =========

Every input was timed with an ``sg13g2_buf_2`` driver. The timing views
leave that driver out, so the chip's own drivers count. The worst arcs of
the views of run 21, read back by ``make views-check``
(``scripts/check_liberty.tcl``, 336 port arcs at each corner, all passed),
are:

============================== ========== ========== ==========
arc                            slow       typical    fast
============================== ========== ========== ==========
east clock-to-output           4.791 ns   3.049 ns   2.072 ns
east setup                     1.733 ns   1.053 ns   0.648 ns
``rx_*`` setup                 0.565 ns   0.331 ns   0.206 ns
AXI clock-to-output            3.377 ns   2.144 ns   1.449 ns
AXI setup                      0.069 ns   0.019 ns   -0.041 ns
``tdo`` from the falling edge  1.631 ns   1.106 ns   0.794 ns
``tms``, ``tdi`` setup         0.350 ns   0.155 ns   0.044 ns
============================== ========== ========== ==========

The setup figures of single pins are often negative, because the clock
reaches the capturing register later than the data. ``dsc_data[63:61]`` are tied to zero and have
no arc, and ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]`` are not read.

Resets
------

Each reset asserts asynchronously and is released through a two-stage
synchronizer on its own clock, so the chip may assert any of them at any
time and release them in any order. What each one does alone is given in
the BRX interface document, section "Resets".

=============== ============ =================================================
reset           clock        released
=============== ============ =================================================
``rst_n``       ``clk``      at the second rising ``clk`` edge after the pin
                             rises
``axi_aresetn`` ``axi_aclk`` at the second rising ``axi_aclk`` edge, and the
                             slave at the third
``trst_n``      ``tck``      at the second rising ``tck`` edge; ``tck`` must
                             run for the TAP to leave reset
=============== ============ =================================================

The registers that another reset domain samples take their reset at a clock
edge (BRX control units, section "Reset timing"), so ``clk`` and ``axi_aclk`` must run
while ``rst_n`` or ``axi_aresetn`` is asserted. The AXI ready and valid
outputs fall at once.

While ``test_mode`` is 1 each reset passes straight from its pin to its
registers, bypassing the synchronizer. Functional use needs ``test_mode``
and ``scan_en`` tied to 0.

Test
----

Scan
~~~~

Every flip-flop is a scan flop in one of eight chains, each on one clock.
Lengths from the stitch of the run 21 layout (``scan_chains.txt`` beside
the final netlist, renewed by ``make layout``):

====== ============ ====== ============================================
chain  clock        flops  ports
====== ============ ====== ============================================
0 to 5 ``clk``      1,231  ``scan_in[0..5]``, ``scan_out[0..5]``
6      ``axi_aclk`` 222    ``scan_in[6]``, ``scan_out[6]``
7      ``tck``      80     ``scan_in[7]``, ``scan_out[7]``
====== ============ ====== ============================================

For shift, ``test_mode`` and ``scan_en`` are 1, ``rst_n``, ``axi_aresetn``
and ``trst_n`` are held at 1, and all three clocks run in phase at 40 ns.
``scan_in`` changes after the falling edge, and ``scan_out`` is sampled
before the rising edge. A bit entering chain k appears on ``scan_out[k]``
after as many shift cycles as the chain has flops, except chain 7, whose
last flop (``tdo``'s register) works on the falling edge and gives the bit
one cycle earlier. While ``scan_en`` is 1 the macros are disabled. The
project's scan flush (``make own-checks``, ``own-scan``) shifts every chain
of the final netlist this way, and on run 21 every chain flushed after its
length (chain 7 after 79 cycles). Only shift is a timed mode of the block.
Capture cycles with ``test_mode`` at 1 and ``scan_en`` at 0 are not covered
by its constraints.

JTAG TAP
~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register. There is no
boundary scan.

=============== ======= ======= ==============================================
instruction     code    DR bits use
=============== ======= ======= ==============================================
``IDCODE``      0b0001  32      0x0B5AC001, selected after Test-Logic-Reset
``MBIST_CTRL``  0b1000  1       ``run``: 1 starts a memory BIST run, 0 stops it
``MBIST_STAT``  0b1001  16      BIST result, read only
``BYPASS``      0b1111  1       and every other code
=============== ======= ======= ==============================================

Memory BIST
~~~~~~~~~~~

The BIST engine runs March C- on all 13 macros at once through their BIST
ports, in the functional mode.

1. Load ``MBIST_CTRL`` and write ``run`` = 1. The run starts at Update-DR.
2. The engine holds the core in reset, waits until every macro is idle,
   tests, and then restarts the core as after ``rst_n``. The core is held
   for 5,125 ``clk`` cycles.
3. Load ``MBIST_STAT`` and read it until ``busy`` is 0. ``done`` and
   ``fail`` are then final.
4. Write ``run`` = 0 before the next run.
5. Every macro's contents are lost, so software must reload the 256
   filter coefficients. ``STATUS`` bit 0 (``coef_lost``) says so.

``MBIST_STAT``:

======== ============ ===================================================
bit      name         meaning
======== ============ ===================================================
0        busy         a run is under way
1        done         the last run ended normally
2        fail         the last run ended normally and a read differed
3        delay line   256x32 macro failed
4        coefficients 256x16 macro failed
5        FFT buffer   64x64 macro failed
6        detector     64x64 macro failed
7        acquisition  256x48 macro failed
8 to 15  history      512x64 bank 0 to 7 failed
======== ============ ===================================================

A good part reads 0x0002. The bench's ``mbist`` run passes on the final
netlist of run 21 in four-state gate-level simulation (``make own-bist``,
``scripts/bist_netlist.sh``), with ``done`` seen at the TAP 5,395 ``clk``
cycles after ``run`` was written and the core held (``dec_ready`` low) for
5,126 cycles. With one cell of one macro stuck at 0 or 1 in the simulation
model, each of the 13 macros in turn, the run failed and ``MBIST_STAT``
read 0x0006 plus exactly that macro's bit (for example 0x4006 for bank 6,
word 37, bit 5 stuck at 0). The status names the failing macro, not the
word or bit.

Using the timing views
----------------------

Each Liberty file models the block in its functional mode at one corner,
as one cell ``brx`` in a library ``brx_CORNER``. It was written in a
session that had only that corner's libraries loaded, from the routed
database with its extracted wires, and with the functional constraints
less their ``set_driving_cell`` lines. Arcs run from the clock pins, so
clock-to-output and setup include the block's clock tree, whose insertion
also appears as clock-tree arcs. Read every view with propagated clocks at
the chip level.

The views leave out the block's path exceptions that name ``-through`` or
``-to`` (the bounds on the reset and scan ports, and the hold waivers on
them), so those ports are timed tighter than inside the block. They do not
contain the block's internal paths, which were signed off in both modes at
the slow and fast corners, nor the shift mode. Chip-level timing of scan
shift, and any flat check, reads the final netlist with the SPEF of each
corner (``read_spef -path`` on the block's instance) and the block's
``brx_shift.sdc`` or ``brx_func.sdc``. The kit has one set of extraction
rules, so the three SPEF files hold the same wires. The corners differ in
their cell and macro libraries.

The slow view is the one to close setup with, and the fast view the one to
close hold with. The typical view serves power and estimates. After every
new layout ``make views views-check`` must pass before ``make views-commit``
replaces the committed files.

The three-lane derivative brx_l3
--------------------------------

``brx_l3`` is ``brx`` with three canceller lanes in place of two. The
module, the cell name ``brx``, the ports, their directions, layers and edges,
the registers, clocks, modes, scan chains, TAP and BIST are those of
``brx``, and every section above applies to it except for the figures
below. A chip takes one level or the other. The figures come from run 42,
the recorded sign-off of release 1.2 (``make signoff`` from a clean
checkout), whose layout is that of run 40.

============================= ==================================== ====================================
item                          ``brx`` (release 1.0)                ``brx_l3`` (release 1.2)
============================= ==================================== ====================================
die                           2,818.56 x 1,761.48 um               2,897.28 x 1,810.62 um,
                                                                   5,245,879 um2
core                          2,798.40 x 1,738.80 um               2,877.12 x 1,787.94 um
LEF and Liberty               ``views/brx.lef``,                   ``views/brx_l3.lef``,
                              ``views/brx_CORNER.lib``             ``views/brx_l3_CORNER.lib``
built views                   ``build/layout/views``               ``build/l3/layout/views``
power over the storm window   48.4 mW (run 46)                     71.3 mW (run 52, release 1.3)
setup / hold slack inside     +0.092 / +0.086 ns                   +0.086 / +0.078 ns
============================= ==================================== ====================================

The LEF and Liberty copies hold the macro and cell name ``brx`` in both
levels, so a chip reads only the pair of its level. Make builds the
derivative's views with ``make l3-views`` and checks them with ``make
l3-views-check``. The sign-off of release 1.2 holds the committed copies to
a fresh build.

Pins of brx_l3
~~~~~~~~~~~~~~

Every port lies on the same edge and layer as in ``brx``, with the same
number of pins. The pin centres move with the larger outline and the
derivative's own pin placement, so the table below, written by ``make
l3-pin-table`` from the derivative's final DEF, replaces the one above for
a chip that takes ``brx_l3``.

.. l3 pin table begin

===== ================== ========= ====== ==== ===========================
edge  ports              direction layer  pins centres along the edge (um)
===== ================== ========= ====== ==== ===========================
north scan_in[7:0]       input     Metal4 8    1.92 to 18.72
north rst_n              input     Metal4 1    784.32
north trst_n             input     Metal4 1    808.32
north tms                input     Metal4 1    822.72
north tdi                input     Metal4 1    829.92
north tdo                output    Metal4 1    844.32
north tck                input     Metal4 1    921.12
north test_mode          input     Metal4 1    1134.72
north clk                input     Metal4 1    1693.92
north scan_en            input     Metal4 1    1744.32
north scan_out[7:0]      output    Metal4 8    1746.72 to 1763.52
north axi_aresetn        input     Metal4 1    1830.72
north s_axi_rdata[31:0]  output    Metal4 32   1833.12 to 2077.92
north s_axi_wdata[31:0]  input     Metal4 32   1840.32 to 2063.52
north s_axi_wstrb[3:0]   input     Metal4 4    1878.72 to 2037.12
north s_axi_araddr[11:0] input     Metal4 12   1921.92 to 2893.92
north s_axi_awaddr[11:0] input     Metal4 12   1924.32 to 2889.12
north s_axi_wvalid       input     Metal4 1    1955.52
north s_axi_awvalid      input     Metal4 1    1960.32
north s_axi_awready      output    Metal4 1    1981.92
north s_axi_arvalid      input     Metal4 1    1993.92
north s_axi_rvalid       output    Metal4 1    1998.72
north s_axi_bvalid       output    Metal4 1    2003.52
north s_axi_bready       input     Metal4 1    2008.32
north s_axi_rready       input     Metal4 1    2010.72
north s_axi_arready      output    Metal4 1    2013.12
north s_axi_bresp[1:0]   output    Metal4 2    2025.12 to 2027.52
north s_axi_rresp[1:0]   output    Metal4 2    2029.92 to 2032.32
north s_axi_wready       output    Metal4 1    2034.72
north axi_aclk           input     Metal4 1    2053.92
west  rx_q[11:0]         input     Metal3 12   127.68 to 175.98
west  rx_i[11:0]         input     Metal3 12   142.38 to 167.58
west  rx_valid           input     Metal3 1    178.08
east  live_q[15:0]       output    Metal3 16   285.18 to 446.88
east  live_i[15:0]       output    Metal3 16   295.68 to 474.18
east  live_chan[4:0]     output    Metal3 5    425.88 to 476.28
east  live_valid         output    Metal3 1    467.88
east  dsc_data[63:0]     output    Metal3 64   570.78 to 1501.08
east  dec_data[32:0]     input     Metal3 33   650.58 to 883.68
east  dec_ready          output    Metal3 1    776.58
east  dec_valid          input     Metal3 1    778.68
east  dec_last           input     Metal3 1    787.08
east  rpl_valid          output    Metal3 1    1074.78
east  rpl_ready          input     Metal3 1    1081.08
east  rpl_data[65:0]     output    Metal3 66   1087.38 to 1276.38
east  dsc_ready          input     Metal3 1    1089.48
east  dsc_valid          output    Metal3 1    1093.68
east  rpl_last           output    Metal3 1    1135.68
===== ================== ========= ====== ==== ===========================

Supply pins, centres and sizes in um:

=== ========= ======= ======= ==========
net layer     x       y       size
=== ========= ======= ======= ==========
VDD TopMetal1 719.29  5.00    6.0 x 10.0
VDD TopMetal1 2167.87 5.00    6.0 x 10.0
VDD TopMetal1 1443.58 905.31  6.0 x 10.0
VDD TopMetal1 719.29  1805.62 6.0 x 10.0
VDD TopMetal1 2167.87 1805.62 6.0 x 10.0
VSS TopMetal1 729.29  5.00    6.0 x 10.0
VSS TopMetal1 2177.87 5.00    6.0 x 10.0
VSS TopMetal1 1453.58 905.31  6.0 x 10.0
VSS TopMetal1 729.29  1805.62 6.0 x 10.0
VSS TopMetal1 2177.87 1805.62 6.0 x 10.0
=== ========= ======= ======= ==========

.. l3 pin table end

Power of brx_l3
~~~~~~~~~~~~~~~

Each rail enters at five TopMetal1 pins, as in ``brx``: the quarter points
of the north and south edges and the centre of the derivative's own
outline, VDD and VSS side by side 10 um apart. The VDD pins are at x =
719.29 and 2,167.87 um on both edges (y = 5.0 and 1,805.62 um) and at
(1,443.58, 905.31) um, and each VSS pin lies 10 um east of its VDD pin.

Release 1.3's clock tree brings the derivative's power over the storm
window to 71.3 mW (run 52); the tap currents, drop and density below were
taken at release 1.2.1's 72.8 mW and are not renewed yet, so they are an
upper bound of the released layout's. The derivative drew 72.8 mW over the
storm window (run 46), against
48.4 mW for ``brx``: its three lanes run their jobs through every pass and
read and write three banks at once, twice as fast as two lanes do. The tap
currents at 1.25 times that power, from the drop script on run 46
(``runs/reports/brx_l3_supply_taps.csv``), are:

============ =============== =============== ========
tap          VDD (mA)        VSS (mA)        share
============ =============== =============== ========
south W/4    14.79           13.80           19%
south 3W/4   15.91           14.54           20%
north W/4    8.79            9.73            12%
north 3W/4   10.07           10.80           14%
centre       26.23           26.93           35%
total        75.79           75.80
============ =============== =============== ========

The block's own static drop at that power is 10.19 mV (0.85% of the supply)
on VDD and 11.04 mV (0.92%) on VSS, from ideal sources at the ten pins, so
the chip's share is at most 1.08% of the supply at each pin. The worst
segment or via of each layer against the technology LEF's DC limit, at the
same power, is below. The limit is 70%.

=========== ======== ========
layer       VDD      VSS
=========== ======== ========
Metal1      30.5%    31.1%
Via1        12.2%    12.8%
Via2        12.2%    12.8%
Via3        12.2%    12.8%
Metal4      40.5%    29.8%
Via4        19.0%    14.0%
Metal5      41.2%    55.2%
TopVia1     33.0%    36.5%
TopMetal1   17.7%    16.2%
=========== ======== ========

The worst item of either rail is a VSS segment on Metal5 beside the south
3W/4 pin, at (2174.4, 30.0) um, where the pin's current spreads into the
rows. The maps of drop and density are ``doc/pictures/brx_l3_*.png``, and
``runs/reports/brx_l3_grid_summary.csv`` holds the summary. These figures
replace run 42's on the earlier window (38.1 mW, drop 0.49% and 0.53%,
density 25.5% and 34.5%, centre tap 12.86 mA), which stay in that run's
record.

Clocks of brx_l3
~~~~~~~~~~~~~~~~

The clock tree of ``clk`` has a mean insertion of 2.257 ns at the slow
corner and 0.953 ns at the fast one (``brx``: 2.199 and 0.934 ns), with
every sink within 0.25 ns of that mean. A chip that balances against the
block's clock latency reads it from the derivative's Liberty views, whose
clock-tree arcs hold it.
