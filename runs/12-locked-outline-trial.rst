The locked outline
==================

The function changes added about 6,500 cells, so the outline at 53% and
1.6:1 (4.96 mm2) is larger than the die area of the locked limits,
4,770,000 um2, which was set from the cells before them. The flow was run on
the same interim netlist as run 11 with the utilization raised to 56.3%, the
largest outline inside the limit: a die of 2,746.08 x 1,716.12 um
(4,712,620 um2).

Global routing ended with one congested gcell in the column gap, and after
its repair the slow corner missed setup by 0.290 ns (tns -0.582 ns)::

    timing: func_slow setup -0.290 ns, tns -0.582 ns, hold 0.170 ns, tns 0.000 ns
    global route: 1 congested gcell regions

The flow stops there, so detailed routing was not run. The outline check
would fail at 56.3% in any case, since the requirements set 53%. The outline
stays at 53%, and the die area goal stands in the pending list with its
figure from the final layout.
