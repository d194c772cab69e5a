Release run at the corrected die area bound
============================================

``signoff run signoff/brx.toml --release -j 12`` on the build of run 23
(the clean clone of commit fc8ee92), after run 23 and its ECO level, with
the figures that run 23 recorded in ``runs/signoff.csv``. It took
77 minutes (77 min 7 s)::

    PASS  drc          3 of 3 items passed, 3202 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 1407 s
            note: the project is over 3 GB, so its copies lack 75 built files of over 1 MB; a fault's needs = [paths] adds some
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS brx: 31 passed; not applicable: lock, frozen, levels

Every check group that applies passed under the release bars, and the 25
recorded figures were met within their bands. Against run 22, the release
run of run 21's build, the only change is the die area goal, which now
passes at 4,964,837 um2 against at most 5,000,000 um2; every figure is the
same (setup +0.092 ns, hold +0.086 ns, power 48.2 mW, 64,825 cells after
synthesis). The faults group took 1,407 s here against 680 s in run 23;
its note says that the copies it works in lack the built files of over
1 MB. The build then also held the ECO level's files.

``lock`` is not applicable in the clone, which has no locked copy beside
it. In the project's own folder, ``signoff lock`` compared the locked
limits with ``signoff/brx.limits.toml``, unchanged since commit b7e6e1b::

    pass files: 0 of 1 locked files are missing or changed
    LOCK PASS

Release 1.0 is signed off on commit fc8ee92 by runs 23 and 25.

Not run, as in every sign-off of the project: the kit's extra DRC rules and
its density rules. The block carries no metal fill; the integration notes,
"Fill, density and the kit's extra rules", say what it leaves to the chip.
