Release run of release 1.2
==========================

``signoff run signoff/brx_l3.toml --release -j 10`` on the build of run 42
(the clean clone of commit e39c628), after the recorded run. It took 39
minutes.

::

    PASS  record       25 of 25 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS brx_l3: 31 passed; not applicable: lock, frozen, levels
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

The 25 recorded figures of run 42 were met; the extra rules, which a release
of this size leaves out, ran separately on the same layout (run 41) with no
marker. Worst setup and hold slack of each mode and corner:

====== ======== ========== ======================================================
mode   corner   slack, ns  path
====== ======== ========== ======================================================
func   slow     +0.086     setup, ``g_lane[2].u_canc_lane.ref_re[6]`` to ``dot_re[32]``
func   slow     +0.256     hold, ``u_rx_in.sample_i[3]`` to the 256x32's ``A_DIN[3]``
func   typ      +1.804     setup, ``dsc_ready`` to ``u_acq.drop_chan[0]``
func   typ      +0.156     hold, ``u_rx_in.sample_i[3]`` to the 256x32's ``A_DIN[3]``
func   fast     +2.674     setup, ``dsc_ready`` to ``u_acq.drop_chan[0]``
func   fast     +0.078     hold, ``u_det.dst_wen`` to the 64x64's ``A_WEN``
shift  slow     +7.113     setup, ``u_mbist.macro_fail[11]`` to its synchronizer
shift  slow     +0.319     hold, ``u_acq.drop_chan[3]`` to a scheduler entry's scan input
shift  typ      +7.626     setup, as at slow
shift  typ      +0.188     hold, as at slow
shift  fast     +7.897     setup, as at slow
shift  fast     +0.103     hold, ``g_bank[2].u_sram.group_miss[5]`` to ``rd_data[45]``'s scan input
====== ======== ========== ======================================================

The worst slew item is a history bank's BIST address at the slow corner,
0.315 ns against 0.595 ns, and the worst load a 256x32 output, 40.3 fF
against 64 fF. The five worst setup and hold paths, the worst of each path
group and the worst slew and load of every report are in
``runs/reports/brx_l3_worst_paths.txt`` (``make l3-worst-paths``); they
equal those of run 40.

Release 1.2 is signed off: brx_l3 ends ``SIGNOFF PASS`` in the recorded
run and in this release run, every own script passes at brx_l3, and
release 1.0 still ends ``SIGNOFF PASS`` in the same recorded run.
