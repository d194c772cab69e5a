Recorded sign-off
=================

The whole sign-off ran again on the same layout with ``--record``, after
the stale pending rows of run 06 had been removed, so that
``runs/signoff.csv`` holds the figures that later runs are held to. It took
48 minutes on 12 cores. Verdict::

    SIGNOFF OPEN brx (not signed off): 29 passed; open: goals;
    not applicable: frozen, rebuilt, levels, record
    OPEN  goals        bench_pass_cycles: 783 (at most 600)
    PASS  ir           2 of 2 items passed (the five TopMetal1 points of each net)
    PASS  drc          3 of 3 items passed (the kit's extra rules not run)
    PASS  mutants      2 of 2 items passed (six survivors)
    PASS  faults       1 of 1 items passed

The figures equal run 08's: setup +0.004 ns, hold +0.046 ns, 49.7 mW over
the storm window, 58,295 synthesized cells, 1.022 mm2 of placed cells on a
core of 4.845 mm2. The one open item is the three-lane pass goal, listed in
``signoff/pending``. The own clock report then ran on this run's
parasitics: ``axi_aclk`` and ``tck`` pass, and its ``clk`` verdict is listed
in ``signoff/pending``.
