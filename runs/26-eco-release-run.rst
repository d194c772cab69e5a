Release run of the ECO level
============================

``signoff run signoff/brx_eco.toml --release -j 12`` on the build of run 23
(the clean clone of commit fc8ee92), after release 1.0's release run (run
25), with the ECO level's figures that run 23 recorded in
``runs/signoff.csv``. It took 56 minutes (55 min 38 s)::

    ERROR frozen       0 of 1 items passed, 42 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    ...
    ERROR goals        4 of 8 items passed, 0 s
            error cells_added: this run measured no figure cells_added; ...
            error cells_removed: this run measured no figure cells_removed; ...
            error cells_resized: this run measured no figure cells_resized; ...
            error nets_rerouted: this run measured no figure nets_rerouted; ...
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL brx_eco (not signed off): 28 passed; failed: frozen, goals; not applicable: lock, rebuilt, levels, faults

Under the release bars nothing may be open, so the five ``tool:`` rows of
``signoff/pending`` (the frozen check and the four goals on the change's
size) fail the run, as run 23 showed they would stand. Every other group
passed, and the 25 figures that run 23 recorded for the ECO level were met;
the figures equal release 1.0's (setup +0.092 ns, hold +0.086 ns, 48.2 mW,
4,964,837 um2). The rtl group notes that 404 of its 26,568 compare points
rest on 20,000 random cycles, as in release 1.0's runs.

Release 1.1 is not signed off: its ECO level can't pass while the frozen
check refuses a start equal to the final layout, which an ECO that changes
no cell gives (runs 23 and 24). ``make eco-unchanged`` stands in for those
five items, and passes on run 23's build.
