Recorded sign-off of the final layout
=====================================

``make signoff SIGNOFF_ARGS="--record -j 12"`` was run from a clean clone
of commit a249894 with an empty build folder: synthesis (64,825 cells), the
layout with both ECO stages, the hand-off views, the whole sign-off with
``--record``, and the own scripts. It took 61 minutes.

The sign-off command's verdict::

    SIGNOFF OPEN brx (not signed off): 29 passed; open: goals; not applicable: lock, frozen, levels, record
    OPEN  goals        3 of 4 items passed
            fail die_area_um2: 4.9648e+06 (at most 4.77e+06) [open: ...]
    figures: setup_slack_ns=0.03059 hold_slack_ns=0.085675 power_mw=48.276 synth_cells=64825

Every design check passed: slack and electrical in both modes at every
corner, clocks, DRC (without the kit's extra rules) and LVS, routing,
antenna, the grid and its drop (0.48% VDD, 0.50% VSS at the storm's
power), gatesim of every run on both netlists, equivalence and the RTL
match, crossings, structure, the fault and the view copies. Coverage was
98.8% of lines and 97.5% of branches; mutants 29 of 30 and 16 of 20. The
bench gave a live latency of 620 cycles with no spread, a longest pass of
775 cycles in the storm, suppression of the clean burst of 22.97, 32.53 and
24.95 dB in c - 1, c and c + 1, and acquisitions of the timing run with
every start exact and frequency errors of at most 26 in 1/8192.

The own scripts, run by the same ``make signoff``:

=========================== ======================================================
script                      result
=========================== ======================================================
drop and density at 1.25 x  pass: 0.59% VDD, 0.62% VSS; worst strap or via 31.1%
                            and 29.4% of the DC limit (Metal5 at the south-east
                            tap)
scan flush                  pass: all eight chains on the final netlist
four-state reset            pass: RTL and final netlist
outline                     pass: 53.22%, 1.6001:1
BIST on the final netlist   pass: clean run, and a stuck cell in each of the 13
                            macros named by the TAP's result register
views                       pass: LEF against the layout, each Liberty read back
clock report                fail: slow, one register 0.524 ns after the mean
                            (window 0.5 ns); fast, bank 6 and the delay line's
                            macro clocks lag by up to 0.041 ns
=========================== ======================================================

The BIST script forced one cell of one macro's array at a time in the
final netlist; each run failed, and the TAP's result register named exactly
that macro::

    bist_netlist: clean netlist: PASS, MBIST_STAT 0002
    bist_netlist: u_sram_delay word 201 bit 17 stuck at 1: MBIST_STAT 000e, bit 3 alone, the bench fails the run
    bist_netlist: u_sram_coef word 12 bit 3 stuck at 0: MBIST_STAT 0016, bit 4 alone, the bench fails the run
    bist_netlist: u_sram_fft word 63 bit 60 stuck at 1: MBIST_STAT 0026, bit 5 alone, the bench fails the run
    bist_netlist: u_sram_det word 0 bit 0 stuck at 0: MBIST_STAT 0046, bit 6 alone, the bench fails the run
    bist_netlist: u_sram_acq word 140 bit 47 stuck at 1: MBIST_STAT 0086, bit 7 alone, the bench fails the run
    bist_netlist: g_bank[0].u_sram word 511 bit 63 stuck at 0: MBIST_STAT 0106, bit 8 alone, the bench fails the run
    ...
    bist_netlist: g_bank[7].u_sram word 128 bit 40 stuck at 1: MBIST_STAT 8006, bit 15 alone, the bench fails the run
    bist_netlist: PASS

The clock report's misses are listed in the pending list with their figures:
the tree aims the macros' lead at 0.1 to 0.2 ns on its slow estimate, and
routing moved two leads below zero at the fast corner. The sign-off
command's own clock checks passed (port registers within 0.120 ns of the
mean at slow).

The die area goal is open as the pending list states: the 53% outline of the
re-frozen design is 4,964,866 um2 against the locked 4,770,000 um2, and the
locked outline did not close (run 12).

The supply taps' currents at 1.25 times the storm's power, VDD::

    south W/4    TopMetal1 (699.6, 5.0): 5.396 mA, 10.7%
    south 3W/4   TopMetal1 (2108.9, 5.0): 12.126 mA, 24.1%
    north W/4    TopMetal1 (699.6, 1756.5): 5.848 mA, 11.6%
    north 3W/4   TopMetal1 (2108.9, 1756.5): 6.758 mA, 13.4%
    center       TopMetal1 (1404.2, 880.7): 20.159 mA, 40.1%

Not run: the kit's extra DRC rules (the configuration leaves them out, as a
release of over 10,000 cells does) and ``signoff run --release``.
