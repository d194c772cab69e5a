Recorded sign-off of release 1.2.1
==================================

``make signoff SIGNOFF_ARGS="--record -j 10"`` on a clean clone of commit
a67c0cd, the storm of run 44 in the bench, 1 hour 53 minutes for all three
levels. The recorded figures are in ``runs/signoff.csv``.

::

    SIGNOFF PASS brx: 30 passed; not applicable: lock, frozen, levels, record
    SIGNOFF OPEN brx_eco (not signed off): 27 passed; open: frozen, goals; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS brx_l3: 30 passed; not applicable: lock, frozen, levels, record

``brx_eco`` stays open on its ``tool:`` rows alone: the frozen check, tried
again, stops with "frozen.start is the final layout itself", and the four
goals that take their figures from it have none. ``make eco-unchanged``
passes. Every own script passes at every level, ``own-power-units``
included.

The synthesized netlists, final DEFs and final netlists of ``brx`` and
``brx_l3`` equal those in the work tree byte for byte (the layouts of runs
34 and 40, which run 42 also rebuilt), so only the bench's storm changes the
figures.

================================= ================ ================
figure                            brx              brx_l3
================================= ================ ================
power over the window             48.39 mW         72.76 mW
drop at 1.25 x, VDD / VSS         0.596 / 0.621%   0.849 / 0.920%
density at 1.25 x, VDD / VSS      31.2 / 29.5%     41.2 / 55.2%
largest tap current               20.19 mA (VDD,   26.93 mA (VSS,
                                  centre)          centre)
storm_lane_busy_pct               99.88            99.74
storm_min_acquisitions            8                8
storm_min_channels                32               32
storm_min_channel_power_db        7.09             7.09
pass_cycles (storm)               917              462
setup / hold slack                +0.092 / +0.086  +0.086 / +0.078
mutants, all / control            29 of 30,        29 of 30,
                                  17 of 20         17 of 20
================================= ================ ================

The power by unit (``runs/reports/power_units.csv`` and
``brx_l3_power_units.csv``), the tap currents and grid summaries and the
maps in ``doc/pictures/`` are this run's, and equal run 45's work-tree
figures. Run 45 gives the tables by unit on both storms and the cause of
the difference between the levels. The surviving mutants are the four of
the earlier runs (34, 95, 97, and 100 or 101 by level).

The bench's eleven runs took 928 s at brx with their compilation, coverage
and netlist runs in the sign-off's bench group; the runs alone took about
28 s at each lane count in run 44.
