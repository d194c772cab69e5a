First whole sign-off of the derivative
======================================

``signoff run signoff/brx_l3.toml -j 10`` on run 37's layout, commit 5ad7723
with the lock's die area, the derivative's views and its ``[[rebuilt]]``
entries in the working tree. It took 36 minutes.

::

    FAIL  electrical   17 of 19 items passed, 993 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst rebuffer2260/A 3.248 ns (at most 2.507), rebuffer2265/A 3.248 ns (at most 2.507)
            fail slew/shift/slow_1p08V_125C: 3 pins over; worst rebuffer2260/A 3.248 ns (at most 2.507), rebuffer2265/A 3.248 ns (at most 2.507)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for brx_l3: run once with --record, and commit it
    SIGNOFF FAIL brx_l3 (not signed off): 30 passed; failed: electrical, record; not applicable: frozen, levels

Every other check passed: timing in both modes at all three corners (setup
+0.086 ns, hold +0.078 ns), DRC without the extra rules, LVS, antennas,
routing, grid and IR, bench, gate simulation, equivalence, crossings,
mutants, coverage, the rebuilt views and the goals, die area included
(5,245,879 um2 against at most 5,270,000). The record fails until the
first recorded run.

The three pins lie on the scan enable's tree: ``rebuffer2381`` (an
``inv_1`` at 1,141.9, 1,137.8 um) drives the inputs of ``rebuffer2260`` and
``rebuffer2265`` (at 975, 673 um) through 0.434 pF of wire in sign-off's
SPEF, and its own output is over the Liberty load limit (0.43 against 0.30
pF). The flow's extraction gives the same 0.43 pF, yet neither the eco
stage nor the signoff eco stage repaired it: both modes hold ``scan_en``
(and ``test_mode``) constant by case analysis, and the flow's timing then
propagates no slew on the nets behind them, so ``report_check_types``
listed no violation there and ``repair_design`` passed them by. With the
case analysis lifted in a scratch session on the same database the flow
lists exactly these three pins (2.85 ns against 2.51 ns at the slow
corner). Release 1.0's tree has no such net, and its sign-off passes.

Run 40 repairs the test ports' constant trees with their case analysis
lifted in the signoff eco stage. A run of the kit's extra DRC rules started
on this layout's GDS was stopped once that repair was decided, since the
GDS would change.
