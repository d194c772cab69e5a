Rehearsal of the whole sign-off
===============================

``make signoff SIGNOFF_ARGS="-j 12"`` on a clean clone of commit fbcd6cd
(the clock figures held by the last ECO stage, Liberty views rebuilt), with
``build/`` empty, took 73 minutes. It was not recorded: the bench changes
that followed (exact pass lengths, review rows T2 and T6) were still to
come, and the recorded run was to be made on the commit that holds them.

::

    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 4.9648e+06 (at most 4.77e+06) [open: ...]
    SIGNOFF OPEN brx (not signed off): 30 passed; open: goals; not applicable: lock, frozen, levels

Every own script passed, the clock report at both corners among them:

=============================== ============= ============= =============
figure                          run 16        this run      limit
=============================== ============= ============= =============
setup slack                     +0.031 ns     +0.092 ns     >= 0
hold slack                      +0.086 ns     +0.086 ns     >= 0
clk latest sink, slow           2.724 ns      2.570 ns      2.699 ns
clk earliest sink, slow         1.992 ns      1.955 ns      1.699 ns
macro leads, both corners       -0.041 to     0.027 to      0 to 0.3 ns
                                0.208 ns      0.244 ns
utilization                     53.22%        53.29%        53 +/- 0.5%
power                           48.3 mW       48.2 mW
drop VDD / VSS at 1.25 x        0.59 / 0.62%  0.60 / 0.62%  2%
density VDD / VSS               31.1 / 29.4%  31.1 / 29.4%  70% of DC
=============================== ============= ============= =============

The layout up to the ``eco`` stage was byte for byte that of run 16 (same
DEF), and the last ECO stage sized up 11 clock buffers and moved 18 clock
pins one level up. The mutation check still listed mutant 101 as a
survivor, since the bench that catches it came later.
