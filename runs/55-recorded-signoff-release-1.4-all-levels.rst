Recorded sign-off of release 1.4, every level
=============================================

``make signoff SIGNOFF_ARGS="--record -j 10"`` on a clean clone of commit
1ed28ca (release 1.4's RTL, constraints and flow as in run 54; the commit
changes comments and the ECO level's pending reasons only), in an empty
build folder, on a replaced machine. 140.5 minutes.

::

    SIGNOFF PASS brx: 30 passed; not applicable: lock, frozen, levels, record
    SIGNOFF OPEN brx_eco (not signed off): 27 passed; open: frozen, goals; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF OPEN brx_l3 (not signed off): 29 passed; open: goals; not applicable: lock, frozen, levels, record

``lock`` is not applicable in a clone outside the project's folder, as in
the earlier recorded runs.

brx
---

Every own script passes: drop and density (``ir_density: PASS``), scan
flush (eight chains, chain 7 after 79 cycles), four-state reset on the RTL
and the final netlist, clock report at slow and fast, outline, BIST on the
final netlist (``MBIST_STAT`` 0002, 5,395 cycles to done, core held 5,126;
each of the 13 stuck cells named), views (LEF and three Liberty views, 336
port arcs each). Power by unit is in ``runs/reports/power_units.csv``.

Figures: setup +0.105 ns, hold +0.088 ns, die 4,986,535 um2 (2,824.80 x
1,765.26 um), power over the storm 48.172 mW, 65,208 cells synthesized,
live latency 620 cycles with spread 0, storm pass 917 cycles, lanes busy
99.88%, coverage 98.9% of lines and 97.6% of branches, mutants 29 of 30 and
17 of 20. Drop 0.62% on both rails, density at most 27.7% (VDD) and 43.2%
(VSS), outline 1.6002:1 at 53.19%. ``runs/signoff.csv`` was rewritten with
the same figures as run 54's.

brx_eco
-------

Open on its ``tool:`` rows alone, tried again: the frozen check still stops
with "frozen.start is the final layout itself", and the four goals on the
change's size get no figure. Every own script passes, ``eco-unchanged``
included (no cone changed; the ECO's DEF and netlist equal ``brx``'s), and
``make eco-sim`` passes the runs ``eco`` and ``search_x`` on the clean
clone with the release 1.1 bench patch as regenerated after run 54.

brx_l3
------

Open on the pending power goal alone: ``power_mw`` 71.825 against at most
65.4; the storm goals pass. Every own script passes (drop, scan flush with
six chains of 1,320 flops, reset, clock report, outline, BIST, views).

Figures: setup +0.104 ns, hold +0.092 ns, die 5,267,276 um2 (2,903.04 x
1,814.40 um), 76,426 cells synthesized, pass 462 cycles, lanes busy 99.74%,
coverage 98.9% and 97.6%, mutants 30 of 30 and 17 of 20. Drop 0.82% VDD and
0.86% VSS, density at most 54.6% and 54.5%, outline 1.6000:1 at 53.12%.

Comparison with the work tree
-----------------------------

Both levels had been built and the own scripts' sign-off groups
(``--only parasitics,power,ir``) run in the work tree of commit 48a62a6 on
the same machine before this run. The final DEFs and netlists, scan chains,
tap currents, grid summaries, clock reports and power by unit of the clone
equal the work tree's byte for byte, and the views equal the committed
copies, so the release 1.4 layouts rebuild exactly.

Reports kept
------------

``runs/reports/``: ``supply_taps.csv``, ``grid_summary.csv``,
``power_units.csv`` and ``brx_worst_paths.txt`` of ``brx``, and the
``brx_l3_`` copies of the same; ``doc/pictures/``: the drop and density
maps of both levels. The integration notes, the specification's outline
figures and the README take their figures from this run.

Worst paths (``make worst-paths``): ``brx`` setup +0.105 ns on bank 6's
read data to its own data input (macro read 6.802 ns of 8.758 ns), hold
+0.088 ns on ``s_axi_wdata`` into the AXI slave's access register; ``brx_l3``
setup +0.104 ns on bank 3's read data to its data input, hold +0.092 ns on
the detector macro's read enable.
