Clock figures at both corners
=============================

Run 16 left two kinds of clock report misses. At slow, nine ``write_addr``
registers of bank 5's history slice were 0.524 ns after the registers' mean
(window 0.5 ns). At fast, the clock pins of bank 6 and of the delay line's
macro lagged the mean by up to 0.041 ns (lead 0 to 0.3 ns). The sign-off
command's own clock checks passed.

Cause
-----

The late registers sit behind the load clock gate of bank 5's slice. Their
leaf lies in channel A, the gate and the rest of its registers in channel B.
The net from the gated branch's root to that leaf was routed 2.9 mm long
(1,714 um on Metal5, 1,200 um on Metal4) against a bounding box of about
1 mm, since Metal4 cannot cross the bank macros::

    0.498  0.097  0.192  1.998 ^ clkbuf_0_g_bank_5__u_hist_slice__0002_/X (sg13g2_buf_16)
           0.640  0.330  2.328 ^ clkbuf_2_1__f_g_bank_5__u_hist_slice__0002_/A (sg13g2_buf_2)

The macro lags come from routing as well. The tree aims each macro's lead at
0.1 to 0.2 ns on its placement estimate at slow, and the routed wires to the
macros' clock pins, which do not shrink at fast as the cells do, took up to
0.09 ns of it.

Fix
---

The last ECO stage, which reads sign-off's parasitics at both corners, now
checks every clk sink against the specification's window and lead, with
margins of 0.05 ns on the window and 0.04 ns at either end of the lead. A late register gets the smallest
buffer on its clock path sized up one step. Where every buffer is already of
the largest size, its leaf moves one level up the tree. A macro pin that
lags at either corner moves one level up, as long as its lead at slow stays
under the aim. Four rounds at most.

Trials on run 16's ECO database (commit a249894 flow, same parasitics),
each followed by ``signoff run --only slack,electrical`` on a scratch copy
of the configuration and the clock report at both corners:

============================ =========== =============== ========= =========
trial                        latest sink macro leads       setup     hold
============================ =========== =============== ========= =========
run 16 as recorded           2.724 miss  -0.041 to 0.208 +0.031    +0.086
sizing and macro moves       2.711 miss  0.027 to 0.244  +0.097    +0.086
with leaf lifting            2.570       0.027 to 0.244  +0.092    +0.086
============================ =========== =============== ========= =========

The latest sink is at slow against a limit of 2.699 ns, the leads span both
corners against 0 to 0.3 ns (with leaf lifting 0.115 to 0.244 ns at slow and
0.027 to 0.091 ns at fast), and slacks are sign-off's worst over both modes
and all corners, in ns.

The first trial mended the ``write_addr`` group (sized up from ``buf_2``
to ``buf_16``, 0.07 ns), but left ``rd_data[14]`` behind the read gate of
the same slice at 2.711 ns, on a single-register leaf at the end of a
0.485 pF net that was already driven by ``buf_16``. Lifting that leaf one
level passed. The largest slow lead was 0.244 ns (bank 6, against 0.3).
Both corners of the clock report passed, and so did the slack and
electrical groups.

The flow change was committed as 59cfb4b. The figures of the final layout
come from the recorded run that follows.
