Placement with two lanes
========================

With ``LANES`` = 2 and the BIST compare in byte groups, the flow from
synthesis to detailed placement gave:

============================ ================== ==================
figure                       run 02 (3 lanes)   run 03 (2 lanes)
============================ ================== ==================
synthesized cells            70,841             58,657
die                          2909.3 x 1818.2 um 2812.3 x 1757.7 um
worst setup slack (func)     -0.573 ns          +0.013 ns
total negative slack         n/a                0.000 ns
A_DOUT to A_DIN, eight banks -0.065 to -0.219   +0.077 to +0.153
============================ ================== ==================

From the placement log::

    outline: 1099033 um2 of cells (x 1.32) + 1450263 um2 of macros
    outline: 4809993 um2 at 53% -> core 2792.16 x 1735.02 um
    field: street 858.06 to 895.86, center 876.96 against H/2 = 878.85
    scan stitch: chain 0 1113, ..., chain 5 1114, chain 6 222, chain 7 80
    timing: worst setup slack 0.013 ns, allowed -0.417 ns

The worst A_DOUT to A_DIN path (bank 3, +0.077 ns) leaves the macro at
6.76 ns and reaches A_DIN through the subtractor's carry and one select; the
repair put two inverter pairs inside the carry, none after the select. Hold
was not repaired at this stage; it is the clock tree stage's work. The
placed timing uses ideal clocks and estimated wires.
