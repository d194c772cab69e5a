Scan enable's tree repaired, and the derivative's whole sign-off
================================================================

``make l3-layout l3-views l3-views-commit`` at commit b6a8786 (the signoff
eco stage lifts the case analysis of ``scan_en`` and ``test_mode`` for
``repair_design`` where the settings list them, which only the
derivative's do), then ``signoff run signoff/brx_l3.toml -j 8`` (43
minutes, beside the extra rules of run 41) and ``make -k l3-own-checks``.
The settings changed, so make rebuilt every stage of both levels from the
floorplan on; the derivative's stage logs through the eco stage match
those of runs 31 and 37 line for line but for run times, and release 1.0's synthesized netlist, final DEF and
final netlist came out byte for byte those of run 34 (its GDS differs
only in the file's time stamps, as in run 34).

In the signoff eco stage, ``repair_design`` with the case analysis lifted
found the one slew violation of run 38 and sized ``rebuffer2381`` from
``inv_1`` to ``inv_4`` and ``rebuffer2365`` from ``inv_1`` to ``inv_2``;
nothing else changed, and the flow's figures stayed at +0.173 ns setup
and +0.094 ns hold.

::

    PASS  electrical   19 of 19 items passed, 1193 s
    PASS  slack        36 of 36 items passed, 1197 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL brx_l3 (not signed off): 31 passed; failed: record; not applicable: frozen, levels

Every check passes except the record, which has no row for brx_l3 until
the recorded run (run 42).

====================================== ========================================
figure                                 run 40
====================================== ========================================
setup, func, slow                      +0.086 ns, lane 2's correlator
                                       (``ref_re[6]`` to ``dot_re[32]``)
hold, func, fast                       +0.078 ns, ``u_det.dst_wen`` to the
                                       detector macro's ``A_WEN``
setup / hold, shift                    +7.113 ns / +0.103 ns
worst slew, load, fanout (slow)        0.315 of 0.595 ns (a bank's BIST
                                       address), 40.3 of 64 fF (a macro
                                       output), 8 of 8
clock slew (typ)                       66.9 ps of 150
port registers' skew (clk, slow)       0.145 ns of 0.5
die area                               5,245,879 um2 (at most 5,270,000)
utilization, aspect ratio              53.08%, 1.6002:1 (outline script)
standard cells, area                   88,736, 1.2803 mm2; 75,629 synthesized
wire                                   6,111,013 um
power over the storm window            38.1 mW (release 1.0: 48.2 mW)
IR drop, sign-off (1 x power)          0.389% VDD, 0.421% VSS
drop and density at 1.25 x power       0.49% / 25.5% of DC on VDD, 0.53% /
(own script)                           34.5% of DC on VSS
DRC (590 rules), LVS, antennas,        clean
routing
bench passes, storm / longest          391 / 491 cycles (at most 600)
mutants, coverage                      pass (as run 33)
====================================== ========================================

The own scripts at brx_l3 all pass: drop and density with tap currents
(``runs/reports/brx_l3_supply_taps.csv``, ``brx_l3_grid_summary.csv``, and
the maps in ``doc/pictures/``), scan flush of all eight chains, four-state
reset on the RTL at three lanes and on the netlist, the clock report at
both corners, the outline, BIST on the final netlist with a stuck cell
named in each of the 13 macros, and the views check.

Clock figures of the clock report (sign-off's parasitics, without the
constraints' 5% derate):

============================ ===================== =====================
figure                       slow                  fast
============================ ===================== =====================
clk registers' mean          2.257 ns              0.953 ns
clk sinks                    2.009 to 2.426 ns     0.865 to 1.021 ns
                             (window 1.757 to      (0.453 to 1.453)
                             2.757)
clk port registers           2.111 to 2.370 ns     0.902 to 1.017 ns
macro leads (0 to 0.3 ns)    0.093 to 0.248 ns     0.043 to 0.088 ns
============================ ===================== =====================

The storm window is release 1.0's (1.153 to 1.238 ms of the workload run);
with three lanes a pass takes 391 cycles against 775, and the window draws
38.1 mW against 48.2 mW. The cause of the difference was not analysed.
