Recorded sign-off of release 1.2
================================

``make signoff SIGNOFF_ARGS="--record -j 10"`` on a clean clone of commit
e39c628, the release commit of release 1.2, with an empty build folder. It
built and signed off release 1.0, the ECO level of release 1.1 and then
``brx_l3``, with the own scripts at each level, in 2 hours 12 minutes, the
kit's extra rules (run 41) running beside it on four cores.

::

    SIGNOFF PASS brx: 30 passed; not applicable: lock, frozen, levels, record
    SIGNOFF OPEN brx_eco (not signed off): 27 passed; open: frozen, goals; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS brx_l3: 30 passed; not applicable: lock, frozen, levels, record

The lock is not applicable outside the project's own folder; it passed
in runs 38 and 40, which ran in the project's folder with the lock beside
it. The record wrote 23
figures of each level to ``runs/signoff.csv``; the rows of ``brx`` and
``brx_eco`` came out unchanged and ``brx_l3``'s are new. The ECO level's
``tool:`` rows were tried again and stand as before: the frozen check stops
with ``frozen.start is the final layout itself``.

Every own script passes at every level. The derivative's layout equals the
one of run 40 in the work tree: synthesized netlist (sha256 2393a179...),
final DEF (15a31ea7...) and final netlist (1c9ab9f2...) byte for byte, so
run 41's extra rules were run on this layout. Release 1.0's synthesized
netlist, final DEF and final netlist are those of run 34 byte for byte.

============================== ================== ==================
figure                         brx (release 1.0)  brx_l3
============================== ================== ==================
setup slack                    +0.092 ns          +0.086 ns
hold slack                     +0.086 ns          +0.078 ns
die area                       4,964,837 um2      5,245,879 um2
synthesized cells              64,825             75,629
standard cell area (final)                        1.2803 mm2
wire                                              6,111,013 um
power over the storm window    48.2 mW            38.1 mW
storm pass / longest pass      775 / 981          391 / 491
drop, 1.25 x power (own)       0.59% / 0.62%      0.49% / 0.53%
density, 1.25 x power (own)    31.1% / 29.4%      25.5% / 34.5%
============================== ================== ==================

Drop and density are VDD / VSS; the tap currents and grid summary of
``brx_l3`` equal those committed from run 40
(``runs/reports/brx_l3_supply_taps.csv``, ``brx_l3_grid_summary.csv``),
and the clock report's figures equal run 40's. The worst paths and limit
items of the derivative are in the record of run 43, whose timing reports
on this same build gave the same slacks.
