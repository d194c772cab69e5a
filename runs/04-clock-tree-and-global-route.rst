Clock tree and first global route
=================================

The clock tree stage builds the three trees with leaves of at most eight
sinks, then moves the thirteen macro clock pins up the ``clk`` tree by up to
0.3 ns (0.12 to 0.28 ns were reached), delays ``axi_aclk`` at its root to meet ``clk`` at the crossing
registers, and reads the constraints again before repair. Hold is repaired at
the slow and fast corners together with a margin of 0.1 ns, and the nets
between A_DOUT and A_DIN of every history bank are held free of hold cells.

Clock tree
----------

============================== ==================== ====================
figure                         first tree           final tree
============================== ==================== ====================
``clk`` latency, slow          2.02 to 2.35 ns      1.97 to 2.31 ns
``axi_aclk`` latency, slow     1.02 to 1.04 ns      0.92 ns + 14 buffers
``axi_aclk`` against ``clk``   about -1.2 ns        +0.02 ns at 458 pins
macro clock advance            none                 0.12 to 0.28 ns
hold cells                     2,171                1,465
cells on A_DOUT to A_DIN       one delay cell       none
A_DOUT to A_DIN, eight banks   +0.004 to +0.081 ns  +0.070 to +0.198 ns
worst setup, slow              +0.004 ns            +0.070 ns
worst hold, slow / fast        +0.103 / +0.100 ns   +0.165 / +0.100 ns
utilization                    51.6%                51.5%
============================== ==================== ====================

In the first tree the hold repair put a ``sg13g2_dlygate4sd2_1`` between
the carry logic and the last gate before ``A_DIN[40]`` of bank 0, which cost
that path 0.33 ns::

    g_bank[0].u_sram._1786_/Y (sg13g2_nand2_1)        10.562
    hold19880/X (sg13g2_dlygate4sd2_1)       0.335    10.897
    g_bank[0].u_sram._1835_/Y (sg13g2_nand2_1)        11.010
    ...A_DIN[40]                                       0.004   slack (MET)

The stage now marks every net that lies both in the fan-out of a bank's
A_DOUT and in the fan-in of its A_DIN as dont_touch (7,389 nets over eight
banks) ahead of repair, so the hold cells land on the correction, mask and
live-write legs. The ``axi_aclk`` tree arrived 1.2 ns before ``clk``, and
every bit from the register file into the core needed hold cells. A chain of
``sg13g2_buf_2`` at its root now brings it to within 0.02 ns of ``clk`` at
the crossing registers, and buffers track the tree across corners.

Setup, estimated from placement, is met at both corners. Hold slack is
0.1 ns or more at both corners before routing.

Global route
------------

The first global route with the kit's usual layer adjustments (0.65 on
Metal2, 0.5 on Metal3, 0.15 above) ended with 24,000 tracks of overflow on
9,121 congested gcells. Trials on the same tree, each with
``-allow_congestion``:

=========================== ================ ============ ==========
adjustment M2 / M3 / M4-M5  congested gcells slow setup   fast hold
=========================== ================ ============ ==========
0.65 / 0.5 / 0.15           9,121            not timed    not timed
0.3 / 0.15 / 0.05           3,384            -0.676 ns    -0.102 ns
0.1 / 0 / 0                 1,735            -0.867 ns    -0.079 ns
=========================== ================ ============ ==========

The last setting is kept. After repair on the routed estimate and 51 antenna
diodes, 1,363 congested gcells remain, 96% of them short of vertical
tracks, and the stage stops. The router reports::

    [WARNING GRT-9012] 6% of the die asks for more than detailed routing can
    fill, up to 207% near (1627.2, 1224.0) um. With 9068 tracks over 115%
    and 1433 gcell edges short of free tracks (1.6 tracks a crowded gcell)

The crowding sits along the pin edges of the history banks and in the
column gap (x 835 to 886 um), worst at the east end of bank 1's pin edge,
where the lane buses leave channel A. Wires to the macro pins come down on
Metal2 and Metal4, which the macros block beside their edges. A trial that
allowed sixty congestion rounds stopped after sixteen with the same 1,433
short edges. The
fix is in the floorplan or placement, not in the router settings: more room
in y at the pin edges of the banks (the keep-out is 7.56 um), lower cell
density in the channels, or a wider column gap.

Where the wires go
------------------

Counted from the placed pins after the tree, 717 signal nets have pins both
inside channel A and east of the history field, against 353 for channel B.
Nets that touch lane 0 number 469 at channel A's mouth and 75 at channel
B's, and those of lane 1, the acquisition and the replay about 400 against
75 each. Global placement has put 376 cells of lane 0 into channel A and
none into channel B, so the lane's own nets, and those of the units that it
talks to, cross the mouth besides the buses. Between 281 and 554 nets also
cross each bank row, and vertical tracks across a row exist only in the
column gap and west of the field.

Two further trials, outside the flow:

=================================== ============= ============= ==============
trial                               short edges   after repair  slow setup
=================================== ============= ============= ==============
as kept (0.1 / 0 / 0)               1,433         1,363 regions -0.160 ns
20 um blockage at every pin edge    1,575         not run       -0.391 ns
column gap 151.2 um (was 50.4)      946           897 regions   -0.910 ns
=================================== ============= ============= ==============

The blockage at the pin edges makes no difference, so the cells beside the
pins are not the cause. A column gap three times as wide removes a third of
the short edges, moves the worst spot 100 um east with bank 1 and costs
0.75 ns of setup. Neither closes the route.

A detailed route of the congested global route (8 threads, 20 minutes, not
part of the flow) went from 16,244 markers after the first pass to 4,149 at
its best and ended with 4,465, mostly shorts on Metal5 and Metal2, so it
does not converge. Its worst places are the four corners of channel A's east
mouth::

    232 at ( 1669.92 1075.10 ) - ( 1685.81 1094.42 ): more nets than tracks
    207 at ( 1669.82 1209.50 ) - ( 1688.26 1228.18 ): more nets than tracks
    193 at ( 1652.08 1209.50 ) - ( 1670.98 1224.40 ): more nets than tracks
    182 at ( 1651.66 1075.10 ) - ( 1672.20 1094.20 ): more nets than tracks

Two trials of the cause, each through the whole flow to global route:

=================================== ============= ============= ==============
trial                               short edges   after repair  slow setup
=================================== ============= ============= ==============
lanes fenced east of the field      23,117        not run       -1.139 ns
channels for 900 wires (252.0 um)   none reported 40 regions    -0.090 ns
=================================== ============= ============= ==============

Fencing the lanes east of the field crowds the rest of the cells into the
west and breaks timing. Taller channels remove nearly all of the overflow:
with ``channel_wires`` at 900 instead of 460 the router no longer warns that
the route can't close, 40 congested regions remain after repair, and
A_DOUT to A_DIN stays at +0.001 to +0.227 ns on the routed estimate. The
channel derivation counts 460 wires, but the mouth of channel A carries 717
nets with two lanes, and more with the cells of lane 0 that sit inside it.

After the repair the routed estimate showed a clock leaf of the lane 0 head
gate with 1.34 ns of wire delay at the fast corner (hold -0.72 ns on
``g_lane[0].u_canc_lane.head_mask[0]`` RESET_B), a clock net detoured around
the crowding. It goes away only with the crowding.

Not run: detailed routing, finish, views and GDS in the flow, and sign-off,
since the flow stops at global route. The timing above rests on estimated
wires.
