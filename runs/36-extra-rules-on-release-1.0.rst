Release 1.0 with the kit's extra DRC rules
==========================================

Release 1.0's sign-off leaves the kit's extra rules out (``[decks]
extra_rules = false``), as a release of over 10,000 cells does. They were
run once on release 1.0's final GDS (built with ``make layout`` from commit
3cc0643, sha256 917118ed...; its layout is that of fc8ee92, run 34) with a
configuration of their own, ``signoff/brx_extra_rules.toml``, which is
``signoff/brx.toml`` with the extra rules on::

    signoff run signoff/brx_extra_rules.toml --only drc --out build/signoff/brx_extra_rules -j 4

    PASS  drc          3 of 3 items passed, 10325 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, ... (the kit's)
            note: density was not checked

The deck ran 862 KLayout rules, against 590 without the extra ones (run 35),
and found no marker. The extra rules ran in six parts beside the main
tables, each on one core:

======== ======= ======== ========= ==================================================
part     rules   markers  seconds   rules
======== ======= ======== ========= ==================================================
extra0   194     0        6,446     wells, implants, gate, contacts and contact bars,
                                    salicide, resistors, MIM, bipolar devices, pads,
                                    seal ring, gate and active fill
extra1   1       0        869       LU.a (latch-up)
extra2   1       0        766       LU.d
extra3   1       0        767       LU.d1
extra4   2       0        9,757     LU.c, LU.c1
extra5   93      0        491       metal slots (49), metal fill, Metal1 to Metal5
                                    and Via1 to Via4 extra rules
======== ======= ======== ========= ==================================================

Rule and count: every rule 0. The run took 2 hours 52 minutes beside the
derivative's runs and a whole sign-off. The macros are the kit's black boxes
and are not checked inside, and the density rules were not run (they need
the chip's fill). Release 1.0's layout was not changed.
