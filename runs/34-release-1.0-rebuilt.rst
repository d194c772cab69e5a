Release 1.0 rebuilt after the derivative's changes
==================================================

The derivative changes files that release 1.0 builds from: the RTL's top
takes the default of ``LANES`` from ``BRX_LANES``, ``flow/common.tcl`` reads
the settings file that make names, ``flow/settings.tcl`` has the clone
setting (off), ``flow/floorplan.tcl`` centres the street after its rounding,
and ``flow/scan_stitch.tcl`` holds the clone step. Release 1.0 was built
with ``make layout`` from commit 3cc0643 in this machine's build folder, and
again on a clean clone of commit e2d2668 with an empty build folder:

=============================== ========================= =========================
file                            commit 3cc0643            commit e2d2668
=============================== ========================= =========================
``build/synth/brx.v``           3848ffe7939ead25...       3848ffe7939ead25...
``build/layout/brx_final.def``  6f4a11762b58c2aa...       6f4a11762b58c2aa...
``build/layout/brx_final.v``    67a3fed1b4580f7d...       67a3fed1b4580f7d...
``build/layout/brx.gds``        917118edfb1a9345...       1044dfa7ec53d7d2...
=============================== ========================= =========================

The two GDS files differ only in their headers' dates: KLayout's layout
comparison finds the same cells and shapes in both. The street stays at
860.94 to 903.06 um (centre 1.26 um off H/2), as before.

CI on a clean clone
-------------------

``.ci/run`` with an empty home folder on a clean clone of commit 19001d2
passed in 497 seconds: the vector check, then side by side the release 1.1
runs ``eco`` and ``search_x`` (BENCH PASS), release 1.0's lock, design,
bench, mutants and coverage, the derivative's lock, design and bench (bench
16 of 16 at both levels), and each level's flow through scan stitching,
equivalence (release 1.0 one step, the derivative two, all EQUIVALENT), early
sign-off (3 passed each, lock not applicable outside the project's folder)
and floorplan check (15 of 15 each).
