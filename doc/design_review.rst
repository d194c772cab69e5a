Design review
=============

The plan was reviewed before design work by reviews that had only the
requirements and the plan, each working concrete cases through it. Rows R1
to R16 come from that review, rows S1 to S4 from a second one. The fix column
says how the specification answers the case; the last column names the bench
run, assertion or flow check that shows it.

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
     - Neighbour lanes use the reference times (-1)^m; the gain is the
       correlation over the reference's energy.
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
     - Open: a differential preamble search over the detector's timing
       uncertainty is not built yet.
     - listed as open in the README; the bench's bursts start on block
       boundaries
   * - S4
     - Core-window accesses are accepted while the BIST holds the core in
       reset, and an access under way at a core reset has no defined end.
     - serious
     - The window is gated by the actual core reset, port or BIST, and an
       access cut by a core reset completes with SLVERR.
     - ``mbist``: coefficient access at BIST entry; ``axi``: refusal during
       a core reset
