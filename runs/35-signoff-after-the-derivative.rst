Sign-off of both released levels after the derivative's changes
===============================================================

``make signoff SIGNOFF_ARGS="-j 10"`` on the clean clone of run 34, pulled
to commit ce5112d, whose build folder held release 1.0's layout of commit
e2d2668 (every layout stage's inputs unchanged since, so make rebuilt no
stage). It ran the sign-off of release 1.0, the own scripts, the ECO level
of release 1.1 and its own scripts, and ended with status 0 in about an hour.
No figure was recorded.

::

    PASS  bench        16 of 16 items passed
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS brx: 31 passed; not applicable: lock, frozen, levels
    OPEN  frozen       0 of 1 items passed, 18 s
    OPEN  goals        4 of 8 items passed, 0 s
    SIGNOFF OPEN brx_eco (not signed off): 28 passed; open: frozen, goals; not applicable: lock, rebuilt, levels, faults

The lock is not applicable outside the project's own folder. Against run
23, the last recorded sign-off of release 1.0:

================================= ============= =============
figure                            run 23        run 35
================================= ============= =============
setup slack                       +0.092 ns     +0.092 ns
hold slack                        +0.086 ns     +0.086 ns
die area                          4,964,837 um2 4,964,837 um2
power over the storm window       48.2 mW       48.2 mW
``bench_pass_cycles``             775           775
``bench_max_pass_cycles``         775           981
recorded figures met              25 of 25      25 of 25
own scripts                       all pass      all pass
ECO level                         OPEN, 27      OPEN, 28
                                  passed        passed
================================= ============= =============

``bench_max_pass_cycles`` is now the 56-symbol pass of ``cancel`` (run 33);
release 1.0's limits hold only the storm's figure. The ECO level stays open
on its ``tool:`` rows (frozen and the change's goals) as before.
