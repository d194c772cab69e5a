Derivative outline from its own growth
======================================

Run 27 placed 1.2770 mm2 of standard cells after global routing on
1,051,256 um2 synthesized, a growth of 1.2147. With ``final_growth`` set to
that figure the flow draws a core of 2,877.12 x 1,787.94 um and a die of
2,897.28 x 1,810.62 um (1.600:1, 5.2459 mm2), and global routing places
88,109 cells, 1.2831 mm2, 53.14% of the core. Global routing left no
congested gcell.

The floorplan check then failed on the street::

    FAIL  street         street 889.74 to 931.86, center 910.80 against H/2 = 905.31

The floorplan rounds the street's bottom to the gcell grid from the asked
height of 37.8 um and then grows it to 42.12 um so that the banks' pin edges
lie on gcell lines, which moves its centre up to 2.16 um beyond the rounding.
On release 1.0's die the centre is 1.26 um off H/2, on run 27's 1.71 um, and
here 5.49 um, more than a row. The fix centres the street after the growth;
release 1.0's street stays at 860.94 to 903.06 um, since both ways round to
the same gcell there.

Setup after global routing was -0.344 ns at the slow corner (4.1% of the
period), on a path from lane 0's channel register through the bank request
logic to bank 1's ``A_MEN``, with two long wires driven by an ``inv_1`` and a
``buf_1`` (1.34 and 1.61 ns). The routing issue's repair stages take such
paths; placed timing was +0.210 ns.
