Recorded sign-off of release 1.4
================================

``make signoff SIGNOFF_ARGS="--record -j 10"`` on a clean clone of commit
8cd6e5e, the RTL repair of release 1.4 with both levels laid out again from
synthesis.

::

    SIGNOFF PASS brx: 30 passed; not applicable: lock, frozen, levels, record
    SIGNOFF OPEN brx_eco (not signed off): 27 passed; open: frozen, goals; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF OPEN brx_l3 (not signed off): 29 passed; open: goals; not applicable: lock, frozen, levels, record

``brx_l3`` is open on the pending power goal alone (``power_mw`` 71.825 mW
against at most 65.4); its storm goals pass. Figures of ``brx_l3``: setup
+0.104 ns, hold +0.092 ns, die 5,267,276 um2 (limit 5,270,000), 76,426 cells
synthesized, lanes busy 99.74%, pass 462 cycles. The recorded figures of
both levels are in ``runs/signoff.csv``.

Every own script of ``brx`` passed (drop and density, power by unit, scan
flush, four-state reset, clock report at both corners, outline, BIST on the
final netlist, views). Figures of ``brx``: setup +0.105 ns, hold +0.088 ns,
die 4,986,535 um2 (2,824.80 x 1,765.26 um, limit 5,000,000), power over the
storm 48.17 mW, live latency 620 cycles with spread 0, storm lanes busy
99.88%, pass 917 cycles, mutants and coverage passing.

The ECO level stays OPEN on its ``tool:`` rows, tried again here: the frozen
check still refuses a start equal to the final layout. Its own scripts
ended with ``eco-sim4-search_x`` failing with "unknown run search_x": the
release 1.1 bench patch still applied, but its dispatcher hunk landed in
another case statement of the changed bench. The patch was regenerated
(commit after this run), and ``make eco-sim`` then passed both runs in the
work tree. The ECO level was not run again on the clean clone.

A first attempt at this run (clone of 7523273) was stopped after its
``brx`` level: ``ir`` ended ERROR because the supply sources of the
configuration still named the tap pins of the old outline, and ``gatesim``
failed ``late_frames`` at every seed because the run's fault records started
from the random or all-ones state of the gate-level runs. Both were mended
(commits 89c564b and 8cd6e5e), and ``--only ir,gatesim`` passed on the work
tree's build before this run, ``--only ir`` on ``brx_l3`` as well.

Not done: ``brx_l3``'s own scripts (still running when this record was written), the release runs, and the
integration notes' figures of the new layouts.
