BRX integration notes
=====================

``brx`` is a hard block with 13 SRAM macros inside. It is delivered as GDS,
a LEF abstract, the final netlist, Liberty timing views at the slow, typical
and fast corners, SPEF, and the constraints of each mode. This note lists
what the chip must provide and what it can rely on. Ports and registers are
specified in the BRX interface document.

Placement and pins
------------------

The block is a rectangle of 1.6:1, long side east-west. Pins are on Metal3
(east and west edges) and Metal4 (north edge):

=========== ==========================================================
edge        pins
=========== ==========================================================
north       clocks, resets, AXI4-Lite, JTAG, ``test_mode``, ``scan_en``,
            ``scan_in``, ``scan_out``
west        ``rx_*``, on the southern part, toward the downconverter
east        ``live_*``, ``dsc_*``, ``dec_*``, ``rpl_*``, toward the
            demodulator
south       none
=========== ==========================================================

The block uses Metal1 to Metal5 for signals and TopMetal1 for its grid.
TopMetal2 is free for the chip's straps over the block.

Power
-----

Each of VDD and VSS has five TopMetal1 pins, VDD and VSS side by side, at the
quarter points of the north and south edges and at the centre. The chip's
TopMetal2 straps must drop onto all five with via arrays. The block's grid is
sized for 84 mW (1.25 times the estimated storm peak) fed at those points. Its
own static drop budget is 2% of the supply at that power; in a hierarchy the
chip's drop down to the five pins adds to it, so the chip's share must be
agreed from the block's measured figure (see the README's results table).

Clocks and resets
-----------------

``axi_aclk`` must be ``clk``'s source divided by two, with its rising edges
on every second rising edge of ``clk``, skew-balanced at the block's pins
within the chip's clock budget; the block times the two together and has no
synchronizer between them. ``tck`` is asynchronous. The resets may assert at
any time; their release is synchronized inside the block.

Budgets at the ports
--------------------

=============================== ============ =================================
interface                       clock        budget outside the block
=============================== ============ =================================
``rx_*``                        ``clk``      3.3 ns input
``live_*``, ``dsc_*``,          ``clk``      3.8 ns input and output, 30 fF
``dec_*``, ``rpl_*``
``s_axi_*``                     ``axi_aclk`` 8.3 ns input and output
``tms``, ``tdi``, ``tdo``       ``tck``      40% of the period
scan ports (shift mode)         their clock  40% of 40 ns
=============================== ============ =================================

Budgets count from the mean arrival of the block's clock at its registers.
Inputs are characterized with a ``sg13g2_buf_2`` driver; outputs other than
the east ones drive 10 fF.

Test
----

In the shift mode ``test_mode`` and ``scan_en`` are 1 and all three clocks
run at 40 ns. The eight chains are: 0 to 5 on ``clk``, 6 on ``axi_aclk`` and
7 on ``tck``. Memory BIST runs in the functional mode through the JTAG TAP
(instruction codes in the interface document) and loses every macro's
contents, including the coefficients, which software must reload.
