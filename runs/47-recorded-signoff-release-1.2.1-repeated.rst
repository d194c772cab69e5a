Recorded sign-off of release 1.2.1, repeated
============================================

``make signoff SIGNOFF_ARGS="--record -j 12"`` on a clean clone of commit
a51f947 (run 46's figures committed), on a replaced machine, 1 hour 56
minutes (6,967 s) for all three levels. Run 46's build was lost with its
machine, so the release runs (48 and 49) take this run's build. Earlier
attempts at these runs were lost with their machines before their records
were written and are not counted.

::

    SIGNOFF PASS brx: 30 passed; not applicable: lock, frozen, levels, record
    SIGNOFF OPEN brx_eco (not signed off): 27 passed; open: frozen, goals; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS brx_l3: 30 passed; not applicable: lock, frozen, levels, record

After the run, ``git status`` in the clone shows no change: the figures it
recorded in ``runs/signoff.csv`` equal run 46's. ``brx_eco`` stays open on
its ``tool:`` rows alone (the frozen check stops with "frozen.start is the
final layout itself", and the four goals that take their figures from it
have none).

The synthesized netlists, final DEFs and final netlists have the sha256
sums of runs 34 (``brx``: 3848ffe7..., 6f4a1176..., 67a3fed1...) and 42
(``brx_l3``: 2393a179..., 15a31ea7..., 1c9ab9f2...), so release 1.0's and
release 1.2's layouts rebuilt byte for byte.

Figures of this run, equal to run 46's:

================================= ================ ================
figure                            brx              brx_l3
================================= ================ ================
power over the window             48.39 mW         72.76 mW
drop at 1.25 x, VDD / VSS         0.60 / 0.62%     0.85 / 0.92%
                                  (7.16 / 7.45 mV) (10.19 / 11.04 mV)
density at 1.25 x, VDD / VSS      31.2 / 29.5%     41.2 / 55.2%
storm_lane_busy_pct               99.88            99.74
storm_min_acquisitions            8                8
storm_min_channels                32               32
pass_cycles (storm)               917              462
setup / hold slack                +0.092 / +0.086  +0.086 / +0.078
================================= ================ ================

CI (``.ci/run`` with an empty home folder) passed on a clean clone of the
same commit on this machine in 8.2 minutes (491 s), beside this run.
