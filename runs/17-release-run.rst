Release run
===========

``signoff run signoff/brx.toml --release -j 12`` was run on the build of run
16 (the clean clone of commit a249894), straight after it. It took 47
minutes. Under the release bars nothing may stand open, so the die area goal
that run 16 carried as open now fails the run::

    FAIL  goals        3 of 4 items passed
            fail die_area_um2: 4.9648e+06 (at most 4.77e+06) [open: ...]
    PASS  record       25 of 25 items passed
    SIGNOFF FAIL brx (not signed off): 30 passed; failed: goals; not applicable: lock, frozen, levels

Every other check passed as in run 16, and the recorded figures of run 16
were met within their bands. The kit's extra DRC rules are left out, as a
release of over 10,000 cells leaves them out. Release 1.0 is therefore not
declared: the die area goal of the limits stands against the 53% outline of
the re-frozen design, and the clock report lists misses.
