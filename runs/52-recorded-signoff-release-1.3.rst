Recorded sign-off of release 1.3
================================

``make signoff SIGNOFF_ARGS="--record -j 12"`` on a clean clone of commit
e958b2d, started 22:23; its ``brx_l3`` level's sign-off ended at 00:58, and this record was completed while that level's own scripts were still running.

A process of an earlier attempt at this run, stopped by hand when the
derivative's views had to be committed first, was left running and wrote
failed checks into the new clone's ``build/signoff/brx`` (its shell kept the
clone's path). The sign-off then refused that folder, and the ``brx`` level
ended ``SIGNOFF ERROR`` without judging anything. The ``brx`` level was run
again in the same clone, on the same build, after the folder was emptied:
``make LEVEL=brx signoff-level SIGNOFF_ARGS="--record -j 8"`` (76 minutes,
beside the rest of the run). Its verdict and own scripts are below.

::

    SIGNOFF PASS brx: 30 passed; not applicable: lock, frozen, levels, record
    SIGNOFF OPEN brx_eco (not signed off): 27 passed; open: frozen, goals; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF OPEN brx_l3 (not signed off): 29 passed; open: goals; not applicable: lock, frozen, levels, record

Release 1.0 rebuilt byte for byte: the synthesized netlist, final DEF and
final netlist of ``brx`` have the sha256 sums of run 34 (3848ffe7...,
6f4a1176..., 67a3fed1...). ``brx``'s figures equal runs 46 and 47 (power
48.39 mW, setup +0.092 ns, hold +0.086 ns, lanes busy 99.88%, pass 917
cycles), so its recorded rows do not change. Every own script passes at
``brx`` (drop, power by unit, scan, reset, clocks, outline, BIST, views).

The derivative's synthesized netlist is release 1.2's (sha256 2393a179...);
its layout from the clock tree on is run 51's attempt A (the ECO stage's
DEF has the same sha256, 7cb790fb..., as the work tree's).

At ``brx_l3`` these checks passed: rebuilt (the committed views equal the
rebuilt ones), design, size, structure, equiv, rtl, antenna, bench, gatesim,
placement, grid, crossings, coverage, mutants, parasitics, electrical,
slack, corners, constrained, clocks, exceptions, sdc, routing, macros,
power, ir, drc and lvs. ``goals`` fails on ``power_mw`` alone: 71.344 mW
against at most 65.4 mW, the pending row's item. The storm goals pass.
Figures of ``brx_l3``: power 71.344 mW, setup +0.087 ns, hold +0.095 ns,
die 5,245,873 um2, the sign-off's static drop 0.72%, clock slew at
typical 86.6 ps, lanes busy 99.74%, pass 462 cycles; ``runs/signoff.csv``
holds the recorded rows (seven rows changed). The own scripts at
``brx_l3`` were still running when the session's time ended; their
figures are not recorded.

Not run: the release run (``signoff run --release``) of ``brx_l3`` on this
build; the session ended before it could finish. With the power goal
pending it cannot pass under the release bars, which leave nothing open.
