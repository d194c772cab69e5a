BRX specification
=================

BRX is the burst receiver of a store-and-forward satellite SoC. It takes
complex samples from the downconverter on its west edge, splits them into 32
channels, finds and acquires bursts, and streams the channels east to a
demodulator. When the demodulator returns the decisions for a burst, BRX
regenerates that burst, subtracts its leakage from the stored histories of
its channel and both neighbours, and replays the cleaned histories east, so
that weaker bursts under it can be demodulated. It is one flat block, ``brx``,
in IHP SG13G2, with a 120 MHz core clock, about 33,000 cells and 13 SRAM
macros. The ports and registers are specified in the BRX interface document.

Rates and frame
---------------

Samples arrive at 3.75 Msps, one every 32 cycles. A frame is 16 input samples
(512 cycles) and yields one sample for each of the 32 channels, so a channel
runs at 234.4 ksps with 117.19 kHz spacing. Frame n holds samples 16n to
16n+15 and has the 16-bit frame number n.

The frame sequencer in ``rx_in`` counts a phase p from 0 to 511. p is 0 in
the cycle after the one in which a frame's last sample was on ``rx_i`` and
``rx_q``, counts up by one a cycle and waits at 511 until the next frame's
last sample. Every unit of the live path works to a fixed table of phases,
so the live latency is the same in every frame. Before the first frame after
reset the sequencer waits at 511 and the live path is idle.

Number formats
--------------

sat16(v) limits v to -32,768 .. 32,767. ``>>>`` is an arithmetic shift
right (floor division by a power of two). rnd(x) is floor(x + 0.5). Tables
of cosines and sines are built as

- C32[k] = rnd(32767 cos(2 pi k / 32)), S32[k] = rnd(-32767 sin(2 pi k / 32)),
  k = 0 .. 15
- C128[q] = rnd(32767 cos(2 pi q / 128)), S128[q] = rnd(32767 sin(2 pi q / 128)),
  q = 0 .. 127

Channelizer
-----------

The channelizer is a 2x-oversampled polyphase filter bank: 32 branches of 8
taps, a 256-tap prototype h[0..255] (16-bit, written over AXI), and a
32-point FFT.

Delay line. Input sample m is stored, sign-extended to 16 bits, at address
m mod 256 of the 256x32 (I in bits 15:0, Q in 31:16). A tap older than the
first sample since reset (index below 0, only in frames 0 to 14) counts as 0,
so the first frames do not depend on what the macro held before. A sample is written in
the first cycle after it was registered whose phase is a multiple of 32, or
p = 511. A frame's last sample is so always written at p = 0.

Filter. For frame n, with M = 16n + 15, branch b (0 .. 31) computes

    acc[b] = sum over t = 0 .. 7 of h[32t + b] * x[M - 32t - b]

separately for I and Q, exactly (32-bit accumulators cannot overflow), and

    v[b] = sat16((acc[b] + 4096) >>> 13)

The branches are taken in the order b = 31 down to 0, and within a branch the
taps t = 7 down to 0, one read of each memory per cycle, in the phases
p = 1 .. 264 that are not multiples of 32 (read j, counted from 0, is at
p = j + 1 + floor(j / 31)). This oldest-tap-first order reads every sample
before the next frame's inputs overwrite it: the sample written at phase 32k
is the one of age 256 - k, which the order reads before phase 8(31 - b) + 9
for its branch b >= 16, always earlier than 32k. Phases that the filter
leaves free carry the coefficient accesses from the AXI side.

FFT input. v[b] goes to u[(b + 16 (n mod 2)) mod 32]. The shift by 16 on odd
frames is the phase correction of a filter bank decimated by half its
branch count: it multiplies channel k by (-1)^(k n).

FFT. Radix-2, decimation in time, in place on u[0..31] stored in bit-reversed
order, five stages s = 0 .. 4. With span H = 2^s, for every group g and
j = 0 .. H - 1, with i1 = 2Hg + j, i2 = i1 + H and twiddle k = j (16 / H),
and a = u[i2]:

    t.re = (a.re C32[k] - a.im S32[k] + 16384) >>> 15
    t.im = (a.re S32[k] + a.im C32[k] + 16384) >>> 15
    u[i1] = sat16((u[i1] + t + 1) >>> 1)        per part, with the old u[i1]
    u[i2] = sat16((u[i1] - t + 1) >>> 1)

After stage 4, X_k[n] = u[k] in natural order. With this sign convention
channel k is centred at -k/32 cycles per input sample, that is at
(32 - k) x 117.19 kHz modulo the input rate; channel k - 1 and channel k + 1 are
its neighbours at one channel spacing above and below. The FFT has a gain of 1/32, so
a tone in channel k comes out at its input amplitude times the prototype's
gain at that frequency divided by 2^13 and multiplied by 32 (a prototype whose
taps sum to 32,768 per branch gives X about 4 times the input).

Live output. Channel k of frame n leaves in slot 4k of a 128-cycle window
(interface document, section "Live stream"). The same sample is written to
the history (see "History").

Live latency
~~~~~~~~~~~~

The front end's slot tables are derived in the document Channelizer front end. The
steps of frame n, counted from p = 0 of that frame (one cycle after its last
``rx_valid``), are:

======================================== ==========================
step                                     cycles after p = 0
======================================== ==========================
filter reads of both macros              1 to 264, not multiples of 32
FFT-buffer writes of the filter results  8i + 5, from 13 to 269, except 37
butterfly stream (80 groups of four)     202 to 553, pausing for the others
output read of channel k                 492 + 4k
``live_valid`` of channel k              495 + 4k
======================================== ==========================

So channel k of frame n leaves 496 + 4k cycles after the frame's last
``rx_valid``, and L_live = 620 cycles, against the limit of 1,536. Every step
runs on fixed phases or on counters started at fixed phases, so the latency
is the same in every frame.

History
-------

Each of eight 512x64 banks holds four channels. Channel c lives in bank
c mod 8, at word addresses 128 (c div 8) to 128 (c div 8) + 127. The sample
of frame n is in word 128 (c div 8) + ((n mod 256) >>> 1), bits 31:0 for even
n and 63:32 for odd n. A span's oldest frame s is overwritten by frame s + 256.

Detector
--------

The detector works on each channel's live samples X = X_k[n]. Per sample

    e = (X.re^2 + X.im^2) >>> 12                  (20 bits, unsigned)

Blocks are four frames, aligned to frame numbers (n mod 4 = 0 starts one). P
is the running block sum; at n mod 4 = 3 the block is complete, B0 = P, and
the window is W = B0 + B1 + B2 + B3 (B1 to B3 the three previous blocks).
With N the channel's noise floor (24 bits) and ``thr_on``, ``thr_off`` from
``DET_THR``:

- idle and 16 W > N thr_on: the channel becomes active, and a start event
  for channel k with start frame s = n - 15 goes to the acquisition;
- idle otherwise: N = N + ((W - N) >>> 4), in signed arithmetic, limited to
  0 .. 2^24 - 1;
- active and 16 W < N thr_off: the channel becomes idle (N is not updated in
  this block);
- then B3 = B2, B2 = B1, B1 = B0.

A channel can become active only from frame 15 after reset on, the first
frame whose window is made only of samples since reset; before it the idle
rule applies. With
``det_en`` = 0 no channel becomes active, and active channels go idle at
their next block end. In frame 0 after a core reset the detector starts every
channel from N = ``NOISE_INIT``, P = 0, B1 = B2 = B3 = 0, idle, instead of
its state memory.

Start uncertainty
~~~~~~~~~~~~~~~~~

The start s = n - 15 marks where the window begins, not where the burst
begins. Let b be a burst's first frame (its first symbol is centred on frames
b to b + 3) and R the ratio of the window that the burst alone would give, 16
of its samples, to N. Without noise the channel becomes active at the first
block end at which 16 (N + the burst's part of the window) exceeds N thr_on.

A burst at the threshold, R = thr_on / 16 - 1 (3, or 4.8 dB, with the reset
value of ``DET_THR``), needs nearly all 16 samples of the window. While the
window fills, the idle channel's floor rises by a sixteenth of the excess at
every block end, so the weakest burst that fires does so at the block end
between b + 12 and b + 15, and s is b - 3 to b (a model check with a noiseless
burst and a floor held by constant samples gives b - s = 0, 1, 2 and 3 for the
four phases of b). A stronger burst needs only part of the window and fires
earlier, at the latest when its first block is whole, so s is b - 15 to b - 12
once R is about 16 times the threshold's ratio. A very strong burst fires on
the leading edge of its channel response. With the prototype of the test
vectors, frame b - 1 carries 12 dB less power than the burst, frames b - 2 and
b - 3 about 27 dB less and frames b - 4 and b - 5 about 36 dB less, so the
edge alone reaches the threshold from R of about 29 dB (a window ending at
frame b - 1), 42 dB (b - 3) and 52 dB (b - 5), and s goes down to b - 20.
Noise moves the event by whole blocks: forward, while the window is still
filling, and backward, near the threshold, when the first whole window falls
short.

The acquisition searches b - s = -9 .. 23. That covers a burst at the
threshold that fires one block after its first whole window, and a strong
burst whose leading edge fires the detector up to eight frames before b.
The model gives these ranges of b - s for 224 bursts a level, BPSK and QPSK,
seven frequency offsets and all four start phases, in channel 0 so that no
other channel's event takes its slot (``model/gen_cases.py --survey``). The
strongest levels lower the noise to sigma 50, because a full-scale burst
cannot reach them at sigma 100; the floor N is then only about 9, and the
edge fires the detector earlier than the derivation above gives.

=========== ======= ============ =========== ======================
R           sigma   detected     b - s       outside -9 .. 23
=========== ======= ============ =========== ======================
3 (4.8 dB)  100     102 of 224   -21 .. 12   5
4 (6.0 dB)  100     163 of 224   -21 .. 12   4
6 (7.8 dB)  100     214 of 224   -21 .. 13   3
12 (10.8)   100     224 of 224   6 .. 14     0
100 (20.0)  100     224 of 224   11 .. 15    0
1,000 (30)  50      223 of 224   13 .. 23    0
20,000 (43) 50      224 of 224   15 .. 23    0
=========== ======= ============ =========== ======================

Near the threshold a burst that the detector misses for several blocks can
still fire later, outside the searched range; its descriptor then carries a
wrong start.

Acquisition
-----------

A start event takes the lowest free of eight slots; with none free, a
descriptor with ``acquired`` = 0 is sent and ``ACQ_DROP`` counts it. A slot
first searches the burst's start around s and then correlates its preamble,
from the start it found, against both preambles and 16 frequency hypotheses.
Lp = ``PRE_LEN`` + 1 is the preamble length in symbols, and x[f] is the
history sample of the slot's channel c in frame f. A frame before frame 0
(only while the first ten frames after a core reset are searched) gives
x[f] = 0.

Preamble symbol i is p_i = (pr, pi), for BPSK pr = 1 - 2 PRE_BPSK[i], pi = 0,
and for QPSK pr = 1 - 2 PRE_QPSK[2i], pi = 1 - 2 PRE_QPSK[2i+1].

Timing search. The differential weight of symbols k and k + 1 is
w_k = p_k conj(p_(k+1)), divided by 2 for QPSK, so it is 1, -1, j or -j. For
each preamble P (0 BPSK, 1 QPSK) and each lag t = -8 .. 25, with
a = x[s + t + 4k + 4] and b = x[s + t + 4k]:

    c_k.re = (a.re b.re + a.im b.im + 4096) >>> 13
    c_k.im = (a.im b.re - a.re b.im + 4096) >>> 13
    D[P](t) = sum of w_k c_k over k = 0 .. Lp - 2        (exact)

where each sum of two products is kept in 32 bits, wrapping (it reaches
2^31 only when both samples are -32,768 in both parts).

The last weight is w_(Lp-2). The last symbol and the one after it form no
pair, so the bits of ``PRE_BPSK`` above bit Lp - 1 and of ``PRE_QPSK`` above
bit 2 Lp - 1 take no part in the search, nor in the correlation below. A
16-symbol preamble has no symbol after bit 15 (bits 31:30 of ``PRE_QPSK``):
where the search's select reaches past the register, in a cycle in which no
weight is taken, it reads 0 from release 1.1 on.

For each offset v = -9 .. 23 the candidate is M[P](v) = D[P](v + 1) +
D[P](v + 2), and its magnitude is mag(M) as in the peak search below. The
found start is s' = s + v for the largest magnitude, and of equal ones the
first in the order P = 0 then 1 and, within one P, v = -9 to 23. s' is
16 bits and wraps like every frame number. The search needs no frequency
hypothesis, since the offset turns every product by the same angle.
D alone is flat over the middle of a symbol, where the channel filter leaves
the samples whole, and largest at its two middle samples, frames b + 1 and
b + 2, so the sum of two neighbouring lags peaks at v = b - s. With
``PRE_LEN`` = 0 every D is 0 and s' = s - 9.

Frequency search. From the found start, the 4 Lp samples
x[m] = x[s' + m], m = 0 .. 4 Lp - 1, are correlated with 16 frequency
hypotheses h = 0 .. 15:

- wiped sample y = x conj(p[m >>> 2]): y.re = x.re pr + x.im pi,
  y.im = x.im pr - x.re pi;
- rotator index q = ((h - 8) m) mod 128, r = (C128[q], -S128[q]);
- z.re = (y.re r.re - y.im r.im + 16384) >>> 15, z.im = (y.re r.im +
  y.im r.re + 16384) >>> 15;
- A[P][h] = sum of z over m, kept in 24 bits (wrapping).

The slot reads one history word (two samples) per read-modify-write of each
accumulator, and the first word of a burst writes its sum rather than adding
it, so no clearing pass is needed. Samples of a word outside the span are
left out, so a span that starts at an odd frame takes 2 Lp + 1 words.

Peak search: mag = max(\|re\|, \|im\|) + (min(\|re\|, \|im\|) >>> 2) for each of the
32 accumulators; the peak (P*, h*) is the largest, and of equal ones the first
in the order P = 0 then 1, h = 0 to 15. With m0 the peak, m- and m+ the
magnitudes at h* - 1 and h* + 1 of the same preamble (0 beyond the ends),
d = 2 m0 - m- - m+:

    fine = 0 if d = 0, else trunc(32 (m+ - m-) / d), limited to -31 .. 31

where trunc rounds toward zero. The descriptor carries s', P*, h*, fine and
m0 (saturated to 24 bits).

Tolerances. The start error is s' - b in frames, and the frequency error is
that of ((h* - 8) 64 + fine) against the burst's frequency f, both in 1/8192
cycles per sample. Without noise, a lone burst with Lp = 16 whose b - s lies
in the searched range and which takes a slot meets the limits of the table
below. In noise no limit holds: noise moves the peak and its neighbours,
and near R = 4 it can move the timing search to a wrong start, after which
the correlation runs over the wrong samples. The survey column gives the
largest errors of bursts in noise at every level from R = 4 on; other
bursts can exceed them.

=============================== ============= ===============
quantity                        limit,        survey in noise,
                                without noise R >= 4
=============================== ============= ===============
start, s' - b                   0 frames      -1 .. 16 frames
frequency, f in -448 .. 384     4             56
frequency, f in -512 .. 448     15            61
frequency, f in -544 .. 480     39            61
=============================== ============= ===============

Both columns come from the reference model (``model/gen_cases.py
--band-survey``), with bursts of 24 symbols that start in frames 40 to 43,
so in all four phases of a symbol, and each preamble:

- Without noise, every f from -544 to 480: in channel 0 at each of the six
  levels of the table below, and in every channel at R = 12; 303,400 bursts,
  each with its own carrier phase and data symbols. Every one is found with
  s' = b, and the limit of a band is the largest error in it. The sweep
  covers every f, phase, preamble and channel, and samples the carrier
  phase, the data symbols after the preamble and the amplitude between the
  levels.
- In noise, every eighth f from -544 to 480 in channel 0 with six noise
  seeds, at the six levels: 37,152 bursts, of which 35,162 are found in the
  searched range. The rest are missed or fire the detector outside the
  searched range (section "Start uncertainty").

The survey by level; the last three columns give the largest frequency
error in each band:

=========== ===== ============== ======== =========== =========== ===========
R           sigma found in range s' - b   -448 .. 384 -512 .. 448 -544 .. 480
=========== ===== ============== ======== =========== =========== ===========
4 (6.0 dB)  100   4,446 of 6,192 -1 .. 16 56          61          61
6 (7.8)     100   5,966 of 6,192 -1 .. 1  16          20          41
12 (10.8)   100   6,192 of 6,192 0 .. 1   12          17          41
100 (20.0)  100   6,192 of 6,192 0        6           16          39
1,000 (30)  50    6,181 of 6,192 0        4           15          39
20,000 (43) 50    6,185 of 6,192 0        3           15          39
=========== ===== ============== ======== =========== =========== ===========

At R = 4 two bursts get a start more than a frame off (s' - b = 12 at
f = 120 and 16 at f = -464) and give the largest errors, 56 and 61. The
others, with starts within a frame, give errors up to 21, 21 and 43 in the
three bands, and 5 of the 3,601 bursts in the band -448 .. 384 exceed 16,
the one at f = 120 among them. From R = 100 on the survey's largest errors
exceed those without noise at the same level by at most 3.

Inside the centres of hypotheses 1 and 14 the peak has a neighbour on each
side. Beyond them the missing neighbour counts as 0, which biases fine, most
of all half a step past the outer centres.

Canceller
---------

A pass cancels one decoded burst of L symbols (4L samples, L at most 56) in
channels c - 1, c and c + 1 over frames s .. s + 4L - 1. Each channel gets
its own lane job, which regenerates the burst as that channel sees it,
estimates the burst's complex gain in the channel's history and subtracts it.
The job's relative channel is d = -1, 0 or +1 for c - 1, c and c + 1.

Reference. Symbol i (i = 0 .. L - 1) with bits b0 and b1 has the value
(a_i, b_i) = (1 - 2 b0, 1 - 2 b1) for QPSK, and (1 - 2 b0, 0) for BPSK. The
table T_d[k], k = 0 .. 11, holds the response of channel c + d to symbol i
alone at the sample 4i + k - 4, so each symbol covers the symbol before it,
its own four samples and the symbol after it. For m = 0 .. 4L - 1 and
j = m >>> 2, the shaped sample is

    s.re = sum over i of (a_i Tre_d[m - 4i + 4] - b_i Tim_d[m - 4i + 4])
    s.im = sum over i of (a_i Tim_d[m - 4i + 4] + b_i Tre_d[m - 4i + 4])

where i takes the values j - 1, j and j + 1 that lie in 0 .. L - 1. With the
burst's frequency f (13-bit signed, 1/8192 cycles per sample),
phase_m = (f m) mod 8192, q = phase_m >>> 6 and the rotator tables
RC[q] = rnd(63 cos(2 pi q / 128)) and RS[q] = rnd(63 sin(2 pi q / 128)):

    ref.re = (s.re RC[q] - s.im RS[q] + 4) >>> 3
    ref.im = (s.re RS[q] + s.im RC[q] + 4) >>> 3

=== ======== ============ ============
k   ``T_0``  ``T_+1``     ``T_-1``
=== ======== ============ ============
0   3        9 - 8j       9 + 8j
1   -11      23 + 5j      23 - 5j
2   -8       -29 + 24j    -29 - 24j
3   52       -114 + 10j   -114 - 10j
4   157      -126 - 23j   -126 + 23j
5   236      -50 - 37j    -50 + 37j
6   236      56 - 27j     56 + 27j
7   157      129          129
8   52       110 + 31j    110 - 31j
9   -8       24 + 29j     24 - 29j
10  -11      -24 + 1j     -24 - 1j
11  3        -7 - 9j      -7 + 9j
=== ======== ============ ============

The tables are computed by the reference model from the transmit pulse and
the prototype of the test signals (the 256-tap Kaiser-windowed sinc, beta 6,
described with the test vectors). A single symbol, a hold of 64 input samples
that starts 120 samples before input sample 16s, is placed at the centre of
channel c and passed through the channelizer's arithmetic without rounding,
and channel c + d is taken in frames s - 4 .. s + 7. Each table is turned by a
constant phase so that its largest entry is real and positive, scaled so that
the worst sum of sqrt(2) \|T_d[k]\| over the three entries that meet in one
sample (k, k + 4, k + 8) is 360, and rounded with rnd. ``T_0`` is real, and
``T_-1`` is the complex conjugate of ``T_+1``. A constant factor in a table only
changes the gain g, which the estimate absorbs. The channel d = +1 sees the
burst half its sample rate away from its centre, so the alternating signs of
``T_+1`` and ``T_-1`` take the place of a separate (-1)^m. With these tables
every part of s lies within -360 .. 360 for any symbols, and over all symbols
and angles every reference part lies within -2,869 .. 2,869 and
\|ref\|^2 <= 8,231,161. A prototype other than that of the test signals
needs new tables.

Estimate. Over the span, for the lane's own channel x[m] = history sample of
frame s + m:

    corr = sum of x[m] conj(ref[m])     (complex, exact)
    E    = sum of \|ref[m]\|^2          (exact)
    g    = trunc(corr * 16384 / E)      per part, limited to -2^19 .. 2^19 - 1

E is never 0, because in the first sample of a span T_d[4] outweighs the
only other term. The limit of g is reached when \|corr\| >= 32 E, which a
history near full scale that follows the reference can cause.

Subtract. Each sample of the span becomes

    c.re = sat16((g.re ref.re - g.im ref.im + 8192) >>> 14)
    c.im = sat16((g.re ref.im + g.im ref.re + 8192) >>> 14)
    x'   = sat16(x - c)                          per part

Samples outside the span keep their value (the write-back masks the other
half of a word). With two lanes, one lane takes channel c and the other takes
c - 1 and then c + 1, with the same results.

Suppression
~~~~~~~~~~~

The suppression in a channel is the power of its span before the pass over
the power after it. For a clean burst (no noise, no other burst, correct
decisions) of 32 QPSK symbols at amplitude 300, whose hold starts 120 input
samples before input sample 16s as in the tables, the model gives:

===================== ======= ======= ======= ==================================
burst frequency       c - 1   c       c + 1   limited by
===================== ======= ======= ======= ==================================
0                     27.9 dB 38.7 dB 27.9 dB length of the tables
+2.4 kHz (f = 83)     24.8 dB 33.3 dB 24.4 dB response at the burst's frequency,
                                              steps of the rotation angle
-2.4 kHz (f = -83)    25.9 dB 33.3 dB 25.2 dB the same
+9.2 kHz (f = 320)    15.3 dB 27.5 dB 17.8 dB response at the burst's frequency
-9.2 kHz (f = -320)   18.3 dB 26.7 dB 13.5 dB the same
+14.6 kHz (f = 512)   10.0 dB 22.4 dB 13.7 dB the same
+40 kHz (f = 1398)    0.7 dB  7.8 dB  2.6 dB  the same
-40 kHz (f = -1398)   2.2 dB  7.8 dB  0.8 dB  the same
===================== ======= ======= ======= ==================================

The tables hold the channels' response to a burst at the centre of channel
c. A burst away from the centre meets another part of the prototype's
response, which the rotation by f does not model, and this sets the figure
wherever it is below about 30 dB. Near 40 kHz, a third of the channel
spacing, the burst lies on the prototype's edge and the shape in every
channel differs entirely from the tables. At the centre the tables' length
limits the figures: the responses reach further than one symbol either side
(tables of 16 entries would give about 42 and 53 dB). The 128 steps of the
rotation angle cost about 2 dB in channel c at +2.4 kHz. Rounding of the
tables and the rotator costs at most 0.3 dB. The span covers the
burst's own symbols only, so the response of its first and last symbols
outside the span (four samples either side) stays in the history. That part
lies outside the span and outside these figures.

Within about 15 kHz of the centre, the timing of a burst within the frame
limits the suppression more than its frequency does. The tables hold a
symbol's response at one timing, and a decision names whole frames only, while
a burst can start at any of the 16 input samples of a frame. A burst that
starts d input samples after the tables' timing reaches every channel d/16 of
a channel sample away from its reference, and neither the tables nor the gain
can follow that shift. The acquisition's timing search gives the nearest frame
as the start: s up to d = 7 and s + 1 from d = 9 on, and at d = 8 either, with
the same figures. For the clean burst above, with that start, the model gives:

=== ======= ====== ====== ======== ====== ====== ========
d   start   f = 0                  f = 83 (+2.4 kHz)
--- ------- ---------------------- ----------------------
\           c - 1  c      c + 1    c - 1  c      c + 1
=== ======= ====== ====== ======== ====== ====== ========
0   s       27.9   38.7   27.9     24.8   33.3   24.4
1   s       24.2   28.9   24.0     22.5   28.0   22.4
2   s       19.9   23.3   19.7     19.2   23.0   19.1
3   s       16.9   19.8   16.7     16.5   19.7   16.4
4   s       14.5   17.4   14.4     14.3   17.3   14.2
5   s       12.7   15.5   12.6     12.6   15.4   12.5
6   s       11.2   13.9   11.1     11.1   13.9   11.1
7   s       10.0   12.6   9.8      9.9    12.6   9.8
8   s       8.9    11.5   8.8      8.8    11.5   8.8
9   s + 1   10.0   12.6   9.9      10.0   12.6   9.9
10  s + 1   11.3   13.9   11.2     11.2   13.9   11.1
11  s + 1   12.8   15.5   12.7     12.7   15.4   12.5
12  s + 1   14.6   17.4   14.6     14.5   17.3   14.3
13  s + 1   17.0   19.8   16.9     16.6   19.7   16.5
14  s + 1   20.1   23.3   20.0     19.4   23.0   19.2
15  s + 1   24.5   28.9   24.3     22.8   27.9   22.5
=== ======= ====== ====== ======== ====== ====== ========

All figures are in dB. Half a channel sample (d = 8) leaves 11.5 dB in c and
8.8 dB in c - 1 and c + 1 at either frequency. Bursts take every timing alike,
and the power left in the span, averaged over the 16 timings, gives 16.2 dB in
c and 13.4 and 13.3 dB in c - 1 and c + 1 at f = 0 (16.1, 13.3 and 13.2 dB at
f = 83). Only tables for several timings, with a start finer than a frame in
the decision, could remove this loss.

The start matters as much. A decision that names frame s for d = 9 to 15
instead of the nearest frame gets less, from 10.5 dB in c at d = 9 down to
6.4 dB at d = 15, and from 7.8 down to 4.0 dB in the neighbours. A start a
whole frame off, which noise can give the acquisition (section
"Acquisition", paragraph "Tolerances"), leaves
5.9 dB in c and 3.7 and 3.6 dB in c - 1 and c + 1 at d = 0.

The generator of the test vectors (``model/gen_cases.py``) prints these
figures with the ``cancel`` case. Its timing search takes the burst's first 16
symbols as the preamble and a detector start 12 frames early, and the figures
at f = 0 and f = 83 come from bursts that start in frames 40 and 41 of channel
30.

The ``cancel`` test vectors carry one such burst, in channel 7 from frame
333 with f = 83, in which the model gives 22.97 dB in c - 1, 32.53 dB in c
and 24.95 dB in c + 1. The testbench measures the three figures from the
live output (the history before the pass) and the replay (the history after
it), and they must equal the model's to 0.01 dB. Every burst of the test
vectors starts at the tables' timing, so the testbench does not measure the
loss from timing.

Pass timing
~~~~~~~~~~~

The lanes estimate first, reading one word every two cycles and taking one
sample a cycle; then each divides, then each sends one correction word every
two cycles, and the slice performs the read, the subtract and clamp of the
four parts, and the write-back in two consecutive cycles.

A pass lasts from its begin stamp to its end stamp, and the BRX interface,
section "Canceller timing", bounds that length by n (4W + 38) + 1 cycles,
with W = 2L + (s mod 2) the number of history words of the span and n the
number of channels that one lane takes in turn (1 with three lanes, 2 with
two). The bound is made up as follows. A lane job takes 4W + 29 cycles and
loses at most 8 to the bank's live writes, one cycle separates two jobs of
one lane, and the stamps add two (Canceller lane, section "Cycle count";
Canceller scheduling, history banks and replay, section "Pass timing"). A
56-symbol span has W <= 113, so a pass takes at most 491 cycles with three
lanes and 981 with two, inside the 600 and 1,150 cycles of the requirements.
The spans of the collision storm have at most 53 symbols (W <= 107), so a
pass there takes at most 933 cycles with two lanes.

Clocks, resets and modes
------------------------

============ ========== ============================== ==========================
clock        period     source                         registers
============ ========== ============================== ==========================
``clk``      8.333 ns   port, north                    everything but the AXI
                                                       slave and the TAP
``axi_aclk`` 16.666 ns  port, north; ``clk``'s source  AXI slave and registers
                        divided by two outside
``tck``      40 ns      port, north; asynchronous      TAP
============ ========== ============================== ==========================

``axi_aclk`` rises on every second rising edge of ``clk``, so the two are timed
together and the registers that cross between them need no synchronizer; its
period in the constraints is exactly two of ``clk``'s. Its tree is balanced to
``clk``'s insertion at the crossing registers, so hold across the boundary
needs no padding. ``tck`` reaches the core only through two-flop
synchronizers with held data (the BIST run request and status); those paths
are bounded to one ``clk`` period and have no hold check.

The clock trees are judged in ``func`` at the slow and fast corners on the
routed layout with extracted parasitics. A sink's insertion delay is the
arrival at its clock pin less the edge at the clock port, and the sinks are
the registers and both clock pins of every macro (``A_CLK`` and
``A_BIST_CLK``). Figures count from the mean insertion of the clock's
registers, from which the port budgets also count. A port register has a path
from an input or to an output with an input or output delay, through
combinational cells only.

===================================== ============ ============ ============
figure, at each corner                ``clk``      ``axi_aclk`` ``tck``
===================================== ============ ============ ============
insertion of every sink               at most 3.0  at most 3.0  at most 3.0
                                      ns           ns           ns
every sink, port registers included,  within 0.5   within 0.5   within 1.2
from the mean                         ns           ns           ns
lead of each macro clock pin (the     0 to 0.3 ns  none         none
mean less its insertion)
===================================== ============ ============ ============

The insertion limit is the chip's latency budget for the block: the
``clk`` tree needs 8 to 12 levels at the kit's fanout limit of 8 for its
7,800 sinks, and its routed insertion is about 2.2 ns at the slow corner. The window of 0.5 ns is the sign-off
limit for port registers in a block with macros, and it is held at every sink
so that a register that a later change puts on a port path needs no change to
the tree. A macro holds its address and data inputs about 1 ns after its
clock edge at the slow corner, and the registers that take its read data gain
the same time, so its clock may lead by up to 0.3 ns. It must not lag,
because a lag adds to that hold time. The clock tree step moves a late macro
pin up the tree and delays an early one with buffers, and the last ECO stage
does the same on the routed layout at both corners.

The resets ``rst_n``, ``axi_aresetn`` and ``trst_n`` assert asynchronously and
release through their own ``reset_sync``. The core reset is ``rst_n``'s
synchronized release or the BIST hold. A register whose output reaches logic
of another reset domain takes its reset synchronously, from a ``reset_edge``
register that samples the synchronized reset, so that the change crosses as a
timed transfer. In ``test_mode`` each reset comes from
its port through the multiplexer in ``reset_sync``, and the BIST hold is off,
so scan shift never resets a chain.

============ =============== =========== ==============================================
mode         ``test_mode``   ``scan_en`` clocks
============ =============== =========== ==============================================
``func``     0               0           as above
``shift``    1               1           all three at 40 ns; every port 40% of its clock
============ =============== =========== ==============================================

Memory BIST runs in ``func`` (interface document, "JTAG and memory BIST").
Scan is full scan: every flip-flop is replaced by its scan twin after the
floorplan and stitched after global placement into eight chains, six on
``clk``, one on ``axi_aclk`` and one on ``tck``, none crossing a clock domain
and none ending on a synchronizer's first stage.

Floorplan
---------

The outline is derived from the final layout's standard-cell and macro area
at 53% utilization and 1.6:1. The re-frozen design placed 1.140 mm2 of
standard cells in its first recorded layout (run 16; fill, decap and taps
aside) and its 13 macros take 1.450 mm2, so the core holds 2.590 / 0.53 = 4.887 mm2. With the core margins
of 10.08 um east and west and 11.34 um north and south, a 1.6:1 die around
that core is 2,824 x 1,765 um, 4.985 mm2, and the die area may be at most
5.0 mm2. The final layout of release 1.4 (run 55) places 1.149 mm2, with the
clock buffers that the last ECO stage sizes up, which at exactly 53% would
need 4.905 mm2 of core, inside the same bound.

The flow draws the outline before those cells exist, from the synthesized
cell area and the growth from synthesis to the final layout: scan twins, hold
padding, the trees and repair add about 23% (growth 1.2286, measured on
run 09 and repeated by run 13). For the 925,533 um2 that synthesis gives
with two lanes in release 1.4, that is 1.137 mm2 of cells and, with the
macros, a core of 4.882 mm2; rounded to whole rows and sites the core is
2,804.64 x 1,742.58 um and the die 2,824.80 x 1,765.26 um, 4,986,535 um2
(1.6002:1). The final layout fills that core to 53.19%, inside the outline
check's window of 53 +/- 0.5%.

The history field's eight 512x64 banks (784.5 x 191.3 um each) stand in two
columns of four at the west end, turned R0, MX, R0, MX from north to south,
so that rows 1 and 2 face channel A and rows 3 and 4 face channel B. The
buses enter each channel from the east on Metal3 and Metal5; with half of
Metal3's tracks and all of Metal5's at 0.42 um, a channel takes 3.57 wires per
um of height. The plan's 460 wires gave 132.3 um, with which global routing
left 1,363 congested regions: with two lanes the east mouth of channel A
carries 717 nets, and they turn inside the channel to reach their pins. The
channels are therefore sized for 900 wires, 900 x 0.42 / 1.5 = 252 um, a
whole number of 7.2 um gcells; they then route with no marker. The street between rows 2 and 3 is 37.8 um
tall and its centre lies within a row of the die's centre line, under the
centre tap. The gaps west of and between the columns hold no rows, and carry
the vertical wires that Metal2 and Metal4 can't take over the macros.

The front end's four macros stand in the south band, pins north toward their
logic; the 256x48 stands at the north band's east end, pins south toward
``acq``. Every macro has a keep-out of 10.08 um east and west and 7.56 um
north and south. The canceller, replay and east interfaces take the east
third. Pins: clocks, resets, AXI, JTAG and scan on the north edge; ``rx_*`` on
the south part of the west edge; ``live_*``, ``dsc_*``, ``dec_*`` and
``rpl_*`` on the east edge; none on the south edge. Signals route on Metal1
to Metal5. Placement density in any band stays at or below 70% after global
placement.

Power grid
----------

The grid is Metal1 rails, Metal5 straps running east-west, and TopMetal1
straps running north-south over everything. TopMetal2 belongs to the chip.
Each net has five TopMetal1 pins, where the chip's TopMetal2 straps drop in:
at the quarter points of the north and south edges and at the centre, VDD and
VSS side by side.

The peak draw is estimated at 67 mW (macros about 35 mW, cells about 32 mW),
so at 1.25 times it is 84 mW, or 70 mA per rail at 1.2 V, about 14 mA a tap.
The estimate stands until the sign-off power of the collision storm replaces
it.

================== ================================= =====================================
layer              use                               sizing
================== ================================= =====================================
TopMetal1          6 um pairs about every 100 um,    a tap's strap carries up to 14 mA;
                   full height; one pair on each tap 70% of 15 mA/um needs 1.4 um
                   column
Metal5 (rows)      2.4 um every ten rows per net,    the 665 um west of the W/4 column
                   midway between rails              drops about 7 mV at 6% of Metal5
Metal5 (street)    2.4 um between every two rails    carries the centre tap's current
                                                     east and west
Metal5 (macros)    2.4 um every 25.2 um, across the  reaches the VDD! pins, which stop
                   macros' Metal4 supply pins        38.8 um in from the pin edge
Metal5 (channels)  none                              the tracks belong to the buses
Metal1             0.44 um rails                     via stacks to every TopMetal1 strap
================== ================================= =====================================

The static drop limit is 2% of the supply at 1.25 times the storm's power,
which is 1.6% at the power that the sign-off tool uses. Current density in
every strap and via must stay under 70% of the technology's DC limit (Metal5
2 mA/um, TopMetal1 15 mA/um, Via1 to Via4 0.4 mA a cut, TopVia1 1.4 mA a cut)
at the same power.

Internal interfaces
-------------------

Every unit is on ``clk`` and reset by the core reset unless stated. A macro
read whose address is at the pins in cycle t gives data at the macro's output
late in cycle t + 1; it is registered beside the macro at the end of t + 1 and
is available to logic elsewhere in cycle t + 2.

Frame sequencer (``rx_in``). ``phase`` as above; ``frame`` is the number of
the frame whose last sample started the current run and changes at p = 0;
``run`` is high once a first frame has been taken since reset. The delay-line
write request (``dl_we``, ``dl_waddr``, ``dl_wdata``) is high exactly in the
write cycles of section "Channelizer" and is applied to the macro in the same
cycle.

Coefficient window (``axi_regs`` to ``chan_pfb``). A four-phase handshake:
``coef_req`` rises with ``coef_we``, ``coef_addr`` and ``coef_wdata``
stable until ``coef_ack`` rises; the filter performs the access in a free cycle of the coefficient
macro and raises ``coef_ack`` with ``coef_rdata``; ``coef_req`` falls, then
``coef_ack`` falls. The request side is on ``axi_aclk`` and the answer side on
``clk``; the two clocks are timed together.

Filter output (``chan_pfb`` to ``chan_fft``). ``pfb_valid`` is high for one
cycle for each branch, in the order b = 31 down to 0, at fixed phases, with
``pfb_branch``, ``pfb_re`` and ``pfb_im``. The FFT writes it to its buffer in
the same cycle, or in the next from a hold register when a late frame end puts
an output read of the previous frame in that cycle.

FFT output (``chan_fft`` to ``live_out``). ``fft_valid`` is high for 32 cycles
spaced four apart, channels 0 to 31 in order, with ``fft_frame`` = n.

Live output (``live_out``). The live ports are registered copies of the FFT
output. ``lv_*`` carry the same samples to the detector. The history write
(``hw_valid``, ``hw_bank`` = k mod 8, ``hw_addr``, ``hw_half`` = n mod 2,
``hw_data`` = {Q, I}) goes to the slices; ``hw_soon`` is high exactly two cycles
before each ``hw_valid``, with the same bank. The slice writes a live sample to its
macro in the cycle after ``hw_valid``, merged a cycle early with the
saturation constants. ``hist_frame`` is the number of the last frame whose 32
history writes are done, 0xFFFF before the first; it changes no earlier than
the cycle after the frame's last ``hw_valid``.

Detector events (``det`` to ``acq``). ``evt_valid`` is high for one cycle
with ``evt_chan`` and ``evt_start`` = s; at most one event in four cycles.

History requests (to ``hist_slice``). A request is held until granted. The
grant comes in the same cycle from the slice of the requested bank. Per bank
and cycle the slice serves, by priority: the live write; the write-back of the
read-modify-write granted in the previous cycle; the lane requesting this bank
(at most one lane at a time, by the scheduler's reservations), refused when it
asks for a read-modify-write and a live write comes in the next cycle; the
acquisition read; the replay read. A read granted in cycle t shows its word in
``rd_data[bank]`` in cycle t + 2. A read-modify-write granted in cycle t reads
in t and writes back in t + 1 the word minus ``ln_corr`` (four 16-bit parts,
clamped), in the halves that ``ln_mask`` enables; ``ln_corr`` and
``ln_mask`` are given with the request.

Passes (``canc_sched`` to ``canc_lane``). ``pass_*`` hold the issued pass
while ``pass_active`` is high. ``lj_start`` starts a lane on channel
``lj_chan``, with ``lj_nb`` set for a neighbour; the lane answers with one
``lj_done`` pulse after its last write-back. With three lanes, lane 0 takes
c - 1, lane 1 c and lane 2 c + 1; with two lanes, lane 0 takes c and lane 1
takes c - 1 and then c + 1.

Replay (``canc_sched`` to ``replay``). ``rs_start`` for one cycle with the
pass's channel, span, mode and stamps; ``rs_done`` for one cycle when the
replay has ended, normally or by abort. One replay runs at a time, and
``rs_start`` may come while the previous replay's abort beat still waits for
``rpl_ready``. ``rs_drop`` is a one-cycle pulse for a finished pass that
expired in the scheduler's queue, which the replay counts in ``RPL_ABORT``.

Counters. ``acq_drop_inc``, ``dec_late_inc``, ``dec_bad_inc`` and
``rpl_abort_inc`` are one-cycle pulses to the counters in ``axi_regs``.

Memory BIST (``jtag_tap``, ``mbist``, ``sram_sp``). ``bist_run`` is a level on
``tck``, synchronized into ``clk`` by ``mbist``; ``bist_status`` is on
``clk`` and every bit is synchronized into ``tck`` by the TAP. Each wrapper
compares its read data with ``bist_expect`` when ``bist_cmp`` is high in the
cycle after a BIST read, and registers the result in ``bist_miss``.

RTL freeze
----------

The RTL was frozen at the first complete pass (runs 07 and 08) and opened
again for three reasons: the acquisition had no timing search (review case
S3), the canceller's reference held each symbol for four samples and left 8
to 11 dB of suppression in the burst's own channel, and two surviving
mutants asked for rules that the interface did not state (a coefficient
write cut by the AXI reset, the pass bound). With those changes made and
reviewed (rows T1 to T7) the RTL was frozen again. Release 1.4 opened it
for four faults of the frame buffer and the resets (section "Clocks, resets
and modes" and the control units' "Reset timing"), each with a failing test.
A change to rtl/ needs a reason from a report, a review or a failing test.
The figures for the outline, from the final layout of release 1.4 (run 55):

=============================================== =======================
figure                                          value
=============================================== =======================
cells after synthesis (LANES = 2)               65,208, 925,533 um2
standard cells placed, fill and decap aside     76,750, 1.149 mm2
growth from synthesis to the final layout       1.242
macros                                          13, 1.450 mm2
core, rounded to rows and sites                 2,804.64 x 1,742.58 um
die                                             2,824.80 x 1,765.26 um
utilization of the final layout                 53.19%
=============================================== =======================

The outline is drawn from the growth of run 09 (1.2286), which the layout of
run 13 repeated; the last ECO stage on sign-off's parasitics added the rest,
with the clock buffers that it sizes up for the clock figures.

Three-lane derivative
---------------------

The derivative ``brx_l3`` is the same RTL with ``LANES`` = 3, so that each lane
takes one of the three channels of a pass. Synthesis sets the parameter, and
simulation and the sign-off's own reading of the RTL take it from the macro
``BRX_LANES``, which only the derivative's design file defines. Ports, clocks,
modes, constraints, bench runs and figures are those of ``brx``, and the top
module and the layout's cell keep the name ``brx``, because a chip takes one
receiver or the other on the same pins. ``brx`` is built from the same
files with two lanes and is not changed by the derivative.

Pass bound
~~~~~~~~~~

With n = 1 the bound of the BRX interface, section "Canceller timing", is
4W + 39 cycles: one lane job of 4W + 29 cycles, at most 8 cycles lost to the
bank's live writes and the two stamps (section "Pass timing" above). A
56-symbol span (W <= 113) therefore takes at most 491 cycles and a storm span
of at most 53 symbols (W <= 107) at most 467, against the requirements' 600.
Every bench run that issues passes prints ``FIGURE pass_cycles`` with its
longest pass, so the sign-off holds the storm's longest pass
(``bench_pass_cycles``) and the longest of all runs (``bench_max_pass_cycles``)
to 600.

Size and outline
~~~~~~~~~~~~~~~~

The plan estimated about 76,300 cells and 1.09 mm2 before scan and repair.
Synthesis of release 1.4 gives 76,426 standard cells and 1,055,502 um2. The
three lanes take 31,551 cells and 361,615 um2 of that, about 120,500 um2
each, and the eight slices 4,161 cells against 4,083 with two lanes.

The outline is derived as ``brx``'s: the synthesized area times the
growth, plus the macros, at 53% and 1.6:1 on the die. The growth is measured
after global routing, where scan twins, the trees, hold cells and repair are
in place. Release 1.0's layout grew 1.237 to that stage (1.1408 mm2) and 1.239
to its final layout (1.1428 mm2), so routing and the ECO stages add about 0.2%. A
first derivative layout drawn with release 1.0's growth placed 1.2770 mm2
after global routing (growth 1.2147) and came out at 52.57%, because the
lanes' adders and multipliers need fewer scan, hold and repair cells for their
area than the rest of the design. The derivative is drawn with its own growth:

=============================================== =========================
figure                                          value
=============================================== =========================
cells after synthesis (``LANES`` = 3)           76,426, 1,055,502 um2
growth to the globally routed layout            1.2147
standard cells planned                          1,282,118 um2
macros                                          13, 1,450,263 um2
core at 53%                                     2,882.88 x 1,791.72 um
die (1.600:1)                                   2,903.04 x 1,814.40 um,
                                                5.2673 mm2
standard cells of the final layout (run 55)     90,027, 1.2936 mm2
utilization of the final layout (run 55)        53.12%
=============================================== =========================

The core margins (10.08 um east and west, 11.34 um north and south) are those
of ``brx``. The aspect ratio is held on the die, the core height is
rounded to whole rows and its width to whole sites. The final layout of
release 1.4 fills that core to 53.12% (run 55).

From south to north the core holds:

=================== ============= =====================================
part                height, um    contents
=================== ============= =====================================
south band          200.52        front end and its four macros
row 4               191.34        banks 6 and 7
channel B           288.00        slices 4 to 7, buses from the east
row 3               191.34        banks 4 and 5
street              42.12         supply under the centre tap
row 2               191.34        banks 2 and 3
channel A           288.00        slices 0 to 3, buses from the east
row 1               191.34        banks 0 and 1
north band          207.72        256x48, the north pins' logic, lane 2
=================== ============= =====================================

The street is 37.8 um rounded up so that the banks' pin edges lie on the
global router's gcell lines, and is centred within a row of the die's centre
line. Placement density stays at or below 70% in every band after global
placement.

Channels and bank pins
~~~~~~~~~~~~~~~~~~~~~~

The channels are sized at release 1.0's ratio of wires to nets. Release 1.0
sized each channel for 900 wires with 717 nets at channel A's east mouth and
routed clean, and a third lane adds its request, address, bank, mask and
64-bit correction buses and a grant from each slice of the channel, about 84
nets, so a channel is sized for 900 x 801 / 717 = 1,005 wires. Half of
Metal3's tracks and all of Metal5's at 0.42 um give 3.57 wires per um of
height, so 1,005 wires need 281.4 um. The height is rounded up to whole gcells
of 7.2 um, so that the bank edges lie on gcell lines, which gives 288.0 um.
Metal5 carries no strap over a channel.

Each 512x64 bank has its data-in, data-out and bit-mask buses spread along
the whole 784.5 um pin edge on Metal2, 12.1 to 12.3 um per bit for each bus,
and its nine address pins within 30 um at the middle of the edge. The slice
connects about 200 signal pins per bank, one every 3.9 um on average, so the
drops from the channel's tracks to the pins take about one Metal2 track in
eight along the edge. The lane select is inside the slice, so a third lane
adds no bank pin, and the channel height, not the pin pitch, decides whether
the field routes. The block's own pins are those of ``brx`` on the same
sides; the longer east edge spreads the 209 stream pins wider.

Lanes in the east third
~~~~~~~~~~~~~~~~~~~~~~~

The east third holds the acquisition, the scheduler, the replay and the
lanes. A pass's channels c - 1, c and c + 1 lie in any three neighbouring
banks, so every lane reaches every slice of both channels, with 50 to 65
nets to each slice in the synthesized netlist. Any two lanes share 650 to
700 nets, and each lane has about 400 with the replay and the acquisition,
which read the same bank data. Timing-driven placement puts lanes 0 and 1
east of the field beside the scheduler and lane 2 along the north band above
channel A, next to lane 0. Lane 2's wires to the slices come down through the
column gap and round the field's east side. The derivative's column gap is
therefore ten gcells (72.0 um) against ``brx``'s nine, since eight left one
gcell over capacity at the gap's south end (run 29), and global routing
leaves no overflow there.

The lanes are not held in a region. A region that keeps lane 2 east of the
field between the channels' outer edges moves lane 0 west over the field
instead and leaves -0.781 ns at global placement; one that keeps all three
lanes there pushes the acquisition into the north band and leaves -3.416 ns,
against +0.054 ns without a region. The east third holds two lanes beside
the acquisition and the scheduler at the placement density of 60%.

Supply taps
~~~~~~~~~~~

The grid is ``brx``'s, derived again on the new outline. The five
TopMetal1 pins of each rail stand on the TopMetal1 straps nearest the quarter
points of the north and south edges and the centre, VSS 10 um east of VDD:
VDD at x = 720.76 and 2,172.28 um on both edges and at (1,446.52, 907.20) um.

Clock gates
~~~~~~~~~~~

Every group of registers that the unit documents list is clocked through one
``cgate`` (an ``sg13g2_slgcp_1``), and synthesis keeps one gate for each. In
the derivative the flow clones a gate once the scan chains are stitched on
the global placement, when its registers lie in both channels. The clone
shares the gate's clock, enable and test enable, takes the registers on the
smaller side of the street, and is placed among them, so that no gated clock
runs from one channel to the other.
A gate whose registers lie in one channel and a band is left as it is.
``brx`` keeps its gates as synthesized. A clone computes the same gated clock as its original. The
equivalence proof takes two steps: the stitched netlist from just before the
clones against the RTL, then the stitched netlist with the clones against
that one, register by register.

Unit designs
------------

Each unit's own design, with its slot tables, pipelines, encodings and
budgets, is in its document: Channelizer front end (``rx_in``, ``chan_pfb``,
``chan_fft``, ``live_out``), Detector and acquisition (``det``, ``acq``),
Canceller lane (``canc_lane``), Canceller scheduling, history banks and replay
(``hist_slice``, ``canc_sched``, ``replay``), BRX control units
(``axi_regs``, ``jtag_tap``, ``mbist``) and History-bank protocol (the rules
that the Murphi models checked).
