Taller channels, first routed layout
====================================

Run 04 stopped at global route with 1,363 congested gcell regions, crowded
at the east mouth of channel A. This run repeats the whole flow with the
channel height derived from 900 wires instead of 460, which gives channels
of 253.26 um between the bank edges in place of 132.3 um. Nothing else was
changed but the time limit of detailed routing (900 s). It was run from a
copy of the working tree with ``LAYOUT_DIR=build/layout/trial/tall``, and
stage by stage from global route on, because the flow stops on the 40
congested regions that global route leaves.

From the logs::

    channel: 900 wires / (0.5/0.42 + 1.0/0.42) tracks per um = 252.0 um
    global route: 40 congested gcell regions
    detailed route: 0 violations
    finish: 0 antenna violations
    finish: 0 router violations
    eco: 1 timing misses and 724 slew, load or fanout misses before the change, slow max -0.029
    eco: 0 router violations, 0 antenna violations

The first pass of the finish and ECO stages called ``extract_parasitics``
without ``-for_timing``, so the timer never saw the extracted wires. Their
figures (+0.085 ns of setup after the ECO) were wrong, and sign-off found
setup at -2.447 ns at the slow corner behind 4.3 ns slews, and 114 pins over
the 300 fF load limit. Both stages now hand the extraction to the timer, and
the ECO repairs slew and load before timing. The figures below are from the
second ECO, on the same finished layout.

================================ ============== ==============
figure                           run 04         this run,
                                 global route   after the ECO
================================ ============== ==============
channel height                   132.3 um       253.26 um
congested gcell regions          1,363          40 (global route)
router markers                   4,465 (trial)  0
antenna violations               not run        0
setup, slow                      -0.160 ns      +0.009 ns
hold, slow                       -0.258 ns      +0.140 ns
hold, fast                       -0.722 ns      +0.061 ns
A_DOUT to A_DIN, eight banks     +0.025 to      +0.009 to
                                 +0.198 ns      +0.191 ns
================================ ============== ==============

Detailed routing took 84 s on 8 threads and the ECO's own route 7 s. The
layout has 67,593 cells (13 macros, 1,418 hold cells, 54 antenna diodes) and
588,545 fill cells, at 51.6% utilization, with 5.33 m of signal wire. The
hand-off views (LEF, netlist, both modes' constraints, Liberty and SPEF at
slow, typical and fast) were written from the first ECO's database, one
session each.

Not run in the flow: the stage stop at global route holds, so ``make layout``
still ends there until the floorplan takes the taller channels. Shift mode
is not repaired by the flow, which times the functional constraints only.
