Trials of the release 1.1 checks and of the cone import
========================================================

Scratch runs on a second clean clone of commit fc8ee92 whose ``build/``
holds a copy of run 23's synthesis and layout, made while run 23's sign-off
ran. None of the scratch files below is part of the project; each run shows
that a check of release 1.1 fails on a bad input, or that the ECO stage works
on a change that release 1.1 itself does not make.

The bench runs on the released RTL
----------------------------------

The patched bench built against release 1.0's RTL (``make
eco-sim-eco-released``) and against the patched RTL (``make eco-sim``):

========================= ============ ====================================
run                       RTL          result
========================= ============ ====================================
``eco`` (two-state)       release 1.0  BENCH PASS, 15.0 s
``eco`` (two-state)       patched      BENCH PASS, 12.0 s; longest fetch wait
                                       1 cycle (bound 1) over 416 fetches,
                                       search read held 153 cycles by the
                                       pass, latency margin 45 cycles, 6 of
                                       6 descriptors with the unused bits
                                       inverted
``search_x`` (four-state) patched      BENCH PASS; PRE_LEN 0 to 15
                                       searched, 66 to 124 candidates
                                       checked each
``search_x`` (four-state) release 1.0  BENCH FAIL, 86 s, 7,755 errors,
                                       the first ``weight select unknown
                                       in a search pass with PRE_LEN = 0,
                                       arrived word 0``
========================= ============ ====================================

Review rows T5 and T6 pass on release 1.0's RTL, so neither asks for a fix
of its own; the four-state run fails there on the select that release 1.1
corrects. The times were taken beside run 23's sign-off and are longer than
on an idle machine.

Bad inputs
----------

Each is a scratch copy of the patched RTL or bench, built as ``make
eco-sim`` builds it:

- RTL, the fetch's request held while a search read is pending: ``fetch on
  bank 1, where no lane asked, granted after 2 cycles, limit 1, with a search
  read held on another bank`` (2 errors).
- Bench, the decision sent at QPSK pass 3 instead of 13: ``no fetch while a
  search read was held by a lane on another bank: case T5 did not arise``.
- Bench, the preamble registers not written again after the AXI reset:
  ``register 014 reads 00000000, expected 00006836``, then ``unexpected
  descriptor 02013703b2e01a41 (channel 1 start 210)`` (26 errors).
- Bench, a lone burst's latency of 3,500 cycles in place of 3,921:
  ``descriptor 0, channel 1 start 200, came 347 cycles after its latency
  bound`` (5 errors).
- RTL, a candidate issued at step 0 of pass 0 (four-state run
  ``search_x``): ``candidate issued from unknown sums with PRE_LEN = 1, pass 0
  step 0`` (7,661 errors).
- Bench built without ``BENCH_PROBES``: ``run eco looks inside the
  acquisition and needs the bench built with BENCH_PROBES defined``.

``scripts/eco_cones.py`` stops with exit 2 on a netlist cut off before its
module header (``no module brx``) and on a cell that no Liberty file holds
(``cell sg13g2_nor2_9 of u_acq._10394_ is in no Liberty file``). ``make
eco-unchanged`` passes on the ECO's files; the byte comparison that it makes
fails on a copy of the ECO's DEF with one cell moved by one site
(``differ: byte 34002, line 505``).

A change of logic through the ECO stage
---------------------------------------

A copy of the patched synthesis with one NAND2 of the acquisition
(``u_acq._10394_``) made a NOR2, compared with release 1.0's synthesis by
``scripts/eco_cones.py``: 7,757 registers and macros on each side, one
changed cone (``u_acq.last[22]``, five cells), no register added or removed.
``flow/eco_change.tcl`` on run 23's final database, 24 s::

    eco: 1 changed cones, 0 added and 0 removed registers
    eco: check_placement found no fault
    eco: 4 cells added (4 of the cones and 0 ties), 2 removed, 1 register pins moved
    eco: 9 nets rerouted, 0 router violations, 0 antenna violations

The sign-off's frozen check on that layout (``signoff run`` of a scratch
copy of ``signoff/brx_eco.toml`` with this DEF and netlist, ``--only
frozen``, 5 minutes)::

    FAIL  frozen       5 of 6 items passed, 310 s
            pass ports: 0 changes
            pass outline: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            fail placement: 2 changes: u_acq._10394_ (removed), u_acq._15111_ (removed)
            pass clock_tree: 0 changes
    figures: cells_added=4 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=11

So with a start that differs from the final layout the check runs and gives
the change's figures. The two removed cells are the old cone's, which a real
change would list under ``[frozen] except`` with its reason; the check counts
11 rerouted nets where the stage counts the 9 whose wires it destroyed, and a
goal on ``nets_rerouted`` would be set from the check's way of counting. The
filler cells that the stage removes and puts back are not counted as moved
or removed.

The trial's final netlist against its changed synthesis, by the ECO's
equivalence job (the changed netlist written as the reference, the golden's
x free, scan outputs off), 2 minutes::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

The same job with release 1.0's final netlist, which lacks the change, in
place of the trial's::

    Verdict: INCONCLUSIVE (exit 2): difference-under-a-guessed-pairing u_acq.last[22]$_DFFE_PP_@1 ...
    diagnosis: points that differ, with registers paired by name or behaviour (1): u_acq.last[22]$_DFFE_PP_:data

The frozen check on release 1.1
-------------------------------

``signoff 1.6d``, ``--only frozen,goals`` on the ECO's layout, whose DEF is
release 1.0's byte for byte::

    OPEN  frozen       0 of 1 items passed, 34 s
            error run: frozen.start is the final layout itself [open: tool: ...]

The check still refuses an unchanged layout. Release 1.0's database itself
can't stand as the start: the layout tool's database is of a newer schema
than the sign-off's (``incompatible database schema revision 0.139 >
0.129``), so the start must be the DEF, which equals the ECO's.
