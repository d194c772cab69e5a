Detector and acquisition
========================

``det`` turns the live samples into start events, and ``acq`` correlates the
preamble of every started burst and sends one descriptor for it. The
arithmetic is that of the BRX specification, sections "Detector" and
"Acquisition", and the descriptor format that of the BRX interface, section
"Descriptors".

Detector
--------

The live stream brings channel k of a frame four cycles after channel k - 1,
so the detector has four cycles of its 64x64 state memory per channel. Each
channel owns two words, a at address 2k and b at address 2k + 1.

State words
~~~~~~~~~~~

====== ======= ====== =========================================================
word   bits    field  content
====== ======= ====== =========================================================
a      23:0    N      noise floor
a      44:24   P      running block sum
a      62:45          zero
a      63      active channel is active
b      20:0    B1     previous block sum
b      41:21   B2     block sum before B1
b      62:42   B3     block sum before B2
b      63             zero
====== ======= ====== =========================================================

The block sums are 21 bits because the energy never reaches 2^19. The
specification types e as 20 bits, but e = 2^19 needs a live sample with both
parts at -32,768. A butterfly output gets there only if its rotated term t
has both parts at 32,768 or beyond in magnitude, which needs
C32[k]^2 + S32[k]^2 >= (2^15 - 0.5)^2 = 1,073,709,056.25, and the largest
value of the table is 1,073,697,800. So e <= 2^19 - 1, P and B are below
2^21 and W is below 2^23, and an assertion checks the energy bound on every
sample. For the same reason the limit on the tracked floor never acts:
N + ((W - N) >>> 4) lies between 0 and max(N, W), so it is not built.

Pipeline and memory slots
~~~~~~~~~~~~~~~~~~~~~~~~~

Cycles count from the cycle in which ``lv_valid`` is high for the channel.

===== ================================== ========================================
cycle state memory                       datapath
===== ================================== ========================================
0     write b of the channel before      sample registered
1     read a                             re^2
2     read b (block ends only)           im^2, word a registered beside the macro
3     write a of the channel before      block sum P + e, N, active, threshold;
                                         word b registered
4     write b (block ends and frame 0)   W = B0 + B1 + B2 + B3, N x threshold
6                                        decision, new word a
7     write a                            ``evt_valid`` high
===== ================================== ========================================

Within the four cycles of one channel the memory therefore does, in this
order, the write of b for the channel before, the read of a, the read of b and
the write of a for the channel before. Word b is read and written only at
block ends (frame mod 4 = 3), so in the other frames the memory works two
cycles of four. The squares share one 16x16 multiplier in cycles 1 and 2.
The threshold of the current state (``thr_off`` when active, else
``thr_on``) is chosen in cycle 3 from registered copies of ``DET_THR``, and the
24x8 product N x threshold has its own stage.

In frame 0 after a core reset no word is read: N = ``NOISE_INIT``, P = 0 and
idle are taken instead, and word b is written as zero. From frame 15 on (the
first frame whose low four bits are 15 since the reset) an idle channel may
become active. ``det_en`` and ``DET_THR`` are sampled at each block end and
may change at any time, and ``NOISE_INIT`` is used in frame 0 only. With
``det_en`` = 0 an idle channel keeps tracking its floor, and an active one
goes idle without updating it.

A start event leaves seven cycles after the sample of its channel, with
``evt_start`` = n - 15. Block ends fall on n mod 4 = 3, so every start frame
is a multiple of four.

Acquisition
-----------

Slots
~~~~~

An event takes the lowest free of eight slots in its own cycle. A slot holds
the channel, the start frame (bits 15:2, the low bits being zero), the next
word index j and two flags, and stays busy until its descriptor is taken. The
channel and start registers are clocked only in cycles with ``evt_valid``.

The span of a slot is 2 Lp history words, j = 0 .. 2 Lp - 1, word j holding
frames s + 2j (bits 31:0) and s + 2j + 1 (bits 63:32) at bank c mod 8,
address 128 (c div 8) + ((s + 2j) mod 256) / 2. Because s is a multiple of
four, every word of a span is whole and no sample is masked.

Fetch
~~~~~

The fetch unit visits one slot a cycle in turn. A word is ready when the
16-bit difference ``hist_frame`` - (s + 2j + 1), taken as signed, is at least
zero. The first ready slot gets its word requested on ``ar_*`` in the next
cycle; the word is registered two cycles after the grant and waits there
until the correlator takes it, so the next history read overlaps the running
word. j counts up when the read is issued, and the slot stops fetching after
word 2 Lp - 1. ``PRE_LEN``, ``PRE_BPSK`` and ``PRE_QPSK`` are read when a
word enters the correlator, so they must not change while acquisitions run.

Correlator
~~~~~~~~~~

For a word with samples x0 (m = 2j) and x1 (m = 2j + 1) the correlator runs a
count from 0 to 69. At count 4h + i it issues sub-step i of hypothesis h:
i = 0 and 1 take the real and imaginary part of u = x0 r, i = 2 and 3 those of
x1 r, with r = (C128[q], -S128[q]) and two registered 16x16 multipliers:

    u.re = x.re C + x.im S        u.im = x.im C - x.re S

Both preambles use the same u, since the wiped products are
y r = pr u for BPSK and y r = pr (u.re + pr pi u.im, u.im - pr pi u.re) for
QPSK. The rounding of a negated value uses rnd(-v / 2^15) =
-floor((v + 16383) / 2^15), so each rounded part is one adder on the upper
bits. The rotator indices q = ((h - 8) m) mod 128 are kept as two running
sums that start at -8 m and step by m per hypothesis. The sine table holds
rnd(32767 sin(2 pi q / 128)) for q = 0 .. 32, and C128[q] is S128[q + 32].
Memory reads and writes are listed below in the cycle in which they are at the
macro's pins.

===================== =========================================================
count                 step
===================== =========================================================
4h + i, i = 0 .. 3    sub-step i: samples, C and S registered for the multiply
4h + i + 1            products
4h + i + 2            u.re (i even) or u.im (i odd)
4h + 4                z of x0 for both preambles (four parts registered)
4h + 5                read A[0][h]
4h + 6                z of x1 plus z of x0, both preambles
4h + 7                A[0][h] + BPSK sum, read A[1][h]
4h + 8                write A[0][h]
4h + 9                A[1][h] + QPSK sum
4h + 10               write A[1][h]
===================== =========================================================

The first word of a burst reads nothing and writes its sums. A word takes 72
cycles from one start to the next (64 of them with the port busy), and a word
never waits for its history read when the read is granted within about 70
cycles.

Accumulator memory
~~~~~~~~~~~~~~~~~~

============== =========================================================
address bits   meaning
============== =========================================================
7:5            slot
4              preamble P (0 BPSK, 1 QPSK)
3:0            hypothesis h
============== =========================================================

A word is 24-bit re in bits 23:0 and 24-bit im in bits 47:24, both
wrapping. The port alternates read and write in every cycle of a word, so one
word costs 64 port cycles. Eight slots take one word every two frames each,
256 of the 512 cycles of a frame, and each acquisition adds one peak search of
32 reads. The correlator and the peak search own the port in turn, never
together.

Peak search and interpolation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slots whose last word has been written queue in the order in which their last
words ended. The peak search takes the oldest one when its own registers are
free, that is when the previous descriptor has been shown and taken.

=============== ================================================================
cycle           step
=============== ================================================================
1 .. 32         read A[P][h] in the order P = 0, 1 and h = 0 .. 15
3 .. 34         magnitude max + min / 4 of the registered word
4 .. 35         compare: a larger magnitude (or the first) becomes the peak,
                with the one before it as m- (0 at h = 0) and the next one of
                the same preamble as m+ (0 at h = 15)
36              d = 2 m0 - m- - m+, remainder abs(m+ - m-), sign
37 .. 41        five restoring division steps of 32 abs(m+ - m-) / d
42              result held; ``dsc_valid`` rises in cycle 43 if the port is free
=============== ================================================================

Because m- and m+ never exceed m0, abs(m+ - m-) <= d, so the quotient never
exceeds 32 and equals 32 only when abs(m+ - m-) = d, which the five steps return
as 31. fine is 0 when m+ = m-, which also covers d = 0. The magnitude is at
most 2^23 + 2^21, so the peak field never saturates. From the end of the last
word to ``dsc_valid`` takes 45 cycles when no other peak result waits.

Descriptor port
~~~~~~~~~~~~~~~

``dsc_data`` comes from the peak registers or from the drop queue through one
multiplexer, and both hold their values while ``dsc_valid`` is high and
``dsc_ready`` low. When the port is free the next descriptor is chosen:
dropped bursts first, lowest channel first, then the peak result. A slot is
free again in the cycle after its descriptor is taken, so an event in the
cycle of the transfer still finds it busy.

With ``dsc_ready`` high and an idle correlator the descriptor of an
acquisition leaves about 120 cycles after ``hist_frame`` reaches the span's
last frame. Slots that end together follow at 105 cycles each (a word and a
peak search), so the eighth of eight leaves about 860 cycles after that
point, within two frames. History reads held back by lanes add to this.

A ninth burst
~~~~~~~~~~~~~

An event that finds all eight slots busy is dropped: ``acq_drop_inc`` pulses
in the next cycle, and the descriptor (channel, start, all other fields 0)
is shown in the next cycle if the port is free. Dropped bursts wait as a
mask of channels with their common start frame, since all events of one block
end share it. A drop that arrives while the mask holds drops of another start
frame is counted but sends no descriptor. That happens only if the port has
not drained the drops of one block end before the next block end with drops,
2,048 cycles later.

Clock gating
~~~~~~~~~~~~

Register groups that load rarely are clocked through ``cgate``, each enabled
by a flop: the slot channel and start registers (at events), the fetched word
and the running word, the correlator pipeline (while a word runs), the
rotated, even and sum groups (one count in two or four), the accumulator word
beside the macro (after each read) and the peak search registers (while a
search runs).

Assertions
----------

================== ============================================================
unit               rule
================== ============================================================
``det``            no two live samples closer than four cycles
``det``            the energy of a sample is below 2^19
``acq``            start frames are multiples of four
``acq``            no accumulator read and write in one cycle
``acq``            at most eight slots wait for a peak search
================== ============================================================
