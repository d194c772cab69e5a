BRX integration notes
=====================

``brx`` is a hard block of 2,824.80 x 1,765.26 um with a core of 2,804.64 x
1,742.58 um, and has 13 SRAM macros inside. It runs on one supply (VDD and
VSS at 1.2 V nominal) and is clocked by ``clk`` at 120 MHz, ``axi_aclk`` at
60 MHz and ``tck`` at up to 25 MHz. Ports and registers are specified in the
BRX interface document, and the block's clocks, floorplan and grid in the
BRX specification.

The figures here are those of release 1.4 and come from run 55 (commit
1ed28ca), which built the final layout of each level from a clean checkout
with ``make signoff`` and ran the sign-off command and the project's own
scripts on it. Each figure that depends on the layout names the make target
that renews it.

The die, 4,986,535 um2, is inside the specification's bound of
5,000,000 um2. ``brx`` is signed off: the recorded sign-off of run 55 and
the release run on its build (run 56) both end ``SIGNOFF PASS``, and every
own script of the project passes.

Release 1.1, an ECO that is not signed off, changes one select of the
acquisition in the RTL and no cell: its synthesized netlist, final layout
and netlist are ``brx``'s byte for byte (run 55), so these notes and the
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
checkout. They pass ``make views-check``, and the sign-off of run 55 found
all four equal to a fresh build. The DEF, GDS, netlist and SPEF stay in the
build folder.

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
north tms                input     Metal4 1    964.32
north tdi                input     Metal4 1    990.72
north trst_n             input     Metal4 1    995.52
north tck                input     Metal4 1    997.92
north tdo                output    Metal4 1    1002.72
north scan_en            input     Metal4 1    1715.52
north scan_out[7:0]      output    Metal4 8    1725.12 to 1744.32
north clk                input     Metal4 1    1746.72
north s_axi_araddr[11:0] input     Metal4 12   1861.92 to 2793.12
north s_axi_awaddr[11:0] input     Metal4 12   1866.72 to 2788.32
north rst_n              input     Metal4 1    1881.12
north test_mode          input     Metal4 1    1883.52
north axi_aresetn        input     Metal4 1    1897.92
north s_axi_awready      output    Metal4 1    1907.52
north s_axi_awvalid      input     Metal4 1    1919.52
north s_axi_rdata[31:0]  output    Metal4 32   1921.92 to 2113.92
north s_axi_bresp[1:0]   output    Metal4 2    1933.92 to 1938.72
north s_axi_wdata[31:0]  input     Metal4 32   1936.32 to 2094.72
north s_axi_arready      output    Metal4 1    1943.52
north s_axi_wvalid       input     Metal4 1    1945.92
north s_axi_arvalid      input     Metal4 1    1950.72
north s_axi_rready       input     Metal4 1    1962.72
north s_axi_wready       output    Metal4 1    1965.12
north s_axi_bready       input     Metal4 1    1967.52
north s_axi_bvalid       output    Metal4 1    1969.92
north s_axi_rvalid       output    Metal4 1    1972.32
north s_axi_rresp[1:0]   output    Metal4 2    1977.12 to 1979.52
north s_axi_wstrb[3:0]   input     Metal4 4    1984.32 to 2044.32
north axi_aclk           input     Metal4 1    2097.12
west  rx_q[11:0]         input     Metal3 12   125.58 to 173.88
west  rx_i[11:0]         input     Metal3 12   136.08 to 169.68
west  rx_valid           input     Metal3 1    175.98
east  live_i[15:0]       output    Metal3 16   320.88 to 451.08
east  live_q[15:0]       output    Metal3 16   322.98 to 442.68
east  live_valid         output    Metal3 1    406.98
east  live_chan[4:0]     output    Metal3 5    438.48 to 467.88
east  dsc_data[63:0]     output    Metal3 64   539.28 to 1528.38
east  dec_data[32:0]     input     Metal3 33   656.88 to 936.18
east  dec_last           input     Metal3 1    957.18
east  dec_ready          output    Metal3 1    961.38
east  dec_valid          input     Metal3 1    969.78
east  rpl_valid          output    Metal3 1    1099.98
east  rpl_ready          input     Metal3 1    1112.58
east  rpl_data[65:0]     output    Metal3 66   1114.68 to 1272.18
east  dsc_valid          output    Metal3 1    1125.18
east  dsc_ready          input     Metal3 1    1127.28
east  rpl_last           output    Metal3 1    1139.88
===== ================== ========= ====== ==== ===========================

Supply pins, centres and sizes in um:

=== ========= ======= ======= ==========
net layer     x       y       size
=== ========= ======= ======= ==========
VDD TopMetal1 701.20  5.00    6.0 x 10.0
VDD TopMetal1 2113.59 5.00    6.0 x 10.0
VDD TopMetal1 1407.39 882.63  6.0 x 10.0
VDD TopMetal1 701.20  1760.26 6.0 x 10.0
VDD TopMetal1 2113.59 1760.26 6.0 x 10.0
VSS TopMetal1 711.20  5.00    6.0 x 10.0
VSS TopMetal1 2123.59 5.00    6.0 x 10.0
VSS TopMetal1 1417.39 882.63  6.0 x 10.0
VSS TopMetal1 711.20  1760.26 6.0 x 10.0
VSS TopMetal1 2123.59 1760.26 6.0 x 10.0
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
  sign-off release of more than 10,000 cells leaves them out. They have not
  been run on release 1.4's layout. On release 1.0's layout (run 36) they
  ran as 862 rules with the main ones, latch-up among them, and found no
  marker. The macros are the kit's and were checked at their boundary only.
- Timing with fill. The sign-off parasitics and the timing views hold no
  fill. Fill that the chip adds inside the outline adds coupling
  capacitance that they do not see; the block's setup slack at the slow
  corner is +0.105 ns (run 55), so the chip should extract the block with
  its fill and time it again.

Power
-----

Each rail enters at five TopMetal1 pins: the quarter points of the north
and south edges and the centre, VDD and VSS side by side 10 um apart. The
chip's TopMetal2 straps must drop onto all ten pins with TopVia2 arrays.
Inside the block the grid is TopMetal1 straps north-south over everything,
Metal5 straps east-west between the rows, and Metal1 rails.

The collision storm draws 48.17 mW over its window in the sign-off of run
55, on the bench's storm that holds the requirements' peak with either lane
count. The current of each tap at 1.25 times that power, from the project's
drop script on run 55 (``runs/reports/supply_taps.csv``), is:

============ =============== =============== ===============
tap          VDD (mA)        VSS (mA)        share VDD / VSS
============ =============== =============== ===============
south W/4    5.39            8.27            11% / 16%
south 3W/4   12.01           10.43           24% / 21%
north W/4    5.85            6.32            12% / 13%
north 3W/4   6.75            7.16            13% / 14%
centre       20.18           18.01           40% / 36%
total        50.18           50.18
============ =============== =============== ===============

The centre tap carries the largest share because it feeds the street
between the bank rows. The block's drop and density were checked only with
all ten pins fed, so the chip must reach every one of them.

The block's own static drop at 1.25 times the storm power is 7.43 mV
(0.62% of the supply) on VDD and 7.47 mV (0.62%) on VSS, measured from
ideal sources at the ten pins. The specification allows 2% per rail at this
power. In the chip the drop from the supply to these pins adds to the
block's, so the chip's share is at most 1.38% of the supply at each pin (2%
less the block's 0.62%).

The worst segment or via of each layer, as a share of the technology LEF's
DC limit at the same power, is below. The limit is 70%.

=========== ======== ========
layer       VDD      VSS
=========== ======== ========
Metal1      22.4%    21.7%
Via1        7.8%     7.1%
Metal2      none     none
Via2        7.8%     7.1%
Metal3      none     none
Via3        7.8%     7.1%
Metal4      22.4%    17.3%
Via4        10.5%    8.1%
Metal5      27.7%    43.2%
TopVia1     23.8%    25.1%
TopMetal1   13.3%    11.6%
=========== ======== ========

Metal2 and Metal3 carry the grid's current only inside the via stacks from
Metal1 to Metal4, so the run's grid model has no segment on them. The worst
item of either rail is a VSS segment on Metal5 beside the south W/4 pin, at
(718.3, 30.0) um, where the pin's current spreads into the rows, and the
worst via is a VSS TopVia1 array under the centre pin.

Every figure of this section rests on the sign-off run's ``ir`` check and
is renewed after the final layout by ``make signoff``, whose ``own-ir``
target rewrites ``build/own/ir/taps.csv`` and ``summary.csv`` and draws the
maps of drop and current density of each rail. The copies kept in
``runs/reports/`` (``supply_taps.csv`` and ``grid_summary.csv``) and the VDD
drop and VSS density maps in ``doc/pictures/`` are those of run 55.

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
``clk`` to ``axi_aclk``          4.701 ns      0.298 ns
``axi_aclk`` to ``clk``          3.693 ns      0.285 ns
================================ ============= =============

An ``axi_aclk`` that arrives late eats the hold slack of the first row, and
one that arrives early eats the hold slack of the second. The chip must
hold ``axi_aclk`` at the pin within 0.28 ns before and 0.29 ns after
``clk`` (at the slow corner the hold slacks are 0.878 and 0.802 ns). The project's clock report prints these slacks at each corner on
the sign-off parasitics, between registers and macros in both directions,
so every run of ``make own-checks`` (``own-clocks``) renews them.

Insertion delay from the pin to the registers and macros, from the
project's clock report on run 55 with the sign-off parasitics, is below.
Earliest, latest and skew are taken over every sink (the registers and both
clock pins of every macro), and the mean over the registers alone:

============ ====== ========== ========== ========== ========== =========
clock        corner earliest   latest     mean       skew       registers
============ ====== ========== ========== ========== ========== =========
``clk``      slow   1.705 ns   2.239 ns   1.923 ns   0.533 ns   7,426
``clk``      fast   0.745 ns   1.038 ns   0.830 ns   0.293 ns   7,426
``axi_aclk`` slow   1.942 ns   1.969 ns   1.953 ns   0.028 ns   224
``axi_aclk`` fast   0.832 ns   0.845 ns   0.837 ns   0.013 ns   224
``tck``      slow   0.565 ns   0.569 ns   0.568 ns   0.004 ns   80
``tck``      fast   0.240 ns   0.244 ns   0.241 ns   0.004 ns   80
============ ====== ========== ========== ========== ========== =========

The earliest ``clk`` arrival is the acquisition's macro at both corners,
since the SRAM macros' clock pins lead the registers by design. Their lead
on the register mean is 0.092 to 0.218 ns at the slow corner and 0.027 to
0.085 ns at the fast corner, against the specification's 0 to 0.3 ns. The
clock report passes at both corners. The last ECO stage of the flow holds
these figures on the sign-off parasitics (layout flow notes, "Clock trees").

The timing views carry the insertion of each corner as clock-tree arcs
(``min_clock_tree_path`` and ``max_clock_tree_path``), at an input transition
of 0.1 ns:

============ ================ ================ ================
clock        slow             typical          fast
============ ================ ================ ================
``clk``      1.596 to 2.064   1.068 to 1.458   0.765 to 1.089
``axi_aclk`` 1.950 to 1.975   1.258 to 1.272   0.871 to 0.887
``tck``      0.486 to 0.492   0.327 to 0.330   0.234 to 0.237
============ ================ ================ ================

The views are timed on the flow's own extraction, not on the sign-off
parasitics, so their arcs differ from the clock report. A chip that balances
its own tree against the block should aim the block's ``clk`` pin about
1.9 ns (slow) or 0.83 ns (fast) ahead of the chip registers that exchange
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
the views of run 55, read back by ``make views-check``
(``scripts/check_liberty.tcl``, 336 port arcs at each corner, all passed),
are:

============================== ========== ========== ==========
arc                            slow       typical    fast
============================== ========== ========== ==========
east clock-to-output           4.538 ns   2.904 ns   1.977 ns
east setup                     1.917 ns   1.171 ns   0.721 ns
``rx_*`` setup                 1.228 ns   0.748 ns   0.457 ns
AXI clock-to-output            2.850 ns   1.809 ns   1.235 ns
AXI setup                      0.448 ns   0.251 ns   0.144 ns
``tdo`` from the falling edge  0.934 ns   0.601 ns   0.409 ns
``tms``, ``tdi`` setup         0.495 ns   0.297 ns   0.186 ns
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
Lengths from the stitch of the run 55 layout (``scan_chains.txt`` beside
the final netlist, renewed by ``make layout``):

====== ============ ====== ============================================
chain  clock        flops  ports
====== ============ ====== ============================================
0, 3   ``clk``      1,237  ``scan_in[k]``, ``scan_out[k]``
1, 2,  ``clk``      1,238  ``scan_in[k]``, ``scan_out[k]``
4, 5
6      ``axi_aclk`` 224    ``scan_in[6]``, ``scan_out[6]``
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
of the final netlist this way, and on run 55 every chain flushed after its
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
netlist of run 55 in four-state gate-level simulation (``make own-bist``,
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
below. A chip takes one level or the other. ``brx_l3`` is not signed off:
its sign-off in run 55 is open only on its power budget (71.83 mW over the
storm against at most 65.4 mW), and every other check and every own script
passes. The figures come from run 55.

============================= ==================================== ====================================
item                          ``brx``                              ``brx_l3``
============================= ==================================== ====================================
die                           2,824.80 x 1,765.26 um,              2,903.04 x 1,814.40 um,
                              4,986,535 um2                        5,267,276 um2
core                          2,804.64 x 1,742.58 um               2,882.88 x 1,791.72 um
LEF and Liberty               ``views/brx.lef``,                   ``views/brx_l3.lef``,
                              ``views/brx_CORNER.lib``             ``views/brx_l3_CORNER.lib``
built views                   ``build/layout/views``               ``build/l3/layout/views``
power over the storm window   48.17 mW                             71.83 mW
setup / hold slack inside     +0.105 / +0.088 ns                   +0.104 / +0.092 ns
scan chains 0 to 5            1,237 or 1,238 flops                 1,320 flops each
============================= ==================================== ====================================

The LEF and Liberty copies hold the macro and cell name ``brx`` in both
levels, so a chip reads only the pair of its level. Make builds the
derivative's views with ``make l3-views`` and checks them with ``make
l3-views-check``. The sign-off of run 55 holds the committed copies of both
levels to a fresh build.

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
north scan_in[7:0]       input     Metal4 8    1.92 to 2860.32
north trst_n             input     Metal4 1    472.32
north tdi                input     Metal4 1    474.72
north tms                input     Metal4 1    481.92
north tdo                output    Metal4 1    498.72
north tck                input     Metal4 1    510.72
north test_mode          input     Metal4 1    1492.32
north scan_out[7:0]      output    Metal4 8    1590.72 to 1617.12
north clk                input     Metal4 1    1681.92
north scan_en            input     Metal4 1    1689.12
north s_axi_araddr[11:0] input     Metal4 12   1691.52 to 2901.12
north s_axi_awaddr[11:0] input     Metal4 12   1696.32 to 2865.12
north rst_n              input     Metal4 1    1725.12
north s_axi_awvalid      input     Metal4 1    1741.92
north s_axi_wvalid       input     Metal4 1    1744.32
north axi_aresetn        input     Metal4 1    1746.72
north s_axi_awready      output    Metal4 1    1749.12
north s_axi_arready      output    Metal4 1    1751.52
north s_axi_arvalid      input     Metal4 1    1753.92
north s_axi_wready       output    Metal4 1    1756.32
north s_axi_rresp[1:0]   output    Metal4 2    1758.72 to 1775.52
north s_axi_bresp[1:0]   output    Metal4 2    1761.12 to 1773.12
north s_axi_rvalid       output    Metal4 1    1763.52
north s_axi_bvalid       output    Metal4 1    1765.92
north s_axi_bready       input     Metal4 1    1768.32
north s_axi_rready       input     Metal4 1    1770.72
north s_axi_wdata[31:0]  input     Metal4 32   1777.92 to 1924.32
north s_axi_rdata[31:0]  output    Metal4 32   1806.72 to 1943.52
north s_axi_wstrb[3:0]   input     Metal4 4    1835.52 to 1905.12
north axi_aclk           input     Metal4 1    1933.92
west  rx_q[11:0]         input     Metal3 12   125.58 to 173.88
west  rx_i[11:0]         input     Metal3 12   138.18 to 165.48
west  rx_valid           input     Metal3 1    175.98
east  live_q[15:0]       output    Metal3 16   331.38 to 430.08
east  live_i[15:0]       output    Metal3 16   333.48 to 436.38
east  live_chan[4:0]     output    Metal3 5    442.68 to 463.68
east  live_valid         output    Metal3 1    486.78
east  dsc_data[63:0]     output    Metal3 64   520.38 to 1528.38
east  dsc_ready          input     Metal3 1    625.38
east  dsc_valid          output    Metal3 1    631.68
east  dec_valid          input     Metal3 1    740.88
east  dec_ready          output    Metal3 1    742.98
east  dec_last           input     Metal3 1    751.38
east  dec_data[32:0]     input     Metal3 33   759.78 to 1095.78
east  rpl_valid          output    Metal3 1    915.18
east  rpl_data[65:0]     output    Metal3 66   934.08 to 1335.18
east  rpl_ready          input     Metal3 1    952.98
east  rpl_last           output    Metal3 1    1190.28
===== ================== ========= ====== ==== ===========================

Supply pins, centres and sizes in um:

=== ========= ======= ======= ==========
net layer     x       y       size
=== ========= ======= ======= ==========
VDD TopMetal1 720.76  5.00    6.0 x 10.0
VDD TopMetal1 2172.28 5.00    6.0 x 10.0
VDD TopMetal1 1446.52 907.20  6.0 x 10.0
VDD TopMetal1 720.76  1809.40 6.0 x 10.0
VDD TopMetal1 2172.28 1809.40 6.0 x 10.0
VSS TopMetal1 730.76  5.00    6.0 x 10.0
VSS TopMetal1 2182.28 5.00    6.0 x 10.0
VSS TopMetal1 1456.52 907.20  6.0 x 10.0
VSS TopMetal1 730.76  1809.40 6.0 x 10.0
VSS TopMetal1 2182.28 1809.40 6.0 x 10.0
=== ========= ======= ======= ==========

.. l3 pin table end

Power of brx_l3
~~~~~~~~~~~~~~~

Each rail enters at five TopMetal1 pins, as in ``brx``: the quarter points
of the north and south edges and the centre of the derivative's own
outline, VDD and VSS side by side 10 um apart. The VDD pins are at x =
720.76 and 2,172.28 um on both edges (y = 5.0 and 1,809.40 um) and at
(1,446.52, 907.20) um, and each VSS pin lies 10 um east of its VDD pin.

The derivative draws 71.83 mW over the storm window (run 55), against
48.17 mW for ``brx``: its three lanes run their jobs through every pass and
read and write three banks at once, twice as fast as two lanes do. Its
budget is 65.4 mW, which this layout does not meet. The tap currents at
1.25 times that power, from the drop script on run 55
(``runs/reports/brx_l3_supply_taps.csv``), are:

============ =============== =============== ===============
tap          VDD (mA)        VSS (mA)        share VDD / VSS
============ =============== =============== ===============
south W/4    14.75           13.71           20% / 18%
south 3W/4   15.33           14.26           20% / 19%
north W/4    8.87            9.72            12% / 13%
north 3W/4   9.87            10.51           13% / 14%
centre       26.00           26.61           35% / 36%
total        74.82           74.81
============ =============== =============== ===============

The block's own static drop at that power is 9.80 mV (0.82% of the supply)
on VDD and 10.34 mV (0.86%) on VSS, from ideal sources at the ten pins, so
the chip's share is at most 1.14% of the supply at each pin. The worst
segment or via of each layer against the technology LEF's DC limit, at the
same power, is below. The limit is 70%.

=========== ======== ========
layer       VDD      VSS
=========== ======== ========
Metal1      30.7%    28.4%
Via1        12.8%    13.0%
Via2        12.8%    13.0%
Via3        12.8%    13.0%
Metal4      39.2%    27.8%
Via4        18.4%    13.0%
Metal5      54.6%    54.5%
TopVia1     32.4%    36.2%
TopMetal1   17.0%    15.8%
=========== ======== ========

The worst items are Metal5 segments beside the south pins, where a pin's
current spreads into the rows: VDD at (2,168.8, 17.4) um beside the south
3W/4 pin and VSS at (733.7, 30.0) um beside the south W/4 pin. The maps of
drop and density are ``doc/pictures/brx_l3_*.png``, and
``runs/reports/brx_l3_grid_summary.csv`` holds the summary, all of run 55.

Clocks of brx_l3
~~~~~~~~~~~~~~~~

From the project's clock report on run 55 with the sign-off parasitics:

============ ====== ========== ========== ========== ========== =========
clock        corner earliest   latest     mean       skew       registers
============ ====== ========== ========== ========== ========== =========
``clk``      slow   1.958 ns   2.459 ns   2.168 ns   0.501 ns   7,920
``clk``      fast   0.822 ns   0.972 ns   0.905 ns   0.150 ns   7,920
``axi_aclk`` slow   2.110 ns   2.127 ns   2.117 ns   0.017 ns   224
``axi_aclk`` fast   0.912 ns   0.925 ns   0.917 ns   0.013 ns   224
``tck``      slow   1.105 ns   1.131 ns   1.128 ns   0.027 ns   80
``tck``      fast   0.515 ns   0.535 ns   0.532 ns   0.020 ns   80
============ ====== ========== ========== ========== ========== =========

The macros' lead on the register mean is 0.064 to 0.210 ns at the slow
corner and 0.038 to 0.083 ns at the fast corner. The crossings between
``clk`` and ``axi_aclk``, with the edges aligned at the pins:

================================ ============= =============
crossing                         setup, slow   hold, fast
================================ ============= =============
``clk`` to ``axi_aclk``          5.056 ns      0.245 ns
``axi_aclk`` to ``clk``          3.396 ns      0.163 ns
================================ ============= =============

So a chip that takes ``brx_l3`` must hold ``axi_aclk`` at the pin within
0.16 ns before and 0.24 ns after ``clk``, tighter than for ``brx``.

The views' clock-tree arcs at an input transition of 0.1 ns:

============ ================ ================ ================
clock        slow             typical          fast
============ ================ ================ ================
``clk``      1.718 to 2.199   1.167 to 1.449   0.828 to 0.996
``axi_aclk`` 2.100 to 2.116   1.371 to 1.379   0.961 to 0.974
``tck``      0.998 to 1.005   0.705 to 0.718   0.530 to 0.547
============ ================ ================ ================

The worst arcs of the views, read back by ``make l3-views-check`` (336 port
arcs at each corner, all passed):

============================== ========== ========== ==========
arc                            slow       typical    fast
============================== ========== ========== ==========
east clock-to-output           4.908 ns   3.120 ns   2.107 ns
east setup                     1.815 ns   1.105 ns   0.694 ns
``rx_*`` setup                 1.037 ns   0.601 ns   0.356 ns
AXI clock-to-output            3.830 ns   2.443 ns   1.658 ns
AXI setup                      0.300 ns   0.165 ns   0.075 ns
``tdo`` from the falling edge  1.480 ns   1.009 ns   0.730 ns
``tms``, ``tdi`` setup         1.465 ns   0.865 ns   0.535 ns
============================== ========== ========== ==========

The scan flush passes on the derivative's final netlist, every chain after
its length (chain 7 after 79 cycles), and so does the BIST run with the same
cycle counts and status words as ``brx``.
