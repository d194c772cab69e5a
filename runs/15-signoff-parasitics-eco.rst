ECO on sign-off's parasitics
============================

With the kit's cut resistances (run 14) the flow's extraction read the
failing pin's slew within 13% of sign-off's, but the slack and electrical
groups of the sign-off command, run on the new layout, still failed setup::

    FAIL  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.33264 ns, g_lane[0].u_canc_lane.chan[2]$_DFFE_PN0P_/Q to u_acq.ar_addr[4]$_DFF_PN0_/D; 2 of 17673 endpoints miss
    PASS  electrical   19 of 19 items passed

The flow's own extraction read +0.060 ns on that path. It crosses the die:
a lane's channel register in the east third, the top level's bank logic in
channel B, and the acquisition's read arbitration at the north-east corner,
with about 2 ns of wire. Sign-off times the slow corner with about 11% more
resistance and capacitance than the nominal rules, which lengthens such a
path by about 0.3 ns. A derate of 1.3 on the net delays in the ECO's setup
repair moved the flow's reading by only 0.045 ns, since most of the loss is
in the cells that drive the longer wires, and the repair then stopped on the
banks' read paths, which cannot gain.

The flow now ends with a second ECO stage on sign-off's own parasitics: the
sign-off command extracts the routed layout (``--only parasitics``), and the
stage reads those SPEF files for each corner, repairs slew, load, setup and
hold under small margins (0.05 ns, 5%), routes the changed nets again and
writes the final DEF. Tried on this layout in a scratch folder, it found the
two scenes under the margin and repaired them::

    signoff eco: 2 scenes under the margin and 688 slew, load or fanout misses, func_slow max -0.218, func_fast min 0.035
    signoff eco: 0 router violations, 0 antenna violations

and the sign-off command's slack and electrical groups then passed on its
DEF::

    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=8.333 setup_slack_ns=0.058867 hold_slack_ns=0.085729

The 688 misses that the stage counts are the flow's reading of Liberty
limits; sign-off's electrical group passed on the same files.
