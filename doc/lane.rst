Canceller lane
==============

A ``canc_lane`` cancels one decoded burst from the history of one channel. The
scheduler gives it a job, a channel and the channel's place beside the
burst's own (c - 1, c or c + 1), and the lane works through three phases on
that channel's span: it correlates the span with the burst as that channel
sees it, divides the correlation by the reference energy to get the leakage
gain, and sends one read-modify-write per history word with the correction of
its two samples. The arithmetic is that of the BRX specification, section
"Canceller", bit for bit. One set of four 20 x 13 multipliers serves both the
correlation and the correction, and the span is taken at one sample a cycle in
both.

Ports
-----

=============== ===== ===== ====================================================
port            dir   width description
=============== ===== ===== ====================================================
``lj_start``    in    1     starts a job, taken only while the lane is idle
``lj_chan``     in    5     channel of the job, taken with ``lj_start``
``lj_nb``       in    1     1 for a neighbour channel, taken with ``lj_start``;
                            in the next cycle, 1 for c + 1 and 0 for c - 1
``lj_done``     out   1     one cycle, the write-back cycle of the last word
``pass_start``  in    16    first frame s of the span (bits 7:0 are used)
``pass_len``    in    6     L, 1 to 56 symbols
``pass_qpsk``   in    1     0 BPSK, 1 QPSK
``pass_freq``   in    13    f in 1/8192 cycles per sample
``pass_sym``    in    112   symbol i in bits 2i+1:2i
``ln_req``      out   1     history request, held until granted
``ln_rmw``      out   1     0 for a read, 1 for a read-modify-write
``ln_bank``     out   3     c mod 8
``ln_addr``     out   9     128 (c div 8) + word
``ln_corr``     out   64    correction of the word's two samples
``ln_mask``     out   2     halves of the word inside the span
``ln_gnt``      in    1     grant, in the cycle of the request
``rd_data``     in    8x64  read data of every bank
``scan_en``     in    1     test input of the lane's clock gates
=============== ===== ===== ====================================================

The side of a neighbour comes on ``lj_nb`` in the cycle after ``lj_start``,
because the top level gives each lane a single bit. The lane takes it only
when ``lj_nb`` was 1 with ``lj_start``.

``pass_*`` must hold their values from ``lj_start`` until ``lj_done``. A
``lj_start`` while the lane is busy, or with a length outside 1 to 56, is an
error that an assertion reports.

States
------

========== ======================================================================
state      work
========== ======================================================================
IDLE       waits for ``lj_start``
ESTIMATE   reads the span's words, correlates and accumulates the energy, then
           waits until the last product has been added
DIVIDE     one load cycle, 19 divider steps and one cycle that loads the gain
           into the multiplier operands (21 cycles)
SUBTRACT   regenerates the reference, forms the corrections and sends one
           read-modify-write per word; returns to IDLE at the last grant
========== ======================================================================

The span covers frames s to s + 4L - 1, and its words are
((s mod 256) >> 1) + k, modulo 128, for k = 0 to W - 1 with W = 2L + (s mod 2).
Every word is read once in ESTIMATE and written once in SUBTRACT, in the same
order. A word carries two sample slots, the even frame first. When s is odd
the even slot of the first word and the odd slot of the last word lie outside
the span. Such a slot gets a zero reference, so it adds nothing to the
correlation or the energy, and its half is left out of ``ln_mask``.

History requests
----------------

``ln_req`` is low in the cycle after each grant, so the lane asks at most every
second cycle. ``ln_bank``, ``ln_addr``, ``ln_corr`` and ``ln_mask`` keep their
values through that cycle, which is the write-back cycle of a read-modify-write,
and the slice may take the correction either at the grant or in the
write-back. The word address advances at the end of the cycle after the grant.
In ESTIMATE ``ln_rmw`` is 0 and ``ln_corr`` and ``ln_mask`` have no meaning.
The lane takes ``rd_data[c mod 8]`` only in the second cycle after its own
read was granted.

The correction word has the layout of a history word.

======= ===================================================
bits    content
======= ===================================================
15:0    correction of the even frame, real part
31:16   correction of the even frame, imaginary part
47:32   correction of the odd frame, real part
63:48   correction of the odd frame, imaginary part
======= ===================================================

``ln_mask`` bit 0 enables the even half and bit 1 the odd half. Both bits are
set except in the first word (bit 0 clear) and the last word (bit 1 clear) of a
span that starts on an odd frame.

Reference
---------

The reference is built in two registered stages, shape and rotation, ahead of
the multipliers. A slot is issued into the shape stage, whose registers and
the rotation's are clocked together with the products. The slot counters
hold the sample index m (incremented for slots inside the span), the phase
(f m) mod 8192, which grows by f for every such slot, the parity of the slot,
and a window of the three symbols that meet in sample m: j - 1, j and j + 1
with j = m >> 2, each with a flag that it lies in 0 .. L - 1. At the start of
a phase the window holds no symbol, symbol 0 and symbol 1 (if L >= 2). After
the slot with m mod 4 = 3 it moves on by one symbol and takes symbol j + 2
from ``pass_sym``.

Shape. With p = m mod 4, symbols j + 1, j and j - 1 take the table entries
T_d[p], T_d[p + 4] and T_d[p + 8] of the specification. With (a, b) the
symbol's value, each term is a table constant or the sum or difference of
two, with the sign of a:

============= ========================= =========================
symbol        real part                 imaginary part
============= ========================= =========================
BPSK          a Tre                     a Tim
QPSK, b = a   a (Tre - Tim)             a (Tre + Tim)
QPSK, b = -a  a (Tre + Tim)             a (Tim - Tre)
============= ========================= =========================

The lane holds Tre, Tim, Tre + Tim and Tre - Tim of T_0 and T_+1 as constant
functions of k, in 9 bits. For c - 1 it negates Tim, which exchanges the sum
and the difference. A symbol outside 0 .. L - 1 adds 0, and a slot outside
the span gets s = 0. The same stage looks up the rotator entries of the
angle q = phase >> 6. The rotator table is kept as a quarter wave, R[j] =
rnd(63 cos(2 pi j / 128)) for j = 0 to 32, from which RC and RS of the
specification follow exactly: with q = 32 u + k (u = 0 to 3, k = 0 to 31),
RC[q] takes R[k] for even u and R[32 - k] for odd u and is negative for u = 1
and 2; RS[q] takes the other entry and is negative for u = 2 and 3. This has
been checked for all 128 entries. The stage registers the two 10-bit parts
of s, RC, RC + RS and RS - RC, and a flag that negates the imaginary part.

Rotation. Three products give the complex product s (RC + j RS):

    k1 = (s.re + s.im) RC,  k2 = s.re (RS - RC),  k3 = s.im (RC + RS)
    ref.re = (k1 - k3 + 4) >>> 3
    ref.im = (k1 + k2 + 4) >>> 3

The negated imaginary part that SUBTRACT needs (see "Products") is formed as
(~P + 4) >>> 3 with P = k1 + k2, which equals -((P + 4) >>> 3) for every
integer P. No reference part exceeds 2,869 in magnitude, so it is held in 13
bits.

Products
--------

The operand registers hold the history sample (sign-extended to 20 bits) in
ESTIMATE and the gain g in SUBTRACT. With a and b the operands and c and d the
reference registers, the two product registers take

    dot.re = a c + b d
    dot.im = b c - a d

as two trees of two products each, registered on both sides. In ESTIMATE d is
the reference's imaginary part, which gives x conj(ref). In SUBTRACT d is its
negative, which gives g ref. The energy register adds c^2 + d^2 of every slot
in ESTIMATE, one cycle before the correlation adds the products of the same
slot.

Estimate
--------

A read granted in cycle t moves through the lane as follows.

========= ==================================================================
cycle     step
========= ==================================================================
t         read granted
t + 1     ``ln_req`` low, address advances; shape of the even slot
t + 2     word in ``rd_data``: even sample into the operands, odd sample into
          the half register; rotation of the even slot, shape of the odd slot
t + 3     even products, odd sample into the operands, rotation of the odd
          slot, energy of the even slot
t + 4     even products into the correlation, odd products, energy of the odd
          slot
t + 5     odd products into the correlation
========= ==================================================================

The shape stage works from the grant, so the reference of a slot reaches the
multipliers with its sample and the extra stage costs no cycle. The next read
can be granted at t + 2, so a word every two cycles keeps the multipliers busy
every cycle. The phase ends when every word has been granted and the last
products have been added.

Divider
-------

The correlation parts need 35 bits and the energy E 31 bits (table below). In
DIVIDE each part is divided in place in its 50-bit correlation register by a
restoring divider. The load cycle replaces the correlation by its magnitude
times 2^14 (bit 49 is then 0), keeps its sign, and flags the part as saturated
when its magnitude is at least 32 E, that is when the quotient would reach
2^19. Each of the 19 steps first compares bits 49:18 with E and, where the
difference is not negative, replaces them by it. It then shifts the register
left by one and takes the quotient bit (1 where E was subtracted) in at bit 0.
The remainder is always below E, so it fits 31 bits and the shifted register
stays within 50 bits. After the last step bits 18:0 hold the magnitude of g,
trunc(\|corr\| 2^14 / E), for every magnitude below 32 E. The gain load
applies the sign, or gives 2^19 - 1 or -2^19 for a saturated part.

=================== ================= =========================================
quantity            largest magnitude reason
=================== ================= =========================================
reference part      2,869             over all symbols, positions and angles
\|ref\|^2           8,231,161         the same
E                   1,843,780,064     224 times the above, below 2^31
correlation part    29,484,908,544    224 x 32,768 x 4,017, below 2^35
=================== ================= =========================================

The figure 4,017 is the largest \|ref.re\| + \|ref.im\|. Unlike a reference of
held symbols, the shaped reference has small samples, so g can reach the
limit of the specification when the channel holds much more than the burst's
leakage.

Subtract
--------

The slots are issued from the start of the span again, one per cycle. The
first slot enters the shape stage in the cycle that loads the gain. A slot's
reference is registered one cycle after its shape, its products one cycle
later, and its correction c = sat16((dot + 8192) >>> 14) per part one cycle
after that. An even correction goes to the half register. An odd correction
goes, with the half register, into the head register, which drives
``ln_corr`` and ``ln_mask`` and raises ``ln_req``.

The head word is replaced at the end of the cycle after its grant. When the
product registers hold an odd slot and the head word will still be waiting in
the next cycle, the shape, reference, product and counter registers hold for
that cycle. The lane decides this a cycle ahead from ``ln_gnt``, so every
stage is held by its clock gate and no enable depends on a grant in the same
cycle. The first request follows the gain load by five cycles, and after that
a word can be granted every second cycle.

Cycle count
-----------

Counted from the cycle of ``lj_start`` (cycle 0) with no live write on the
bank:

================== ===============================================================
cycle              event
================== ===============================================================
1                  first read request
1 to 2W - 1        reads granted, one every two cycles
2W + 4             last products added
2W + 5             divider load
2W + 6 to 2W + 24  divider steps
2W + 25            gain into the operands, first subtract slot shaped
2W + 26            first subtract slot rotated
2W + 30            first read-modify-write requested and granted
4W + 28            last read-modify-write granted
4W + 29            write-back of the last word, ``lj_done``
================== ===============================================================

A job therefore takes 4W + 29 cycles. The lane is idle again in the
``lj_done`` cycle and takes a new ``lj_start`` from that cycle on.

A live write costs a read at most one cycle, because the read is granted in
the next cycle. It costs a read-modify-write at most two, because the request
is refused in the cycle before the live write and blocked in its cycle.
Acquisition and replay reads never delay a lane. A bank takes four live writes
per 512-cycle frame, 32 cycles apart, so a job shorter than 512 cycles meets
at most four, and loses at most 8 cycles.

The longest job has L = 56 and an odd s, so W = 113 and it takes at most
4 x 113 + 29 + 8 = 489 cycles. With the scheduler's cycles this gives the
pass bound n (4W + 38) + 1 of the BRX interface, section "Canceller timing",
n being the number of channels that one lane takes.

===== ========================================== ====== ==========
lanes longest lane work in a pass (cycles)        bound  left
===== ========================================== ====== ==========
3     489, one job per lane in parallel          600    111
2     979, two jobs of lane 1 and one cycle       1,150  171
      between them
===== ========================================== ====== ==========

The last column is what remains of the bound for the scheduler, from the
pass's issue to the first ``lj_start`` and from the last ``lj_done`` to the
end stamp.

Clock gating
------------

Every group below is clocked through ``cgate``, whose enable comes from a
register that is set one cycle ahead.

=========== ================================== ===== ==========================
group       registers                          bits  clocked when
=========== ================================== ===== ==========================
operand     operands                           40    a slot is issued in
                                                     ESTIMATE, the gain load
pipe        shape, rotator entries, reference, 138   every ESTIMATE cycle, the
            products                                 gain load, SUBTRACT cycles
                                                     not held
work        correlation and divider, signs,    104   clear, accumulation,
            saturation flags                         divider load and steps
energy      E                                  31    clear, accumulation
half        half register                      32    odd sample of a read,
                                                     even correction
head        ``ln_corr``, ``ln_mask``           66    a word enters the head
=========== ================================== ===== ==========================

All six are off while the lane is idle.

Size and timing
---------------

The lane was synthesized alone at the slow corner (1.08 V, 125 C) against an
8.333 ns clock, with 5% derate and 0.25 ns uncertainty.

============================== ======= ========= ===========================
lane                           cells   registers slack, synthesis estimate
============================== ======= ========= ===========================
held symbols (before)          9,038   436       +0.15 ns
shaped reference               10,513  495       +0.14 ns
============================== ======= ========= ===========================

The shaped reference adds 1,475 cells a lane, most of them in the rotator's
three products and the shape stage's adders. The two longest paths are still the divider
step and the energy accumulation, both about 7.7 ns. The estimate counts the
wires, the clock tree and the buffers at the ports; it comes before
placement.
