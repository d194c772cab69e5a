Detector and acquisition
========================

``det`` turns the live samples into start events, and ``acq`` finds the start
of every started burst, correlates its preamble and sends one descriptor for
it. The arithmetic is that of the BRX specification, sections "Detector" and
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

Every acquisition runs in two steps on its slot. The timing search finds the
burst's start from the lag-four products of its history samples, and the
correlator then wipes the preamble from that start and accumulates the 32
preamble and frequency sums in the 256x48. One search and one correlator
serve the eight slots, each one slot at a time. The search has its own
control, word registers and sums but borrows the correlator's two
multipliers, so the search of one slot and the correlation of another take
turns.

Slots
~~~~~

An event takes the lowest free of eight slots in its own cycle. A slot holds
the channel, a 16-bit start, the next word index j (0 to 32), and the flags
busy, timed (the search has ended), fetched (its last word has been read) and
early. The start is the event's s until the search ends and the found start
s' after it. Early is set when the event comes before ``hist_frame`` has
first reached 255 since the core reset, and then a frame number with bit 15
set stands for a frame before frame 0, whose samples are read as zero. A slot
stays busy until its descriptor is taken. The channel and start registers are
clocked only in cycles with ``evt_valid`` or in the cycle in which the search
writes s'.

The span of a slot is the words that hold frames s' to s' + 4 Lp - 1, word j
holding frames 2 floor(s' / 2) + 2j (bits 31:0) and the frame after it (bits
63:32) at bank c mod 8, address 128 (c div 8) + (floor(s' / 2) + j) mod 128.
An even s' gives 2 Lp words. An odd s' gives 2 Lp + 1, and the correlator
zeroes the even half of word 0 and the odd half of the last word, which lie
outside the span.

Timing search
~~~~~~~~~~~~~

Slots wait for the search in the order of their events, in a queue of eight.
The search makes 34 passes, the 17 of BPSK and then the 17 of QPSK. Pass i
of a preamble takes the lags t = 2i - 8 and t + 1, which share every history
word because s is a multiple of four: word k of the pass holds frames
s + 2i - 8 + 4k and the frame after it, k = 0 .. Lp - 1. Word k is requested
once ``hist_frame`` has reached its odd frame. An arriving word goes into the
newer of two word registers and moves the word there into the older one.

From word 1 on, a word's products wait for the correlator's two multipliers.
The engine gives them to the search in state SEARCH, entered when it is idle,
no peak search is wanted and no correlator word waits. In four counts the
multipliers form a conj(b) of the newer word's even half (a) with the older
word's even half (b), real part and then imaginary part, and then the same of
the odd halves. The older sample takes the place of the rotator (C, S), so
the correlator's u = x r is exactly a conj(b), and it arrives in the rotated
registers.

===================== ========================================================
count                 step
===================== ========================================================
n, n = 0 .. 3         sub-step n: a and b registered for the multiply
n + 1                 products
n + 2                 a conj(b), real part (n even) or imaginary part (n odd),
                      in the rotated register
n + 3                 part rounded, weighted and added to D of the even lag
                      (n < 2) or of the odd lag
===================== ========================================================

The next word is requested from count 0 on, so that it arrives no earlier
than the end of count 3, the last that reads the two registers. A word thus
takes five cycles when the multipliers are free and its read is granted at
once. Word 1 of a pass writes the sums rather than adding to them. The weights
need no multiplier. For BPSK w_k is -1 when preamble bits k and k + 1
differ. For QPSK, with bit pairs (a0, b0) of symbol k and (a1, b1) of
symbol k + 1, w_k is imaginary when a0 xor a1 differs from b0 xor b1. A real
w_k is -1 when a0 and a1 differ, and an imaginary one is -j when b0 and a1
differ. A part c.re then goes to the real sum (w real) or to the imaginary
sum (w imaginary), and c.im to the other one, added or subtracted.

Word k takes the weight of symbols k - 1 and k, selected by the count of
arrived words less one. At a count of 0, and at 16 after the last word of a
16-symbol preamble, that select points at symbol 15 and the one after it,
which lies past the preamble registers. No word arrives in those cycles, so
no weight is taken there, and the select reads the missing bits as 0
(release 1.1; release 1.0 gives x in simulation and leaves the value to
synthesis, which gives the same netlist).

A rounded part is at most 2^18 in magnitude, so D needs 23 bits and M 24
bits, and no sum overflows. After the last word of a pass its two candidates
go through a three-stage pipeline: M = D + D, the magnitude, and the compare
with the best so far. v = t - 2 goes first (the odd lag kept from the pass
before, with the even lag, from the second pass of a preamble on) and then
v = t - 1. A candidate replaces the best only when it is larger, so the first
of equal ones stays. The odd lag's sums are then kept. After QPSK pass 16 the
slot's start becomes s + v of the best, its timed flag is set and the next
slot in the queue starts.

====================================== ======
register group                         bits
====================================== ======
queue of slots and its pointers        32
pass control, slot, channel, s / 4,    77
request, found start
two word registers and their load      130
part tags and gate enables             24
sums D of the even and odd lag and     138
the odd lag before (6 x 23)
candidate, magnitude, best and offset  117
read port owner and arrival tags       6
slot start bits 1:0, word bit 5,       41
timed and early flags
total                                  565
====================================== ======

All of it is in flip-flops, with the word registers, each sum, the odd lag
before and the candidate pipeline behind their own clock gates. Synthesis of
the block (``LANES`` = 2) puts ``acq`` at 12,072 cells with 1,697 flip-flops,
3,404 cells and 587 flip-flops more than before the search (8,668 and
1,110): 2,775 cells for the search and 629 for odd starts and the shared
read port.

History reads
~~~~~~~~~~~~~

The search and the correlator's fetch share the acquisition's read request
``ar_*``. The fetch has priority, and a search read is presented only when the
replay did not request the same bank in the cycle before, so the search takes
only cycles that no other requester of the bank wants. A replay whose request
rises in the cycle in which a search read is presented on its bank loses that
one cycle. The request is chosen again in every cycle, so a search read that
waits, for example on a bank that a lane holds, gives way to the fetch at
once and never delays another slot's correlation. It delays only its own
slot's search and the slots queued behind it. The read data of both comes
through one multiplexer on ``rd_data``, selected by the bank of the read
that arrives.

=========================== =============== =====================================
reader                      words a burst   rate
=========================== =============== =====================================
timing search               34 Lp (544)     at most one in five cycles, only in
                                            cycles that the replay leaves free
correlator fetch            2 Lp or 2 Lp+1  about one in 72 cycles, above the
                                            replay
=========================== =============== =====================================

A bank gives its four live writes a frame and its lanes first. The search
then reads at most about 100 words a frame, and only from the bank of the
slot that it serves. The replay's budget in the six-frame deadline margin
(History-bank protocol, Deadlines) therefore loses to the search at most one
cycle each time the replay's request rises, three times for an unstalled
replay (once per channel). The correlator's reads keep their former rate of
about one in 72 cycles, so the acquisition's share of that margin stays what
it was, about 15 cycles over a replay of about 1,000 cycles.

Fetch
~~~~~

The fetch unit visits one slot a cycle in turn and serves only timed slots. A
word is ready when the 16-bit difference ``hist_frame`` -
(2 floor(s' / 2) + 2j + 1), taken as signed, is at least zero. The first
ready slot gets its word requested in the next cycle; the word is registered
two cycles after the grant and waits there until the correlator takes it, so
the next history read overlaps the running word. j counts up when the read is
issued, and the slot stops fetching after its last word. ``PRE_LEN``,
``PRE_BPSK`` and ``PRE_QPSK`` are read when a word enters the correlator or
the search, so they must not change while acquisitions run.

Correlator
~~~~~~~~~~

For word j the samples are x0 (m = 2j - s'[0]) and x1 (m = 2j + 1 - s'[0]),
each with its own preamble symbol m >>> 2, since an odd start puts the two
halves of a word in different symbols at every second word. A sample outside
the span or before frame 0 is loaded as zero, which adds exactly zero to
every sum. The correlator runs a count from 0 to 69. At count 4h + i it issues
sub-step i of hypothesis h: i = 0 and 1 take the real and imaginary part of
u = x0 r, i = 2 and 3 those of x1 r, with r = (C128[q], -S128[q]) and two
registered 16x16 multipliers:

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

The wipe signs of x0 and x1 are chosen by the count's bit 1 at the rounding
stage. The first word of a burst reads nothing and writes its sums. A word takes 72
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
word costs 64 port cycles, and an acquisition 2,048 (2,112 from an odd
start) and one peak search of 32 reads. The correlator and the peak search
own the port in turn, never together. Because the correlation now starts only
after the search, the words of several slots no longer arrive spread over
the preamble but wait together, and the port's 512 cycles a frame bound the
rate at about one acquisition in 4.8 frames (see Latency).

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

Latency
~~~~~~~

With ``dsc_ready`` high and no pass or replay on the banks of the slots'
channels, the bounds below count from the cycle in which ``hist_frame``
reaches s + 4 Lp + 21, the last frame that BPSK pass 16 reads. Only the first
slot waits for frames. Slots whose events share a block end take turns in
event order. The correlator goes ahead of a search on the shared
multipliers, so the next search waits until the slot before has correlated
and its peak search has ended. The live writes can refuse a search read in
at most four cycles a bank and frame. The cycles are for Lp = 16 and an odd
s' (W = 2 Lp + 1 = 33 words).

======================================== ========== ============================
step                                     cycles     source
======================================== ========== ============================
rest of BPSK pass 16                     17         last word to pass end
17 QPSK passes, 5 Lp + 11 each           1,547      all frames present
live writes refusing search reads        16         at most
search end to first correlator word      17         at most
correlation, 72 W - 1                    2,375
first slot's last word                   3,972      sum
each further slot: peak search before    3,120      26 + 34 (5 Lp + 11)
it, then its 34 passes
live writes, start of correlation,       2,420      28 + 17 + 2,375
correlation
each further slot                        5,540      10.8 frames
last word to ``dsc_valid``, and a drop   46
sent first
======================================== ========== ============================

A lone burst's descriptor therefore leaves at most 4,014 cycles after the
reference cycle, less than 8 frames (about 29 frames later than a
correlation at the detector's start would allow). The eighth of eight leaves
at most 3,972 + 7 x 5,540 + 46 = 42,798 cycles after it, below 84 frames, so
by frame s + 4 Lp + 104 (s + 168). Shorter preambles finish earlier: for
Lp from 4 up the bound is 2,427 Lp + 3,754 cycles plus at most 212 refused
reads, and 104 holds for every Lp. In the ``acquire`` run with an odd s' the
eighth left at 42,550 cycles, frame s + 4 Lp + 104, and a lone burst took at
most 3,993. Lanes that hold the bank add their subtract phases to this.

The canceller's deadline counts from the span's start (interface,
"Canceller timing"), which the demodulator takes from the descriptor, so it
is s' >= s - 9. The eighth descriptor then leaves by s' + 4 Lp + 113
(s' + 177). A 56-symbol burst ends at s' + 223, after its descriptor, so
decisions returned within 24 frames of a burst's last sample still meet the
deadline of f - s' <= 250. A burst of 44 symbols or fewer can end before its
descriptor leaves, and the demodulator then has at least 73 frames from the
descriptor to the deadline. The search and correlator read frames s - 10 to
s + 4 Lp + 23, all of them younger than 256 frames while they are read.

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
by a flop: the slot channel and start registers (at events and when a search
ends), the fetched word and the running word, the correlator pipeline (while a
word runs), the rotated, even and sum groups (one count in two or four), the
accumulator word beside the macro (after each read), the peak search
registers (while a search runs), and in the timing search the word registers
(at arrivals), each sum (in the cycle it takes a part), the odd lag before
and the candidate pipeline (at the end of a pass).

Assertions
----------

================== ============================================================
unit               rule
================== ============================================================
``det``            no two live samples closer than four cycles
``det``            the energy of a sample is below 2^19
``acq``            start events are at frames that are multiples of four
``acq``            no accumulator read and write in one cycle
``acq``            at most eight slots wait for a peak search
``acq``            a search word arrives only after the last sub-step that
                   reads the register it overwrites
``acq``            at most eight slots wait for the search
================== ============================================================
