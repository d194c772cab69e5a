Release run of brx, release 1.2.1
=================================

``signoff run signoff/brx.toml --release -j 12 --out
build/signoff/release_brx`` on the build of run 47 (the clean clone of
commit a51f947), after the recorded run. It took 42 minutes (2,506 s).

::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS brx: 31 passed; not applicable: lock, frozen, levels

The 31 figures recorded by run 47 (equal to run 46's) were met. The run's
figures: power over the storm window 48.39 mW, ``pass_cycles`` 917 in the
storm, ``storm_lane_busy_pct`` 99.88, eight acquisitions and 32 channels in
every frame of the window, setup slack +0.092 ns and hold slack +0.086 ns,
64,825 cells. The DRC group notes "the kit's extra rules were not run:
this is a release of over 10,000 cells"; they ran on release 1.0's GDS in
run 36 with no marker. The lock check is not applicable: the clone has no lock
beside it, as in runs 46 and 47.
