Release 1.1's correction and the derivative
===========================================

The derivative is built from the released RTL in ``rtl/``, as release 1.0
is; release 1.1's correction of the acquisition's weight select lives in
``eco/acq_preamble_pair.patch`` and is applied only to the copies of the ECO
level. Two checks at three lanes, commit 54a09d2:

``make l3-eco-synth-compare``
    Synthesizes the patched copy with ``LANES`` = 3 and compares it with
    brx_l3's synthesized netlist: equal byte for byte. So the derivative's
    gates are those of the corrected RTL, as release 1.0's are (run 23 at
    two lanes).

``make l3-search-x-released``, ``make l3-search-x-patched``
    The four-state run ``search_x`` of release 1.1's bench with
    ``BRX_LANES`` = 3. On the released RTL it fails with 7,755 errors, as at
    two lanes (run 24). The bench prints the first 30 and counts the rest;
    all 30 are ``weight select unknown in a search pass with PRE_LEN = 0,
    arrived word 0``: the select reads past the preamble registers for the
    pair after the last symbol. All 16 preamble lengths were searched (one
    search each, 66 to 124 candidates checked). On the patched copy at
    three lanes the same run ends ``BENCH PASS``.

The acquisition has one instance whatever the lane count, so the x behaves
at three lanes as at two: it reaches no port (the sign-off's RTL match and
bench pass at brx_l3, run 38) and the synthesized gates don't hold it.
The derivative's RTL does not carry the correction because release 1.0's
RTL, which both levels share, stays as released; carrying it would need the
derivative to build from the patched copies, which changes no gate.
