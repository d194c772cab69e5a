Release run
===========

``signoff run signoff/brx.toml --release -j 12`` was run on the build of run
21 (the clean clone of commit 76ba4e6), straight after it, with the figures
that run 21 recorded in ``runs/signoff.csv``. It took 51 minutes::

    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 4.9648e+06 (at most 4.77e+06) [open: ...]
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL brx (not signed off): 30 passed; failed: goals; not applicable: lock, frozen, levels

Every other check passed, and the 25 recorded figures were met within their
bands. Under the release bars nothing may stand open, so the die area goal,
open in run 21, fails the run. It is the only failure. The kit's extra DRC
rules are left out, as a release of over 10,000 cells leaves them out, and
density was not checked. Release 1.0 is therefore not declared: the block
is complete on commit 76ba4e6, and only the die area goal of the limits
(run 18) stands between it and a passing release run.
