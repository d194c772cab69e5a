Design review
=============

The plan was reviewed before design work by reviews that had only the
requirements and the plan, each working concrete cases through it. Rows R1
to R16 come from that review, rows S1 to S4 from a second one, and rows T1 to
T7 from a review of the acquisition timing search and the shaped canceller
reference. The fix column says how the specification answers the case; the
last column names the bench run, assertion or flow check that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - A 64-symbol burst fills the whole 256-frame history, so its first
       sample is overwritten before a pass can finish, and a pass queued
       behind others subtracts from new live data.
     - serious
     - Cancellable bursts are at most 56 symbols. A pass carries its span's
       first frame, is issued only while it and its replay can finish before
       that frame is overwritten, and is otherwise dropped and counted. No
       write-back leaves the span.
     - ``cancel`` (decision at the deadline and one past it, a second burst
       on the same channel); span assertion in ``hist_slice``
   * - R2
     - Replay reads had lowest priority and no reservation, so a pass on a
       neighbouring channel could rewrite a bank mid-replay, and a stalled
       replay could deadlock the decision port.
     - serious
     - Channels stay reserved until the replay has read them; the replay has
       the pass's deadline and ends early with ``rpl_last`` and an abort flag.
     - ``backpressure`` (adjacent channels back to back, ``rpl_ready`` low
       2,000 cycles, a demodulator that stops taking replays); watchdog
   * - R3
     - Memory BIST started at a random point meets a functional access at the
       BIST enable edge, and corrupts live and detector data.
     - serious
     - BIST entry holds the core in reset, waits until every macro enable has
       been low a cycle, then raises the BIST enables; exit is symmetric and
       restarts the core; ``coef_lost`` tells software to reload.
     - wrapper assertion on the enables around each BIST enable change;
       ``mbist`` in mid-traffic; ``resets`` with ``rst_n`` and ``trst_n``
       during a run
   * - R4
     - A reset in mid-packet leaves the far end out of step, ``rpl_valid``
       falls without a handshake, and an AXI reset can corrupt a coefficient
       write.
     - serious
     - Every packet marks its first beat; core-window accesses are refused
       while the core is in reset; a coefficient write is whole or not at all;
       a receiver ignores a domain in reset.
     - ``resets`` (``rst_n`` at beat 2 of a decision, mid-replay, during a
       coefficient write; ``axi_aresetn`` at both phases; first-cycle access
       after each release)
   * - R5
     - Scan shift through the reset synchronizers resets the chains, and
       BIST flops shift random values onto the macros' BIST pins.
     - serious
     - In ``test_mode`` each reset comes from its port through a mux in
       ``reset_sync``; ``scan_en`` holds every macro enable and BIST enable
       low in the wrapper.
     - scan flush through all eight chains on the final netlist; wrapper
       assertion on the BIST pins during shift
   * - R6
     - The front-end macros were double-booked: input writes landed among
       the filter reads, and in ascending branch order the last branches read
       overwritten taps.
     - serious
     - Cycle-by-cycle slot tables, branches in descending order with oldest
       taps first, input writes at phases that the filter leaves free.
     - ``live`` (random and impulse inputs against the model); wrapper
       assertion of one request per cycle
   * - R7
     - A neighbour channel sees the burst at half its sample rate, so an
       unshifted reference correlates to almost nothing, and dividing by the
       sample count biases the gain.
     - serious
     - Each lane regenerates the burst as its own channel sees it, from a
       table of the channel's response (the neighbours' tables carry the
       alternating sign); the gain is the correlation over the reference's
       energy.
     - ``cancel`` with lone bursts at 0 and +-40 kHz against the model
   * - R8
     - The latency spread taken over all channel positions is at least 31 by
       construction.
     - serious
     - The spread is taken per channel position over frames and must be 0.
     - ``workload`` prints ``live_latency_spread_cycles``
   * - R9
     - The unit table summed to 36,800 cells, which by the sizing rule points
       to two lanes while buses and power were derived for three.
     - serious
     - ``LANES`` is set from the first synthesis count, and the channels are
       derived for the value chosen.
     - first synthesis count, unit by unit (runs/)
   * - R10
     - The read-subtract-clamp-write path leaves about 1.9 ns of cell delay
       at the slow corner, and hold padding on the shared data net would land
       on it.
     - serious
     - ``hist_slice`` is a fixed structure at the bank's pins; hold padding
       only on the early legs.
     - A_DOUT to A_DIN slack of all eight banks reported on its own at
       placement and sign-off; hold at slow and fast
   * - R11
     - Power over the whole workload, mostly history filling, is well below
       the storm's.
     - serious
     - The storm is bracketed by ``storm_start_ns`` and ``storm_end_ns``,
       which the power window uses.
     - sign-off power over the window against the whole run
   * - R12
     - The north macro row did not fit the edge, and the bands were unequally
       loaded.
     - serious
     - Front end and its macros in the south band, acquisition at the north
       band's east end, AXI, TAP and BIST north.
     - CI floorplan script (macros legal, pin edges, street on H/2, band
       density)
   * - R13
     - One accumulator per word use of the 256x48 left no cycles for the peak
       search.
     - serious
     - Two samples per read-modify-write, 256 cycles a frame, and the first
       word writes rather than adds, so no clearing pass is needed.
     - ``acquire`` with eight slots ending in one frame
   * - R14
     - The detector needs four state-memory cycles per channel but the live
       stream gave one.
     - minor
     - Live samples four cycles apart; block sums kept in the state words.
     - ``detect`` against the model
   * - R15
     - The ``clk`` tree arrives well after the ``axi_aclk`` tree, so every
       crossing bit needs hold delay.
     - minor
     - The ``axi_aclk`` tree is balanced to ``clk`` at the crossing
       registers.
     - inter-clock hold at the fast corner
   * - R16
     - The 256x48's slow read delay lies outside the stated range.
     - minor
     - Stated as 5.0 to 5.6 ns.
     - slow-corner timing of the acquisition read register
   * - S1
     - A weaker pass whose channels are free runs before a stronger pending
       pass that shares a channel, and so estimates its gain with the
       stronger burst still in the history.
     - serious
     - A pass is issued only when no stronger pending pass shares any of its
       channels.
     - ``backpressure``: reservation held by a stalled replay, then a strong
       and a weak overlapping decision; replay order checked
   * - S2
     - An asynchronous ``rst_n`` can cut a coefficient-memory access inside
       its hold window and damage stored words without notice.
     - serious
     - Coefficients are declared lost after every core reset and
       ``coef_lost`` is set each time, in the AXI domain.
     - ``resets``: ``coef_lost`` after each ``rst_n``, reload, live output
       against the model
   * - S3
     - The acquisition has no timing search, so a burst that starts inside a
       detector block is wiped with the wrong preamble symbols.
     - serious
     - A differential preamble search over b - s = -9 .. 23 finds the
       start to one frame before the frequency accumulation (specification,
       "Acquisition").
     - ``timing``: bursts at the four frame phases and whole-symbol offsets,
       BPSK and QPSK, at the weakest level and the edges of the frequency
       range, two in one bank's channels, against the truth; ``acquire``
       keeps the aligned bursts
   * - S4
     - Core-window accesses are accepted while the BIST holds the core in
       reset, and an access under way at a core reset has no defined end.
     - serious
     - The window is gated by the actual core reset, port or BIST, and an
       access cut by a core reset completes with SLVERR.
     - ``mbist``: coefficient access at BIST entry; ``axi``: refusal during
       a core reset
   * - T1
     - A burst just above the threshold (R = 3) with b = 101 and no noise
       fires at the first block end with n >= b + 15, n = 119, so s = 104 =
       b + 3. Such a burst gives s = b to b + 3, not b - 3 to b as stated.
       The edge levels also disagree with the stated powers: a window that
       ends at b - 5, at -36 dB, needs about 53 dB, not 48 dB.
     - serious
     - The case is wrong on the sign: the detector's floor rises while the
       window fills, and noiseless bursts just above the threshold give
       b - s = 0 .. 3 by frame phase, as stated. The edge levels were wrong
       and are corrected (42 and 52 dB). The searched range -9 .. 23 and
       the survey stand.
     - the reference model's threshold check in the vector generator, at
       each of the four frame phases of b
   * - T2
     - With two lanes, pass A (L = 56, odd s) is issued in the last cycle of
       frame s + 250, and pass B on c + 8 (the same three banks, also
       W = 113) starts its lanes 28 cycles after A's replay starts. The
       replay reads c - 1 beside B's estimate, waits out B's subtract on c,
       and on c + 1 misses its last word by one cycle when B's second job
       starts to subtract. A bank-level count gives about 1,000 cycles for
       the replay, not 930, which leaves about 45 of the 2,049 cycles
       rather than 138.
     - serious
     - The deadline still holds. The Deadlines section should state a
       replay of about 1,000 cycles with two lanes (B's pass plus its last
       reads) and the margin that is left after the acquisition's reads.
     - Canceller scheduling, history banks and replay, section
       "Deadlines": a bank-level count over every start of B, with and
       without an earlier replay ahead of A's, and a simulation of the RTL
       outside the bench with both lane counts (replay at most 1,001
       cycles, 52 cycles left before the acquisition's reads). ``cancel``
       M4 starts B just after A. ``cancel`` also issues A (channel 14,
       W = 113) in the last cycle of frame s + 250 and starts B's lanes on
       channel 22 27 cycles into A's replay, the latest offset at which B
       catches c + 1's last word at that live phase: the replay takes
       1,000 cycles and ends 71 cycles before f - s = 255, with no abort.
       Only one live phase is tried, without acquisition reads, and the
       replayed samples are compared outside the span only.
   * - T3
     - The interface gives the pass length of a 56-symbol span as at most
       500 and 990 cycles in "Replay" and as 491 and 981 cycles in
       "Canceller timing". The scheduler's Deadlines section calls 1,150
       cycles the interface's bound. A test of end - begin has no single
       figure.
     - minor
     - State n (4W + 38) + 1 once, in "Canceller timing", and refer to it
       from "Replay" and "Deadlines".
     - text fix: the bound is stated once, in the BRX interface, section
       "Canceller timing". The interface's "Replay", the specification's
       "Pass timing" and the scheduler's "Deadlines" refer to it. No test
       added.
   * - T4
     - The lane's divider, as described (shift left, then subtract E from
       bits 49:18 and set bit 0), gives 2^19 - 1 in bits 18:0 for
       corr = 16 E instead of g = 2^18, because every quotient bit lands one
       place too high. Its shifted remainder would also need 51 bits.
     - minor
     - Compare and subtract first, then shift with the quotient bit in at
       the bottom. In that order the 50-bit register gives
       trunc(corr 2^14 / E) exactly for every corr below 32 E.
     - text fix: Canceller lane, section "Divider", now gives the RTL's
       order (compare and subtract, then shift), which matches the model.
       No test added.
   * - T5
     - A search read and the fetch share one held request. Slot 2's search
       presents a read on bank 1 just as a lane on channel 9 starts to
       subtract (W = 113). The read waits about 226 cycles, and slot 1's
       fetch on bank 0, where no pass runs, waits behind it, so slot 1's
       correlator stalls about 150 cycles. The latency section names only
       passes on the channel's own bank.
     - minor
     - The fetch has priority over a waiting search read and has its own
       request, so a search read held by a pass never holds up another
       slot's fetch; the acquisition document says so.
     - release 1.1 bench, run ``eco``: a 56-symbol pass on channel 5
       (bank 5) holds channel 21's search read for 153 cycles while other
       slots fetch; 416 fetches on banks that no lane asks for wait at most
       1 cycle (the bound: one live write), and all 17 descriptors, the
       replay, the live output and the counters match the model. The run
       reads the fetch's wait inside the acquisition, so it is built with
       ``BENCH_PROBES`` and runs outside the sign-off bench.
   * - T6
     - Software sets ``PRE_LEN`` = 7, and ``axi_aresetn`` pulses while a
       slot's correlator is at word 10 of 16. ``PRE_LEN`` returns to 15
       under a running acquisition, which the interface forbids to
       software. The interface does not say what that descriptor holds or
       whether the slot completes, although the search and the correlator
       read ``PRE_*`` word by word.
     - minor
     - Latching the preamble registers in each slot costs about 500
       flip-flops. The interface states instead that an AXI reset during an
       acquisition leaves that descriptor's fields other than channel and
       slot unspecified while the slot completes; a hang of the search in
       this case was found and fixed.
     - ``acquire``: with ``PRE_LEN`` = 7, ``axi_aresetn`` pulses while slot
       6's correlator is about word 10 of 16; the registers read their reset
       values, every slot completes with its channel and slot, the live
       output is unchanged, and after a core reset the vectors are met
       bit-exactly. Release 1.1 bench, run ``eco``: after the same AXI
       reset, and with no core reset, software writes the preamble registers
       again, and the acquisitions that start after that match the model
       bit-exactly.
   * - T7
     - The tables hold a symbol's response at one input-sample phase, with
       the hold starting 120 samples before sample 16s, and a decision
       carries whole frames only. The clean 32-symbol QPSK burst at f = 0,
       delayed by 8 input samples (half a channel sample), gives about
       13 dB in channel c instead of 38.7 dB, and about 25 dB at 2 samples
       and 19 dB at 4 (estimates from the channel response of a
       Kaiser-windowed sinc prototype, shifted and fitted). Bursts arrive at
       any of the 16 phases, and the Suppression section does not name
       timing as a limit.
     - serious
     - State the input-sample phase of the figures and the suppression over
       all 16 phases. Tables for several phases would need a fractional
       start in the decision.
     - model report: the test-vector generator prints, with the ``cancel``
       case, the suppression of the clean burst at f = 0 and f = 83 for
       delays of 0 to 15 input samples at the start that the timing search
       finds (BRX specification, section "Suppression": 11.5 dB in c and
       8.8 dB in c - 1 and c + 1 at half a channel sample). No ``cancel``
       burst off the tables' timing; the test vectors are unchanged.

Three-lane derivative
---------------------

The derivative ``brx_l3`` (BRX specification, section "Three-lane
derivative") was reviewed twice, and the layout of run 31 takes both
reviews' findings (the first layouts, runs 27 and 28, ran beside the second
review). Rows D1 to D3 come from a
review of the plan's derivative section against the budgets, which also
recomputed the pass bound, the replay deadline, the grid, the bank path and
hold, scan and BIST and found no fault there. Rows E1 to E7 come from a
review of the specification's new sections that had only the requirements
and the plan; it also worked the pass bound, the outline
arithmetic, the wire count, the bank pin pitch, the east third's area and the
tap positions and found no fault in them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - D1
     - A die area set from the estimate (about 76,300 cells, 1.34 mm2
       placed at growth 1.24, 5.36 mm2 at 53%) can't be trusted to 2%,
       because the third lane is multipliers and adders and release 1.0's
       outline set before its layout came out 4.5% short.
     - serious
     - The outline is drawn from the derivative's own placed count: growth
       1.2147 to global routing, measured on its first layout, and the die
       area joins the limits from that count.
     - Runs 27 and 31: 52.57% with release 1.0's growth, 53.14% at global
       routing with the derivative's (outline script).
   * - D2
     - A third lane adds about 84 nets to each channel's east mouth (about
       800 against release 1.0's 717), 89% of the released 253 um channel's
       tracks against the 79% at which it routed clean.
     - minor
     - Channels sized for 1,005 wires, 288.0 um in whole gcells.
     - Run 31: global route with no overflow; the mouths' net counts
       (``make l3-channel-nets``).
   * - D3
     - 1.6:1 applied to the core gives a die of 1.591:1.
     - minor
     - 1.6:1 is held on the die, and the taps come from that outline.
     - Outline script on run 31: die 1.6002:1.
   * - E1
     - Lane k takes channel c - 1 + k, which lies in any bank, so every
       lane reaches all eight slices alike. The section said that lane 2's
       traffic to channel B was under 20 nets a slice, a count of the placed
       netlist that missed the nets behind repair buffers, and lane 2 in the
       north band must reach channel B through the column gap.
     - serious
     - The section states 50 to 65 nets from each lane to each slice (the
       synthesized netlist). Holding lane 2, or all three lanes, east of the
       field between the channels was tried and cost 0.8 and 3.4 ns at
       global placement, so placement stays timing-driven; the column gap is
       widened to ten gcells for the derivative after one gcell at its south
       end overflowed.
     - Runs 29 to 31: one congested gcell in the gap with eight gcells, none
       with ten; region trials in run 30.
   * - E2
     - The bands' heights were not derived; from release 1.0's figures the
       north and south bands would be about 178 um, and lane 2 in the north
       band would need 1,182 um of it at 70%.
     - minor
     - The section gives the vertical stack of the drawn outline: south band
       200.52 um, north band 203.94 um.
     - Floorplan check after global placement: band density at most 70%
       (30% north, 32% south in run 31).
   * - E3
     - "1.5 wires per um" is 1.5 tracks per 0.42 um, 3.57 wires per um, and
       288.0 um is not a whole number of rows.
     - minor
     - Wording corrected in both levels' sections. The channel is rounded
       to whole 7.2 um gcells on purpose, so that the banks' pin edges lie
       on gcell lines; release 1.0's channel is 252.0 um for that reason,
       not 253.26 um.
     - Floorplan check: channels 288.00 um.
   * - E4
     - The growth was defined to the routed layout but measured after global
       routing, which leaves out detailed routing and the ECO stages; the
       outline window leaves 1.95% of the cell area.
     - minor
     - The section names the stage for both levels: release 1.0 grows 1.237
       to global routing and 1.239 to its final layout, so the derivative's
       final layout is expected near 53.1%.
     - Outline script on the derivative's routed layout: 53.08%, growth
       1.2179 from synthesis to the final layout (runs 37 and 40; 88,736
       standard cells, 1.2803 mm2).
   * - E5
     - Cloning gates whose registers lie in both channels does not stop a
       gated clock from crossing a bank row between a channel and a band.
     - minor
     - The claim is narrowed to the rule: no gated clock runs from one
       channel to the other. A gate whose registers lie in a channel and a
       band is left as it is.
     - Run 31: the cloned gates are listed in the scan stitch log. On the
       routed layout (run 40) the clock report holds the specification's
       clock figures at both corners with the clones in the tree, and the
       scan flush passes every chain that holds their registers.
   * - E6
     - Cloning ran after global placement, and the section claimed the
       equivalence unchanged without saying which proof sees the clones.
     - minor
     - The clones are made once the chains are stitched, and the proof
       takes two steps: the netlist from just before the clones against the
       RTL, then the stitched netlist with the clones against it, register
       by register. With the clones in a single proof the search had not
       ended after 21 minutes.
     - ``make l3-equiv`` in CI; both steps EQUIVALENT on run 31.
   * - E7
     - The section did not say what the 38 cycles of the bound hold, in
       particular the cycles that live writes can cost.
     - minor
     - The section states the lane job of 4W + 29 cycles, at most 8 cycles
       lost to live writes and the stamps.
     - ``cancel`` prints ``pass_cycles`` for its 56-symbol pass at three
       lanes (run 33).

Peak workload
-------------

Row W1 comes from the sign-off figures of release 1.2, where the derivative
drew less power over the storm window than release 1.0 with more cells, and
from the case generator's own summary of the ``workload`` vectors.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - W1
     - The storm window (frames 260 to 279) was placed for two lanes. With
       three lanes the 32 passes, whose decisions came in frames 240 to 248,
       ended in frame 264, so the canceller idled for most of the window and
       the derivative's power, drop and current density were not taken at the
       requirements' peak. The bench only asked for two passes in the window.
     - serious
     - The decisions arrive from frame 262 with spans as long as the
       deadlines and the acquisitions allow, and the window is frames 265 to
       284, so passes run back to back through it with either lane count. The
       generator checks the storm before it writes the vectors, and the
       ``workload`` run measures it.
     - ``workload`` at both lane counts: lanes busy except for the two-cycle
       gaps between passes, eight acquisitions and 32 channels with a burst
       in every frame of the window. On the previous vectors the run fails
       at three lanes with the lanes busy 22.04% of the window (run 44).

Power of the derivative
-----------------------

Rows P1 to P4 come from the analysis of the derivative's power over the
collision storm (run 50) and the attempts of release 1.3 (run 51), against
the budget of 65.4 mW.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - P1
     - 2,859 registers stay on the free clock and draw 13.5 mW of internal
       power, most of it at their clock pins; 1,920 of them do not change
       over the window, and 1,815 of their bits load only with an enable.
     - serious
     - Clock gates at those loads, for the derivative only (``GATE_FREE``),
       save 4.3 mW; they are not released, since no layout with them met
       setup (P4). They are on the branch ``power-gates-more``.
     - run 50; runs 51 R, RA, F: proved equal to release 1.2.1's RTL, bench
       passes, 68.42 and 65.50 mW
   * - P2
     - The clock tree aims at a slew of 84 ps, under the 150 ps limit, and is
       built of ``buf_8`` and ``buf_16`` at most levels: 11.2 mW.
     - moderate
     - The derivative's tree aims at 120 ps with no ``buf_16`` below the
       root: 9.5 mW, timing met.
     - run 51 A; recorded sign-off of release 1.3
   * - P3
     - Synthesis's clock gating takes 79 to 200 of the 1,815 enable bits,
       and with a weight on power its netlist stopped global routing on two
       congested regions.
     - minor
     - Not used; gates are written in the RTL.
     - run 51 B
   * - P4
     - The banks' read data (6.76 ns of macro read in an 8.33 ns period)
       closes by under 0.1 ns, and any new placement moves it: the gated
       RTL missed setup by 0.05 to 0.24 ns on it, and one read pin drove
       81 fF against 64.
     - serious
     - Open: the read register and the BIST compare need a place beside
       their macro by construction before a change that moves the
       placement is taken.
     - run 51 R, RA, F
