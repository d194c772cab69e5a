Recorded sign-off of the final layout
=====================================

``make signoff SIGNOFF_ARGS="--record -j 12"`` on a clean clone of commit
76ba4e6, with ``build/`` empty, took 68 minutes: synthesis, the layout flow
with both ECO stages, GDS, the hand-off views, the sign-off command and the
own scripts.

::

    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 4.9648e+06 (at most 4.77e+06) [open: ...]
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN brx (not signed off): 29 passed; open: goals; not applicable: lock, frozen, levels, record

The layout is that of the rehearsal (run 20): the flow repeats exactly at
its fixed thread counts. Against run 16, the last recorded run:

=============================== ============= ============= =============
figure                          run 16        run 21        limit
=============================== ============= ============= =============
setup slack                     +0.031 ns     +0.092 ns     >= 0
hold slack                      +0.086 ns     +0.086 ns     >= 0
clock report                    misses at     passes at     specification
                                both corners  both corners
clk latest sink, slow           2.724 ns      2.570 ns      2.699 ns
macro leads, both corners       -0.041 to     0.027 to      0 to 0.3 ns
                                0.208 ns      0.244 ns
control mutants caught          16 of 20      17 of 20      14 of 20
all mutants caught              29 of 30      29 of 30      26 of 30
lines / branches covered        98.8 / 97.5%  98.8 / 97.5%  90%
utilization                     53.22%        53.29%        53 +/- 0.5%
power                           48.3 mW       48.2 mW
drop VDD / VSS at 1.25 x        0.59 / 0.62%  0.59 / 0.62%  2%
density VDD / VSS               31.1 / 29.4%  31.1 / 29.4%  70% of DC
die area                        4,964,866 um2 4,964,866 um2 4,770,000 um2
=============================== ============= ============= =============

Every own script passed: drop and density with tap currents, scan flush of
all eight chains, the four-state reset on the RTL and the final netlist, the
clock report at slow and fast, the outline, BIST on the final netlist (clean
run, and a stuck cell in each of the 13 macros named by ``MBIST_STAT``), and
the checks of the LEF abstract and the three Liberty views. The clock
report's crossing slacks were 4.547 / 0.153 ns from ``clk`` to ``axi_aclk``
and 2.845 / 0.269 ns back (setup at slow, hold at fast).

The one open item is the die area goal, listed in ``signoff/pending`` with
the analysis of run 18. Not run: the kit's extra DRC rules and density
rules, which the sign-off leaves out in a design of over 10,000 cells.
