BRX interface
=============

This is the reference for everything that can be seen at the ports and
registers of ``brx``. A testbench built from this document and the
arithmetic of the specification (BRX specification, sections "Channelizer",
"Detector", "Acquisition" and "Canceller") can check the block bit for bit.

Conventions
-----------

All data fields are two's complement unless marked unsigned. A complex
sample is 32 bits, with the real part (I) in bits 15:0 and the imaginary
part (Q) in bits 31:16. Frame numbers are 16 bits and wrap; a comparison
of frame numbers is made on their 16-bit difference taken as signed.
"Cycle" means a rising edge of ``clk`` unless a port table says otherwise.
A valid/ready transfer happens in a cycle where both are high. Every
valid/ready source holds its data stable while valid is high and ready low.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ===== ====================================================
port             dir   width description
================ ===== ===== ====================================================
``clk``          in    1     core clock, 120 MHz
``rst_n``        in    1     core reset, asserts asynchronously, active low
``axi_aclk``     in    1     AXI clock, 60 MHz, rising edges on every second
                             rising edge of ``clk``
``axi_aresetn``  in    1     AXI reset, asserts asynchronously, active low
``tck``          in    1     JTAG clock, up to 25 MHz, asynchronous
``trst_n``       in    1     JTAG reset, asserts asynchronously, active low
``tms``          in    1     JTAG mode select, sampled on rising ``tck``
``tdi``          in    1     JTAG data in, sampled on rising ``tck``
``tdo``          out   1     JTAG data out, changes on falling ``tck``
``test_mode``    in    1     0 in functional use; 1 bypasses the reset
                             synchronizers for scan
``scan_en``      in    1     scan shift enable; 0 in functional use
``scan_in``      in    8     scan chain inputs
``scan_out``     out   8     scan chain outputs; in functional use each
                             shows the last flip-flop of its chain and has
                             no meaning
================ ===== ===== ====================================================

Streams
~~~~~~~

All on ``clk``.

============== ===== ===== ====================================================
port           dir   width description
============== ===== ===== ====================================================
``rx_valid``   in    1     one input sample this cycle
``rx_i``       in    12    input sample, real part
``rx_q``       in    12    input sample, imaginary part
``live_valid`` out   1     one channel sample this cycle
``live_chan``  out   5     channel index
``live_i``     out   16    channel sample, real part
``live_q``     out   16    channel sample, imaginary part
``dsc_valid``  out   1     descriptor valid
``dsc_ready``  in    1     descriptor ready
``dsc_data``   out   64    descriptor, one beat per packet
``dec_valid``  in    1     decision beat valid
``dec_ready``  out   1     decision beat ready
``dec_last``   in    1     last beat of a decision packet
``dec_data``   in    33    decision beat; bit 32 marks the first beat
``rpl_valid``  out   1     replay beat valid
``rpl_ready``  in    1     replay beat ready
``rpl_last``   out   1     last beat of a replay packet
``rpl_data``   out   66    replay beat; bit 64 marks the first beat, bit 65
                           the abort beat
============== ===== ===== ====================================================

AXI4-Lite
~~~~~~~~~

All on ``axi_aclk``: ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_awaddr[11:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_rvalid``,
``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``.
There is no protection input. Address bits 1:0 are ignored. A write takes
its address and data in either order; the slave handles one access at a time
and a read waiting beside a write is taken after it. ``s_axi_wstrb`` is
honoured for the registers in the AXI clock's domain (bytes not
enabled keep their value); a coefficient write needs bytes 0 and 1 enabled
and otherwise completes with SLVERR and no effect.

Sample input
------------

``rx_valid`` is high for one cycle in every 32 in normal operation, and
never more often than once in any 32 cycles; a longer gap delays the frame
that it falls in. Samples are
numbered m = 0, 1, 2 and so on from the first one after the core reset ends.
Frame n is made of samples 16n to 16n+15. The block's live schedule starts
again from every frame's last sample, so the latency below holds frame by
frame. Samples that arrive closer than 32 cycles apart are outside this
specification.

Live stream
-----------

For each frame n the block emits the 32 channel samples X_k[n] (BRX
specification, section "Channelizer"), channel k in the cycle

    t(n, k) = t_last(n) + L_live - 124 + 4k

where t_last(n) is the cycle in which the frame's last ``rx_valid`` was high
and L_live is the live latency, a constant of the design given in the BRX
specification, section "Live latency" (at most 1,536). ``live_valid`` is high
in exactly those cycles. ``live_valid`` is low while ``rst_n`` is asserted
and until the first frame after its release has been filtered. There is no
back-pressure.

Descriptors
-----------

The acquisition unit sends one descriptor for every burst that the detector
finds, once the burst's preamble has been correlated, or at once with
``acquired`` = 0 if all eight acquisition slots are busy. Each packet is one
beat (it is its own first beat).

======== ========== ===========================================================
bits     field      meaning
======== ========== ===========================================================
4:0      channel    channel of the burst
20:5     start      frame of the burst's first sample: the start s' that the
                    timing search found, any frame; the detector's start s
                    when the burst was dropped
21       preamble   0: BPSK preamble gave the peak, 1: QPSK preamble
25:22    hypothesis frequency hypothesis h of the peak (0 to 15)
32:26    fine       interpolated offset in 1/64 of a hypothesis step, signed
56:33    peak       peak magnitude, unsigned, saturated to 24 bits
57       acquired   1 when a slot correlated the burst; 0 when it was dropped
                    (all other fields but channel and start are then 0)
60:58    slot       acquisition slot that served the burst (0 if dropped)
63:61    zero
======== ========== ===========================================================

The frequency of the peak, in cycles per sample, is ((h - 8) * 64 + fine) /
8192. ``dsc_valid`` stays high until the beat is taken. Acquired descriptors
leave in the order in which their acquisitions finished. A dropped burst's
descriptor goes ahead of acquired ones that are not yet on the port. While a
descriptor waits for ``dsc_ready``, its slot stays busy. Drops wait as a
channel mask with one start frame, so drops of a later block end that find
earlier drops still waiting are counted in ``ACQ_DROP`` but send no
descriptor; with ``dsc_ready`` high at least once every 2,000 cycles this
cannot happen. ``PRE_BPSK``, ``PRE_QPSK`` and ``PRE_LEN`` must not change
while an acquisition runs, and ``PRE_LEN`` must be at least 1 for the timing
search to find anything. Only the first Lp symbols are used: the bits of
``PRE_BPSK`` above bit ``PRE_LEN`` and of ``PRE_QPSK`` above bit
2 ``PRE_LEN`` + 1 may hold any value and change nothing. An ``axi_aresetn`` during an acquisition returns
them to their reset values under it; that acquisition still ends and sends
its descriptor, whose fields other than channel and slot are then not
specified.

An acquired start can be any frame, odd ones included, up to 9 frames before
and 23 frames after the detector's start s (a multiple of four). The
acquisition reads the channel's history from frame s - 10 to frame
s + 4 Lp + 23, with Lp = ``PRE_LEN`` + 1. With ``dsc_ready`` high and no
pass or replay on the channel's bank, the descriptor of a lone burst leaves
at most 8 frames after ``FRAME`` reaches s + 4 Lp + 21 (s + 85 for Lp = 16).
Bursts whose events share a block end are searched and correlated one after
the other. With ``dsc_ready`` high and no pass or replay on the banks of
their channels, the eighth of eight leaves by frame s + 4 Lp + 104. A decision may name the found start or any other frame;
the canceller takes every start alike.

Decisions
---------

A decision packet returns a demodulated burst for cancellation. It is made of
two header beats and ceil(L / 16) symbol beats. Bit 32 of ``dec_data`` is 1 on
the first beat and 0 on every other beat; ``dec_last`` is 1 on the last beat.

First header beat:

======== ========== ===========================================================
bits     field      meaning
======== ========== ===========================================================
4:0      channel    channel c of the burst
20:5     start      frame s of the span's first sample
26:21    length     L, symbols in the span, 1 to 56 (4L samples)
27       qpsk       0: BPSK, 1: QPSK
31:28    zero
======== ========== ===========================================================

Second header beat: bits 12:0 carry the burst's frequency f, signed, in
1/8192 cycles per sample; bits 28:13 carry its amplitude, unsigned, which
orders passes (larger is stronger); bits 31:29 are zero.

Symbol beat j carries symbols 16j to 16j+15, symbol i in bits 2(i mod 16)+1
down to 2(i mod 16). Bit 0 of a symbol is the sign of its real part (0 for
+), bit 1 the sign of its imaginary part (QPSK only, ignored for BPSK).
Bits of symbols past L are ignored.

A packet is discarded and counted in ``DEC_BAD`` when its length field is 0
or above 56, when ``dec_last`` comes on another beat than the one that the
length gives, or when a beat with bit 32 set arrives inside a packet; in the
last case the new beat starts a new packet. Beats without bit 32 outside a
packet are ignored and not counted. A first beat is taken even when the pass
table is full, except in the place of the expected last beat of a packet under
way, where it waits for a free entry like that last beat. A packet whose span cannot be
cancelled before it is overwritten is discarded and counted in ``DEC_LATE``
(see "Canceller timing" below).

``dec_ready`` is high whenever the pass table has a free entry or the packet
under way has not yet reached its last beat. ``dec_ready`` is low while the
core is in reset and in the first cycle after the core reset ends. The last
beat of a packet is taken only when an entry is free.

Replay
------

After a pass has written back all three channels, the replay sends three
packets, for channels c-1, c and c+1 in that order (channel 31 is next to
channel 0). Each packet is a header beat followed by the history words that
hold the span, from word floor(s / 2) to word floor((s + 4L - 1) / 2), in
frame order, each word in one beat with the earlier (even) frame in bits
31:0. The half of a word outside the span holds what the history holds there
when the word is read (in the first word of an odd s, frame s - 1, or frame
s + 255 once that frame has been written). Bit 64 is 1 on the header and 0
elsewhere; ``rpl_last`` is 1 on the packet's last beat.

Header beat:

======== ========== ===========================================================
bits     field      meaning
======== ========== ===========================================================
4:0      channel    channel of this packet
20:5     start      s, as in the decision
26:21    length     L, as in the decision
27       qpsk       as in the decision
29:28    lane       0 for c-1, 1 for c, 2 for c+1
31:30    zero
47:32    begin      value of the cycle counter when the pass was issued
63:48    end        value of the cycle counter in the cycle after the pass's
                    last write-back
65:64    01
======== ========== ===========================================================

The cycle counter is a 16-bit count of ``clk`` cycles since the core reset
ended. It is 0 in the first cycle after the core reset, which ends at the
second ``clk`` edge after ``rst_n`` rises, or when memory BIST releases the
core. The pass length is (end - begin) mod 65,536 cycles, and it keeps
the bound given under "Canceller timing".

If the replay has not finished when frame s + 255 begins (the live frame
number f reaches s + 255), it stops: the beat under way completes, then one
abort beat is sent with ``rpl_last`` = 1, bit 65 = 1, bit 64 = 0 and zero
data, and the pass's remaining packets are not sent. A finished pass whose
replay has not started by then is dropped without any beat. Both are counted
in ``RPL_ABORT``. A stopped replay releases its channels at once; its abort
beat waits for ``rpl_ready`` like any other beat, and the next replay starts
after it. ``rpl_valid`` is low while ``rst_n`` is asserted.

Canceller timing
----------------

Ages are the 16-bit difference f - s, where f is the number of the last frame
written to the history. The scheduler uses f as it was one cycle earlier, and
drops a pending pass past its deadline at most four cycles after ``FRAME``
changes. The scheduler keeps up to four pending passes. It
issues a pass when no other pass runs, when its three channels are free,
when no stronger pending pass shares any of those channels, when its span is
complete (f - s >= 4L) and when at most one earlier replay is still
outstanding. Of several such passes the one with the largest amplitude goes
first, and of equal amplitudes the one received first. A pass leaves the
table when it is issued. Its channels are reserved from issue until its
replay has ended or been dropped. A pending pass is dropped and counted in
``DEC_LATE`` when f - s exceeds 250, and a decision that arrives with f - s
already above 250 is dropped the same way. Passes never overlap on a channel,
so replays see only their own pass's corrections.

Every pass keeps a bound set by its span. With W = 2L + (s mod 2) the number
of history words of the span, the pass length (end - begin of its replay
header, modulo 65,536) is at most

    n (4W + 38) + 1 cycles

where n is 1 with three lanes and 2 with two. For a 56-symbol span that
starts on an odd frame (W = 113) the bound is 491 cycles with three lanes and
981 with two, within the 600 and 1,150 cycles that the specification allows.
The BRX specification derives the bound (section "Canceller", "Pass
timing"). The margin of six frames between the last issue at f - s = 250 and
the end of a replay at f - s = 255 rests on it. It covers a pass at this
bound, a replay that waits for an earlier one and loses bank cycles to the
next pass, and the acquisition's reads (Canceller scheduling, history banks
and replay, section "Deadlines").

Request collisions
------------------

============================== ==================================================
requests that meet             outcome
============================== ==================================================
live write and any other       the live write goes at its scheduled cycle; the
access to a history bank       other waits
pass read-modify-write and     the lane that owns the bank goes first; a lane
acquisition or replay read     never starts a read-modify-write whose write-back
                               would meet a live write
acquisition read and replay    acquisition first
read on one bank
two passes on one channel      impossible: the second waits for the first's
                               replay to end (see above)
AXI coefficient access and     the filter's reads go at their fixed cycles; the
the filter                     access takes the next cycle that the filter
                               leaves free, at most 33 cycles later
AXI write and read at once     the write first
descriptor and replay          independent ports, no order between them
============================== ==================================================

Registers
---------

The registers sit on the AXI4-Lite port. Offsets are in bytes. Unlisted
offsets read 0 and ignore writes, with OKAY.

========== ============== ====== ========== ===========================================
offset     name           kind   reset      description
========== ============== ====== ========== ===========================================
0x000      ``ID``         RO     0x42525801 block identifier
0x004      ``CTRL``       RW     0x3        bit 0 ``det_en``: detector finds bursts;
                                            bit 1 ``canc_en``: decisions are accepted
                                            (when 0, ``dec_ready`` stays high and
                                            packets are discarded uncounted)
0x008      ``STATUS``     RO/W1C 0x1        bit 0 ``coef_lost``: set by every core
                                            reset and memory BIST run, cleared by
                                            writing 1; bit 1 ``core_reset``: the core
                                            is in reset (port or BIST), read-only
0x00C      ``DET_THR``    RW     0x2040     bits 7:0 ``thr_on``, bits 15:8 ``thr_off``
0x010      ``NOISE_INIT`` RW     0x400      bits 23:0, the noise floor a channel
                                            starts from
0x014      ``PRE_BPSK``   RW     0x0000     bits 15:0, BPSK preamble, symbol i in bit i
0x018      ``PRE_QPSK``   RW     0x0        bits 31:0, QPSK preamble, symbol i in
                                            bits 2i+1:2i
0x01C      ``PRE_LEN``    RW     0xF        bits 3:0, preamble length in symbols
                                            minus one
0x020      ``ACQ_DROP``   RO     0          bursts dropped for want of a slot, 16 bits
0x024      ``DEC_LATE``   RO     0          passes dropped at their deadline, 16 bits
0x028      ``DEC_BAD``    RO     0          malformed decision packets, 16 bits
0x02C      ``RPL_ABORT``  RO     0          replays ended early, 16 bits
0x030      ``FRAME``      RO     0xFFFF     number of the last frame written to the
                                            history, 16 bits; 0xFFFF before the first
0x400      ``COEF[k]``    RW     --         coefficient k at 0x400 + 4k, k = 0 to
- 0x7FC                                     255, bits 15:0, signed
========== ============== ====== ========== ===========================================

``CTRL``, ``DET_THR``, ``NOISE_INIT``, ``PRE_*`` and ``STATUS`` are in the AXI
clock's domain and are reset by ``axi_aresetn`` alone. ``ID`` is a constant,
read and written like the registers in the AXI domain, also while the core is
in reset. The counters, ``FRAME``
and the coefficients are in the core clock's domain (the core window) and are
cleared by a core reset (the coefficients are lost, not cleared). Counters
stop at 0xFFFF.

A core-window access made while the core is in reset (``rst_n``
synchronized into the AXI domain, or the BIST hold) completes at once with
SLVERR and no effect. An access already passed to the core when a core reset
begins completes with SLVERR; a write then may or may not have taken effect.
A core reset that begins less than two AXI cycles before the answer is raised
may leave it OKAY; a read then returns the value read before the reset.
A coefficient write is performed whole or not at all. Reads of the
registers in the AXI domain are never refused.

Resets
------

=============== =====================================================================
reset           what it does alone
=============== =====================================================================
``rst_n``       Everything on ``clk`` stops at once: ``live_valid``, ``dsc_valid``,
                ``rpl_valid`` and ``dec_ready`` fall asynchronously; pending passes,
                the replay, acquisition slots, detector state, counters and the
                frame numbering are discarded; the coefficients and all history are
                lost and ``coef_lost`` is set. The release takes effect through a
                two-stage synchronizer: the reset ends at the second rising edge of
                ``clk`` after ``rst_n`` rises, and an ``rx_valid`` before that edge
                is ignored. The sample count starts again at the first
                ``rx_valid`` after the reset has ended. A packet cut by the reset is not
                finished; the first beat after release must be a first beat.
                Registers in the AXI domain keep their values.
``axi_aresetn`` The AXI slave and its registers return to their reset values
                at the second rising edge of ``axi_aclk`` after the assertion,
                and an access under way is dropped without a response. The
                ready and valid outputs fall at once. A
                coefficient write is performed once, whole, if its address and
                data had both been accepted and a rising edge of ``axi_aclk``
                followed that handshake before the reset asserted; otherwise it
                has no effect. No other coefficient changes. The
                core keeps running with the reset values of ``CTRL``, ``DET_THR``,
                ``NOISE_INIT`` and ``PRE_*``.
``trst_n``      The TAP goes to Test-Logic-Reset and its instruction becomes
                ``IDCODE``. A memory BIST run under way is stopped: the engine
                leaves BIST mode as at its normal end, and the core restarts from
                reset.
=============== =====================================================================

Every reset releases through a two-stage synchronizer on its own clock: the
logic leaves reset at the second rising edge of that clock after the port
rises (the third for the AXI slave), and inputs before that edge are ignored
(an ``rx_valid``, a TMS value, an AXI handshake). The first cycle after a
reset ends is the one that follows that edge.

No port accepts a transfer while the logic behind it is in reset: during
``axi_aresetn`` the AXI ready outputs are low; during a core reset
``dec_ready`` is low and the core window refuses accesses as above.

JTAG and memory BIST
--------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register (capture value
0b0101).

=========== ====== ======= =====================================================
instruction code   DR bits description
=========== ====== ======= =====================================================
IDCODE      0b0001 32      0x0B5A_C001; the value after Test-Logic-Reset
MBIST_CTRL  0b1000 1       bit 0 ``run``: 1 starts a BIST run, 0 stops one;
                           captures the value last updated
MBIST_STAT  0b1001 16      bit 0 ``busy``, bit 1 ``done``, bit 2 ``fail``, bits
                           15:3 one fail bit per macro (see below); read only
BYPASS      0b1111 1       and every other code
=========== ====== ======= =====================================================

Writing ``run`` = 1 (at Update-DR) starts a run; ``done`` and ``fail`` clear
when it starts. The engine holds the core in reset, waits until every macro's
enable has been low for a cycle, raises the macros' BIST enables and runs the
March C- test (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0, with
all-zero and all-one words) on all 13 macros at once. It then lowers the BIST
enables, waits a cycle with all enables low, releases the core, which restarts
as after ``rst_n``, and sets ``done``, and ``fail`` if any read differed.
``run`` = 0 during a run stops it the same way, without ``done``. A full run
holds the core for 5,125 cycles of ``clk``, and ``done`` is set at most 5,128
cycles after the synchronized ``run`` rises. The status reaches the TAP through
two-flop synchronizers, so read it a few ``tck`` cycles after the change.

Fail bits: 3 delay line, 4 coefficients, 5 FFT buffer, 6 detector state,
7 acquisition, 8 to 15 history banks 0 to 7.

While ``scan_en`` is high every macro's enables and BIST enables are held low.
