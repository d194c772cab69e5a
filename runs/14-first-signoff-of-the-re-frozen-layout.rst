First whole sign-off of the re-frozen layout
============================================

``make signoff`` was run from a clean clone of commit cb6f3cd with an empty
build folder: synthesis, the layout of run 13, the hand-off views, and the
whole sign-off. Every check but two passed or had nothing to judge. The two
that failed were not on the pending list, so the run ended ``SIGNOFF FAIL``
and the own scripts did not start::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst g_bank[4].u_hist_slice._0405_/B1 2.52 ns (at most 2.507)
    FAIL  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.27461 ns, g_lane[1].u_canc_lane.chan[0]$_DFFE_PN0P_/Q to u_mbist.state[2]$_DFFE_PP0P_/D; 5 of 17673 endpoints miss

The flow's own extraction had read +0.043 ns of setup slack and a slew of
1.36 ns on the same pin. Two causes were found:

- The platform's technology views give each cut a tenth of the kit's
  resistance (2 ohm against 20 for Via1 to Via4, 0.4 against 4 for TopVia1).
  Sign-off uses the kit's values. With them the flow reads 2.20 ns on the
  failing pin.
- Sign-off times the slow corner with about 11% more resistance and
  capacitance than the nominal rules that the flow extracts with, which
  lengthens a wire-dominated delay by about 23%. The failing paths cross the
  die: a lane's channel register, the top level's bank logic and the BIST
  engine in the north band.

The flow now uses the kit's cut resistances, and its ECO stage always
repairs slew and load inside a 20% margin and setup inside 0.4 ns (run 15).

The other checks of this run passed: design, size, structure, equiv,
bench (16 runs), placement, parasitics, corners, crossings, antenna, grid,
coverage, exceptions, constrained, clocks, sdc, gatesim (22 runs), power,
routing, macros, ir, rtl, LVS and DRC. Mutants and faults had not ended when
the run was stopped for the next layout.
