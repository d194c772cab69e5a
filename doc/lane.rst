Canceller lane
==============

A ``canc_lane`` cancels one decoded burst from the history of one channel. The
scheduler gives it a job, a channel and a flag that marks the channel as a
neighbour of the burst's own, and the lane works through three phases on that
channel's span: it correlates the span with the regenerated burst, divides the
correlation by the reference energy to get the leakage gain, and sends one
read-modify-write per history word with the correction of its two samples.
The arithmetic is that of the BRX specification, section "Canceller", bit for
bit. One set of four 20 x 13 multipliers serves both the correlation and the
correction, and the span is taken at one sample a cycle in both.

Ports
-----

=============== ===== ===== ====================================================
port            dir   width description
=============== ===== ===== ====================================================
``lj_start``    in    1     starts a job, taken only while the lane is idle
``lj_chan``     in    5     channel of the job, taken with ``lj_start``
``lj_nb``       in    1     1 for a neighbour channel, taken with ``lj_start``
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

The reference is generated in the cycle in which a slot is issued and is
registered beside the multipliers. The slot counters hold the sample index m
(incremented for slots inside the span), the phase (f m) mod 8192, which grows
by f for every such slot, and the parity of the slot. The symbol is selected
from ``pass_sym`` by m >> 2.

The rotator table is kept as a quarter wave, T[j] = rnd(32767 cos(2 pi j /
128)) for j = 0 to 32, because C128 and S128 of the specification follow from
it exactly. With q = 32 u + k (u = 0 to 3, k = 0 to 31), C128[q] takes T[k] for
even u and T[32 - k] for odd u and is negative for u = 1 and 2. S128[q] takes
the other entry and is negative for u = 2 and 3. This has been checked for all
128 entries.

With A = 2048 every symbol part is 0 or plus or minus 2^11, so each part of
the reference is (v + 8) >>> 4, where v is a signed sum of one or two table
entries. A negated part is formed as (7 - v) >>> 4, which equals -((v + 8) >>>
4) for every integer v. The lane uses this for the neighbour's factor (-1)^m
on both parts, and in SUBTRACT also for the imaginary part (see "Products").
No reference part exceeds 2,896 in magnitude, so it is held in 13 bits.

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
t + 1     ``ln_req`` low, address advances
t + 2     word in ``rd_data``: even sample into the operands, odd sample into
          the half register, reference of the even slot
t + 3     even products, odd sample into the operands, reference of the odd
          slot, energy of the even slot
t + 4     even products into the correlation, odd products, energy of the odd
          slot
t + 5     odd products into the correlation
========= ==================================================================

The next read can be granted at t + 2, so a word every two cycles keeps the
multipliers busy every cycle. The phase ends when every word has been granted
and the last products have been added.

Divider
-------

The correlation parts need 36 bits and the energy E 31 bits (table below). In
DIVIDE each part is divided in place in its 50-bit correlation register by a
restoring divider. The load cycle replaces the correlation by its magnitude
times 2^14 and keeps its sign. Each of the 19 steps then shifts the register
left by one, subtracts E from its upper 32 bits where the difference is not
negative, and shifts the quotient bit in at the bottom, so after the last step
bits 18:0 hold the magnitude of g. The gain load applies the sign.

=================== ================= =========================================
quantity            largest magnitude reason
=================== ================= =========================================
reference part      2,896             over all q, symbols and signs
\|ref\|^2           8,391,265         over all q, symbols and signs
E                   1,879,643,360     224 times the above, below 2^31
correlation part    30,064,771,072    224 x 32,768 x 4,096, below 2^35
g                   370,767           see below
=================== ================= =========================================

The limit of g to -2^19 .. 2^19 - 1 in the specification is never reached, and
the lane has no logic for it. Each term of a correlation part is at most 32,768
(\|c\| + \|d\|) and each term of E is c^2 + d^2. Over every reference value the
ratio (\|c\| + \|d\|) / (c^2 + d^2) is at most 1/1448, so \|g\| <= 16384 x
32768 / 1448 = 370,767, which needs 19 quotient bits.

Subtract
--------

The slots are issued from the start of the span again, one per cycle. A slot's
reference is registered at the end of its issue cycle, its products one cycle
later, and its correction c = sat16((dot + 8192) >>> 14) per part one cycle
after that. An even correction goes to the half register. An odd correction
goes, with the half register, into the head register, which drives
``ln_corr`` and ``ln_mask`` and raises ``ln_req``.

The head word is replaced at the end of the cycle after its grant. When the
product registers hold an odd slot and the head word will still be waiting in
the next cycle, the reference, product and counter registers hold for that
cycle. The lane decides this a cycle ahead from ``ln_gnt``, so every stage is
held by its clock gate and no enable depends on a grant in the same cycle. The
first request follows the gain load by five cycles, and after that a word can
be granted every second cycle.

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
2W + 25            gain into the operands
2W + 26            first subtract slot issued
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
4 x 113 + 29 + 8 = 489 cycles.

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
pipe        reference, products                94    every ESTIMATE cycle,
                                                     SUBTRACT cycles not held
work        correlation and divider, signs     102   clear, accumulation,
                                                     divider load and steps
energy      E                                  31    clear, accumulation
half        half register                      32    odd sample of a read,
                                                     even correction
head        ``ln_corr``, ``ln_mask``           66    a word enters the head
=========== ================================== ===== ==========================

All six are off while the lane is idle.

Size and timing
---------------

Synthesis of the lane alone at the slow corner (1.08 V, 125 C) with an
8.333 ns clock gives 9,038 cells, 436 of them registers, and meets the clock by
0.15 ns on the synthesis estimate of wires and clock tree. The two longest
paths are the energy accumulation and the divider step, both about 7.7 ns.
Synthesized against a 5.5 ns clock the lane still meets it on the same
estimate, with 10,262 cells, so no stage needs more than 5.5 ns of logic.
These figures come before placement. The four multipliers and the two squares
take about 43% of the area.
