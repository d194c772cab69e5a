Power and grid on the new storm
===============================

The layouts of run 42 (rebuilt in the work tree, byte for byte those of
release 1.0 and release 1.2) were judged on the storm of run 44, commit
19d865c: ``signoff run --only power,ir`` at each level with its own
``--out``, four cores each, and the drop script (``make own-ir``) on those
runs. Release 1.0's power was also taken on the old vectors (commit
47539a1, ``--only power``), since run 42 kept no instance list of it.

=========================== ============ ============ ============ ============
figure                      brx, old     brx, new     brx_l3, old  brx_l3, new
=========================== ============ ============ ============ ============
power over the window       48.24 mW     48.39 mW     38.11 mW     72.76 mW
drop at 1.25 x, VDD / VSS   0.59 / 0.62% 0.60 / 0.62% 0.49 / 0.53% 0.85 / 0.92%
density at 1.25 x, VDD      31.1%        31.2%        25.5%        41.2%
density at 1.25 x, VSS      29.4%        29.5%        34.5%        55.2%
largest tap current         20.1 mA      20.2 mA      12.9 mA      26.9 mA
=========================== ============ ============ ============ ============

The old drop, density and tap figures of brx are those of the committed
reports of run 21 (run 23 gave the same drop and density), its old power is
this run's; the old figures of brx_l3 are run 42's. Limits: drop 2%, density 70% of the
DC limit, both at 1.25 times the power. Both levels stay within them on the
new storm, so the derivative's grid is kept. Its worst density is on the
Metal5 strap beside the south 3W/4 VSS tap (2.65 mA over 2.40 um, 1.10 of
the 2.0 mA/um DC limit). The largest tap current is the centre tap's (VSS at
brx_l3, VDD at brx).

Power by unit
-------------

``scripts/power_units.py`` on each run's ``power/instances.tsv``, in mW
(share of the level's power):

========================== ============ ============ ============ ============
unit                       brx, old     brx, new     brx_l3, old  brx_l3, new
========================== ============ ============ ============ ============
lane 0                     3.31 (6.9)   3.38 (7.0)   1.83 (4.8)   6.63 (9.1)
lane 1                     6.50 (13.5)  6.65 (13.7)  1.76 (4.6)   6.23 (8.6)
lane 2                     -            -            1.82 (4.8)   6.51 (9.0)
history slices and banks   7.18 (14.9)  7.15 (14.8)  3.29 (8.6)   17.11 (23.5)
front end                  5.40 (11.2)  5.42 (11.2)  5.40 (14.2)  5.43 (7.5)
detector                   2.02 (4.2)   2.01 (4.2)   2.02 (5.3)   2.01 (2.8)
acquisition                2.52 (5.2)   2.52 (5.2)   2.49 (6.5)   2.56 (3.5)
scheduler and replay       2.02 (4.2)   1.98 (4.1)   1.94 (5.1)   2.45 (3.4)
clock tree                 9.30 (19.3)  9.32 (19.3)  9.11 (23.9)  11.22 (15.4)
other macros               4.69 (9.7)   4.69 (9.7)   4.68 (12.3)  4.68 (6.4)
registers, BIST and TAP    1.46 (3.0)   1.46 (3.0)   1.46 (3.8)   1.46 (2.0)
repair and port buffers    3.53 (7.3)   3.51 (7.3)   2.05 (5.4)   5.79 (8.0)
other top-level cells      0.30 (0.6)   0.30 (0.6)   0.26 (0.7)   0.67 (0.9)
total                      48.24        48.39        38.11        72.76
========================== ============ ============ ============ ============

The front end, detector, acquisition, other macros and registers draw the
same at both levels and on both storms: the channels and the acquisitions
run alike. The difference lies in the canceller.

On the old storm the derivative's passes ended in frame 264, so its lanes
and banks idled for most of the window: 1.8 mW a lane and 3.3 mW for the
banks, against 9.8 mW and 7.2 mW at brx, whose passes covered the window.
That is the cause of the lower power of release 1.2's figures.

On the new storm both levels' passes cover the window. With two lanes lane 0
has one job of each pass and lane 1 two, so the lanes draw 3.4 and 6.7 mW.
With three lanes every lane runs its job through the whole pass (6.2 to
6.6 mW each), three banks are read and written at once, and the passes and
their replays come twice as fast, so the banks draw 17.1 mW against 7.2 mW.
The clock tree (the lanes' and slices' gated branches run more often) and
the buffers of the larger derivative add 1.9 and 2.3 mW. At brx the new
storm differs from the old by 0.15 mW: its lanes were busy before.

The largest three units' shares: brx on the new storm clock tree 19.3%,
banks 14.8%, lane 1 13.7%; brx_l3 banks 23.5%, clock tree 15.4%, lane 0
9.1%.

Not covered
-----------

The activity comes from a simulation without cell delays, so glitch power
is left out (the sign-off's note). These are work-tree runs; the figures of
record are run 46's.
