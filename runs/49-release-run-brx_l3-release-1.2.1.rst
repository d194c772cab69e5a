Release run of brx_l3, release 1.2.1
====================================

``signoff run signoff/brx_l3.toml --release -j 12 --out
build/signoff/release_brx_l3`` on the build of run 47 (the clean clone of
commit a51f947), after run 48. It took 43 minutes (2,557 s).

::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS brx_l3: 31 passed; not applicable: lock, frozen, levels
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

The 32 figures recorded by run 47 (equal to run 46's) were met. The run's
figures: power over the storm window 72.76 mW, ``pass_cycles`` 462 in the
storm, ``storm_lane_busy_pct`` 99.74, eight acquisitions and 32 channels in
every frame of the window, setup slack +0.086 ns and hold slack +0.078 ns,
75,629 cells. The extra rules ran on release 1.2's layout in run 41 with no
marker. The lock check is not applicable: the clone has no lock beside it,
as in runs 46 to 48.

Release 1.2.1 is signed off: ``brx`` and ``brx_l3`` end ``SIGNOFF PASS`` in
the recorded runs 46 and 47 and in the release runs 48 and 49, and
``brx_eco`` stays ``SIGNOFF OPEN`` on its ``tool:`` rows alone.
