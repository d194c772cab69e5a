Recorded sign-off of both levels from a clean clone
===================================================

``make signoff SIGNOFF_ARGS="--record -j 12"`` on a clean clone of commit
fc8ee92, with ``build/`` empty. Commit fc8ee92 differs from run 21's 76ba4e6
in the limits (the die area bound is now at most 5,000,000 um2), the empty
pending list of release 1.0, documents, and the files of release 1.1 (the
patches in ``eco/``, the ECO stage, its scripts, its sign-off configuration
and the make targets); no RTL, constraint or flow file of release 1.0
changed.

Times: synthesis, the layout flow with both ECO stages, GDS and the hand-off
views 15 minutes (13:45 to 14:00); the sign-off command on release 1.0
67 minutes (to 15:07); the own scripts 14 minutes.

The own drop script (``make own-ir``) failed: this machine had no Matplotlib,
which draws its maps, and the script fails when it can't draw them. The
recipe then ran the ECO level only after every own script of release 1.0
had passed, so make stopped there. After ``python3 -m pip install
matplotlib``, ``make own-ir`` passed on the same build (3 minutes, figures
below), and ``make signoff-eco SIGNOFF_ECO_ARGS="--record -j 12"`` ran the
ECO level on the same build (below). Commit e134744 makes the recipe run
both levels to the end whatever fails, and fail at the end; the README says
that the project needs Matplotlib.

Release 1.0
-----------

::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 680 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS brx: 30 passed; not applicable: lock, frozen, levels, record

``lock`` is not applicable in a clone outside the project's folder, which has
no locked copy beside it to compare; ``levels`` has no hardened block, and
``frozen`` nothing frozen. Every other check group passed, with the notes of
run 21: the kit's extra DRC rules were not run (``decks.extra_rules`` is
false in a design of over 10,000 cells) and density was not checked.

The flow repeats exactly at its fixed thread counts on this machine too: the
23 recorded figures equal run 21's, and the recorded run left
``runs/signoff.csv`` unchanged.

=============================== ============= ============= ================
figure                          run 21        run 23        limit
=============================== ============= ============= ================
verdict                         OPEN (goals)  PASS
setup slack                     +0.092 ns     +0.092 ns     >= 0
hold slack                      +0.086 ns     +0.086 ns     >= 0
die area                        4,964,837 um2 4,964,837 um2 5,000,000 um2
utilization, aspect             53.29%,       53.29%,       53 +/- 0.5%,
                                1.6001:1      1.6001:1      1.6:1
power                           48.2 mW       48.2 mW
drop VDD / VSS at 1.25 x        0.59 / 0.62%  0.59 / 0.62%  2%
density VDD / VSS               31.1 / 29.4%  31.1 / 29.4%  70% of DC
clk latest sink, slow           2.570 ns      2.570 ns      2.699 ns
macro leads, both corners       0.027 to      0.027 to      0 to 0.3 ns
                                0.244 ns      0.244 ns
crossings clk to axi_aclk       4.547 /       4.547 /       >= 0
(setup slow / hold fast)        0.153 ns      0.153 ns
crossings axi_aclk to clk       2.845 /       2.845 /       >= 0
                                0.269 ns      0.269 ns
mutants, all / control          29/30, 17/20  29/30, 17/20  26/30, 14/20
lines / branches covered        98.8 / 97.5%  98.8 / 97.5%  90%
cells after synthesis           64,825        64,825        about 33,000
=============================== ============= ============= ================

The die area is 2,818.56 x 1,761.48 um = 4,964,837 um2 (the sign-off's
4.96484e+06); the figure 4,964,866 um2 in earlier records and notes was a
slip of arithmetic.

Every own script passed, the drop script on its second run as said above:
drop and density with tap currents, the scan flush
of all eight chains, the four-state reset on the RTL and the final netlist,
the clock report at slow and fast, the outline, BIST on the final netlist
(the clean run, and a stuck cell in each of the 13 macros named by
``MBIST_STAT``), and the checks of the LEF abstract and the three Liberty
views.

Where the margin is
-------------------

``scripts/worst_paths.py`` on this run's timing reports (``make
worst-paths``; the sign-off command reports the five worst paths of each path
group, at each mode and corner). The stage that sets a path is the data
path's largest single delay; the clock arrivals are at the launching and
capturing pins, the capture side early by the slow corner's 5% derate, which
the reconvergence credit partly gives back (0.207 ns on the worst path)::

    5 worst setup paths
      +0.092 ns  func slow_1p08V_125C  group clk
          from g_bank[5].u_sram.g_512x64.u_macro/A_DOUT[6]
          to   g_bank[5].u_sram.g_512x64.u_macro/A_DIN[13]
          data path 8.766 ns, clock at launch 2.178, at capture 1.971
          largest stage g_bank[5].u_sram.g_512x64.u_macro/A_DOUT[6] (RM_IHPSG13_1P_512x64_c2_bm_bist) 6.761 ns
      +0.103 ns  func slow_1p08V_125C  group clk
          from g_bank[5].u_sram.g_512x64.u_macro/A_DOUT[6]
          to   g_bank[5].u_sram.g_512x64.u_macro/A_DIN[14]
          data path 8.746 ns, clock at launch 2.178, at capture 1.971
          largest stage g_bank[5].u_sram.g_512x64.u_macro/A_DOUT[6] (RM_IHPSG13_1P_512x64_c2_bm_bist) 6.761 ns
      +0.109 ns  func slow_1p08V_125C  group clk
          from g_bank[5].u_sram.g_512x64.u_macro/A_DOUT[6]
          to   g_bank[5].u_sram.g_512x64.u_macro/A_DIN[15]
          data path 8.751 ns, clock at launch 2.178, at capture 1.971
          largest stage g_bank[5].u_sram.g_512x64.u_macro/A_DOUT[6] (RM_IHPSG13_1P_512x64_c2_bm_bist) 6.761 ns
      +0.110 ns  func slow_1p08V_125C  group clk
          from g_bank[5].u_sram.g_512x64.u_macro/A_DOUT[6]
          to   g_bank[5].u_sram.g_512x64.u_macro/A_DIN[7]
          data path 8.759 ns, clock at launch 2.178, at capture 1.971
          largest stage g_bank[5].u_sram.g_512x64.u_macro/A_DOUT[6] (RM_IHPSG13_1P_512x64_c2_bm_bist) 6.761 ns
      +0.114 ns  func slow_1p08V_125C  group clk
          from g_bank[5].u_sram.g_512x64.u_macro/A_DOUT[6]
          to   g_bank[5].u_sram.g_512x64.u_macro/A_DIN[5]
          data path 8.755 ns, clock at launch 2.178, at capture 1.971
          largest stage g_bank[5].u_sram.g_512x64.u_macro/A_DOUT[6] (RM_IHPSG13_1P_512x64_c2_bm_bist) 6.761 ns

    5 worst hold paths
      +0.086 ns  func fast_1p32V_m40C  group clk
          from u_mbist.bist_men[3]$_DFF_PP0_/Q
          to   u_sram_det.g_64x64.u_macro/A_BIST_MEN
          data path 0.266 ns, clock at launch 0.845, at capture 0.885
          largest stage u_mbist.bist_men[3]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1) 0.150 ns
      +0.087 ns  func fast_1p32V_m40C  group axi_aclk
          from s_axi_wdata[4]
          to   u_axi_regs.access_data[4]$_DFFE_PP_/D
          data path 0.130 ns, clock at launch 0.903, at capture 0.991
          largest stage input17579/X (sg13g2_buf_1) 0.054 ns
      +0.087 ns  shift fast_1p32V_m40C  group axi_aclk
          from s_axi_wdata[4]
          to   u_axi_regs.access_data[4]$_DFFE_PP_/D
          data path 0.130 ns, clock at launch 0.903, at capture 0.991
          largest stage input17579/X (sg13g2_buf_1) 0.054 ns
      +0.096 ns  func fast_1p32V_m40C  group axi_aclk
          from s_axi_awaddr[2]
          to   u_axi_regs.access_addr[0]$_DFFE_PP_/D
          data path 0.139 ns, clock at launch 0.903, at capture 0.992
          largest stage u_axi_regs._1647_/Y (sg13g2_a22oi_1) 0.054 ns
      +0.096 ns  shift fast_1p32V_m40C  group axi_aclk
          from s_axi_awaddr[2]
          to   u_axi_regs.access_addr[0]$_DFFE_PP_/D
          data path 0.139 ns, clock at launch 0.903, at capture 0.992
          largest stage u_axi_regs._1647_/Y (sg13g2_a22oi_1) 0.054 ns

    worst setup slack of each path group
      clk            +0.092 ns  func slow_1p08V_125C  to g_bank[5].u_sram.g_512x64.u_macro/A_DIN[13]
      asynchronous   +1.644 ns  func slow_1p08V_125C  to u_sram_det.group_miss[5]$_DFF_PP0_/RESET_B
      tck            +3.022 ns  shift slow_1p08V_125C  to scan_out[7]
      axi_aclk       +4.548 ns  func slow_1p08V_125C  to u_axi_regs.noise_init[11]$_DFFE_PP0P_/D
      path delay     +5.389 ns  func slow_1p08V_125C  to u_chan_fft.product_y[14]$_DFFE_PP_/SCD

    worst hold slack of each path group
      clk            +0.086 ns  func fast_1p32V_m40C  to u_sram_det.g_64x64.u_macro/A_BIST_MEN
      axi_aclk       +0.087 ns  func fast_1p32V_m40C  to u_axi_regs.access_data[4]$_DFFE_PP_/D
      tck            +0.127 ns  shift fast_1p32V_m40C  to u_jtag_tap.g_status_sync[13].u_sync.stage1$_DFF_PP0_/SCD
      asynchronous   +0.227 ns  func fast_1p32V_m40C  to u_axi_regs.core_ready$_DFF_PP0_/RESET_B

    worst slew item of each report (limit, value, slack)
      func fast_1p32V_m40C  g_bank[5].u_sram.g_512x64.u_macro/A_MEN  0.38 0.1588 +0.2212 MET
      shift fast_1p32V_m40C  g_bank[5].u_sram.g_512x64.u_macro/A_MEN  0.38 0.1588 +0.2212 MET
      func typ_1p20V_25C  g_bank[5].u_sram.g_512x64.u_macro/A_MEN  0.476 0.2297 +0.2463 MET
      shift typ_1p20V_25C  g_bank[5].u_sram.g_512x64.u_macro/A_MEN  0.476 0.2297 +0.2463 MET
      func slow_1p08V_125C  g_bank[5].u_sram.g_512x64.u_macro/A_MEN  0.5952 0.3421 +0.2531 MET
      shift slow_1p08V_125C  g_bank[5].u_sram.g_512x64.u_macro/A_MEN  0.5952 0.3421 +0.2531 MET

    worst load item of each report (limit, value, slack)
      func slow_1p08V_125C  u_sram_fft.g_64x64.u_macro/A_DOUT[5]  64 55.4 +8.601 MET
      shift slow_1p08V_125C  u_sram_fft.g_64x64.u_macro/A_DOUT[5]  64 55.4 +8.601 MET
      func typ_1p20V_25C  u_sram_fft.g_64x64.u_macro/A_DOUT[5]  64 49.84 +14.16 MET
      shift typ_1p20V_25C  u_sram_fft.g_64x64.u_macro/A_DOUT[5]  64 49.84 +14.16 MET
      func fast_1p32V_m40C  u_sram_fft.g_64x64.u_macro/A_DOUT[5]  64 44.31 +19.69 MET
      shift fast_1p32V_m40C  u_sram_fft.g_64x64.u_macro/A_DOUT[5]  64 44.31 +19.69 MET

Setup. The five worst setup paths are the write-back of history bank 5, at
the slow corner in the functional mode: the 512x64 macro's read data,
6.761 ns after its clock at 1.08 V and 125 C, passes the subtract and clamp
(canceller document, "Subtract and clamp") straight into the same macro's
write data, which has a setup time of 0.776 ns. The macro's clock-to-output
is the stage that sets them; the logic between the pins is fourteen cells on
the worst two paths, two of them repair buffers. The last ECO stage's own
timing on the sign-off parasitics (``bank:`` lines of its log) gives the
eight banks' write-back +0.107 ns (bank 5) to +0.294 ns, 15 ps above the
sign-off's figure for bank 5. The other path groups keep at least 1.644 ns
at setup (recovery of the resets).

Hold. The worst hold paths are at the fast corner: the memory BIST's macro
enable into the detector's 64x64 (+0.086 ns), and the AXI write data and
address inputs into the register block's capture registers (+0.087 and
+0.096 ns, in both modes), whose input delay is 0 at the ``-reference_pin``
register's clock. Their data paths are 0.13 to 0.27 ns with no stage over
0.150 ns, so the hold margin is set by the clock arrivals and the capturing
pin's hold time, not by one cell.

Slew and load. The worst slew item of every mode and corner is the enable
``A_MEN`` of bank 5's macro (0.342 ns against 0.595 ns at the slow corner),
and the worst load item the read data output ``A_DOUT[5]`` of the channelizer
FFT's 64x64 (55.4 fF against 64 fF at the slow corner). Nothing is
over a limit.

Release 1.1, the ECO level
--------------------------

``make signoff-eco SIGNOFF_ECO_ARGS="--record -j 12"`` on the same build,
70 minutes (15:21 to 16:32): the patched copies, their synthesis, the cone
comparison, the ECO stage and GDS, and the equivalence job in 3 minutes; the
sign-off command 59 minutes; the own scripts and the runs ``eco`` and
``search_x`` 9 minutes.

- Synthesis of the patched copy gives release 1.0's netlist byte for byte;
  ``scripts/eco_cones.py`` compares 7,757 registers, clock gates and macros
  on each side and finds no changed, added or removed cone.
- The ECO stage therefore imports nothing (``eco: no register's cone
  changed, so the released database is the ECO's database unchanged``), and
  the ECO's DEF and netlist equal release 1.0's (``make eco-unchanged``).
- Equivalence of the ECO's final netlist with the patched RTL, the golden's
  x free: ``Verdict: EQUIVALENT (exit 0)``, in about 2 minutes.

::

    OPEN  frozen       0 of 1 items passed, 55 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    OPEN  goals        4 of 8 items passed, 0 s
            error cells_added: this run measured no figure cells_added; ... [open: tool: ...]
            (and the same for cells_removed, cells_resized and nets_rerouted)
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN brx_eco (not signed off): 27 passed; open: frozen, goals; not applicable: lock, rebuilt, levels, faults, record

Every other group passed with release 1.0's figures (setup +0.092 ns, hold
+0.086 ns, 48.2 mW, 4,964,837 um2 at 53.29%, coverage 98.8 / 97.5%,
mutants 29/30 and 17/20), and the 23 figures of the ECO level were written
to ``runs/signoff.csv``. The bench of this level is release 1.0's on the
patched RTL; ``eco`` and ``search_x`` look inside the acquisition and run from
make after it.

The frozen check refuses a start that equals the final layout, which an ECO
that changes no cell gives, and the four goals on the change's size take
their figures from it; all five stand in ``signoff/pending`` as ``tool:``
rows (run 24 shows the check working on a layout that does change). The
goals of 0 were set from the cone comparison before the run.

The change's figures: 0 cells added, removed or resized, 0 nets rerouted
(the stage's count; the sign-off gives none for an unchanged layout), setup
+0.092 ns and hold +0.086 ns before and after. With no new cell there is no
picture of where new cells sit: the layout is release 1.0's
(``doc/pictures/routed.png``).

Every own script of the ECO level passed: the unchanged layout, drop 0.59 /
0.62% and density 31.1 / 29.4%, the scan flush of all eight chains, the
four-state reset on the patched RTL and the ECO's netlist, the clock report
at slow and fast (latest sink 2.570 ns; crossings as for release 1.0), the
outline, and BIST on the ECO's netlist with a stuck cell in each macro.
``eco`` (two-state) and ``search_x`` (four-state, PRE_LEN 0 to 15) passed.
