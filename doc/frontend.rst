Channelizer front end
=====================

The front end takes the input samples, runs the polyphase filter and the
32-point FFT, and sends the channel samples east and to the history. It is
four units on one phase table: ``rx_in`` (input register and frame
sequencer), ``chan_pfb`` (delay line, coefficients and MAC), ``chan_fft``
(frame buffer and butterflies) and ``live_out`` (live port, detector copy and
history writes). Every access to the three front-end macros happens at a
phase that the table fixes, so no macro is ever asked for twice in a cycle
and the live latency is the same in every frame. There is no FIFO. The
arithmetic is that of the BRX specification, sections "Number formats" and
"Channelizer".

Phases and ages
---------------

The phase p of frame n is 0 in the cycle after the one in which the frame's
last sample was on ``rx_i`` and ``rx_q`` (t_last(n)), and counts to 511. Work
on frame n that runs past p = 511 is described here by its age, the number of
cycles since p = 0 of frame n. Age a falls on cycle t_last(n) + 1 + a. With
samples one in 32 cycles, age 512 + p of frame n is phase p of frame n + 1.

The butterflies and the output reads of frame n run on their own counters
once started, so they also finish when no frame n + 1 follows.

Input and frame sequencer
-------------------------

``rx_in`` registers ``rx_i`` and ``rx_q`` in every cycle in which
``rx_valid`` is high, together with the sample number m mod 256. The number
starts at all ones, so the first sample after a core reset is sample 0.
Sample 16n + 15 on the port ends frame n. In the next cycle the phase is 0
and ``frame`` is n, and ``run`` rises with the first frame.

Because ``rx_valid`` arrives 3.3 ns into the cycle, the incremented phase and
frame number are formed ahead of it, and ``rx_valid`` only selects between
them. The frame number n + 1 is kept in a register for this.

A registered sample waits for the first cycle whose phase is a multiple of 32
or 511, and is written there at address m mod 256 of the delay line,
sign-extended to 16 bits (I in bits 15:0, Q in bits 31:16). With one sample
in 32 cycles this is always the cycle right after the sample was on the port.
The core reset leaves its synchronizer two cycles after ``rst_n`` rises, so a
sample on the port in either of those two cycles is not counted.

Delay line
----------

====================================== ==========================================
phase                                  access of the 256x32
====================================== ==========================================
0, 32, 64 .. 480                       write of the sample on the port at p - 1
                                       (p = 0 takes sample 16n + 15)
1 .. 264, except multiples of 32       filter read j = p - 1 - floor(p / 32)
265 .. 511, except multiples of 32     none
511 while the sequencer waits          write of each sample, one cycle after it
                                       was on the port
====================================== ==========================================

Read j of frame n takes branch b = 31 - floor(j / 8) and tap t = 7 - (j mod
8), at address (16n + 15 - 32t - b) mod 256. This oldest-tap-first order reads
every word before an input write replaces it (BRX specification, section
"Channelizer").

Coefficients
------------

================================ ===============================================
phase                            access of the 256x16
================================ ===============================================
1 .. 264, except multiples of 32 filter read j at address 32t + b
all other phases                 coefficient window access, when one is waiting
================================ ===============================================

The coefficient window may use phases 0, 32, 64 .. 256 and 265 .. 511, and any
cycle before the first frame after reset. ``chan_pfb`` registers ``coef_req``,
marks the access as waiting in the next cycle, and performs it in the first
free cycle from then on, with ``coef_we``, ``coef_addr`` and ``coef_wdata`` as
they are in that cycle, so they must hold until ``coef_ack`` rises. Read data
is registered beside the macro, and ``coef_ack`` rises with ``coef_rdata`` two
cycles after the access. ``coef_ack`` falls in the cycle after ``coef_req`` is
seen low.

The longest run of filter reads is 31 cycles (for example phases 1 to 31).
The access therefore takes place at most 2 + 31 = 33 cycles after the first
cycle in which ``coef_req`` is high, and ``coef_ack`` rises at most 35 cycles
after it. The shortest answer takes 4 cycles.

Filter
------

The MAC takes one tap per read, in the order of the delay-line table, with two
multiplies of a coefficient by a 12-bit sample part. The sample's bits 15:12
and 31:28 only repeat its sign, so the products are exact.

======= ======================================================================
cycle   MAC stage, counted from the read at cycle c
======= ======================================================================
c       coefficient and delay-line addresses at the macros
c + 1   read data, registered beside the macros
c + 2   h x I and h x Q, registered
c + 3   accumulate, tap 7 starting the sum at 4096, the rounding constant
c + 4   for tap 0, v[b] = sat16(acc >>> 13) into the filter output register
======= ======================================================================

Taps that reach back before sample 0 after a core reset count as zero, which
matters in frames 0 to 14. The macro holds unwritten or stale words there, and
their products are dropped at the accumulator.

Branch b is ready at phase w_b = 261 - 8b + floor((255 - 8b) / 31), five
cycles after its tap 0 read. It is held in the output register and sent
(``pfb_valid``) at the first phase of the form 8i + 5 at or after w_b.
Results come 8 or 9 cycles apart, so the one register holds each until it is
sent.

=========== ================ ==================
branch b    ready at w_b     ``pfb_valid`` at
=========== ================ ==================
31, 30, 29  13, 21, 29       13, 21, 29
28, 27      38, 46           45, 53
28 .. 0     38 .. 269        269 - 8b
=========== ================ ==================

So the 32 filter writes of the FFT buffer lie at the phases of the form
8i + 5 from 13 to 269, all but 37. Every one is odd, which keeps them off the
output reads below while frames follow each other every 512 cycles.

FFT buffer
----------

Each word of the 64x64 holds one complex value, real part in bits 15:0 and
imaginary part in bits 31:16. Bits 63:32 are written as zero and never read.
Frame n uses the half n mod 2, addresses 32 (n mod 2) to 32 (n mod 2) + 31.
The FFT works in place on u[0..31] stored in bit-reversed order, so v[b]
goes to u[(b + 16 (n mod 2)) mod 32], which is word bitrev5(b) with bit 0
inverted on odd frames.

Butterfly order
~~~~~~~~~~~~~~~

The 80 butterflies run as one stream, m = 0 to 79, stage s = floor(m / 16)
and q = m mod 16. With G = bitrev of the 4 - s bits q[3:s], inverted, and
j = q[s-1:0], the butterfly takes i1 = 2^(s+1) G + j, i2 = i1 + 2^s and
twiddle k = j 2^(4-s). In stage 0 this takes the pairs in the order in which
the filter completes their second branch (b = 15 down to 0), and every later
stage follows the order of its inputs. The arithmetic is that of the
specification, because the butterflies of one stage are independent.

Butterfly stream
~~~~~~~~~~~~~~~~

The stream starts at phase 202 of frame n and has 324 steps in 81 groups of
four. A step is taken in every cycle that is neither a filter write nor an
output read. In such a cycle the stream and its whole datapath hold, except
the registers beside the macro, which take read data in the cycle after any
read.

===== =============================== ========================================
slot  frame buffer port               datapath
===== =============================== ========================================
0     read u[i2] of butterfly m       twiddle C32[k] and S32[k] of m loaded,
                                      t.im of m - 1 rounded
1     read u[i1] of m                 u[i1] +- t of m - 1, halved and
                                      saturated, into the write registers
2     write u[i1] of m - 1            a = u[i2] of m times C and S
3     write u[i2] of m - 1            a times S and C (twiddle pair swapped),
                                      t.re of m rounded
===== =============================== ========================================

Group 0 writes nothing and group 80 reads nothing. Two multipliers serve the
four products, since the stream needs a complex multiply only every four
steps. A butterfly stands at least 8 places after the butterflies that
produce its inputs, and their writes come one group after their reads, so
the stream never reads a word before its write.

Slot table
~~~~~~~~~~

====================== ============ ==========================================
age of frame n         accesses     content
====================== ============ ==========================================
13 .. 269              32           filter writes at 8i + 5, except 37
202 .. 278             64           stage 0 (reads 202 .. 272)
275 .. 342             64           stage 1
339 .. 406             64           stage 2
403 .. 470             64           stage 3
467 .. 553             64           stage 4 (last write at 553)
492 .. 616             32           output read of channel k at 492 + 4k
====================== ============ ==========================================

Stage ranges overlap because a stage's first reads come before the previous
stage's last writes. The table is for frame n + 1 ending 512 cycles after
frame n. Frame n + 1 then starts at age 512, and its filter writes take
phases 13 .. 269 of the other half. Between ages 202 and 553 the stream holds
for 28 cycles: 9 filter writes of frame n, 3 filter writes of frame n + 1
(ages 525, 533 and 541) and 16 output reads. The stream of frame n + 1
starts at its age 202, long after the stream of frame n has ended. Of the
512 port cycles of a frame 384 are used and 128 are free.

A longer gap before the last sample of frame n + 1 starts that frame at age
512 + d, and its filter writes come at ages 517 + d + 8i. For d of the form
4m + 3 (up to 99) one of them falls on an output read of frame n. The read
keeps the port, and the filter write waits one cycle in a hold register
beside the port (``held_valid``, ``held_addr``, ``held_data``), where neither
an output read nor another filter write can be. The output reads, and with
them the live latency, never move. A later start of frame n + 1 moves its
filter writes later and no earlier, so the stream of frame n ends no later
than in the table, and every channel's read still follows the last write of
its word.

No cycle is booked twice. Filter writes are at odd phases of their own
frame, output reads at multiples of 4 of theirs, a filter write that meets
an output read follows it in the next cycle, and the stream takes only the
cycles that none of these uses.

The two start phases are the earliest that work. At 202 every stage-0 read
comes after the filter write of its input in both halves. On odd frames the
late branch of a pair lands in u[i2], which the stream reads first, and the
closest case follows its write by 2 cycles. At 492, the earliest multiple of 4
that works, every channel's read follows the last write of its word. The
closest case is channel 15, read at age 552 one cycle after its write.

Live output
-----------

The output read of channel k at age r = 492 + 4k is registered beside the
macro and is on ``fft_re`` and ``fft_im`` with ``fft_valid`` at r + 2.
``live_out`` registers it to the live port and to the detector copy
(``lv_*``) at r + 3. The detector copy is the history notice ``hw_soon``, and
the history write (``hw_valid``, bank k mod 8, word 128 (k div 8) +
((n mod 256) >>> 1), half n mod 2) follows two cycles later at r + 5.
``hist_frame`` becomes n in the cycle after the write of channel 31.

Live latency
~~~~~~~~~~~~

=================================================== ==============================
step                                                age of frame n
=================================================== ==============================
last sample of frame n on the port                  -1, cycle t_last(n)
sample written to the delay line, p = 0             0
filter reads                                        1 .. 264
last filter write (branch 0)                        269
butterfly stream                                    202 .. 553
output read of channel k                            492 + 4k
``fft_valid``                                       494 + 4k
``live_valid`` of channel k                         495 + 4k
history write of channel k                          497 + 4k
=================================================== ==============================

Channel k leaves in cycle t_last(n) + 1 + 495 + 4k = t_last(n) + 496 + 4k.
In the form of the BRX interface, section "Live stream", t(n, k) =
t_last(n) + L_live - 124 + 4k, so

    L_live = 496 + 124 = 620 cycles.

The first ``live_valid`` of a frame (channel 0) is 496 cycles after the
frame's last ``rx_valid``, and the last (channel 31) 620 cycles after it.
``hist_frame`` reaches n at t_last(n) + 623.

Input outside the specification
-------------------------------

Samples closer than 32 cycles, or a frame end at another phase than 511,
never stop the front end. A sample that is still waiting in the input
register when the next arrives is lost. A frame end restarts the phase and
with it the filter. The stream restarts at phase 202, and the output reads of
the previous frame go on to their end. Results are correct again from the
sixteenth frame after the input returns to one sample in 32 cycles.
