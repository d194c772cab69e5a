First whole sign-off run
========================

The whole sign-off ran on the layout of run 05 after its first ECO, whose
repair had timed the routed design without the extracted wires. It ran from
a copy of the working tree whose only changes were ``channel_wires`` = 900
and ``[files]`` pointing at that layout, so the ``lock`` check had no shared
lock to compare with and printed N/A. Every miss is listed in
``signoff/pending``.

Three runs of ``--only slack,electrical`` followed. The first two are on
the same finished layout after an ECO of their own, and the last is on a
layout built again from the clock tree with a buffer on every port:

=============================== =========== =========== =========== ===========
figure                          first ECO   ECO on      ECO with    ports
                                (whole run) extraction  margins     buffered
=============================== =========== =========== =========== ===========
setup, func, slow               -2.447 ns   -0.405 ns   -0.150 ns   met
setup endpoints missing         262         10          3           0
hold, func, slow / fast         met         met         met         met
hold, shift, slow               -0.155 ns   -0.161 ns   -0.161 ns   -0.137 ns
removal, shift, fast            -0.023 ns   met         met         met
recovery, shift, slow           met         -1.094 ns   -1.460 ns   -1.296 ns
pins over the slew limit, slow  231         0           0           0
pins over 300 fF, slow          114         11          0           0
ports with no buffer            176         176         176         0
=============================== =========== =========== =========== ===========

The first ECO believed it met setup by +0.085 ns, because ``extract_parasitics``
without ``-for_timing`` leaves the timer on its old estimate. With the
extraction handed to the timer the ECO found 724 slew and load misses and
repaired them, and sign-off then missed setup by 0.405 ns on long wires
between lane 0 and the BIST engine::

    rebuffer17747/X (sg13g2_buf_2)   305.1 fF   0.797 ns slew   0.770 ns
    u_mbist.state[2]$_DFFE_PP0P_/D                               -0.4054 slack (VIOLATED)

Sign-off reads the slow corner's wires with 12% more capacitance than the
flow's extraction (``IHP_rcx_patterns.rules is nominal only: max and min RC
are its capacitance times 1.12 and 0.88``). The ECO now repairs slew and load
with 15% margin and setup towards 0.4 ns, which cleared every slew and load
miss and left three setup endpoints, the worst from the acquisition's bank
register to the BIST engine's state (-0.150 ns). The recovery miss in shift
mode is ``trst_n`` to the falling-edge ``u_jtag_tap.tdo`` register, whose
16 ns input budget leaves too little of the 20 ns half period; it moves with
placement and is a matter of the shift constraints or the TAP.

No stage put a buffer on the ports, which sign-off asks for on every port
that switches. The clock tree stage now runs ``buffer_ports`` before the
tree. With that, electrical passes and functional setup and hold are met at
every corner (eco: ``slow setup 0.026 ns, hold 0.161 ns``, ``fast hold
0.059 ns``). What is left of slack is shift mode: the hold miss into the
BIST engine's run synchronizer, which the flow does not repair because it
times the functional constraints only, and the recovery miss on
``trst_n``.

The rest of the whole run, in the order reported:

============ ======= ==========================================================
check        result  note
============ ======= ==========================================================
design       pass
size         pass
structure    fail    three constant ``dsc_data`` bits, four unread AXI address bits
crossings    fail    17 crossings between ``tck`` and ``clk`` not listed
equiv        pass    final netlist against the RTL, scan_en = 0
placement    pass
bench        pass
antenna      pass
coverage     pass
grid         pass
power, ir    error   the workload fails on the final netlist (scan_out check)
parasitics   pass
electrical   fail    as in the table
slack        fail    as in the table
corners      pass
gatesim      fail    every final-netlist test stops on ``scan_out`` in functional use
clocks       pass    tree, clock-pin slew at typical, registers on port paths
constrained  pass
exceptions   pass
sdc          pass
routing      pass    no router marker, no open or short
macros       pass
mutants      pass    eight survivors noted
rtl          pass    357 of 24,453 compare points rest on random cycles
drc, lvs     stopped the kit's extra rules were still running after 12 minutes
============ ======= ==========================================================

The run was stopped in DRC and LVS after 36 minutes, so drc, lvs, levels,
goals, faults and record have no result. ``[decks] extra_rules = false`` is
now set, as at a release.

The bench requires ``scan_out`` to stay 0 in functional use, which holds on
the RTL, where the ports are tied low, and never on a netlist with stitched
chains. Power and drop can't be measured until the bench leaves that check
to the RTL, so the grid's drop at the five feed points of each net is still
unknown.
