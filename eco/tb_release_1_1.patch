Release 1.1 bench: run eco, for review row T5 and the rest of T6, and at its end detect's vectors again with the unused bits of PRE_BPSK and PRE_QPSK inverted, and run search_x, unknown weights and candidates in a search of every PRE_LEN under the four-state simulator, both built only with BENCH_PROBES defined

--- a/tb/brx_tb.sv
+++ b/tb/brx_tb.sv
@@ -2352,6 +2352,515 @@
     dsc_vectors = 1'b1;
   endtask
 
+  // Runs eco and search_x watch the acquisition's read port and registers inside dut, so they are
+  // built only with BENCH_PROBES defined. Without it the bench reaches no internal name and runs on
+  // a netlist as before.
+`ifdef BENCH_PROBES
+
+  // Release 1.1, run eco: the vectors hold acquire's stream twice, the copy from frame 176 with
+  // noise between, and one 56-symbol decision on channel 5 (W = 113). The first copy repeats case
+  // T6 with the same cut. The copy's acquisitions start after axi_aresetn without a core reset and
+  // are compared with the vectors once PRE_* are written again. The decision is timed so that
+  // its lane subtracts on bank 5 while the search turns from a slot on bank 1 to one on bank 5
+  // and the bank 1 slot begins to fetch (case T5).
+  localparam int ECO_COPY = 176;
+
+  // in the copy the search takes channel 21 (bank 5) right after channel 25 (bank 1)
+  localparam int ECO_FETCH_CHANNEL = 25;
+
+  // From the start of QPSK pass 13 four passes of 91 cycles are left before the search turns. The
+  // lane's estimate and divide take 2 W + 31 cycles after the six beats, so its subtract phase on
+  // bank 5 (2 W cycles) starts about 290 cycles after the trigger and covers the turn.
+  localparam int ECO_TRIGGER_PASS = 13;
+
+  // A fetch on a bank without a pass waits at most for one live write, since a bank takes its
+  // live writes 32 cycles apart and the fetch goes ahead of the search and the replay.
+  localparam int FETCH_WAIT_LIMIT = 1;
+
+  // Latency from hist_frame = s + 4 Lp + 21 (Detector and acquisition, "Latency"): 3,921 cycles
+  // for a lone burst and 5,430 for each further one, taken in whole frames as that section gives
+  // the eighth (s + 4 Lp + 103)
+  localparam int LONE_DESCRIPTOR_CYCLES = 3921;
+  localparam int NEXT_DESCRIPTOR_CYCLES = 5430;
+  localparam int LATENCY_FRAME = 21;
+
+  // a bank that a lane holds: its request, or the write-back of its read-modify-write
+  logic [7:0] lane_bank;
+
+  for (genvar b = 0; b < 8; b++) begin : g_lane_bank
+    assign lane_bank[b] = |dut.g_bank[b].u_hist_slice.lane_hit || dut.g_bank[b].u_hist_slice.back_now;
+  end
+
+  bit port_watch = 1'b0;
+  int fetch_wait = 0;
+  bit fetch_met_lane = 1'b0;
+  bit fetch_beside_held = 1'b0;
+  int fetches = 0;
+  int fetches_free = 0;
+  int fetches_beside = 0;
+  int fetch_wait_worst = 0;
+  int beside_wait_worst = 0;
+  int held_run = 0;
+  int held_longest = 0;
+  longint frame_reached [0:FRAME_MAX-1];
+  logic [15:0] hist_frame_seen = NO_FRAME;
+  logic [15:0] event_start [0:31];
+  longint watch_cycle [0:DSC_MAX-1];
+  logic [63:0] watch_word [0:DSC_MAX-1];
+  int watched = 0;
+
+  always @(posedge clk) begin : read_port_monitor
+    logic [2:0] search_bank;
+    if (port_watch && rst_n && core_release_edges > 2) begin
+      search_bank = dut.u_acq.search_chan[2:0];
+
+      // a search read held by a lane on its bank
+      if (dut.u_acq.search_pending === 1'b1 && lane_bank[search_bank] === 1'b1) begin
+        held_run++;
+        if (held_run > held_longest)
+          held_longest = held_run;
+      end else begin
+        held_run = 0;
+      end
+
+      // a fetch waits from its first cycle in READ, when its read is due on the port, to the grant
+      if (dut.u_acq.fetch == 2'd1) begin
+        if (lane_bank[dut.u_acq.fetch_bank] !== 1'b0)
+          fetch_met_lane = 1'b1;
+        if (held_run > 0 && search_bank != dut.u_acq.fetch_bank)
+          fetch_beside_held = 1'b1;
+        if (dut.u_acq.fetch_granted === 1'b1) begin
+          fetches++;
+          if (!fetch_met_lane) begin
+            fetches_free++;
+            if (fetch_wait > fetch_wait_worst)
+              fetch_wait_worst = fetch_wait;
+            if (fetch_wait > FETCH_WAIT_LIMIT)
+              fail($sformatf("fetch on bank %0d, where no lane asked, granted after %0d cycles, limit %0d%s",
+                             dut.u_acq.fetch_bank, fetch_wait, FETCH_WAIT_LIMIT,
+                             fetch_beside_held ? ", with a search read held on another bank" : ""));
+          end
+          if (fetch_beside_held) begin
+            fetches_beside++;
+            if (fetch_wait > beside_wait_worst)
+              beside_wait_worst = fetch_wait;
+          end
+          fetch_wait = 0;
+          fetch_met_lane = 1'b0;
+          fetch_beside_held = 1'b0;
+        end else begin
+          fetch_wait++;
+        end
+      end
+
+      // frames, events and descriptors for the latency
+      if (dut.u_acq.hist_frame !== hist_frame_seen) begin
+        hist_frame_seen = dut.u_acq.hist_frame;
+        frame_reached[hist_frame_seen % FRAME_MAX] = cycle;
+      end
+      if (dut.u_acq.evt_valid === 1'b1)
+        event_start[dut.u_acq.evt_chan] = dut.u_acq.evt_start;
+      if (dsc_valid === 1'b1 && dsc_ready && watched < DSC_MAX) begin
+        watch_cycle[watched] = cycle;
+        watch_word[watched] = dsc_data;
+        watched++;
+      end
+    end
+  end
+
+  // The k-th of the copy's descriptors, in the order sent, leaves within (3,921 + 5,430 k) / 512
+  // frames, rounded up, of hist_frame reaching s + 4 Lp + 21, and the lane on bank 5 adds its
+  // subtract phase of 2 W cycles to those sent after the decision.
+  task automatic check_copy_latency(input longint decision_cycle, input int pass_words);
+    logic [63:0] got;
+    longint reached;
+    longint bound;
+    longint previous;
+    int start;
+    int rank;
+    int margin;
+    previous = -1;
+    rank = 0;
+    margin = 1 << 30;
+    for (int index = 0; index < watched; index++) begin
+      got = watch_word[index];
+      if (got[57] !== 1'b1 || int'(got[20:5]) < ECO_COPY)
+        continue;
+      start = int'(event_start[got[4:0]]);
+      reached = frame_reached[(start + 4 * 16 + LATENCY_FRAME) % FRAME_MAX];
+      bound = reached + 64'(512 * ((LONE_DESCRIPTOR_CYCLES + NEXT_DESCRIPTOR_CYCLES * rank + 511) / 512));
+      if (watch_cycle[index] > decision_cycle)
+        bound += 64'(2 * pass_words);
+      note($sformatf("descriptor %0d, channel %0d start %0d (event s = %0d): %0d cycles after hist_frame reached s + 85, bound %0d, %0d cycles after the one before",
+                     rank, got[4:0], got[20:5], start, watch_cycle[index] - reached, bound - reached,
+                     previous < 0 ? 0 : watch_cycle[index] - previous));
+      if (watch_cycle[index] > bound)
+        fail($sformatf("descriptor %0d, channel %0d start %0d, came %0d cycles after its latency bound",
+                       rank, got[4:0], got[20:5], watch_cycle[index] - bound));
+      if (int'(bound - watch_cycle[index]) < margin)
+        margin = int'(bound - watch_cycle[index]);
+      previous = watch_cycle[index];
+      rank++;
+    end
+    if (rank != 8)
+      fail($sformatf("%0d acquired descriptors of the copy held to the latency, expected 8", rank));
+    else
+      $display("FIGURE eco_latency_margin_cycles %0d", margin);
+  endtask
+
+  // The acquisition reads only the first Lp symbols of PRE_BPSK and PRE_QPSK, so detect's vectors
+  // (PRE_LEN = 7) must come out unchanged after a core reset with every bit above them inverted
+  // from the value that the vectors were made with.
+  task automatic check_unused_preamble_bits();
+    logic [31:0] pre_len;
+    logic [31:0] bpsk;
+    logic [31:0] qpsk;
+    logic [31:0] bpsk_used;
+    logic [31:0] qpsk_used;
+    logic [31:0] bpsk_written;
+    logic [31:0] qpsk_written;
+    longint limit;
+    int vector_drops;
+    int compared;
+    port_watch = 1'b0;
+    scenario = "detect";
+    load_vectors();
+    pre_len = 32'hF;
+    bpsk = '0;
+    qpsk = '0;
+    for (int index = 0; index < n_regs; index++)
+      case (reg_mem[index][43:32])
+        REG_PRE_LEN: pre_len = reg_mem[index][31:0];
+        REG_PRE_BPSK: bpsk = reg_mem[index][31:0];
+        REG_PRE_QPSK: qpsk = reg_mem[index][31:0];
+        default: ;
+      endcase
+    if (pre_len >= 32'd15) begin
+      fail($sformatf("detect's vectors have PRE_LEN = %0d, which leaves no preamble bit unused", pre_len));
+      return;
+    end
+    bpsk_used = 32'((64'd1 << (pre_len + 1)) - 1);
+    qpsk_used = 32'((64'd1 << (2 * pre_len + 2)) - 1);
+    bpsk_written = (bpsk & bpsk_used) | (~bpsk & ~bpsk_used & 32'h0000_FFFF);
+    qpsk_written = (qpsk & qpsk_used) | (~qpsk & ~qpsk_used);
+    vector_drops = 0;
+    for (int index = 0; index < n_dsc; index++)
+      vector_drops += int'(dsc_mem[index][57] === 1'b0);
+    watchdog_cycles = cycle + 64'(32 * n_samples + 512 * (tail_frames + 40) + 20000);
+
+    // registers written while the core runs, so that the core reset keeps them
+    restore_registers();
+    write_register(REG_PRE_BPSK, bpsk_written);
+    write_register(REG_PRE_QPSK, qpsk_written);
+    expect_register(REG_PRE_BPSK, bpsk_written);
+    expect_register(REG_PRE_QPSK, qpsk_written);
+    write_register(REG_STATUS, 32'h1);
+    snapshot_registers();
+    core_reset(RESTART_NONE);
+    reload_coefficients();
+    next_cycle();
+
+    for (int index = 0; index < n_dsc; index++)
+      dsc_used[index] = 1'b0;
+    dsc_received = 0;
+    dsc_matched = 0;
+    dsc_dropped = 0;
+    dsc_vectors = 1'b1;
+    compared = live_compared;
+    fork
+      stream(n_samples);
+    join_none
+    #0;
+    limit = cycle + 64'(32 * n_samples + 512 * (tail_frames + 40));
+    while (dsc_matched < n_dsc && cycle < limit)
+      next_cycle();
+    wait_live_frames(n_live_frames);
+
+    for (int index = 0; index < n_dsc; index++)
+      if (!dsc_used[index]) begin
+        fail($sformatf("PRE_BPSK %h PRE_QPSK %h: descriptor %h (channel %0d start %0d) never sent", bpsk_written,
+                       qpsk_written, dsc_mem[index], dsc_mem[index][4:0], dsc_mem[index][20:5]));
+        break;
+      end
+    if (dsc_received != n_dsc)
+      fail($sformatf("PRE_BPSK %h PRE_QPSK %h: %0d descriptors, dsc.hex holds %0d", bpsk_written, qpsk_written,
+                     dsc_received, n_dsc));
+    if (live_compared - compared != 32 * n_live_frames)
+      fail($sformatf("PRE_BPSK %h PRE_QPSK %h: %0d of %0d live samples compared", bpsk_written, qpsk_written,
+                     live_compared - compared, 32 * n_live_frames));
+    if (dsc_dropped != vector_drops)
+      fail($sformatf("PRE_BPSK %h PRE_QPSK %h: %0d descriptors had acquired = 0, dsc.hex holds %0d", bpsk_written,
+                     qpsk_written, dsc_dropped, vector_drops));
+    expected_acq_drop = vector_drops;
+    check_counters($sformatf("with PRE_BPSK %h PRE_QPSK %h", bpsk_written, qpsk_written));
+    note($sformatf("PRE_LEN = %0d, PRE_BPSK %h, PRE_QPSK %h (vectors made with %h, %h): %0d of %0d descriptors compared, %0d dropped",
+                   pre_len, bpsk_written, qpsk_written, bpsk, qpsk, dsc_matched, n_dsc, dsc_dropped));
+    $display("FIGURE eco_unused_bits_descriptors %0d", dsc_matched);
+  endtask
+
+  task automatic run_eco();
+    longint taken [0:7];
+    longint stream_start;
+    longint predicted;
+    longint pulse;
+    longint limit;
+    longint decision_cycle;
+    logic [31:0] frame;
+    logic [63:0] got;
+    int slot_of [0:31];
+    int seen_channel [0:31];
+    int first_copy;
+    int rank;
+    int vector_drops;
+    int pass_words;
+    load_vectors();
+    parse_decisions();
+    live_compare = 1'b1;
+    watchdog_cycles = 64'(32 * n_samples + 512 * tail_frames + 200000);
+    if (expected_good != 1 || !dec_mem[0][32]) begin
+      fail($sformatf("eco: dec.hex holds %0d packets, the case needs one decision", expected_good));
+      finish_run();
+    end
+    pass_words = 2 * int'(dec_mem[0][26:21]) + int'(dec_mem[0][5]);
+
+    // slots of the first copy, in channel order as all its events share a block end
+    first_copy = 0;
+    vector_drops = 0;
+    for (int chan = 0; chan < 32; chan++) begin
+      slot_of[chan] = -1;
+      seen_channel[chan] = 0;
+    end
+    for (int index = 0; index < n_dsc; index++) begin
+      vector_drops += int'(dsc_mem[index][57] === 1'b0);
+      if (int'(dsc_mem[index][20:5]) >= ECO_COPY)
+        continue;
+      rank = 0;
+      for (int other = 0; other < n_dsc; other++)
+        rank += int'(int'(dsc_mem[other][20:5]) < ECO_COPY && dsc_mem[other][4:0] < dsc_mem[index][4:0]);
+      slot_of[dsc_mem[index][4:0]] = rank;
+      first_copy++;
+      if (dsc_mem[index][20:5] !== dsc_mem[0][20:5] || dsc_mem[index][57] !== 1'b1)
+        fail("eco: the first copy's bursts are not all acquired from one start");
+    end
+    if (first_copy != 8)
+      fail($sformatf("eco: %0d descriptors before frame %0d, the cut needs 8", first_copy, ECO_COPY));
+
+    power_up();
+    configure();
+    port_watch = 1'b1;
+
+    // the replay of the decision, with its data
+    for (int index = 0; index < n_rpl; index++) begin
+      rpl_expect[index] = rpl_mem[index][66:0];
+      rpl_expect_data[index] = 1'b1;
+    end
+    rpl_expected = n_rpl;
+
+    // first copy: case T6's cut, with PRE_LEN = 7 until axi_aresetn
+    write_register(REG_PRE_LEN, 32'h7);
+    expect_register(REG_PRE_LEN, 32'h7);
+    stream_start = cycle;
+    fork
+      stream(n_samples);
+    join_none
+    #0;
+    limit = stream_start + 64'(512 * (int'(dsc_mem[0][20:5]) + 4 * 16 + 103 + 8));
+    for (int index = 0; index < CUT_SLOT; index++) begin
+      while (dsc_received <= index && cycle < limit)
+        next_cycle();
+      taken[index] = cycle;
+    end
+    predicted = taken[CUT_SLOT - 1] + (taken[CUT_SLOT - 1] - taken[CUT_SLOT - 2]);
+    pulse = predicted - LAST_WORD_TO_DESCRIPTOR - (CUT_WORDS - CUT_WORD) * WORD_CYCLES;
+    if (dsc_received != CUT_SLOT || pulse <= cycle)
+      fail($sformatf("%0d descriptors before the cut, cut cycle %0d already passed at %0d",
+                     dsc_received, pulse, cycle));
+    while (cycle < pulse)
+      next_cycle();
+    axi_aresetn = 1'b0;
+    repeat (3)
+      @(posedge axi_aclk);
+    #1;
+    axi_aresetn = 1'b1;
+    repeat (2)
+      @(posedge axi_aclk);
+    #1;
+    expect_register(REG_PRE_BPSK, 32'h0);
+    expect_register(REG_PRE_QPSK, 32'h0);
+    expect_register(REG_PRE_LEN, 32'hF);
+
+    for (int index = CUT_SLOT; index < 8; index++) begin
+      while (dsc_received <= index && cycle < limit)
+        next_cycle();
+      taken[index] = cycle;
+    end
+    if (dsc_received != 8)
+      fail($sformatf("%0d of the first copy's 8 descriptors by cycle %0d after axi_aresetn at cycle %0d",
+                     dsc_received, limit - stream_start, pulse - stream_start));
+    for (int index = 0; index < dsc_received && index < 8; index++) begin
+      got = dsc_seen[index];
+      if (slot_of[got[4:0]] < 0)
+        fail($sformatf("descriptor %h for channel %0d, which carries no burst", got, got[4:0]));
+      else if (seen_channel[got[4:0]] > 0)
+        fail($sformatf("second descriptor %h for channel %0d", got, got[4:0]));
+      else if (got[60:58] !== 3'(slot_of[got[4:0]]))
+        fail($sformatf("descriptor %h for channel %0d from slot %0d, expected slot %0d",
+                       got, got[4:0], got[60:58], slot_of[got[4:0]]));
+      seen_channel[got[4:0]]++;
+    end
+
+    // PRE_* written again with every slot free, before the copy's bursts
+    restore_registers();
+    expect_register(REG_PRE_BPSK, 32'h6836);
+    expect_register(REG_PRE_QPSK, 32'hA54D_FED3);
+    expect_register(REG_PRE_LEN, 32'hF);
+    if (live_frame >= ECO_COPY)
+      fail($sformatf("PRE_* written again at frame %0d, after the copy started at frame %0d", live_frame, ECO_COPY));
+    note($sformatf("axi_aresetn at cycle %0d under PRE_LEN = 7, first copy done at cycle %0d, PRE_* written again by frame %0d",
+                   pulse - stream_start, taken[7] - stream_start, live_frame));
+    for (int index = 0; index < n_dsc; index++)
+      if (int'(dsc_mem[index][20:5]) < ECO_COPY) begin
+        dsc_used[index] = 1'b1;
+        dsc_matched++;
+      end
+    dsc_vectors = 1'b1;
+
+    // case T5: the decision once the search of the bank 1 slot reaches QPSK pass 13
+    wait_for_frame(dec_mem[0][63:48]);
+    while (!(dut.u_acq.search_chan == 5'(ECO_FETCH_CHANNEL) && dut.u_acq.search_preamble
+             && dut.u_acq.search_pass == 5'(ECO_TRIGGER_PASS))
+           && live_frame < int'(dec_mem[0][20:5]) + 248)
+      next_cycle();
+    if (live_frame >= int'(dec_mem[0][20:5]) + 248)
+      fail($sformatf("the search of channel %0d never reached QPSK pass %0d before frame s + 248",
+                     ECO_FETCH_CHANNEL, ECO_TRIGGER_PASS));
+    decision_cycle = cycle;
+    read_register(REG_FRAME, frame);
+    note($sformatf("decision for channel %0d sent at frame %0d (f - s = %0d) with the search of channel %0d at QPSK pass %0d",
+                   dec_mem[0][4:0], frame[15:0], frame[15:0] - dec_mem[0][20:5], ECO_FETCH_CHANNEL, ECO_TRIGGER_PASS));
+    send_vector_decisions();
+
+    // the rest of the copy
+    limit = cycle + 64'(512 * (tail_frames + 40));
+    while (!(rpl_index >= rpl_expected && !rpl_in_packet && dsc_matched >= n_dsc) && cycle < limit)
+      next_cycle();
+    wait_live_frames(n_live_frames);
+
+    // completeness and counters
+    if (rpl_index < rpl_expected)
+      fail($sformatf("%0d of %0d replay beats received", rpl_index, rpl_expected));
+    for (int index = 0; index < n_dsc; index++)
+      if (!dsc_used[index]) begin
+        fail($sformatf("descriptor %h (channel %0d start %0d) never sent",
+                       dsc_mem[index], dsc_mem[index][4:0], dsc_mem[index][20:5]));
+        break;
+      end
+    if (live_compared != 32 * n_live_frames)
+      fail($sformatf("%0d of %0d live samples compared", live_compared, 32 * n_live_frames));
+    if (dsc_dropped != vector_drops)
+      fail($sformatf("%0d descriptors had acquired = 0, dsc.hex holds %0d", dsc_dropped, vector_drops));
+    expected_acq_drop = vector_drops;
+    check_counters("at the end of the run");
+    check_truth(1'b0);
+
+    // case T5
+    note($sformatf("fetches %0d, %0d on banks no lane asked for (longest wait %0d cycles), %0d while a search read was held by a lane on another bank (longest wait %0d), longest hold of a search read %0d cycles",
+                   fetches, fetches_free, fetch_wait_worst, fetches_beside, beside_wait_worst, held_longest));
+    if (fetches_beside == 0)
+      fail("no fetch while a search read was held by a lane on another bank: case T5 did not arise");
+    $display("FIGURE eco_fetch_wait_cycles %0d", fetch_wait_worst);
+    $display("FIGURE eco_search_hold_cycles %0d", held_longest);
+    check_copy_latency(decision_cycle, pass_words);
+    note($sformatf("live samples compared %0d, descriptors %0d (dropped %0d), replay beats %0d (passes %0d, aborts %0d)",
+                   live_compared, dsc_received, dsc_dropped, rpl_beats, rpl_passes, rpl_aborts));
+
+    check_unused_preamble_bits();
+  endtask
+
+  // Release 1.1, run search_x, for the four-state simulator: one whole search, and the correlation
+  // after it, for every PRE_LEN from 0 to 15, on acquire's stream with a core reset between them.
+  // Registers with a reset must be known in every cycle out of reset. The candidate registers have
+  // no reset and sit behind clock gates, so they are x until their first load, and a load in a
+  // compare step that issues no candidate (step 0 of the first pass takes the odd lag before, x
+  // after a reset) may hold x. They are held where they are used: candidate_re, candidate_im and
+  // candidate_offset in the cycle after a candidate is issued, candidate_size and size_offset in
+  // the cycle after that, and the sums and the odd lag before in the cycle of the issue, except with
+  // a one-symbol preamble, which takes no products and issues zero candidates.
+  bit x_watch = 1'b0;
+  int x_candidates = 0;
+  int x_searches = 0;
+
+  always @(posedge clk) begin : search_x_monitor
+    if (x_watch && rst_n && core_release_edges > 2) begin
+      if ($isunknown({dut.u_acq.job_weight, dut.u_acq.t0_weight, dut.u_acq.t1_weight, dut.u_acq.t2_weight}))
+        fail($sformatf("weight register unknown with PRE_LEN = %0d: job %b t0 %b t1 %b t2 %b",
+                       dut.u_acq.pre_len, dut.u_acq.job_weight, dut.u_acq.t0_weight, dut.u_acq.t1_weight,
+                       dut.u_acq.t2_weight));
+      if (dut.u_acq.search == 3'd2 && $isunknown({dut.u_acq.weight_imaginary, dut.u_acq.weight_negative}))
+        fail($sformatf("weight select unknown in a search pass with PRE_LEN = %0d, arrived word %0d",
+                       dut.u_acq.pre_len, dut.u_acq.arrived_word));
+      if ($isunknown({dut.u_acq.candidate_valid, dut.u_acq.size_valid, dut.u_acq.best_empty,
+                      dut.u_acq.search_best, dut.u_acq.best_offset}))
+        fail($sformatf("best candidate unknown with PRE_LEN = %0d: best %h offset %h", dut.u_acq.pre_len,
+                       dut.u_acq.search_best, dut.u_acq.best_offset));
+      if (dut.u_acq.candidate_issue && dut.u_acq.pre_len != '0
+          && $isunknown({dut.u_acq.first_re, dut.u_acq.first_im, dut.u_acq.sum[0], dut.u_acq.sum[1]}))
+        fail($sformatf("candidate issued from unknown sums with PRE_LEN = %0d, pass %0d step %0d",
+                       dut.u_acq.pre_len, dut.u_acq.search_pass, dut.u_acq.compare_step));
+      if (dut.u_acq.candidate_valid === 1'b1) begin
+        x_candidates++;
+        if ($isunknown({dut.u_acq.candidate_re, dut.u_acq.candidate_im, dut.u_acq.candidate_offset}))
+          fail($sformatf("candidate unknown with PRE_LEN = %0d: re %h im %h offset %h", dut.u_acq.pre_len,
+                         dut.u_acq.candidate_re, dut.u_acq.candidate_im, dut.u_acq.candidate_offset));
+      end
+      if (dut.u_acq.size_valid === 1'b1 && $isunknown({dut.u_acq.candidate_size, dut.u_acq.size_offset}))
+        fail($sformatf("candidate size unknown with PRE_LEN = %0d: %h offset %h", dut.u_acq.pre_len,
+                       dut.u_acq.candidate_size, dut.u_acq.size_offset));
+      if (dut.u_acq.search_write === 1'b1)
+        x_searches++;
+    end
+  end
+
+  task automatic run_search_x();
+    longint limit;
+    int candidates;
+    load_vectors();
+    watchdog_cycles = 64'(16 * 512 * 140);
+    stream_limit = n_samples;
+    power_up();
+    configure();
+    x_watch = 1'b1;
+    for (int length = 0; length < 16; length++) begin
+      write_register(REG_PRE_LEN, 32'(length));
+      expect_register(REG_PRE_LEN, 32'(length));
+      snapshot_registers();
+      x_searches = 0;
+      candidates = x_candidates;
+      dsc_received = 0;
+      fork
+        stream(n_samples);
+      join_none
+      #0;
+
+      // 33 candidates a preamble: one in pass 0 and two in each later pass
+      limit = cycle + 64'(512 * 140);
+      while (dsc_received == 0 && cycle < limit)
+        next_cycle();
+      if (dsc_received == 0 || x_searches == 0)
+        fail($sformatf("PRE_LEN = %0d: %0d searches ended and %0d descriptors by frame 140", length, x_searches,
+                       dsc_received));
+      if (x_candidates - candidates < 66)
+        fail($sformatf("PRE_LEN = %0d: %0d candidates checked, a search has 66", length, x_candidates - candidates));
+      note($sformatf("PRE_LEN = %0d: %0d searches ended, %0d candidates checked, first descriptor at cycle %0d",
+                     length, x_searches, x_candidates - candidates, cycle));
+      core_reset(RESTART_NONE);
+      reload_coefficients();
+      next_cycle();
+    end
+  endtask
+
+`endif
+
   // runs
   task automatic run_vectors();
     bit backpressure;
@@ -4398,6 +4907,19 @@
         scenario = "cancel";
         run_late_frames();
       end
+`ifdef BENCH_PROBES
+      "eco": begin
+        scenario = "eco";
+        run_eco();
+      end
+      "search_x": begin
+        scenario = "acquire";
+        run_search_x();
+      end
+`else
+      "eco", "search_x":
+        fail($sformatf("run %s looks inside the acquisition and needs the bench built with BENCH_PROBES defined", test_name));
+`endif
       default:
         fail($sformatf("unknown run %s", test_name));
     endcase
