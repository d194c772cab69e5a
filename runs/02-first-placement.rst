First placement
===============

The first placement of the full design (three lanes) reached detailed
placement with a worst setup slack of -0.573 ns at the slow corner, with
scan flops, clock gates, 5% derates and 250 ps uncertainty, against the
allowed -0.42 ns. The failing endpoints were:

=================== ===== ==========
endpoint            count worst slack
=================== ===== ==========
``bist_miss``       8     -0.573 ns
``rd_data``         19    -0.39 ns
A_DIN               216   -0.22 ns
=================== ===== ==========

The worst paths ran from a history bank's A_DOUT through the SRAM
wrapper's 64-bit BIST compare (an exclusive-or of every bit against the
expected value and a 64-input OR) into one register. A_DOUT arrives about
6.8 ns after the clock with the derate, so a tree of that depth cannot fit,
and its load also slowed A_DOUT for the read register and the
read-subtract-clamp path.

Fix: the compare is registered in byte groups beside the macro (eight
registers for a 64-bit macro), and the OR of the groups feeds the BIST
engine's fail bits one cycle later, which the engine already allows for
(run 03).
