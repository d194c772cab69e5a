Equivalence of the derivative's netlist
=======================================

``make l3-equiv`` proves the derivative's stitched netlist against the RTL
at three lanes, with scan held off, as release 1.0's proof does.

With the cloned clock gates in the stitched netlist (run 28's netlist, six
clones) the free-register search had not ended after 1,260 seconds of its
1,800, when it was stopped. The same run's netlist placed without clones
(a scratch global placement and stitch with ``channel_gate_clones`` at 0)
was EQUIVALENT in under a minute. Two variants of the job on run 31's first
netlist were stopped still searching: ``cloned_gates: allow`` after 720
seconds and ``clock_gates: as_enables`` after 540; neither names clones
that the free search can use. Renaming the clones out of their units'
hierarchy changed nothing either (240 seconds, stopped).

Netlist against netlist, register by register, the clones are quick: the
unclone scratch netlist against the cloned one, ``mode: strict`` with
``cloned_gates: allow``, was EQUIVALENT in under a minute. The proof
therefore takes two steps, and the flow clones the gates once the chains are
stitched, so that the first step has a whole netlist:

====================================================== =========== ==========
step                                                   verdict     time
====================================================== =========== ==========
RTL against ``scan_stitch_unclone.v``, registers free  EQUIVALENT  about 70 s
``scan_stitch_unclone.v`` against ``scan_stitch.v``,    EQUIVALENT  about 2 s
register by register, copies of a gate allowed
====================================================== =========== ==========

Each pass line names what it lets off: the first, as release 1.0's,
``scan_en`` held at 0, the golden's power-up and x as don't care and no
control rule; the second ``scan_en`` at 0, no control rule and
``cloned_gates: allow``. The second step fails on a bad input: with one
clone's enable taken from the neighbouring slice (``g_bank[1]``'s
``load_go`` on bank 0's clone) it ends INCONCLUSIVE (exit 2)::

    Verdict: INCONCLUSIVE (exit 2): unmatched-registers g_bank[0].u_hist_slice.write_addr[0]$_DFF_PN0_:clock differs

Release 1.0's proof is unchanged: one step on its stitched netlist.
