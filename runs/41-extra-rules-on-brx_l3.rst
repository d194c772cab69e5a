The kit's extra DRC rules on the derivative's final GDS
=======================================================

The sign-off of brx_l3 leaves the kit's extra rules out, as release 1.0's
does. They were run once on the derivative's final GDS (run 40's layout,
``build/l3/layout/brx.gds`` sha256 33164150..., whose final DEF and netlist
are those of the recorded run 42 byte for byte) with a configuration of
their own, ``signoff/brx_l3_extra_rules.toml``, which is
``signoff/brx_l3.toml`` with the extra rules on::

    signoff run signoff/brx_l3_extra_rules.toml --only drc --out build/signoff/brx_l3_extra_rules -j 4

    PASS  drc          3 of 3 items passed, 13036 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, ... (the kit's)
            note: density was not checked

The deck ran 862 KLayout rules, as on release 1.0 (run 36), and found no
marker in any part:

======== ======== ============= =============
part     markers  seconds       run 36 (brx)
======== ======== ============= =============
extra0   0        8,313         6,446
extra1   0        933           869
extra2   0        873           766
extra3   0        892           767
extra4   0        12,425        9,757
extra5   0        572           491
======== ======== ============= =============

The run took 3 hours 37 minutes beside the derivative's whole sign-off
(run 40), the recorded ``make signoff`` (run 42) and the release run (run
43). An earlier start on run 37's GDS was stopped when run 38 called for
a change of the layout. The macros are the kit's black boxes and are not
checked inside, and the density rules were not run (they need the chip's
fill). The excerpt is ``runs/reports/brx_l3_extra_rules_drc.txt``.
