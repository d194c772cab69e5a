Release run of brx, release 1.4
===============================

``signoff run signoff/brx.toml --release -j 12`` on run 55's build (clean
clone of commit 1ed28ca), after run 55 had ended. 42.7 minutes.

::

    PASS  faults       1 of 1 items passed, 910 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS brx: 31 passed; not applicable: lock, frozen, levels

Every check that run 55 passed passes again under the release bars, the
planted fault (``tests/faults/stuck_bit.patch``) fails the bench's ``mbist``
run, and the 31 recorded figures of ``runs/signoff.csv`` are met. ``lock``
is not applicable in a clone outside the project's folder.

With run 55, release 1.4's ``brx`` is signed off on commit 1ed28ca. The
release runs of ``brx_l3`` and ``brx_eco`` were not made: the release bars
allow no open item, and each level has its pending rows (the power goal;
the ECO level's ``tool:`` rows).
