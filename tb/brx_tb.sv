`timescale 1ns/1ps

// canceller lanes as the design is built, two when the bench is compiled alone
`ifndef BRX_LANES
`define BRX_LANES 2
`endif

module brx_tb;

  // vector file capacities
  localparam int RX_MAX = 65536;
  localparam int FRAME_MAX = RX_MAX / 16;
  localparam int LIVE_MAX = 32 * FRAME_MAX;
  localparam int DSC_MAX = 4096;
  localparam int DEC_MAX = 16384;
  localparam int RPL_MAX = 65536;
  localparam int REG_MAX = 256;
  localparam int SKIP_MAX = 16;

  // canceller lanes, and the channels that one lane takes in turn
  localparam int LANES = `BRX_LANES;
  localparam int LANE_JOBS = LANES == 3 ? 1 : 2;

  localparam int LIVE_LIMIT = 1536;
  localparam int PASS_LIMIT = LANES == 3 ? 600 : 1150;
  localparam int AXI_TIMEOUT = 2000;
  localparam int DEC_WAIT_LIMIT = 300000;
  localparam int MAX_PRINTED = 30;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_DET_THR = 12'h00C;
  localparam logic [11:0] REG_NOISE_INIT = 12'h010;
  localparam logic [11:0] REG_PRE_BPSK = 12'h014;
  localparam logic [11:0] REG_PRE_QPSK = 12'h018;
  localparam logic [11:0] REG_PRE_LEN = 12'h01C;
  localparam logic [11:0] REG_ACQ_DROP = 12'h020;
  localparam logic [11:0] REG_DEC_LATE = 12'h024;
  localparam logic [11:0] REG_DEC_BAD = 12'h028;
  localparam logic [11:0] REG_RPL_ABORT = 12'h02C;
  localparam logic [11:0] REG_FRAME = 12'h030;
  localparam logic [11:0] REG_COEF = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h4252_5801;
  localparam logic [15:0] NO_FRAME = 16'hFFFF;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h0B5A_C001;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aclk = 1'b0;
  logic axi_aresetn = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;
  logic rx_valid = 1'b0;
  logic [11:0] rx_i = 12'h000;
  logic [11:0] rx_q = 12'h000;
  logic live_valid;
  logic [4:0] live_chan;
  logic [15:0] live_i;
  logic [15:0] live_q;
  logic dsc_valid;
  logic dsc_ready;
  logic [63:0] dsc_data;
  logic dec_valid = 1'b0;
  logic dec_ready;
  logic dec_last = 1'b0;
  logic [32:0] dec_data = '0;
  logic rpl_valid;
  logic rpl_ready;
  logic rpl_last;
  logic [65:0] rpl_data;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  brx dut (.*);

  // clk, and axi_aclk rising on every second rising edge of clk
  real period_ns = 8.333;

  initial begin : core_and_axi_clocks
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_aclk = !axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // tck, asynchronous
  initial begin : jtag_clock
    #13.7;
    forever begin
      tck = 1'b1;
      #20.0;
      tck = 1'b0;
      #20.0;
    end
  end

  // run state
  string test_name = "";
  string scenario = "";
  string cases_dir = "tests/cases";
  int unsigned seed = 1;
  int errors = 0;
  longint cycle = 0;
  int rel_cycle = 0;
  longint watchdog_cycles = 2000000;
  bit armed = 1'b0;
  bit axi_armed = 1'b0;
  bit rst_n_before = 1'b0;
  int core_release_edges = 0;
  int axi_release_edges = 0;

  // how the stream restarts after a core reset: not at all, with sample 0 in the first cycle,
  // or with a sample at the edge that ends the reset, which must be ignored, and sample 0 32 cycles later
  localparam int RESTART_NONE = 0;
  localparam int RESTART_FIRST_CYCLE = 1;
  localparam int RESTART_IGNORED = 2;
  int restart_kind = RESTART_NONE;
  realtime axi_edge_time = 0.0;

  // vectors
  logic [31:0] meta [0:8];
  logic [43:0] reg_mem [0:REG_MAX-1];
  logic [15:0] coef_mem [0:255];
  logic [23:0] rx_mem [0:RX_MAX-1];
  logic [31:0] live_mem [0:LIVE_MAX-1];
  logic [63:0] dsc_mem [0:DSC_MAX-1];
  logic [63:0] dec_mem [0:DEC_MAX-1];
  logic [67:0] rpl_mem [0:RPL_MAX-1];
  int n_samples = 0;
  int n_live_frames = 0;
  int n_dsc = 0;
  int n_dec = 0;
  int n_rpl = 0;
  int n_regs = 0;
  int storm_first = 0;
  int storm_last = 0;
  int tail_frames = 0;
  logic [31:0] ctrl_value = 32'h3;

  // the clean burst of cancel and the power of its span in c - 1, c and c + 1, before the pass
  // from live_* and after it from the replay
  logic [31:0] clean_mem [0:3];
  bit clean_defined = 1'b0;
  int clean_channel = 0;
  int clean_start = 0;
  int clean_length = 0;
  longint clean_before [0:2] = '{0, 0, 0};
  longint clean_after [0:2] = '{0, 0, 0};
  int clean_before_samples [0:2] = '{0, 0, 0};
  int clean_after_samples [0:2] = '{0, 0, 0};
  bit clean_replayed [0:2] = '{1'b0, 1'b0, 1'b0};
  int clean_capture = -1;

  function automatic longint sample_power(input logic [31:0] sample);
    longint re;
    longint im;
    re = longint'($signed(sample[15:0]));
    im = longint'($signed(sample[31:16]));
    return re * re + im * im;
  endfunction

  function automatic bit in_clean_span(input int frame);
    return frame >= clean_start && frame < clean_start + 4 * clean_length;
  endfunction

  // bursts as sent, for the descriptors of acquire and timing: channel, first frame b, frequency,
  // mode and the tolerances for that frequency
  localparam int TRUTH_MAX = 64;
  logic [47:0] truth_mem [0:TRUTH_MAX];
  int n_truth = 0;

  // bursts on the air, for the storm: channel, first and last frame, and the noise power of a channel
  localparam int BURST_MAX = 256;
  logic [47:0] burst_mem [0:BURST_MAX];
  int n_bursts = 0;
  longint burst_noise = 0;

  // reporting: $finish lets the current time step run on, so the caller is parked and later reports are muted
  bit finished = 1'b0;

  int printed = 0;

  function automatic void fail(input string text);
    errors++;
    if (finished || printed > MAX_PRINTED)
      return;
    printed++;
    if (printed <= MAX_PRINTED)
      $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, text);
    else
      $display("ERROR further errors are counted but not printed");
  endfunction

  // live_* mismatches come in long runs, so only the first few are printed
  int live_errors = 0;

  function automatic void fail_live(input string text);
    live_errors++;
    if (live_errors <= 8)
      fail(text);
    else
      errors++;
  endfunction

  // replay data mismatches too, so that the checks after them still print
  int replay_errors = 0;

  function automatic void fail_replay(input string text);
    replay_errors++;
    if (replay_errors <= 8)
      fail(text);
    else
      errors++;
  endfunction

  function automatic void note(input string text);
    if (!finished)
      $display("NOTE %s", text);
  endfunction

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
    forever
      #1000.0;
  endtask

  // vector loading
  function automatic int count_lines(input string path);
    int fd;
    int lines;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    lines = 0;
    while ($fgets(text, fd) > 0)
      lines++;
    $fclose(fd);
    return lines;
  endfunction

  function automatic bit vector_file_ok(input string name, input int expected_lines);
    string path;
    int lines;
    path = {cases_dir, "/", scenario, "/", name};
    lines = count_lines(path);
    if (lines < 0) begin
      fail($sformatf("%s is missing", path));
      return 1'b0;
    end
    // an empty vector file may hold one zero line
    if (lines != expected_lines && !(expected_lines == 0 && lines <= 1)) begin
      fail($sformatf("%s has %0d lines, meta.hex gives %0d", path, lines, expected_lines));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic load_vectors();
    string folder;
    bit complete;
    int lines;
    folder = {cases_dir, "/", scenario, "/"};
    if (!vector_file_ok("meta.hex", 9))
      finish_run();
    $readmemh({folder, "meta.hex"}, meta);
    n_samples = int'(meta[0]);
    n_live_frames = int'(meta[1]);
    n_dsc = int'(meta[2]);
    n_dec = int'(meta[3]);
    n_rpl = int'(meta[4]);
    n_regs = int'(meta[5]);
    storm_first = int'(meta[6]);
    storm_last = int'(meta[7]);
    tail_frames = int'(meta[8]);
    note($sformatf("%s: %0d samples, %0d live frames, %0d descriptors, %0d decision beats, %0d replay beats, %0d register writes, tail %0d frames",
                   scenario, n_samples, n_live_frames, n_dsc, n_dec, n_rpl, n_regs, tail_frames));

    if (n_samples > RX_MAX || n_live_frames > FRAME_MAX || n_dsc > DSC_MAX || n_dec > DEC_MAX
        || n_rpl > RPL_MAX || n_regs > REG_MAX) begin
      fail("a vector file is larger than the bench holds");
      finish_run();
    end
    if (16 * n_live_frames > n_samples)
      fail("live.hex expects frames beyond the input samples");

    complete = 1'b1;
    complete &= vector_file_ok("regs.hex", n_regs);
    complete &= vector_file_ok("coef.hex", 256);
    complete &= vector_file_ok("rx.hex", n_samples);
    complete &= vector_file_ok("live.hex", 32 * n_live_frames);
    complete &= vector_file_ok("dsc.hex", n_dsc);
    complete &= vector_file_ok("dec.hex", n_dec);
    complete &= vector_file_ok("rpl.hex", n_rpl);
    if (!complete)
      finish_run();

    if (n_regs > 0)
      $readmemh({folder, "regs.hex"}, reg_mem);
    $readmemh({folder, "coef.hex"}, coef_mem);
    if (n_samples > 0)
      $readmemh({folder, "rx.hex"}, rx_mem);
    if (n_live_frames > 0)
      $readmemh({folder, "live.hex"}, live_mem);
    if (n_dsc > 0)
      $readmemh({folder, "dsc.hex"}, dsc_mem);
    if (n_dec > 0)
      $readmemh({folder, "dec.hex"}, dec_mem);
    if (n_rpl > 0)
      $readmemh({folder, "rpl.hex"}, rpl_mem);

    // clean.hex holds four lines for a clean burst, else a single zero word
    lines = count_lines({folder, "clean.hex"});
    if (lines < 0) begin
      fail($sformatf("%sclean.hex is missing", folder));
      finish_run();
    end
    if (lines != 1 && lines != 4) begin
      fail($sformatf("%sclean.hex has %0d lines, expected 1 or 4", folder, lines));
      finish_run();
    end
    clean_mem = '{0, 0, 0, 0};
    $readmemh({folder, "clean.hex"}, clean_mem, 0, lines - 1);
    clean_defined = lines == 4;
    if (lines == 1 && clean_mem[0] !== '0)
      fail($sformatf("%sclean.hex names a burst but gives no suppression figures", folder));
    if (clean_defined) begin
      clean_channel = int'(clean_mem[0][4:0]);
      clean_start = int'(clean_mem[0][20:5]);
      clean_length = int'(clean_mem[0][26:21]);
      if (clean_length < 1 || clean_length > 56)
        fail($sformatf("clean.hex gives a burst of %0d symbols", clean_length));
    end

    lines = count_lines({folder, "truth.hex"});
    if (lines < 0) begin
      fail($sformatf("%struth.hex is missing", folder));
      finish_run();
    end
    if (lines < 1 || lines > TRUTH_MAX + 1) begin
      fail($sformatf("%struth.hex has %0d lines", folder, lines));
      finish_run();
    end
    $readmemh({folder, "truth.hex"}, truth_mem, 0, lines - 1);
    n_truth = int'(truth_mem[0]);
    if (n_truth != lines - 1) begin
      fail($sformatf("%struth.hex counts %0d bursts in %0d lines", folder, n_truth, lines));
      finish_run();
    end

    if (storm_last > 0)
      load_bursts(folder);
  endtask

  // Every word is set to ones first, so that a line that $readmemh could not parse shows as a
  // word with its unused bits set.
  task automatic load_bursts(input string folder);
    int lines;
    lines = count_lines({folder, "bursts.hex"});
    if (lines < 0) begin
      fail($sformatf("%sbursts.hex is missing", folder));
      finish_run();
    end
    if (lines < 1 || lines > BURST_MAX + 1) begin
      fail($sformatf("%sbursts.hex has %0d lines", folder, lines));
      finish_run();
    end
    for (int index = 0; index <= BURST_MAX; index++)
      burst_mem[index] = '1;
    $readmemh({folder, "bursts.hex"}, burst_mem, 0, lines - 1);
    n_bursts = int'(burst_mem[0][15:0]);
    burst_noise = longint'(burst_mem[0][47:16]);
    if ($isunknown(burst_mem[0]) || n_bursts != lines - 1) begin
      fail($sformatf("%sbursts.hex counts %0d bursts in %0d lines", folder, n_bursts, lines));
      finish_run();
    end
    if (burst_noise == 0) begin
      fail($sformatf("%sbursts.hex gives no noise power", folder));
      finish_run();
    end
    for (int index = 1; index < lines; index++)
      if ($isunknown(burst_mem[index]) || burst_mem[index][47:37] != '0
          || shortint'(burst_mem[index][36:21] - burst_mem[index][20:5]) < 0) begin
        fail($sformatf("%sbursts.hex line %0d reads %h, not a channel with its first and last frame",
                       folder, index, burst_mem[index]));
        finish_run();
      end
  endtask

  // segment state: a segment runs from one core reset to the next
  int segment = 0;
  int rx_count = 0;
  int rx_frames = 0;
  longint t_last [0:FRAME_MAX-1];
  int live_frame = 0;
  int live_next_chan = 0;
  longint live_last_cycle = 0;
  longint live_window_cycle = 0;
  bit live_compare = 1'b0;
  int live_first_frame = 0;
  int live_offset = 0;
  int skip_from [0:SKIP_MAX-1];
  int skip_to [0:SKIP_MAX-1];
  int skip_count = 0;
  int live_compared = 0;
  bit first_cycle_sample = 1'b0;
  bit bist_window = 1'b0;
  bit east_quiet = 1'b0;
  longint bist_started = 0;
  longint bist_cut_cycle = 0;
  longint hold_seen_cycle = -1;

  // live samples by frame modulo 512, and the cycle in which each frame's last live write lands
  logic [31:0] live_seen [0:16383];
  int frame_written [0:FRAME_MAX-1];

  // live latency
  longint latency_min [0:31];
  longint latency_max [0:31];
  longint latency_first [0:31];
  bit latency_seen [0:31];
  bit latency_reported [0:31];
  longint live_latency = 0;

  // storm window
  realtime storm_start = -1.0;
  realtime storm_end = -1.0;

  // The storm's first and last cycle in the count of the pass stamps. The counter reads
  // rel_cycle - 2 in the cycle after an edge, so the cycle in which a sample seen at an edge was
  // driven reads rel_cycle - 3.
  int storm_first_cycle = -1;
  int storm_last_cycle = -1;

  // lanes: from a pass's begin stamp to its end stamp, and the next begin stamp two cycles after
  // that end stamp at the earliest
  localparam int STORM_GAP_LIMIT = 2;
  localparam int STORM_PASS_MAX = 1024;
  int storm_pass_count = 0;
  int storm_pass_begin [0:STORM_PASS_MAX-1];
  int storm_pass_end [0:STORM_PASS_MAX-1];
  int storm_pass_channel [0:STORM_PASS_MAX-1];
  bit storm_jobs_known [0:STORM_PASS_MAX-1];
  int storm_job_end [0:STORM_PASS_MAX-1][0:2];

  // acquisitions: a slot counts as running from the cycle it was last found busy until its next
  // acquired descriptor is taken
  localparam int STORM_SLOTS = 8;
  bit storm_slot_counted [0:STORM_SLOTS-1];
  longint storm_slot_since [0:STORM_SLOTS-1];
  int storm_slot_last = -1;
  longint storm_slot_last_cycle = 0;
  int storm_drops = 0;
  longint storm_frame_cycle = 0;
  int storm_frames_counted = 0;
  int storm_acquisitions = 0;
  int storm_acquisitions_frame = 0;

  // Channels: each one's live power over the storm frames. Noise alone averages 0 dB over
  // 20 frames and exceeds 3 dB with a probability of about 2e-4.
  localparam int STORM_CHANNELS = 32;
  localparam real STORM_POWER_DB = 3.0;
  longint storm_power [0:31];
  int storm_power_samples [0:31];

  // every frame whose last input came LIVE_LIMIT cycles before the cut must have been sent
  function automatic void check_frames_sent(input longint cut_cycle);
    int owed;
    owed = 0;
    for (int n = 0; n < rx_frames; n++)
      if (t_last[n] + 64'(LIVE_LIMIT) < cut_cycle)
        owed = n + 1;
    if (live_frame < owed)
      fail($sformatf("segment %0d: frame %0d (last input at cycle %0d) was never sent on live_*",
                     segment, live_frame, t_last[live_frame]));
  endfunction

  // counter values that the scenario implies since the last core reset
  int expected_acq_drop = 0;
  int expected_dec_late = 0;
  int expected_dec_bad = 0;
  int expected_rpl_abort = 0;

  function automatic void new_segment(input longint cut_cycle);
    check_frames_sent(cut_cycle);
    expected_acq_drop = 0;
    expected_dec_late = 0;
    expected_dec_bad = 0;
    expected_rpl_abort = 0;
    segment++;
    rx_count = 0;
    rx_frames = 0;
    live_frame = 0;
    live_next_chan = 0;
    live_first_frame = 0;
    live_offset = 0;
    skip_count = 0;
    first_cycle_sample = 1'b0;
  endfunction

  function automatic void skip_frames(input int first, input int last);
    if (skip_count < SKIP_MAX) begin
      skip_from[skip_count] = first;
      skip_to[skip_count] = last;
      skip_count++;
    end
  endfunction

  // live.hex frame n is expected in frame n + live_offset of the segment
  function automatic bit frame_compared(input int frame);
    if (!live_compare || frame - live_offset >= n_live_frames || frame < live_first_frame || frame < live_offset)
      return 1'b0;
    for (int index = 0; index < skip_count; index++)
      if (frame >= skip_from[index] && frame <= skip_to[index])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void count_sample();
    if (rx_valid !== 1'b1)
      return;
    if (segment == 0 && rx_count == 16 * storm_first && storm_last > 0)
      storm_start = $realtime;
    if (segment == 0 && rx_count == 16 * storm_last + 15 && storm_last > 0)
      storm_end = $realtime;
    if (segment == 0 && rx_count % 16 == 0 && storm_last > 0)
      storm_frame_begins(rx_count / 16);
    if (rx_count % 16 == 15 && rx_count / 16 < FRAME_MAX) begin
      t_last[rx_count / 16] = cycle;
      rx_frames = rx_count / 16 + 1;
    end
    rx_count++;
  endfunction

  function automatic void check_live();
    longint latency;
    int chan;
    int lane;
    logic [31:0] expected;
    if (live_valid !== 1'b1) begin
      if (live_next_chan != 0 && cycle == live_last_cycle + 4 && !bist_window)
        fail_live($sformatf("channel %0d of frame %0d missing on live_* (4 cycles after channel %0d)",
                       live_next_chan, live_frame, live_next_chan - 1));
      return;
    end

    if (east_quiet)
      fail("live_valid during a memory BIST run");
    if ($isunknown(live_chan)) begin
      fail("live_chan unknown while live_valid");
      return;
    end
    chan = int'(live_chan);
    if (chan != live_next_chan)
      fail_live($sformatf("live channel %0d where channel %0d of frame %0d was due", chan, live_next_chan, live_frame));
    if (chan != 0 && cycle != live_last_cycle + 4)
      fail_live($sformatf("live channel %0d came %0d cycles after the previous one, not 4", chan, cycle - live_last_cycle));
    if (live_frame >= rx_frames) begin
      fail_live($sformatf("live sample of frame %0d before that frame's last input", live_frame));
    end else begin
      latency = cycle - t_last[live_frame];
      if (!latency_seen[chan]) begin
        latency_seen[chan] = 1'b1;
        latency_first[chan] = latency;
        latency_min[chan] = latency;
        latency_max[chan] = latency;
      end
      if (latency < latency_min[chan])
        latency_min[chan] = latency;
      if (latency > latency_max[chan])
        latency_max[chan] = latency;
      if (latency != latency_first[chan] && !latency_reported[chan]) begin
        latency_reported[chan] = 1'b1;
        fail_live($sformatf("channel %0d of frame %0d (segment %0d) left %0d cycles after the frame's last input, earlier frames %0d",
                       chan, live_frame, segment, latency, latency_first[chan]));
        if (chan == 0 && first_cycle_sample && live_frame == 0 && latency == latency_first[chan] + 32)
          fail("the sample driven in the first cycle after the core reset ended was not counted");
        if (chan == 0 && restart_kind == RESTART_IGNORED && live_frame == 0 && latency == latency_first[chan] - 32)
          fail("the sample driven at the edge that ends the core reset was counted");
      end
      if (chan == 31 && latency > live_latency)
        live_latency = latency;
      if (chan == 31 && latency > 64'(LIVE_LIMIT))
        fail_live($sformatf("frame %0d took %0d cycles to its last live sample, limit %0d", live_frame, latency, LIVE_LIMIT));
    end

    if (clean_defined && segment == 0 && in_clean_span(live_frame)) begin
      lane = (chan - clean_channel + 33) % 32;
      if (lane < 3) begin
        clean_before[lane] += sample_power({live_q, live_i});
        clean_before_samples[lane]++;
      end
    end

    if (storm_last > 0 && segment == 0 && live_frame >= storm_first && live_frame <= storm_last) begin
      storm_power[chan] += sample_power({live_q, live_i});
      storm_power_samples[chan]++;
    end

    if (frame_compared(live_frame)) begin
      expected = live_mem[32 * (live_frame - live_offset) + chan];
      live_compared++;
      if ({live_q, live_i} !== expected)
        fail_live($sformatf("live frame %0d channel %0d: got i %h q %h, expected i %h q %h",
                       live_frame, chan, live_i, live_q, expected[15:0], expected[31:16]));
    end

    live_seen[32 * (live_frame % 512) + chan] = {live_q, live_i};
    if (chan == 31)
      frame_written[live_frame % FRAME_MAX] = rel_cycle;

    live_last_cycle = cycle;
    if (chan == 0)
      live_window_cycle = cycle;
    live_next_chan = (chan + 1) % 32;
    if (chan == 31) begin
      live_frame++;
      live_next_chan = 0;
    end
  endfunction

  // Live samples against the schedule alone: channel k of frame n is due in cycle
  // t_last(n) + 496 + 4k and live_valid is low in every other cycle. Unlike check_live, a missing
  // sample does not shift the frames after it.
  localparam int LIVE_LATENCY = 620;
  localparam int LIVE_FIRST = LIVE_LATENCY - 124;
  bit live_by_schedule = 1'b0;
  int schedule_frame = 0;
  int schedule_seen = 0;
  logic [31:0] live_faults [0:FRAME_MAX-1] = '{default: '0};

  function automatic void check_live_schedule();
    longint offset;
    int chan;
    logic [31:0] expected;
    while (schedule_frame < rx_frames && cycle > t_last[schedule_frame] + 64'(LIVE_LATENCY))
      schedule_frame++;
    offset = schedule_frame < rx_frames ? cycle - t_last[schedule_frame] - 64'(LIVE_FIRST) : -64'sd1;
    if (offset < 0 || offset % 4 != 0) begin
      if (live_valid === 1'b1)
        fail_live($sformatf("live_valid with channel %0d in cycle %0d, where no sample is due", live_chan, cycle));
      return;
    end

    chan = int'(offset / 4);
    if (live_valid !== 1'b1) begin
      live_faults[schedule_frame][chan] = 1'b1;
      fail_live($sformatf("live frame %0d channel %0d missing: live_valid low in cycle %0d, %0d cycles after the frame's last input",
                          schedule_frame, chan, cycle, LIVE_FIRST + 4 * chan));
      return;
    end
    schedule_seen++;
    if (live_chan !== 5'(chan)) begin
      live_faults[schedule_frame][chan] = 1'b1;
      fail_live($sformatf("live frame %0d: channel %0d in cycle %0d, where channel %0d is due", schedule_frame, live_chan,
                          cycle, chan));
      return;
    end
    if (schedule_frame >= n_live_frames)
      return;
    expected = live_mem[32 * schedule_frame + chan];
    live_compared++;
    if ({live_q, live_i} !== expected) begin
      live_faults[schedule_frame][chan] = 1'b1;
      fail_live($sformatf("live frame %0d channel %0d: got i %h q %h, expected i %h q %h",
                          schedule_frame, chan, live_i, live_q, expected[15:0], expected[31:16]));
    end
  endfunction

  // descriptors
  bit dsc_vectors = 1'b0;
  bit dsc_drop_ok = 1'b0;
  bit dsc_used [0:DSC_MAX-1];
  int dsc_received = 0;
  int dsc_matched = 0;
  int dsc_dropped = 0;
  bit dsc_waiting = 1'b0;
  logic [63:0] dsc_held = '0;
  logic [63:0] dsc_seen [0:DSC_MAX-1];

  function automatic void take_descriptor(input logic [63:0] got);
    int found;
    bit seen_before;
    logic [63:0] expected;
    logic [63:0] mask;
    if (dsc_received < DSC_MAX)
      dsc_seen[dsc_received] = got;
    dsc_received++;
    if (east_quiet)
      fail("dsc_valid during a memory BIST run");
    if (storm_last > 0 && segment == 0)
      storm_descriptor(got);
    if ($isunknown({got[57], got[20:0]}))
      fail($sformatf("descriptor %h has unknown channel, start or acquired bits", got));
    if (got[63:61] !== 3'b000)
      fail($sformatf("descriptor %h has bits 63:61 set", got));
    if (got[57] === 1'b0) begin
      dsc_dropped++;
      if (got[63:21] !== '0)
        fail($sformatf("dropped descriptor %h carries fields other than channel and start", got));
    end
    if (!dsc_vectors)
      return;

    found = -1;
    seen_before = 1'b0;
    for (int index = 0; index < n_dsc; index++) begin
      if (dsc_mem[index][20:0] === got[20:0]) begin
        if (!dsc_used[index] && found < 0)
          found = index;
        else if (dsc_used[index])
          seen_before = 1'b1;
      end
    end
    if (found < 0) begin
      if (seen_before)
        fail($sformatf("descriptor for channel %0d start %0d sent twice", got[4:0], got[20:5]));
      else
        fail($sformatf("unexpected descriptor %h (channel %0d start %0d)", got, got[4:0], got[20:5]));
      return;
    end
    dsc_used[found] = 1'b1;
    dsc_matched++;
    expected = dsc_mem[found];
    if (got[57] === 1'b0) begin
      if (expected[57] !== 1'b0 && !dsc_drop_ok)
        fail($sformatf("burst on channel %0d start %0d dropped (acquired = 0), expected %h",
                       got[4:0], got[20:5], expected));
    end else begin
      mask = ~(64'h7 << 58);
      if (expected[57] === 1'b0)
        fail($sformatf("burst on channel %0d start %0d acquired, the model drops it", got[4:0], got[20:5]));
      else if (((got ^ expected) & mask) !== '0)
        fail($sformatf("descriptor channel %0d start %0d: got %h, expected %h (slot ignored)",
                       got[4:0], got[20:5], got, expected));
    end
  endfunction

  // replays
  logic [66:0] rpl_expect [0:RPL_MAX-1];
  bit rpl_expect_data [0:RPL_MAX-1];
  int rpl_expected = 0;
  int rpl_index = 0;
  int rpl_beats = 0;
  int rpl_aborts = 0;
  int rpl_passes = 0;
  bit rpl_abort_ok = 1'b0;
  bit rpl_in_packet = 1'b0;
  int rpl_packet_beats = 0;
  int rpl_packet_channel = 0;
  logic [63:0] rpl_first_word [0:31];
  logic [63:0] rpl_last_word [0:31];
  int rpl_last_taken [0:31];
  bit rpl_waiting = 1'b0;
  logic [66:0] rpl_held = '0;
  logic [15:0] pass_begin = '0;
  logic [15:0] pass_end = '0;
  int pass_cycles = -1;
  bit pass_timing_check = 1'b1;

  // each pass against its own bound, n (4W + 38) + 1 cycles, where one lane takes n channels in turn
  int pass_checked = 0;
  int pass_over = 0;
  int pass_margin = 0;
  string pass_closest = "";

  function automatic int pass_bound(input int words);
    return LANE_JOBS * (4 * words + 38) + 1;
  endfunction

  // exact pass length from the live writes seen on live_*
  // A live write reaches its macro three cycles after its live_valid. That cycle's stamp counter
  // value is rel_cycle at the edge where the monitor sees the live_valid, so the table is indexed
  // by rel_cycle. Memory BIST restarts the counter alone, so passes after a BIST run are not timed.
  logic [3:0] bank_write [0:65535];
  bit stamps_aligned = 1'b1;
  int pass_timed = 0;
  int pass_untimed = 0;
  int pass_mistimed = 0;

  function automatic bit bank_written(input int at, input int bank);
    return bank_write[at & 32'hFFFF] == 4'(8 + bank);
  endfunction

  // a read waits out a live write at its macro, a read-modify-write also one in the next cycle
  function automatic int job_done(input int start, input int bank, input int words);
    int grant;

    // estimate
    grant = start + 1;
    for (int word = 0; word < words; word++) begin
      if (word > 0)
        grant += 2;
      while (bank_written(grant, bank))
        grant++;
    end

    // divide, then subtract from 31 cycles after the last read
    grant += 31;
    for (int word = 0; word < words; word++) begin
      if (word > 0)
        grant += 2;
      while (bank_written(grant, bank) || bank_written(grant + 1, bank))
        grant++;
    end
    return grant + 1;
  endfunction

  // The last lj_done of each lane, all lanes starting one cycle after the begin stamp. With three
  // lanes lane k takes channel c - 1 + k; with two lane 0 takes c, and lane 1 takes c - 1 and then
  // c + 1 in the cycle after its first lj_done.
  int lane_done [0:2];

  function automatic void lane_jobs(input int channel, input int words, input logic [15:0] begin_stamp);
    int start;
    start = int'(begin_stamp) + 1;
    if (LANES == 3) begin
      lane_done[0] = job_done(start, (channel + 7) % 8, words);
      lane_done[1] = job_done(start, channel % 8, words);
      lane_done[2] = job_done(start, (channel + 1) % 8, words);
    end else begin
      lane_done[0] = job_done(start, channel % 8, words);
      lane_done[1] = job_done(job_done(start, (channel + 7) % 8, words) + 1, (channel + 1) % 8, words);
      lane_done[2] = start - 1;
    end
  endfunction

  // the end stamp one cycle after the last lj_done
  function automatic int expected_pass_length(input int channel, input int words, input logic [15:0] begin_stamp);
    int last_done;
    lane_jobs(channel, words, begin_stamp);
    last_done = lane_done[0];
    for (int lane = 1; lane < LANES; lane++)
      if (lane_done[lane] > last_done)
        last_done = lane_done[lane];
    return last_done + 1 - int'(begin_stamp);
  endfunction

  function automatic void check_pass_length(input int channel, input int words, input logic [65:0] header);
    int length;
    int expected;
    if (!stamps_aligned || 16'(16'(rel_cycle) - header[47:32]) > 16'd60000) begin
      pass_untimed++;
      return;
    end
    length = int'(16'(header[63:48] - header[47:32]));
    expected = expected_pass_length(channel, words, header[47:32]);
    pass_timed++;
    if (length != expected) begin
      pass_mistimed++;
      fail($sformatf("pass on channel %0d (begin %0d, W = %0d) took %0d cycles, %0d from the live writes on banks %0d, %0d and %0d",
                     channel, header[47:32], words, length, expected, (channel + 7) % 8, channel % 8, (channel + 1) % 8));
    end
  endfunction

  // storm: stamps, lane jobs, slots and the frame edges
  function automatic void storm_pass(input int channel, input int words, input logic [65:0] header);
    int index;
    int begin_cycle;
    if (storm_pass_count >= STORM_PASS_MAX) begin
      if (storm_pass_count == STORM_PASS_MAX)
        fail($sformatf("more than %0d passes, the storm check holds no more", STORM_PASS_MAX));
      storm_pass_count = STORM_PASS_MAX + 1;
      return;
    end
    index = storm_pass_count;
    storm_pass_count++;
    storm_pass_end[index] = rel_cycle - int'(16'(16'(rel_cycle) - header[63:48]));
    begin_cycle = storm_pass_end[index] - int'(16'(header[63:48] - header[47:32]));
    storm_pass_begin[index] = begin_cycle;
    storm_pass_channel[index] = channel;

    // the live writes behind the job model are kept for 65,536 cycles only
    storm_jobs_known[index] = stamps_aligned && 16'(16'(rel_cycle) - header[47:32]) <= 16'd60000;
    if (storm_jobs_known[index]) begin
      lane_jobs(channel, words, header[47:32]);
      for (int lane = 0; lane < 3; lane++)
        storm_job_end[index][lane] = begin_cycle + lane_done[lane] - int'(header[47:32]);
    end
  endfunction

  function automatic void storm_descriptor(input logic [63:0] got);
    int start;
    bit recent;
    if ($isunknown(got[60:57]))
      return;
    if (got[57]) begin
      storm_slot_counted[got[60:58]] = 1'b0;
      storm_slot_last = int'(got[60:58]);
      storm_slot_last_cycle = cycle;
      return;
    end

    // All eight slots were busy at the drop's event, which cannot come before the samples of the
    // detector's start frame s. Only an acquired descriptor taken after them can have freed its
    // slot since the event.
    storm_drops++;
    start = int'(got[20:5]);
    recent = storm_slot_last >= 0
             && (start < 1 || start > rx_frames || storm_slot_last_cycle > t_last[start - 1]);
    for (int slot = 0; slot < STORM_SLOTS; slot++)
      if (!(recent && slot == storm_slot_last) && !storm_slot_counted[slot]) begin
        storm_slot_counted[slot] = 1'b1;
        storm_slot_since[slot] = cycle;
      end
  endfunction

  // Called in the cycle of each frame's first sample, which closes the frame before. A slot counts
  // for that frame only if it was counted from the frame's first cycle on.
  function automatic void storm_frame_begins(input int frame);
    int running;
    if (frame > storm_first && frame <= storm_last + 1) begin
      running = 0;
      for (int slot = 0; slot < STORM_SLOTS; slot++)
        running += int'(storm_slot_counted[slot] && storm_slot_since[slot] <= storm_frame_cycle);
      if (storm_frames_counted == 0 || running < storm_acquisitions) begin
        storm_acquisitions = running;
        storm_acquisitions_frame = frame - 1;
      end
      storm_frames_counted++;
    end
    if (frame == storm_first)
      storm_first_cycle = rel_cycle - 3;
    if (frame == storm_last + 1)
      storm_last_cycle = rel_cycle - 4;
    storm_frame_cycle = cycle;
  endfunction

  // where the last pass of each channel c and the last abort showed on the port, in beats
  int pass_header_beat [0:31];
  logic [15:0] pass_header_begin [0:31];
  logic [15:0] pass_header_end [0:31];
  int abort_beat = 0;

  function automatic logic [66:0] replay_mask(input logic [66:0] expected, input bit with_data);
    if (expected[64] === 1'b1)
      return {3'b111, 32'h0, 32'hFFFF_FFFF};
    if (!with_data)
      return {3'b111, 64'h0};
    return '1;
  endfunction

  function automatic void flush_replays();
    rpl_index = rpl_expected;
    rpl_in_packet = 1'b0;
    rpl_waiting = 1'b0;
  endfunction

  // the first replay of the clean burst's pass, channel by channel; a word's even half is frame
  // 2w and its odd half frame 2w + 1
  function automatic void capture_clean_replay(input logic [66:0] got);
    int lane;
    int frame;
    if (got[65]) begin
      clean_capture = -1;
      return;
    end
    if (got[64]) begin
      clean_capture = -1;
      lane = int'(got[29:28]);
      if (lane < 3 && !clean_replayed[lane] && int'(got[4:0]) == (clean_channel + lane + 31) % 32
          && int'(got[20:5]) == clean_start && int'(got[26:21]) == clean_length) begin
        clean_capture = lane;
        clean_after[lane] = 0;
        clean_after_samples[lane] = 0;
      end
      return;
    end
    if (clean_capture < 0)
      return;
    frame = 2 * (clean_start / 2 + rpl_packet_beats - 1);
    for (int half = 0; half < 2; half++)
      if (in_clean_span(frame + half)) begin
        clean_after[clean_capture] += sample_power(got[32 * half +: 32]);
        clean_after_samples[clean_capture]++;
      end
    if (got[66]) begin
      clean_replayed[clean_capture] = 1'b1;
      clean_capture = -1;
    end
  endfunction

  // With history_probe set, the odd half of a packet's last word, which lies outside a span that
  // starts on an odd frame, must hold the live sample of frame s + 4L that live.hex gives. The run
  // that sets it orders its passes so that no earlier span covers that frame.
  bit history_probe = 1'b0;
  int history_checked = 0;
  int history_errors = 0;
  logic [31:0] history_faults [0:FRAME_MAX-1] = '{default: '0};
  int rpl_packet_start = 0;
  int rpl_packet_length = 0;

  function automatic void check_history_after_span(input int channel, input logic [31:0] got);
    int frame;
    logic [31:0] expected;
    if (rpl_packet_start % 2 == 0)
      return;
    frame = rpl_packet_start + 4 * rpl_packet_length;
    if (frame >= n_live_frames)
      return;
    expected = live_mem[32 * frame + channel];
    history_checked++;
    if (got === expected)
      return;
    history_faults[frame][channel] = 1'b1;
    history_errors++;
    if (history_errors <= 8)
      fail($sformatf("history of channel %0d frame %0d replayed as i %h q %h after a pass from frame %0d, live sample i %h q %h",
                     channel, frame, got[15:0], got[31:16], rpl_packet_start, expected[15:0], expected[31:16]));
    else
      errors++;
  endfunction

  function automatic void take_replay(input logic [66:0] got);
    logic [66:0] expected;
    logic [66:0] mask;
    int length;
    int channel;
    int words;
    int bound;
    rpl_beats++;
    if (east_quiet)
      fail("rpl_valid during a memory BIST run");
    if ($isunknown(got[66:64])) begin
      fail("rpl_last or rpl_data[65:64] unknown while rpl_valid");
      return;
    end

    // framing
    if (got[65:64] == 2'b11)
      fail($sformatf("replay beat with both header and abort flags: %h", got));
    if (!rpl_in_packet && got[65:64] == 2'b00)
      fail($sformatf("replay beat %h after a packet end is neither a header nor an abort", got));
    if (rpl_in_packet && got[64])
      fail($sformatf("replay header %h inside a packet", got));
    if (got[65]) begin
      rpl_aborts++;
      expected_rpl_abort++;
      abort_beat = rpl_beats;
      if (!got[66] || got[63:0] !== '0)
        fail($sformatf("abort beat %h is not last or carries data", got));
    end
    if (got[64]) begin
      if (got[66])
        fail($sformatf("replay header %h marked last", got));
      if (got[29:28] == 2'd0) begin
        rpl_passes++;
        pass_begin = got[47:32];
        pass_end = got[63:48];
        pass_header_beat[(int'(got[4:0]) + 1) % 32] = rpl_beats;
        pass_header_begin[(int'(got[4:0]) + 1) % 32] = got[47:32];
        pass_header_end[(int'(got[4:0]) + 1) % 32] = got[63:48];
        length = int'(16'(got[63:48] - got[47:32]));
        channel = (int'(got[4:0]) + 1) % 32;
        words = 2 * int'(got[26:21]) + int'(got[5]);
        bound = pass_bound(words);
        if (length > pass_cycles)
          pass_cycles = length;
        if (length > PASS_LIMIT)
          fail($sformatf("pass on channel %0d took %0d cycles, limit %0d", channel, length, PASS_LIMIT));
        if (length > bound) begin
          pass_over++;
          fail($sformatf("pass on channel %0d (start %0d, %0d symbols, W = %0d) took %0d cycles, bound %0d",
                         channel, got[20:5], got[26:21], words, length, bound));
        end
        if (pass_checked == 0 || bound - length < pass_margin) begin
          pass_margin = bound - length;
          pass_closest = $sformatf("channel %0d, W = %0d: %0d of %0d cycles", channel, words, length, bound);
        end
        pass_checked++;
        check_pass_length(channel, words, got[65:0]);
        if (pass_timing_check && 16'(16'(rel_cycle) + 16'd8 - got[63:48]) >= 16'h8000)
          fail($sformatf("replay header %h names an end stamp after its own cycle %0d", got, rel_cycle));
        if (storm_last > 0 && segment == 0)
          storm_pass(channel, words, got[65:0]);
      end else if (got[47:32] !== pass_begin || got[63:48] !== pass_end) begin
        fail($sformatf("replay header %h carries stamps other than its pass's lane 0 header (%h, %h)",
                       got, pass_begin, pass_end));
      end
    end
    if (clean_defined)
      capture_clean_replay(got);

    // first and last word of each channel's packet
    if (got[64]) begin
      rpl_packet_channel = int'(got[4:0]);
      rpl_packet_start = int'(got[20:5]);
      rpl_packet_length = int'(got[26:21]);
    end else if (!got[65]) begin
      if (rpl_packet_beats == 1)
        rpl_first_word[rpl_packet_channel] = got[63:0];
      if (got[66]) begin
        rpl_last_word[rpl_packet_channel] = got[63:0];
        rpl_last_taken[rpl_packet_channel] = rel_cycle;
        if (history_probe)
          check_history_after_span(rpl_packet_channel, got[63:32]);
      end
    end
    rpl_in_packet = !got[66];
    rpl_packet_beats = got[66] ? 0 : rpl_packet_beats + 1;

    // against the expected stream
    if (rpl_index >= rpl_expected) begin
      fail($sformatf("unexpected replay beat %h", got));
      return;
    end
    expected = rpl_expect[rpl_index];
    if (got[65] && !expected[65] && rpl_abort_ok) begin
      // an abort ends the pass: skip its remaining expected beats
      rpl_index++;
      while (rpl_index < rpl_expected && !(rpl_expect[rpl_index][64] && rpl_expect[rpl_index][29:28] == 2'd0))
        rpl_index++;
      return;
    end
    mask = replay_mask(expected, rpl_expect_data[rpl_index]);
    if (((got ^ expected) & mask) !== '0)
      fail_replay($sformatf("replay beat %0d: got last %b data %h, expected last %b data %h",
                     rpl_index, got[66], got[65:0], expected[66], expected[65:0]));
    rpl_index++;
  endfunction

  // decisions
  bit dec_vectors_done = 1'b0;
  bit dec_blocked = 1'b0;
  bit dec_stall_seen = 1'b0;
  bit dec_must_take = 1'b0;
  bit dec_ready_reported = 1'b0;
  bit dec_cut = 1'b0;
  int dec_sent = 0;

  // the longest time dec_ready stays low inside a bist window is the core hold
  int hold_cycles = 0;
  int hold_longest = 0;

  function automatic void check_decision_port();
    if (bist_window && dec_ready === 1'b0)
      hold_cycles++;
    else
      hold_cycles = 0;
    if (hold_cycles > hold_longest)
      hold_longest = hold_cycles;
    if (dec_valid && dec_ready === 1'b0) begin
      dec_stall_seen = 1'b1;
      if (dec_must_take && !dec_ready_reported) begin
        dec_ready_reported = 1'b1;
        fail("dec_ready low inside a decision packet before its last beat");
      end
    end
  endfunction

  // every rising edge of clk
  always @(posedge clk) begin : clock_monitor
    cycle++;
    if (rst_n)
      rel_cycle++;
    else begin
      rel_cycle = 0;
      stamps_aligned = 1'b1;
    end
    bank_write[rel_cycle & 32'hFFFF] = rst_n && live_valid === 1'b1 ? {1'b1, live_chan[2:0]} : 4'd0;

    // the core leaves reset at the second edge after rst_n rises and ignores inputs until then
    if (!rst_n)
      core_release_edges = 0;
    else if (core_release_edges < 3)
      core_release_edges++;

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle));
      finish_run();
    end

    if (armed) begin
      if (bist_window && hold_seen_cycle < 0 && dec_ready === 1'b0)
        hold_seen_cycle = cycle;
      if ($isunknown({live_valid, dsc_valid, dec_ready, rpl_valid}))
        fail($sformatf("unknown control output: live_valid %b dsc_valid %b dec_ready %b rpl_valid %b",
                       live_valid, dsc_valid, dec_ready, rpl_valid));

      if (core_release_edges <= 2) begin
        if (live_valid !== 1'b0 || dsc_valid !== 1'b0 || rpl_valid !== 1'b0 || dec_ready !== 1'b0)
          fail(rst_n ? "live_valid, dsc_valid, rpl_valid or dec_ready high on an edge before the core reset ended"
                     : "live_valid, dsc_valid, rpl_valid and dec_ready must be low while rst_n is asserted");
        if (!rst_n && rst_n_before)
          new_segment(bist_window ? bist_cut_cycle : cycle);
        live_next_chan = 0;
        dsc_waiting = 1'b0;
        rpl_waiting = 1'b0;
        rpl_in_packet = 1'b0;
        if (!dsc_vectors)
          flush_replays();
      end else begin
        count_sample();
        if (live_by_schedule)
          check_live_schedule();
        else
          check_live();
        check_decision_port();

        if (dsc_waiting && !bist_window && (dsc_valid !== 1'b1 || dsc_data !== dsc_held))
          fail($sformatf("descriptor %h withdrawn or changed before dsc_ready", dsc_held));
        if (dsc_valid === 1'b1 && dsc_ready)
          take_descriptor(dsc_data);
        dsc_waiting = dsc_valid === 1'b1 && !dsc_ready;
        dsc_held = dsc_data;

        if (rpl_waiting && !bist_window && (rpl_valid !== 1'b1 || {rpl_last, rpl_data} !== rpl_held))
          fail($sformatf("replay beat %h withdrawn or changed before rpl_ready", rpl_held));
        if (rpl_valid === 1'b1 && rpl_ready)
          take_replay({rpl_last, rpl_data});
        rpl_waiting = rpl_valid === 1'b1 && !rpl_ready;
        rpl_held = {rpl_last, rpl_data};
      end
    end
    rst_n_before = rst_n;
  end

  // the four east signals fall with rst_n, not at the next edge
  always @(negedge rst_n) begin : reset_edge_monitor
    if (armed) begin
      #0.5;
      if (!rst_n && (live_valid !== 1'b0 || dsc_valid !== 1'b0 || rpl_valid !== 1'b0 || dec_ready !== 1'b0))
        fail("live_valid, dsc_valid, rpl_valid or dec_ready still high 0.5 ns after rst_n fell");
    end
  end

  // axi protocol
  bit axi_b_waiting = 1'b0;
  bit axi_r_waiting = 1'b0;
  int axi_aw_taken = 0;
  int axi_w_taken = 0;
  int axi_b_taken = 0;
  int axi_ar_taken = 0;
  int axi_r_taken = 0;
  logic [1:0] axi_b_held = '0;
  logic [33:0] axi_r_held = '0;

  always @(posedge axi_aclk) begin : axi_monitor
    axi_edge_time = $realtime;
    if (!axi_aresetn)
      axi_release_edges = 0;
    else if (axi_release_edges < 3)
      axi_release_edges++;
    if (axi_armed) begin
      if (axi_release_edges <= 2) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
            || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
          fail(axi_aresetn ? "AXI ready or valid output high on an edge before the AXI reset ended"
                           : "AXI ready or valid outputs high while axi_aresetn is asserted");
        axi_b_waiting = 1'b0;
        axi_r_waiting = 1'b0;
        axi_aw_taken = 0;
        axi_w_taken = 0;
        axi_b_taken = 0;
        axi_ar_taken = 0;
        axi_r_taken = 0;
      end else begin
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
          fail("unknown AXI ready or valid output");
        if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
          fail("s_axi_bresp unknown while s_axi_bvalid");
        if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata}))
          fail("s_axi_rdata or s_axi_rresp unknown while s_axi_rvalid");
        if (axi_b_waiting && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== axi_b_held))
          fail("write response withdrawn or changed before s_axi_bready");
        if (axi_r_waiting && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== axi_r_held))
          fail("read data withdrawn or changed before s_axi_rready");
        if (s_axi_bvalid === 1'b1 && !axi_b_waiting
            && (axi_b_taken >= axi_aw_taken || axi_b_taken >= axi_w_taken))
          fail("write response with no write outstanding");
        if (s_axi_rvalid === 1'b1 && !axi_r_waiting && axi_r_taken >= axi_ar_taken)
          fail("read data with no read outstanding");
        axi_aw_taken += int'(s_axi_awvalid && s_axi_awready === 1'b1);
        axi_w_taken += int'(s_axi_wvalid && s_axi_wready === 1'b1);
        axi_b_taken += int'(s_axi_bvalid === 1'b1 && s_axi_bready);
        axi_ar_taken += int'(s_axi_arvalid && s_axi_arready === 1'b1);
        axi_r_taken += int'(s_axi_rvalid === 1'b1 && s_axi_rready);
        axi_b_waiting = s_axi_bvalid === 1'b1 && !s_axi_bready;
        axi_b_held = s_axi_bresp;
        axi_r_waiting = s_axi_rvalid === 1'b1 && !s_axi_rready;
        axi_r_held = {s_axi_rresp, s_axi_rdata};
      end
    end
  end

  // axi master
  bit axi_write_dropped = 1'b0;
  longint axi_read_request_cycle = 0;
  longint axi_read_response_cycle = 0;
  longint axi_write_request_cycle = 0;
  longint axi_write_response_cycle = 0;
  bit axi_write_busy = 1'b0;
  bit axi_read_busy = 1'b0;

  task automatic axi_align();
    if ($realtime < axi_edge_time + 0.5 || $realtime > axi_edge_time + 1.5) begin
      @(posedge axi_aclk);
      #1;
    end
  endtask

  // order 0: address and data together, 1: address first, 2: data first
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, input int order = 0, input int bready_delay = 0);
    bit address_done;
    bit data_done;
    int waited;
    int since_handshake;
    int b_held;
    while (axi_write_busy) begin
      @(posedge axi_aclk);
      #1;
    end
    axi_write_busy = 1'b1;
    axi_align();
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    since_handshake = 0;
    b_held = 0;
    response = 2'bxx;
    axi_write_dropped = 1'b0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = order != 2;
    s_axi_wvalid = order != 1;
    s_axi_bready = bready_delay == 0;
    forever begin
      @(posedge axi_aclk);
      if (!axi_aresetn) begin
        axi_write_dropped = 1'b1;
        break;
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        response = s_axi_bresp;
        axi_write_response_cycle = cycle;
        if (!(address_done && data_done))
          fail($sformatf("write response for %h before its address and data were taken", address));
        break;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        data_done = 1'b1;
      if (address_done && data_done && (s_axi_awvalid || s_axi_wvalid))
        axi_write_request_cycle = cycle;
      if (address_done || data_done)
        since_handshake++;
      if (s_axi_bvalid === 1'b1)
        b_held++;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h got no response", address));
        finish_run();
      end
      #1;
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
      if (order == 1 && address_done && !data_done && since_handshake >= 2)
        s_axi_wvalid = 1'b1;
      if (order == 2 && data_done && !address_done && since_handshake >= 2)
        s_axi_awvalid = 1'b1;
      if (b_held >= bready_delay)
        s_axi_bready = 1'b1;
    end
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_wdata = 32'($urandom());
    axi_write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          input int rready_delay = 0);
    bit address_done;
    int waited;
    int r_held;
    while (axi_read_busy) begin
      @(posedge axi_aclk);
      #1;
    end
    axi_read_busy = 1'b1;
    axi_align();
    address_done = 1'b0;
    waited = 0;
    r_held = 0;
    data = 'x;
    response = 2'bxx;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = rready_delay == 0;
    forever begin
      @(posedge axi_aclk);
      if (!axi_aresetn)
        break;
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        axi_read_response_cycle = cycle;
        if (!address_done)
          fail($sformatf("read data for %h before its address was taken", address));
        break;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        address_done = 1'b1;
        axi_read_request_cycle = cycle;
      end
      if (s_axi_rvalid === 1'b1)
        r_held++;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %h got no response", address));
        finish_run();
      end
      #1;
      if (address_done)
        s_axi_arvalid = 1'b0;
      if (r_held >= rready_delay)
        s_axi_rready = 1'b1;
    end
    #1;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    axi_read_busy = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== OKAY)
      fail($sformatf("write of %h to %h answered %b, expected OKAY", data, address, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("read of %h answered %b, expected OKAY", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    read_register(address, data);
    if (((data ^ expected) & mask) !== '0)
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  task automatic check_counters(input string moment);
    logic [31:0] data;
    int expected [0:3];
    string names [0:3];
    expected = '{expected_acq_drop, expected_dec_late, expected_dec_bad, expected_rpl_abort};
    names = '{"ACQ_DROP", "DEC_LATE", "DEC_BAD", "RPL_ABORT"};
    for (int index = 0; index < 4; index++) begin
      read_register(REG_ACQ_DROP + 12'(4 * index), data);
      if (data[15:0] !== 16'(expected[index]))
        fail($sformatf("%s reads %0d %s, expected %0d", names[index], data[15:0], moment, expected[index]));
    end
    note($sformatf("counters %s: ACQ_DROP %0d, DEC_LATE %0d, DEC_BAD %0d, RPL_ABORT %0d checked",
                   moment, expected[0], expected[1], expected[2], expected[3]));
  endtask

  task automatic expect_refused_read(input logic [11:0] address);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== SLVERR)
      fail($sformatf("read of core register %h during a core reset answered %b, expected SLVERR", address, response));
  endtask

  function automatic logic [31:0] coefficient_word(input logic [15:0] value);
    return {{16{value[15]}}, value};
  endfunction

  task automatic load_coefficients();
    for (int k = 0; k < 256; k++)
      write_register(REG_COEF + 12'(4 * k), coefficient_word(coef_mem[k]));
  endtask

  task automatic check_coefficients();
    logic [31:0] data;
    for (int k = 0; k < 256; k++) begin
      read_register(REG_COEF + 12'(4 * k), data);
      if (data[15:0] !== coef_mem[k])
        fail($sformatf("coefficient %0d reads %h, expected %h", k, data[15:0], coef_mem[k]));
    end
  endtask

  task automatic configure();
    ctrl_value = 32'h3;
    for (int index = 0; index < n_regs; index++) begin
      write_register(reg_mem[index][43:32], reg_mem[index][31:0]);
      if (reg_mem[index][43:32] == REG_CTRL)
        ctrl_value = reg_mem[index][31:0];
    end
    load_coefficients();
    write_register(REG_STATUS, 32'h1);
    expect_register(REG_STATUS, 32'h0, 32'h1);
    snapshot_registers();
  endtask

  task automatic restore_registers();
    for (int index = 0; index < n_regs; index++)
      write_register(reg_mem[index][43:32], reg_mem[index][31:0]);
  endtask

  task automatic reload_coefficients();
    expect_register(REG_STATUS, 32'h1, 32'h1);
    load_coefficients();
    write_register(REG_STATUS, 32'h1);
    expect_register(REG_STATUS, 32'h0, 32'h3);
    if (live_first_frame < rx_frames)
      live_first_frame = rx_frames;
  endtask

  // FRAME lies between the frames sent on live_* and the frames taken on rx_*
  task automatic check_frame_register();
    logic [31:0] data;
    logic [15:0] lowest;
    read_register(REG_FRAME, data);
    lowest = 16'(live_frame - 2);
    if (16'(data[15:0] - lowest) > 16'(rx_frames - live_frame + 2))
      fail($sformatf("FRAME reads %0d with %0d frames sent on live_* and %0d taken", data[15:0], live_frame, rx_frames));
  endtask

  // jtag
  bit tap_shifting = 1'b0;

  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    if (tap_shifting && $isunknown(tdo))
      fail("tdo unknown while shifting");
  endtask

  task automatic tap_idle(input int count);
    bit unused;
    repeat (count)
      tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (5)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    bit out;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_shifting = 1'b1;
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, code[index], out);
      captured[index] = out;
    end
    tap_shifting = 1'b0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    if (captured !== IR_CAPTURE)
      fail($sformatf("instruction register captured %b, expected %b", captured, IR_CAPTURE));
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit out;
    data_out = '0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_shifting = 1'b1;
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], out);
      data_out[index] = out;
    end
    tap_shifting = 1'b0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  // A walk through the TAP from Run-Test/Idle: 0 and 1 are TMS values, s a shift step with TMS 0
  // and S one with TMS 1. Shift steps take TDI from data_in and return TDO in data_out, both LSB first.
  task automatic tap_path(input string path, input logic [63:0] data_in, output logic [63:0] data_out);
    bit out;
    int shifted;
    shifted = 0;
    data_out = '0;
    for (int index = 0; index < path.len(); index++) begin
      tap_shifting = path[index] == "s" || path[index] == "S";
      tap_step(path[index] == "1" || path[index] == "S", tap_shifting ? data_in[shifted] : 1'b0, out);
      if (tap_shifting) begin
        data_out[shifted] = out;
        shifted++;
      end
    end
    tap_shifting = 1'b0;
  endtask

  function automatic string shift_steps(input int count);
    string text;
    text = "";
    for (int index = 1; index < count; index++)
      text = {text, "s"};
    return {text, "S"};
  endfunction

  task automatic bist_control(input bit run, output bit captured);
    logic [63:0] out;
    tap_ir(IR_MBIST_CTRL);
    tap_dr(1, {63'h0, run}, out);
    captured = out[0];
  endtask

  task automatic bist_status(output logic [15:0] status);
    logic [63:0] out;
    tap_ir(IR_MBIST_STAT);
    tap_dr(16, '0, out);
    status = out[15:0];
  endtask

  // The TAP leaves reset at the second rising tck edge after trst_n rises and ignores TMS until then.
  // trst_n rises 5 ns after a falling edge, clear of the rising ones.
  task automatic tap_release(input bit tms_value);
    @(negedge tck);
    #5.0;
    trst_n = 1'b1;
    tms = tms_value;
    repeat (2)
      @(posedge tck);
  endtask

  // from Test-Logic-Reset: one step to Run-Test/Idle, then IDCODE with no instruction scan
  task automatic check_idcode_after_reset();
    logic [63:0] out;
    tap_idle(1);
    tap_dr(32, '0, out);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE after Test-Logic-Reset reads %h, expected %h", out[31:0], IDCODE_VALUE));
  endtask

  // sample stream, zeros past the end of rx.hex, with new noise on rx_i and rx_q in every idle cycle
  bit stream_stop = 1'b0;
  bit stream_active = 1'b0;
  int stream_limit = 0;
  int rx_noise = 1;

  // sample late_sample comes late_cycles after its slot, and the last sample of frame n
  // frame_delay[n] cycles after its own
  int late_sample = -1;
  int late_cycles = 0;
  int frame_delay [0:FRAME_MAX-1] = '{default: 0};

  function automatic int extra_idle(input int m);
    int extra;
    extra = m == late_sample ? late_cycles : 0;
    if (m % 16 == 15 && m / 16 < FRAME_MAX)
      extra += frame_delay[m / 16];
    return extra;
  endfunction

  task automatic stream(input int count, input int first = 0);
    int idle_cycles;
    stream_active = 1'b1;
    for (int m = first; m < count && !stream_stop; m++) begin
      rx_valid = 1'b1;
      {rx_q, rx_i} = m < n_samples ? rx_mem[m] : 24'h0;
      @(posedge clk);
      #1;
      rx_valid = 1'b0;
      idle_cycles = 31 + extra_idle(m + 1);
      for (int idle = 0; idle < idle_cycles && !stream_stop; idle++) begin
        {rx_q, rx_i} = 24'($random(rx_noise));
        @(posedge clk);
        #1;
      end
    end
    rx_valid = 1'b0;
    stream_active = 1'b0;
  endtask

  task automatic stop_stream();
    stream_stop = 1'b1;
    wait (!stream_active);
    stream_stop = 1'b0;
  endtask

  // drivers change inputs 1 ns after the clk edge
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic wait_live_frames(input int frames);
    int waited;
    waited = 0;
    while (live_frame < frames) begin
      next_cycle();
      waited++;
      if (waited > 512 * (frames + 8)) begin
        fail($sformatf("live_* did not reach frame %0d", frames));
        break;
      end
    end
  endtask

  function automatic bit live_reached(input logic [15:0] frame);
    if (live_frame == 0)
      return 1'b0;
    return shortint'(16'(live_frame - 1) - frame) >= 0;
  endfunction

  // a first beat goes as soon as FRAME reads its frame, which the deadline cases rely on;
  // polling starts two frames early in case FRAME runs ahead of the live stream
  logic [15:0] frame_seen = '0;

  task automatic wait_for_frame(input logic [15:0] frame);
    logic [31:0] data;
    while (!live_reached(frame - 16'd2))
      next_cycle();
    for (int poll = 0; poll < 400; poll++) begin
      read_register(REG_FRAME, data);
      frame_seen = data[15:0];
      if (shortint'(data[15:0] - frame) >= 0)
        return;
    end
    fail($sformatf("FRAME reads %0d after frame %0d was sent on live_*", data[15:0], frame));
  endtask

  // decision beats
  bit dec_gaps = 1'b0;

  task automatic send_beat(input logic [32:0] data, input bit last, input bit must_take, output bit taken);
    int waited;
    waited = 0;
    taken = 1'b0;
    dec_valid = 1'b1;
    dec_data = data;
    dec_last = last;
    dec_must_take = must_take;
    forever begin
      @(posedge clk);
      if (!rst_n || dec_cut)
        break;
      if (dec_ready === 1'b1) begin
        taken = 1'b1;
        dec_sent++;
        break;
      end
      waited++;
      if (waited > DEC_WAIT_LIMIT) begin
        fail($sformatf("dec_ready low for %0d cycles: the decision port is deadlocked", waited));
        break;
      end
      #1;
      dec_blocked = 1'b1;
    end
    #1;
    dec_valid = 1'b0;
    dec_blocked = 1'b0;
    dec_must_take = 1'b0;
    dec_data = 33'({$urandom(), $urandom()});
    dec_last = 1'($urandom());
  endtask

  // well-formed packets and their inner beats, by the rules of the decision port
  bit dec_inner [0:DEC_MAX-1];
  int expected_good = 0;
  int expected_bad = 0;
  bit bad_count_known = 1'b1;

  function automatic void parse_decisions();
    int start;
    int length;
    int needed;
    start = -1;
    length = 0;
    needed = 0;
    for (int index = 0; index < n_dec; index++) begin
      dec_inner[index] = 1'b0;
      if (dec_mem[index][32]) begin
        if (start >= 0)
          expected_bad++;
        start = index;
        length = int'(dec_mem[index][26:21]);
        needed = 2 + (length + 15) / 16;
      end else if (start < 0) begin
        bad_count_known = 1'b0;
        continue;
      end
      if (dec_mem[index][33]) begin
        if (length >= 1 && length <= 56 && index - start + 1 == needed) begin
          expected_good++;
          for (int inner = start + 1; inner < index; inner++)
            dec_inner[inner] = 1'b1;
        end else begin
          expected_bad++;
        end
        start = -1;
      end
    end
    if (start >= 0)
      bad_count_known = 1'b0;
  endfunction

  function automatic int count_vector_passes();
    int passes;
    bit in_packet;
    bit pass_open;
    passes = 0;
    in_packet = 1'b0;
    pass_open = 1'b0;
    for (int index = 0; index < n_rpl; index++) begin
      if (rpl_mem[index][64]) begin
        if (rpl_mem[index][29:28] == 2'd0)
          passes++;
        pass_open = rpl_mem[index][29:28] != 2'd2;
      end else if (rpl_mem[index][65]) begin
        if (!in_packet && !pass_open)
          passes++;
        pass_open = 1'b0;
      end
      in_packet = !rpl_mem[index][66];
    end
    return passes;
  endfunction

  task automatic send_vector_decisions();
    bit taken;
    logic [15:0] age;
    for (int index = 0; index < n_dec; index++) begin
      if (dec_mem[index][32]) begin
        wait_for_frame(dec_mem[index][63:48]);
        age = 16'(frame_seen - dec_mem[index][20:5]);
        if (age >= 16'd250 && age < 16'h8000)
          note($sformatf("decision for channel %0d sent at f - s = %0d", dec_mem[index][4:0], age));

        // the deadline cases of cancel rely on a decision leaving in the frame that dec.hex gives
        if (test_name == "cancel" && frame_seen != dec_mem[index][63:48])
          fail($sformatf("decision for channel %0d sent with FRAME at %0d, dec.hex gives frame %0d",
                         dec_mem[index][4:0], frame_seen, dec_mem[index][63:48]));
      end
      if (dec_gaps && $urandom_range(1, 0) == 1)
        repeat ($urandom_range(12, 1))
          next_cycle();
      send_beat(dec_mem[index][32:0], dec_mem[index][33], dec_inner[index], taken);
      if (!taken) begin
        fail($sformatf("decision beat %0d was never taken", index));
        break;
      end
    end
    dec_vectors_done = 1'b1;
  endtask

  // decision packets made by the bench, for runs without decision vectors
  logic [32:0] packet [0:5];
  int packet_beats = 0;

  function automatic void make_packet(input int channel, input int start, input int length, input bit qpsk,
                                      input int amplitude = 1000);
    packet[0] = {1'b1, 4'h0, qpsk, 6'(length), 16'(start), 5'(channel)};
    packet[1] = {1'b0, 3'h0, 16'(amplitude), 13'd0};
    packet_beats = 2 + (length + 15) / 16;
    for (int beat = 2; beat < packet_beats; beat++)
      packet[beat] = {1'b0, 32'($urandom())};
  endfunction

  function automatic void expect_replay(input int channel, input int start, input int length, input bit qpsk);
    int words;
    words = (start + 4 * length - 1) / 2 - start / 2 + 1;
    for (int lane = 0; lane < 3; lane++) begin
      if (rpl_expected + words + 1 > RPL_MAX)
        return;
      rpl_expect[rpl_expected] = {3'b001, 32'h0, 2'b00, 2'(lane), qpsk, 6'(length), 16'(start), 5'((channel + 31 + lane) % 32)};
      rpl_expect_data[rpl_expected] = 1'b0;
      rpl_expected++;
      for (int word = 0; word < words; word++) begin
        rpl_expect[rpl_expected] = {word == words - 1, 66'h0};
        rpl_expect_data[rpl_expected] = 1'b0;
        rpl_expected++;
      end
    end
  endfunction

  // sends the packet made last; a reset or dec_cut ends it early
  task automatic send_packet(input int channel, input int start, input int length, input bit qpsk, output bit complete,
                             input bit replayed = 1'b1);
    bit taken;
    complete = 1'b0;
    for (int beat = 0; beat < packet_beats; beat++) begin
      send_beat(packet[beat], beat == packet_beats - 1, beat > 0 && beat < packet_beats - 1, taken);
      if (!taken)
        return;
    end
    complete = 1'b1;
    if (replayed)
      expect_replay(channel, start, length, qpsk);
  endtask

  task automatic send_decision(input int channel, input int start, input int length);
    bit complete;
    make_packet(channel, start, length, 1'b0);
    send_packet(channel, start, length, 1'b0, complete);
    if (!complete)
      fail($sformatf("decision packet for channel %0d was not taken", channel));
  endtask

  task automatic wait_replays(input int limit);
    int waited;
    waited = 0;
    while (rpl_index < rpl_expected || rpl_in_packet) begin
      next_cycle();
      waited++;
      if (waited > limit) begin
        fail($sformatf("replay reached beat %0d of %0d in %0d cycles", rpl_index, rpl_expected, limit));
        break;
      end
    end
  endtask

  // ready patterns
  bit dsc_pattern = 1'b1;
  bit rpl_pattern = 1'b1;
  bit rpl_hold = 1'b0;
  bit rpl_follows_dec = 1'b0;
  bit patterns_stop = 1'b0;

  assign dsc_ready = dsc_pattern;
  assign rpl_ready = rpl_pattern && !rpl_hold && !(rpl_follows_dec && dec_blocked);

  task automatic ready_pattern(input bit replay);
    int high_cycles;
    int low_cycles;
    while (!patterns_stop) begin
      high_cycles = $urandom_range(400, 20);
      low_cycles = replay ? $urandom_range(3000, 200) : $urandom_range(1900, 200);
      for (int index = 0; index < high_cycles && !patterns_stop; index++) begin
        next_cycle();
        if (replay)
          rpl_pattern = $urandom_range(3, 0) != 0;
        else
          dsc_pattern = $urandom_range(3, 0) != 0;
      end
      for (int index = 0; index < low_cycles && !patterns_stop; index++) begin
        next_cycle();
        if (replay)
          rpl_pattern = 1'b0;
        else
          dsc_pattern = 1'b0;
      end
    end
    next_cycle();
    if (replay)
      rpl_pattern = 1'b1;
    else
      dsc_pattern = 1'b1;
  endtask

  task automatic long_replay_stall();
    wait (rpl_in_packet && rpl_packet_beats >= 2);
    next_cycle();
    rpl_hold = 1'b1;
    repeat (2000)
      next_cycle();
    rpl_hold = 1'b0;
    note($sformatf("rpl_ready held low for 2000 cycles from replay beat %0d", rpl_beats));
  endtask


  // resets
  task automatic power_up();
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (4)
      @(posedge clk);
    armed = 1'b1;
    axi_armed = 1'b1;
    repeat (8)
      @(posedge axi_aclk);
    #1;
    trst_n = 1'b1;
    tms = 1'b0;
    axi_aresetn = 1'b1;
    rst_n = 1'b1;
    fork
      repeat (2)
        @(posedge tck);
      repeat (4)
        @(posedge axi_aclk);
    join
    @(posedge axi_aclk);
    #1;
  endtask

  logic [31:0] kept_registers [0:6];

  task automatic snapshot_registers();
    for (int index = 0; index < 7; index++)
      read_register(REG_CTRL + 12'(4 * index), kept_registers[index]);
  endtask

  // the register file seen over AXI while the core is in reset
  task automatic check_core_refused();
    logic [1:0] response;
    logic [31:0] data;
    expect_register(REG_STATUS, 32'h2, 32'h2);
    expect_refused_read(REG_COEF + 12'h010);
    expect_refused_read(REG_FRAME);
    expect_refused_read(REG_DEC_BAD);
    axi_write(REG_COEF + 12'h014, 32'h0000_1234, 4'hF, response);
    if (response !== SLVERR)
      fail($sformatf("coefficient write during a core reset answered %b, expected SLVERR", response));
    for (int index = 0; index < 7; index++) begin
      read_register(REG_CTRL + 12'(4 * index), data);
      if (index != 1 && data !== kept_registers[index])
        fail($sformatf("register %h changed to %h during a core reset, was %h",
                       REG_CTRL + 12'(4 * index), data, kept_registers[index]));
    end
  endtask

  // Called 1 ns after a clk edge. rst_n rises 1 ns after an axi_aclk edge, so the core leaves
  // reset two clk edges later on an axi_aclk edge, and the accesses that follow go in the first
  // cycle of both clocks.
  logic [31:0] first_read_data;
  logic [1:0] first_read_response;

  task automatic core_reset(input int restart);
    #2.1;
    rst_n = 1'b0;
    dec_cut = 1'b1;
    stop_stream();
    repeat (6)
      @(posedge axi_aclk);
    #1;
    check_core_refused();
    @(posedge axi_aclk);
    #1;
    rst_n = 1'b1;
    dec_cut = 1'b0;
    restart_kind = restart;
    @(posedge clk);
    #1;
    if (restart == RESTART_IGNORED) begin
      rx_valid = 1'b1;
      {rx_q, rx_i} = 24'h7FF7FF;
    end
    @(posedge clk);
    #1;
    rx_valid = 1'b0;
    first_cycle_sample = restart == RESTART_FIRST_CYCLE;
    fork
      begin
        if (restart == RESTART_IGNORED)
          repeat (31)
            next_cycle();
        if (restart != RESTART_NONE)
          stream(stream_limit);
      end
      begin
        axi_read(REG_FRAME, first_read_data, first_read_response);
        if (first_read_response === OKAY && first_read_data[15:0] !== NO_FRAME)
          fail($sformatf("FRAME reads %h in the first cycle after the core reset ended, expected %h",
                         first_read_data[15:0], NO_FRAME));
        else if (first_read_response !== OKAY && first_read_response !== SLVERR)
          fail($sformatf("read in the first cycle after the core reset ended answered %b", first_read_response));
        wait_status_clear(32'h2);
        expect_register(REG_FRAME, {16'h0, NO_FRAME});
      end
    join_none
    #0;
  endtask

  task automatic wait_status_clear(input logic [31:0] mask);
    logic [31:0] data;
    for (int poll = 0; poll < 200; poll++) begin
      read_register(REG_STATUS, data);
      if ((data & mask) == '0)
        return;
    end
    fail($sformatf("STATUS still %h", data));
  endtask

  // memory bist
  task automatic bist_begin();
    bit captured;
    logic [15:0] status;
    bist_window = 1'b1;
    hold_seen_cycle = -1;
    pass_timing_check = 1'b0;
    stamps_aligned = 1'b0;
    bist_control(1'b1, captured);
    if (captured !== 1'b0)
      fail("MBIST_CTRL captured run = 1 before a run was started");
    bist_started = cycle;
    bist_cut_cycle = cycle;
    status = '0;
    for (int poll = 0; poll < 20 && !status[0]; poll++)
      bist_status(status);
    if (!status[0])
      fail($sformatf("MBIST_STAT reads %h after run = 1, busy never set", status));
    if (dec_ready !== 1'b0)
      fail("dec_ready high while memory BIST holds the core");
    next_cycle();
    stop_stream();
    east_quiet = 1'b1;
    flush_replays();
    rpl_hold = 1'b0;
    expect_register(REG_STATUS, 32'h2, 32'h2);
    expect_refused_read(REG_COEF);
  endtask

  // a full run holds the core for 5,125 cycles, and the core's reset release adds a few
  task automatic bist_wait_done();
    logic [15:0] status;
    bit captured;
    longint took;
    hold_longest = 0;
    status = '0;
    for (int poll = 0; poll < 200 && !status[1]; poll++) begin
      tap_idle(8);
      bist_status(status);
    end
    took = cycle - bist_started;
    if (!status[1])
      fail($sformatf("memory BIST not done after %0d cycles, MBIST_STAT %h", took, status));
    else if (status[0] || status[2] || status[15:3] != '0)
      fail($sformatf("memory BIST ended with MBIST_STAT %h", status));
    note($sformatf("memory BIST done, MBIST_STAT %h, %0d cycles from run = 1 to done seen at the TAP, dec_ready low for %0d",
                   status, took, hold_longest));
    if (hold_longest < 5125 || hold_longest > 5135)
      fail($sformatf("memory BIST held dec_ready low for %0d cycles, the core hold is 5,125", hold_longest));
    bist_control(1'b0, captured);
    if (captured !== 1'b1)
      fail("MBIST_CTRL did not capture the run bit last written");
  endtask

  // run = 0 stops a run without done
  task automatic bist_stop();
    logic [15:0] status;
    bit captured;
    bist_control(1'b0, captured);
    if (captured !== 1'b1)
      fail("MBIST_CTRL did not capture the run bit last written");
    status = 16'h1;
    for (int poll = 0; poll < 20 && status[0]; poll++)
      bist_status(status);
    if (status[2:0] !== 3'b000)
      fail($sformatf("MBIST_STAT reads %h after run = 0 stopped the run", status));
  endtask

  // the core restarts from reset after a bist run, so the stream starts again from sample 0
  task automatic restart_after_bist();
    wait_status_clear(32'h2);
    reload_coefficients();
    next_cycle();
    new_segment(bist_cut_cycle);
    east_quiet = 1'b0;
    bist_window = 1'b0;
    fork
      stream(stream_limit);
    join_none
    #0;
  endtask

  task automatic expect_axi_reset_values();
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CTRL, 32'h3);
    expect_register(REG_STATUS, 32'h1);
    expect_register(REG_DET_THR, 32'h2040);
    expect_register(REG_NOISE_INIT, 32'h400);
    expect_register(REG_PRE_BPSK, 32'h0);
    expect_register(REG_PRE_QPSK, 32'h0);
    expect_register(REG_PRE_LEN, 32'hF);
  endtask

  // Case T6. rx.hex is sent once with PRE_LEN = 7, and axi_aresetn pulses while the seventh slot
  // correlates word 10 of its 16, so PRE_LEN returns to 15 under it. The pulse is timed from the
  // spacing of the earlier descriptors because no port shows the correlator. Every slot is busy at
  // the pulse, so only channel and slot are compared. PRE_* are written again once every slot is
  // free, and the vectors follow after a core reset, since they start from one.
  localparam int CUT_SLOT = 6;
  localparam int CUT_WORD = 10;
  localparam int CUT_WORDS = 16;
  localparam int WORD_CYCLES = 72;
  localparam int LAST_WORD_TO_DESCRIPTOR = 45;

  task automatic axi_reset_mid_acquisition();
    longint taken [0:7];
    longint stream_start;
    longint predicted;
    longint pulse;
    longint limit;
    int slot_of [0:31];
    int rank;
    int seen_channel [0:31];
    logic [63:0] got;
    if (n_dsc != 8) begin
      fail($sformatf("acquire holds %0d descriptors, the cut under acquisition needs 8", n_dsc));
      return;
    end

    // events of one block end come in channel order, so the k-th lowest channel takes slot k
    for (int chan = 0; chan < 32; chan++) begin
      slot_of[chan] = -1;
      seen_channel[chan] = 0;
    end
    for (int index = 0; index < 8; index++) begin
      rank = 0;
      for (int other = 0; other < 8; other++)
        rank += int'(dsc_mem[other][4:0] < dsc_mem[index][4:0]);
      slot_of[dsc_mem[index][4:0]] = rank;
      if (dsc_mem[index][20:5] !== dsc_mem[0][20:5])
        fail("acquire: the eight bursts do not share a start, so their slots are not known");
    end

    watchdog_cycles += 64'(512 * 220);
    dsc_vectors = 1'b0;
    write_register(REG_PRE_LEN, 32'h7);
    expect_register(REG_PRE_LEN, 32'h7);
    stream_start = cycle;
    fork
      stream(n_samples);
    join_none
    #0;

    // first six descriptors with PRE_LEN = 7; the eighth of eight is allowed until about
    // s + 4 Lp + 104 with Lp = 16, plus eight frames
    limit = stream_start + 64'(512 * (int'(dsc_mem[0][20:5]) + 4 * 16 + 104 + 8));
    for (int index = 0; index < CUT_SLOT; index++) begin
      while (dsc_received <= index && cycle < limit)
        next_cycle();
      taken[index] = cycle;
    end
    predicted = taken[CUT_SLOT - 1] + (taken[CUT_SLOT - 1] - taken[CUT_SLOT - 2]);
    pulse = predicted - LAST_WORD_TO_DESCRIPTOR - (CUT_WORDS - CUT_WORD) * WORD_CYCLES;
    if (dsc_received != CUT_SLOT || pulse <= cycle)
      fail($sformatf("%0d descriptors before the cut, cut cycle %0d already passed at %0d",
                     dsc_received, pulse, cycle));
    while (cycle < pulse)
      next_cycle();

    axi_aresetn = 1'b0;
    repeat (3)
      @(posedge axi_aclk);
    #1;
    axi_aresetn = 1'b1;
    repeat (2)
      @(posedge axi_aclk);
    #1;

    // registers in the axi domain read their reset values, the core's counters are untouched
    expect_axi_reset_values();
    check_counters("after axi_aresetn under an acquisition");

    // every slot completes
    for (int index = CUT_SLOT; index < 8; index++) begin
      while (dsc_received <= index && cycle < limit)
        next_cycle();
      taken[index] = cycle;
    end
    if (dsc_received < 8)
      fail($sformatf("%0d of 8 descriptors by cycle %0d after axi_aresetn at cycle %0d under an acquisition",
                     dsc_received, limit - stream_start, pulse - stream_start));
    if (dsc_received > 8)
      fail($sformatf("%0d descriptors for 8 bursts after axi_aresetn under an acquisition", dsc_received));
    for (int index = 0; index < dsc_received && index < 8; index++) begin
      got = dsc_seen[index];
      if (slot_of[got[4:0]] < 0)
        fail($sformatf("descriptor %h for channel %0d, which carries no burst", got, got[4:0]));
      else if (seen_channel[got[4:0]] > 0)
        fail($sformatf("second descriptor %h for channel %0d", got, got[4:0]));
      else if (got[60:58] !== 3'(slot_of[got[4:0]]))
        fail($sformatf("descriptor %h for channel %0d from slot %0d, expected slot %0d",
                       got, got[4:0], got[60:58], slot_of[got[4:0]]));
      seen_channel[got[4:0]]++;
    end
    note($sformatf("axi_aresetn at cycle %0d under PRE_LEN = 7, %0d cycles before slot %0d's descriptor was due; it came %0d cycles after that, the eighth at cycle %0d",
                   pulse - stream_start, predicted - pulse, CUT_SLOT, taken[CUT_SLOT] - predicted,
                   taken[7] - stream_start));

    // live output unchanged by the pulse
    wait_live_frames(n_live_frames);
    if (live_compared != 32 * n_live_frames)
      fail($sformatf("%0d of %0d live samples compared in the pass with PRE_LEN = 7", live_compared, 32 * n_live_frames));

    // the vectors after a core reset, with the registers written again
    restore_registers();
    write_register(REG_STATUS, 32'h1);
    snapshot_registers();
    core_reset(RESTART_NONE);
    reload_coefficients();
    next_cycle();
    live_compared = 0;
    dsc_received = 0;
    dsc_dropped = 0;
    dsc_vectors = 1'b1;
  endtask

  // runs
  task automatic run_vectors();
    bit backpressure;
    int passes;
    int vector_drops;
    int waited;
    backpressure = test_name == "backpressure";
    load_vectors();
    parse_decisions();
    passes = count_vector_passes();
    vector_drops = 0;
    for (int index = 0; index < n_dsc; index++)
      vector_drops += int'(dsc_mem[index][57] === 1'b0);
    note($sformatf("dec.hex holds %0d well-formed and %0d malformed packets, rpl.hex %0d passes",
                   expected_good, expected_bad, passes));
    for (int index = 0; index < n_rpl; index++) begin
      rpl_expect[index] = rpl_mem[index][66:0];
      rpl_expect_data[index] = 1'b1;
    end
    rpl_expected = n_rpl;
    dsc_vectors = 1'b1;
    dsc_drop_ok = test_name == "overflow" || test_name == "workload" || test_name == "timing";
    rpl_abort_ok = backpressure;
    pass_timing_check = !backpressure;
    live_compare = n_live_frames > 0;
    watchdog_cycles = 64'(32 * n_samples + 512 * tail_frames + (backpressure ? 600000 : 100000));

    // Frame 20 starts 9 cycles late, so its samples come off the phase of the frame schedule while
    // rx_i and rx_q keep changing. Only samples closer than 32 cycles apart are excluded and the live
    // schedule restarts from every frame's last sample, so the output must not change.
    if (test_name == "live") begin
      late_sample = 16 * 20;
      late_cycles = 9;
    end

    power_up();
    configure();
    if (test_name == "acquire")
      axi_reset_mid_acquisition();
    if (backpressure) begin
      dec_gaps = 1'b1;
      fork
        ready_pattern(1'b0);
        ready_pattern(1'b1);
        long_replay_stall();
      join_none
    end
    fork
      send_vector_decisions();
    join_none
    stream(n_samples);
    repeat (tail_frames * 512 > 2000 ? tail_frames * 512 : 2000)
      next_cycle();
    patterns_stop = 1'b1;

    waited = 0;
    while (!(dec_vectors_done && rpl_index >= rpl_expected && !rpl_in_packet && dsc_matched >= n_dsc)
           && waited < (backpressure ? 400000 : 20000)) begin
      next_cycle();
      waited++;
    end

    // completeness
    check_frames_sent(cycle);
    if (!dec_vectors_done)
      fail($sformatf("%0d of %0d decision beats sent", dec_sent, n_dec));
    if (rpl_index < rpl_expected)
      fail($sformatf("%0d of %0d replay beats received", rpl_index, rpl_expected));
    for (int index = 0; index < n_dsc; index++)
      if (!dsc_used[index]) begin
        fail($sformatf("descriptor %h (channel %0d start %0d) never sent",
                       dsc_mem[index], dsc_mem[index][4:0], dsc_mem[index][20:5]));
        break;
      end
    if (dsc_matched < n_dsc)
      fail($sformatf("%0d of %0d descriptors received", dsc_matched, n_dsc));
    if (live_compare && live_compared != 32 * n_live_frames)
      fail($sformatf("%0d of %0d live samples compared", live_compared, 32 * n_live_frames));

    // counters: drops from dsc.hex, late packets as well-formed ones without a pass in rpl.hex, and
    // aborts as counted on the port, which only the random stalls of backpressure may cause
    if (!bad_count_known)
      fail("dec.hex holds a beat outside any packet, for which DEC_BAD is not specified");
    if (ctrl_value[1] && expected_good < passes)
      fail($sformatf("rpl.hex holds %0d passes for %0d well-formed decision packets", passes, expected_good));
    if (dsc_dropped != vector_drops)
      fail($sformatf("%0d descriptors had acquired = 0, dsc.hex holds %0d", dsc_dropped, vector_drops));
    expected_acq_drop = vector_drops;
    expected_dec_bad = ctrl_value[1] ? expected_bad : 0;
    expected_dec_late = ctrl_value[1] ? expected_good - passes : 0;
    check_counters("after the vectors");
    if (test_name == "overflow") begin
      if (dsc_dropped == 0)
        fail("overflow: no descriptor with acquired = 0");
      if (expected_good - passes < 1)
        fail("overflow: dec.hex holds no late packet");
    end
    note($sformatf("live samples compared %0d, descriptors %0d (dropped %0d), decision beats %0d, replay beats %0d (passes %0d, aborts %0d)",
                   live_compared, dsc_received, dsc_dropped, dec_sent, rpl_beats, rpl_passes, rpl_aborts));

    if (backpressure) begin
      stalled_demodulator();
      abort_beat_first();
      queued_replay_dropped();
      stronger_pending_first();
      stronger_arrives_later();
    end
    if (test_name == "timing" && n_truth == 0)
      fail("truth.hex of timing holds no burst");
    if (n_truth > 0)
      check_truth(test_name == "timing");
    if (test_name == "cancel") begin
      report_suppression();
      long_passes_at_live_windows();
    end
    if (test_name == "overflow") begin
      full_table();
      malformed_decisions();
      late_decision_at_full_table();
    end
    if (test_name == "workload")
      report_figures();
    check_counters("at the end of the run");
  endtask

  task automatic send_raw(input logic [32:0] data, input bit last);
    bit taken;
    send_beat(data, last, 1'b0, taken);
    if (!taken)
      fail($sformatf("decision beat %h not taken", data));
  endtask

  // Six decisions with overlapping triples: the first pass starts, four wait in the table, and
  // the sixth's last beat waits on dec_ready until the first replay ends and the second pass starts.
  task automatic full_table();
    logic [31:0] frame;
    int start;
    bit complete;
    read_register(REG_FRAME, frame);
    start = int'(16'(frame[15:0] - 16'd20));
    dsc_vectors = 1'b0;
    dec_stall_seen = 1'b0;
    for (int index = 0; index < 6; index++) begin
      make_packet(20 + index, start, 4, 1'b1, 1000 - 100 * index);
      send_packet(20 + index, start, 4, 1'b1, complete, ctrl_value[1]);
      if (!complete)
        fail($sformatf("decision %0d for a full table was not taken", index));
    end
    if (!dec_stall_seen)
      fail("the sixth decision found the table free: dec_ready never held it back");
    wait_replays(8000);
    note("full table: the sixth decision waited for an entry");
  endtask

  // five malformed packets, then a good one that must still be replayed
  task automatic malformed_decisions();
    logic [31:0] bad_before;
    logic [31:0] bad_after;
    logic [31:0] frame;
    logic [15:0] start;
    bit complete;
    read_register(REG_DEC_BAD, bad_before);
    read_register(REG_FRAME, frame);
    start = 16'(frame[15:0] - 16'd40);
    dsc_vectors = 1'b0;

    // beats without bit 32 outside a packet, ignored and not counted
    send_raw({1'b0, 32'h0010_0000}, 1'b0);
    send_raw({1'b0, 32'h5555_5555}, 1'b1);

    // length 0
    send_raw({1'b1, 4'h0, 1'b0, 6'd0, start, 5'd3}, 1'b0);
    send_raw({1'b0, 32'h0010_0000}, 1'b0);
    send_raw({1'b0, 32'h0}, 1'b1);

    // 20 symbols need two symbol beats, dec_last comes on the first
    send_raw({1'b1, 4'h0, 1'b0, 6'd20, start, 5'd4}, 1'b0);
    send_raw({1'b0, 32'h0010_0000}, 1'b0);
    send_raw({1'b0, 32'h5555_5555}, 1'b1);

    // a first beat inside a packet, which then has length 57
    send_raw({1'b1, 4'h0, 1'b0, 6'd4, start, 5'd5}, 1'b0);
    send_raw({1'b0, 32'h0010_0000}, 1'b0);
    send_raw({1'b1, 4'h0, 1'b0, 6'd57, start, 5'd6}, 1'b0);
    send_raw({1'b0, 32'h0010_0000}, 1'b0);
    for (int beat = 0; beat < 4; beat++)
      send_raw({1'b0, 32'($urandom())}, beat == 3);

    // length 57 alone
    send_raw({1'b1, 4'h0, 1'b0, 6'd57, start, 5'd7}, 1'b0);
    send_raw({1'b0, 32'h0010_0000}, 1'b0);
    for (int beat = 0; beat < 4; beat++)
      send_raw({1'b0, 32'($urandom())}, beat == 3);

    make_packet(20, int'(start), 4, 1'b0);
    send_packet(20, int'(start), 4, 1'b0, complete, ctrl_value[1]);
    if (!complete)
      fail("decision packet after the malformed ones was not taken");
    wait_replays(6000);
    expected_dec_bad += ctrl_value[1] ? 5 : 0;
    read_register(REG_DEC_BAD, bad_after);
    if (16'(bad_after[15:0] - bad_before[15:0]) != (ctrl_value[1] ? 16'd5 : 16'd0))
      fail($sformatf("DEC_BAD rose by %0d for five malformed packets", 16'(bad_after[15:0] - bad_before[15:0])));
    note($sformatf("malformed packets: DEC_BAD %0d", bad_after[15:0]));
  endtask

  // A demodulator that takes no replay while its decision waits on dec_ready. Six overlapping
  // triples fill the table behind the first pass, whose replay then stalls. The span's age is 248
  // frames, so three frames later the deadline drops the pending decisions and frees the port.
  task automatic stalled_demodulator();
    logic [31:0] late_before;
    logic [31:0] late_after;
    logic [31:0] frame;
    int start;
    bit complete;
    read_register(REG_DEC_LATE, late_before);
    dsc_vectors = 1'b0;
    fork
      stream(1 << 20, n_samples);
    join_none
    wait_live_frames(live_frame + 2);
    read_register(REG_FRAME, frame);
    start = int'(16'(frame[15:0] - 16'd248));
    rpl_abort_ok = 1'b0;
    rpl_follows_dec = 1'b1;
    dec_gaps = 1'b0;
    dec_stall_seen = 1'b0;
    for (int index = 0; index < 6; index++) begin
      make_packet(2 + index, start, 4, 1'b0, 1000 - 100 * index);
      send_packet(2 + index, start, 4, 1'b0, complete, index == 0);
      if (!complete)
        fail($sformatf("decision for channel %0d behind a stalled replay was not taken", 2 + index));
    end
    wait_replays(4000);
    rpl_follows_dec = 1'b0;
    read_register(REG_DEC_LATE, late_after);
    if (!dec_stall_seen)
      fail("the sixth decision was never held back by dec_ready");
    expected_dec_late += 5;
    if (16'(late_after[15:0] - late_before[15:0]) != 16'd5)
      fail($sformatf("DEC_LATE rose by %0d behind the stalled replay, expected 5", 16'(late_after[15:0] - late_before[15:0])));
    note($sformatf("stalled demodulator: released after %0d frames, DEC_LATE %0d", live_frame - 1 - int'(frame[15:0]), late_after[15:0]));
  endtask

  // Holds rpl_ready low from the second beat of the next replay, which must start within the limit.
  task automatic hold_replay_from_second_beat(input int limit);
    int waited;
    waited = 0;
    while (!(rpl_in_packet && rpl_packet_beats == 1) && waited < limit) begin
      @(posedge clk);
      #0;
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("no replay began within %0d cycles", limit));
    #1;
    rpl_hold = 1'b1;
  endtask

  // Case M2. A replay held past frame s + 255 stops: the beat on the port completes, then the
  // abort beat, then the replay of a pass on the same channel presented after s + 255 and run
  // while rpl_ready was still low.
  task automatic abort_beat_first();
    logic [31:0] frame;
    logic [15:0] start;
    logic [15:0] fresh;
    logic [15:0] released;
    int beats_at_release;
    int held_beats;
    bit complete;
    read_register(REG_FRAME, frame);
    start = 16'(frame[15:0] - 16'd240);
    rpl_abort_ok = 1'b1;
    make_packet(10, int'(start), 4, 1'b0, 2000);
    send_packet(10, int'(start), 4, 1'b0, complete);
    if (!complete)
      fail("M2: first decision not taken");
    hold_replay_from_second_beat(4000);

    wait_for_frame(start + 16'd255);
    read_register(REG_FRAME, frame);
    fresh = 16'(frame[15:0] - 16'd20);
    make_packet(10, int'(fresh), 4, 1'b1, 1500);
    send_packet(10, int'(fresh), 4, 1'b1, complete);
    if (!complete)
      fail("M2: decision after the deadline not taken");

    wait_for_frame(start + 16'd265);
    released = 16'(rel_cycle);
    beats_at_release = rpl_beats;
    held_beats = int'(rpl_valid === 1'b1);
    rpl_hold = 1'b0;
    wait_replays(6000);
    rpl_abort_ok = 1'b0;

    if (abort_beat <= beats_at_release)
      fail("M2: no abort beat after rpl_ready returned");
    else if (abort_beat - beats_at_release - 1 != held_beats)
      fail($sformatf("M2: %0d beats before the abort beat, expected %0d (the beat on the port)",
                     abort_beat - beats_at_release - 1, held_beats));
    if (pass_header_beat[10] <= abort_beat)
      fail("M2: the new pass's replay did not follow the abort beat");
    if (shortint'(released - pass_header_end[10]) <= 0)
      fail($sformatf("M2: the new pass ended at %0d, after rpl_ready returned at %0d",
                     pass_header_end[10], released));
    note($sformatf("M2: abort beat %0d after %0d held beat, new pass ran from stamp %0d to %0d, rpl_ready back at %0d",
                   abort_beat, held_beats, pass_header_begin[10], pass_header_end[10], released));
  endtask

  // Case M3. Two passes on disjoint triples; the first replay is held past the common frame
  // s + 255, so it stops and the second, still queued, is dropped without a beat. Both count
  // in RPL_ABORT, and DEC_LATE stays, which shows that the second pass ran.
  task automatic queued_replay_dropped();
    logic [31:0] frame;
    logic [31:0] aborts_before;
    logic [31:0] aborts_after;
    logic [31:0] late_before;
    logic [31:0] late_after;
    logic [15:0] start;
    int beats_after;
    int aborts_seen;
    bit complete;
    read_register(REG_FRAME, frame);
    read_register(REG_RPL_ABORT, aborts_before);
    read_register(REG_DEC_LATE, late_before);
    start = 16'(frame[15:0] - 16'd240);
    rpl_abort_ok = 1'b1;
    make_packet(4, int'(start), 4, 1'b0, 2000);
    send_packet(4, int'(start), 4, 1'b0, complete);
    if (!complete)
      fail("M3: decision for channel 4 not taken");
    make_packet(7, int'(start), 4, 1'b1, 1900);
    send_packet(7, int'(start), 4, 1'b1, complete, 1'b0);
    if (!complete)
      fail("M3: decision for channel 7 not taken");
    hold_replay_from_second_beat(4000);
    aborts_seen = rpl_aborts;

    wait_for_frame(start + 16'd257);
    rpl_hold = 1'b0;
    wait_replays(4000);
    beats_after = rpl_beats;
    repeat (3000)
      next_cycle();
    rpl_abort_ok = 1'b0;
    expected_rpl_abort++;

    if (rpl_aborts != aborts_seen + 1)
      fail($sformatf("M3: %0d abort beats, expected 1", rpl_aborts - aborts_seen));
    if (rpl_beats != beats_after)
      fail($sformatf("M3: %0d replay beats after the abort beat", rpl_beats - beats_after));
    read_register(REG_RPL_ABORT, aborts_after);
    if (16'(aborts_after[15:0] - aborts_before[15:0]) != 16'd2)
      fail($sformatf("M3: RPL_ABORT rose by %0d, expected 2", 16'(aborts_after[15:0] - aborts_before[15:0])));
    read_register(REG_DEC_LATE, late_after);
    if (late_after !== late_before)
      fail($sformatf("M3: DEC_LATE rose from %0d to %0d, so the second pass did not run", late_before[15:0], late_after[15:0]));
    note($sformatf("M3: RPL_ABORT %0d, the queued replay sent no beat", aborts_after[15:0]));
  endtask

  // Review case S1. Pass A on channel 20 keeps channels 19 to 21 reserved while its replay is
  // held. B on 22 (shares 21) is stronger than C on 23, whose channels are free but shared with
  // B, so C must wait for B's replay: the replays come as A, B, C.
  task automatic stronger_pending_first();
    logic [31:0] frame;
    int start;
    bit complete;
    read_register(REG_FRAME, frame);
    start = int'(16'(frame[15:0] - 16'd40));
    make_packet(20, start, 4, 1'b0, 1000);
    send_packet(20, start, 4, 1'b0, complete);
    if (!complete)
      fail("S1: decision A not taken");
    hold_replay_from_second_beat(4000);
    make_packet(22, start, 4, 1'b1, 3000);
    send_packet(22, start, 4, 1'b1, complete);
    if (!complete)
      fail("S1: decision B not taken");
    make_packet(23, start, 4, 1'b0, 1500);
    send_packet(23, start, 4, 1'b0, complete);
    if (!complete)
      fail("S1: decision C not taken");
    repeat (3000)
      next_cycle();
    rpl_hold = 1'b0;
    wait_replays(12000);
    if (!(pass_header_beat[20] < pass_header_beat[22] && pass_header_beat[22] < pass_header_beat[23]))
      fail($sformatf("S1: replay headers at beats A %0d, B %0d, C %0d, expected in that order",
                     pass_header_beat[20], pass_header_beat[22], pass_header_beat[23]));
    note($sformatf("S1: replays of A, B and C began at beats %0d, %0d and %0d",
                   pass_header_beat[20], pass_header_beat[22], pass_header_beat[23]));
  endtask

  // Case M1. Pass P0 runs with its replay held, and P1 to P4 fill the table behind it, each
  // blocked by the reservation or by a stronger pending pass on a shared channel. A decision
  // 300 frames old then waits at the port until dec_ready rises, and is dropped as late.
  longint late_taken = 0;
  bit late_complete = 1'b0;

  task automatic late_decision_at_full_table();
    logic [31:0] frame;
    int start;
    int late_start;
    longint released;
    bit complete;
    if (!ctrl_value[1])
      fail("M1 needs decisions enabled in CTRL");
    read_register(REG_FRAME, frame);
    start = int'(16'(frame[15:0] - 16'd40));
    late_start = int'(16'(frame[15:0] - 16'd300));
    dsc_vectors = 1'b0;
    for (int index = 0; index < 5; index++) begin
      make_packet(2 + index, start, 4, 1'b0, 1000 - 100 * index);
      send_packet(2 + index, start, 4, 1'b0, complete);
      if (!complete)
        fail($sformatf("M1: decision P%0d not taken", index));
      if (index == 0)
        rpl_hold = 1'b1;
    end

    dec_stall_seen = 1'b0;
    late_taken = 0;
    make_packet(12, late_start, 4, 1'b1, 6000);
    fork
      begin
        send_packet(12, late_start, 4, 1'b1, late_complete, 1'b0);
        late_taken = cycle;
      end
    join_none
    repeat (2000)
      next_cycle();
    released = cycle;
    rpl_hold = 1'b0;
    wait (late_taken > 0);
    wait_replays(15000);
    expected_dec_late++;

    if (!late_complete)
      fail("M1: the late decision was not taken");
    if (!dec_stall_seen || late_taken <= released)
      fail($sformatf("M1: the late decision's last beat was taken at cycle %0d, rpl_ready returned at %0d",
                     late_taken, released));
    note($sformatf("M1: late decision held at the port for %0d cycles after the replay stall", late_taken - released));
  endtask

  // A weaker pass that arrives before a stronger one on a shared channel still waits for it. A on 20
  // runs while X on 19 (weakest), C on 23 and then B on 22 (strongest) arrive. With A's replay held,
  // only C's channels are free, but B shares 23 with it, so the replays come as A, B, X, C.
  task automatic stronger_arrives_later();
    logic [31:0] frame;
    int start;
    int channels [0:3];
    int lengths [0:3];
    bit modes [0:3];
    int amplitudes [0:3];
    bit complete;
    read_register(REG_FRAME, frame);
    start = int'(16'(frame[15:0] - 16'd80));
    channels = '{20, 19, 23, 22};
    lengths = '{16, 4, 4, 4};
    modes = '{1'b0, 1'b1, 1'b0, 1'b1};
    amplitudes = '{1000, 500, 1500, 3000};
    for (int index = 0; index < 4; index++) begin
      make_packet(channels[index], start, lengths[index], modes[index], amplitudes[index]);
      send_packet(channels[index], start, lengths[index], modes[index], complete, 1'b0);
      if (!complete)
        fail($sformatf("decision for channel %0d not taken", channels[index]));
      if (index == 0)
        repeat (20)
          next_cycle();
    end
    expect_replay(20, start, 16, 1'b0);
    expect_replay(22, start, 4, 1'b1);
    expect_replay(19, start, 4, 1'b1);
    expect_replay(23, start, 4, 1'b0);
    hold_replay_from_second_beat(4000);
    repeat (3000)
      next_cycle();
    rpl_hold = 1'b0;
    wait_replays(12000);
    if (!(pass_header_beat[20] < pass_header_beat[22] && pass_header_beat[22] < pass_header_beat[19]
          && pass_header_beat[19] < pass_header_beat[23]))
      fail($sformatf("replay headers of A, B, X and C at beats %0d, %0d, %0d and %0d, expected in that order",
                     pass_header_beat[20], pass_header_beat[22], pass_header_beat[19], pass_header_beat[23]));
    note($sformatf("stronger pass arriving later: replays of A, B, X and C began at beats %0d, %0d, %0d and %0d",
                   pass_header_beat[20], pass_header_beat[22], pass_header_beat[19], pass_header_beat[23]));
  endtask

  // Two 56-symbol passes on channel 2 with an odd start (113 words a channel). Each is issued about
  // 290 cycles before a live window, so that the read-modify-writes on channels 1 and 3 cover a whole
  // window, in both jobs of the lane that takes them with two lanes and in each lane's one job with
  // three. The second is issued one cycle later than the first, so that the grants meet the live
  // writes in both phases. A third, on channel 0, gives channel 1 to the last job of a lane with two
  // lanes. Its read-modify-writes then meet a whole window that no later job follows, because the
  // second job would take back a cycle that bank 1 lost or gained in the first. With three lanes
  // every job is the last of its lane, and this pass meets the window as its subtract phase begins.
  localparam int WINDOW_LEAD = 290;
  localparam int LAST_JOB_LEAD = 250;

  task automatic pass_before_window(input int channel, input int lead);
    logic [31:0] frame;
    int start;
    int length;
    longint seen;
    bit complete;
    read_register(REG_FRAME, frame);
    start = int'(16'(frame[15:0] - 16'd230)) | 1;
    make_packet(channel, start, 56, 1'b0, 1000);
    seen = live_window_cycle;
    while (live_window_cycle == seen)
      next_cycle();
    while (cycle < live_window_cycle + 512 - lead - packet_beats)
      next_cycle();
    send_packet(channel, start, 56, 1'b0, complete);
    if (!complete)
      fail($sformatf("56-symbol decision for channel %0d not taken", channel));
    wait_replays(6000);
    length = int'(16'(pass_header_end[channel] - pass_header_begin[channel]));
    note($sformatf("56-symbol pass on channel %0d issued %0d cycles ahead of a live window took %0d cycles (bound %0d)",
                   channel, lead, length, pass_bound(2 * 56 + start % 2)));
  endtask

  task automatic long_passes_at_live_windows();
    dsc_vectors = 1'b0;
    fork
      stream(1 << 20, n_samples);
    join_none
    wait_live_frames(live_frame + 2);
    pass_before_window(2, WINDOW_LEAD);
    pass_before_window(2, WINDOW_LEAD - 1);
    pass_before_window(0, LAST_JOB_LEAD);
    replay_under_next_pass(14);
  endtask

  // Pass A (W = 113) is issued in the last cycle of frame s + 250, and pass B on channel c + 8, which
  // shares all three banks, starts its lanes a few cycles after A's replay starts. The replay then
  // loses bank cycles to B's estimate and subtract and must still end before f - s reaches 255. With
  // two lanes, at this live phase, 27 cycles is the last offset at which B's second job takes the
  // last word of c + 1 from the replay (1,000 cycles), and from 28 on the replay ends before that
  // job subtracts. With three lanes B's jobs run side by side, and the replay is longest (691 cycles)
  // when B starts 16 cycles in, the earliest that a decision sent after A's header allows.
  localparam int NEXT_PASS_OFFSET = LANES == 3 ? 16 : 27;
  localparam int REPLAY_LIMIT = LANES == 3 ? 691 : 1001;

  // first beat to issue: six beats and seven cycles in all, so a decision sent one cycle later is late
  localparam int ISSUE_LEAD = 7;

  // a stamp as rel_cycle, taking the stamp to lie in the last 65,536 cycles
  function automatic int stamp_cycle(input logic [15:0] stamp);
    return rel_cycle - int'(16'(16'(rel_cycle) - stamp));
  endfunction

  task automatic replay_under_next_pass(input int channel);
    int frame;
    int start;
    int next_channel;
    int next_start;
    int aborts;
    int passes;
    int sent;
    int issue_delay;
    int first_begin;
    int first_end;
    int next_begin;
    int offset;
    int replay_done;
    int replay_length;
    int deadline;
    int neighbour;
    logic [31:0] expected;
    bit complete;
    aborts = rpl_aborts;
    next_channel = (channel + 8) % 32;

    // s odd, so frame s + 250 is the frame after an even one
    frame = live_frame;
    while (live_frame == frame || live_frame % 2 == 0)
      next_cycle();
    frame = live_frame - 1;
    start = frame - 249;
    next_start = start + 12;

    // A, timed from the last live write of frame s + 249
    make_packet(channel, start, 56, 1'b0, 1000);
    while (rel_cycle < frame_written[frame % FRAME_MAX] + 1024 - ISSUE_LEAD)
      next_cycle();
    sent = rel_cycle;
    passes = rpl_passes;
    send_packet(channel, start, 56, 1'b0, complete);
    if (!complete)
      fail($sformatf("decision for channel %0d at f - s = 250 not taken", channel));

    // B, from A's header and the issue delay just seen
    while (rpl_passes == passes && rel_cycle < sent + 4000)
      next_cycle();
    if (rpl_passes == passes) begin
      fail($sformatf("no replay of the pass on channel %0d issued at f - s = 250", channel));
      return;
    end
    first_begin = stamp_cycle(pass_header_begin[channel]);
    first_end = stamp_cycle(pass_header_end[channel]);
    issue_delay = first_begin - sent;
    if (first_begin != frame_written[(start + 251) % FRAME_MAX])
      fail($sformatf("pass on channel %0d issued %0d cycles before the last cycle of frame s + 250",
                     channel, frame_written[(start + 251) % FRAME_MAX] - first_begin));
    make_packet(next_channel, next_start, 56, 1'b0, 1000);
    if (rel_cycle > first_end + 1 + NEXT_PASS_OFFSET - issue_delay)
      fail($sformatf("A's header came %0d cycles after its end stamp, too late to start B %0d cycles into the replay",
                     rel_cycle - first_end, NEXT_PASS_OFFSET));
    while (rel_cycle < first_end + 1 + NEXT_PASS_OFFSET - issue_delay)
      next_cycle();
    send_packet(next_channel, next_start, 56, 1'b0, complete);
    if (!complete)
      fail($sformatf("decision for channel %0d during a replay not taken", next_channel));
    wait_replays(6000);
    while (live_frame <= start + 255)
      next_cycle();

    // B's lanes start one cycle after its begin stamp, A's replay two after its end stamp
    next_begin = stamp_cycle(pass_header_begin[next_channel]);
    offset = next_begin + 1 - (first_end + 2);
    if (offset < NEXT_PASS_OFFSET - 7 || offset > NEXT_PASS_OFFSET + 3)
      fail($sformatf("B's lanes started %0d cycles after A's replay, not %0d to %0d", offset,
                     NEXT_PASS_OFFSET - 7, NEXT_PASS_OFFSET + 3));

    // the last beat taken in cycle rel_cycle - 3 ends the replay in the next
    replay_done = rpl_last_taken[(channel + 1) % 32] - 2;
    replay_length = replay_done - (first_end + 2);
    if (replay_length > REPLAY_LIMIT)
      fail($sformatf("replay of the pass on channel %0d took %0d cycles with B on channel %0d, limit %0d",
                     channel, replay_length, next_channel, REPLAY_LIMIT));
    deadline = frame_written[(start + 255) % FRAME_MAX];
    if (replay_done > deadline)
      fail($sformatf("replay of the pass on channel %0d ended %0d cycles after f - s reached 255",
                     channel, replay_done - deadline));
    if (rpl_aborts != aborts)
      fail($sformatf("%0d replay aborts where the deadline allows none", rpl_aborts - aborts));

    // The halves of the first and last word outside the span keep the live samples. No earlier pass
    // of this run writes channels 13 to 15, so those samples are still the ones sent on live_*.
    for (int lane = 0; lane < 3; lane++) begin
      neighbour = (channel + 31 + lane) % 32;
      expected = live_seen[32 * ((start - 1) % 512) + neighbour];
      if (rpl_first_word[neighbour][31:0] !== expected)
        fail($sformatf("channel %0d frame %0d, outside the span, replayed as %h, live %h",
                       neighbour, start - 1, rpl_first_word[neighbour][31:0], expected));
      expected = live_seen[32 * ((start + 224) % 512) + neighbour];
      if (rpl_last_word[neighbour][63:32] !== expected)
        fail($sformatf("channel %0d frame %0d, outside the span, replayed as %h, live %h",
                       neighbour, start + 224, rpl_last_word[neighbour][63:32], expected));
    end
    note($sformatf("pass on channel %0d issued at f - s = 250 took %0d cycles, its replay %0d with B on channel %0d from %0d cycles in, %0d cycles left before f - s = 255",
                   channel, first_end - first_begin, replay_length, next_channel, offset, deadline - replay_done));
  endtask

  // Each burst of truth.hex against the acquired descriptor of its channel whose start lies
  // nearest the burst's first frame b. A found start s' = s + v with b - s and v both in
  // -9 .. 23 lies within 32 frames of b.
  localparam int START_TOLERANCE = 1;
  localparam int START_REACH = 32;

  function automatic int frequency_tolerance(input int frequency);
    if (frequency >= -448 && frequency <= 384)
      return 16;
    if (frequency >= -512 && frequency <= 448)
      return 24;
    if (frequency >= -544 && frequency <= 480)
      return 48;
    return -1;
  endfunction

  function automatic int magnitude(input int value);
    return value < 0 ? -value : value;
  endfunction

  task automatic check_truth(input bit figures);
    logic [63:0] got;
    int channel;
    int first;
    int frequency;
    int tolerance;
    int found;
    int start_error;
    int estimate;
    int frequency_error;
    int worst_start;
    int worst_frequency;
    bit qpsk;
    worst_start = 0;
    worst_frequency = 0;
    for (int burst = 1; burst <= n_truth; burst++) begin
      channel = int'(truth_mem[burst][4:0]);
      first = int'(truth_mem[burst][20:5]);
      frequency = int'($signed(truth_mem[burst][33:21]));
      qpsk = truth_mem[burst][34];
      tolerance = frequency_tolerance(frequency);
      if (tolerance < 0) begin
        fail($sformatf("burst on channel %0d from frame %0d has f = %0d, outside the bands with a frequency tolerance",
                       channel, first, frequency));
        continue;
      end
      if (int'(truth_mem[burst][36:35]) != START_TOLERANCE || int'(truth_mem[burst][43:37]) != tolerance)
        fail($sformatf("truth.hex gives channel %0d tolerances of %0d frames and %0d, the bench %0d and %0d",
                       channel, truth_mem[burst][36:35], truth_mem[burst][43:37], START_TOLERANCE, tolerance));

      found = -1;
      for (int index = 0; index < dsc_received && index < DSC_MAX; index++) begin
        got = dsc_seen[index];
        if (int'(got[4:0]) != channel || got[57] !== 1'b1)
          continue;
        start_error = int'(shortint'(got[20:5] - 16'(first)));
        if (magnitude(start_error) > START_REACH)
          continue;
        if (found < 0 || magnitude(start_error) < magnitude(int'(shortint'(dsc_seen[found][20:5] - 16'(first)))))
          found = index;
      end
      if (found < 0) begin
        fail($sformatf("burst on channel %0d from frame %0d: no acquired descriptor with a start within %0d frames",
                       channel, first, START_REACH));
        continue;
      end

      got = dsc_seen[found];
      start_error = int'(shortint'(got[20:5] - 16'(first)));
      estimate = (int'(got[25:22]) - 8) * 64 + int'($signed(got[32:26]));
      frequency_error = estimate - frequency;
      note($sformatf("burst on channel %0d from frame %0d, %s, f %0d: start %0d (error %0d, tolerance %0d), frequency %0d (error %0d, tolerance %0d), %s preamble",
                     channel, first, qpsk ? "QPSK" : "BPSK", frequency, got[20:5], start_error, START_TOLERANCE,
                     estimate, frequency_error, tolerance, got[21] ? "QPSK" : "BPSK"));
      if (magnitude(start_error) > START_TOLERANCE)
        fail($sformatf("burst on channel %0d from frame %0d found at frame %0d, %0d frames off, tolerance %0d",
                       channel, first, got[20:5], start_error, START_TOLERANCE));
      if (magnitude(frequency_error) > tolerance)
        fail($sformatf("burst on channel %0d from frame %0d with f %0d acquired at %0d, %0d off, tolerance %0d",
                       channel, first, frequency, estimate, frequency_error, tolerance));
      if (magnitude(start_error) > worst_start)
        worst_start = magnitude(start_error);
      if (magnitude(frequency_error) > worst_frequency)
        worst_frequency = magnitude(frequency_error);
    end
    if (figures) begin
      note("frequency errors are in 1/8192 cycles per sample");
      $display("FIGURE timing_start_error_frames %0d", worst_start);
      $display("FIGURE timing_frequency_error %0d", worst_frequency);
    end
  endtask

  // suppression of the clean burst: power of the span before the pass over its power after it
  task automatic report_suppression();
    string names [0:2];
    real model_db;
    real measured_db;
    names = '{"lower", "own", "upper"};
    if (!clean_defined) begin
      fail("clean.hex of cancel names no clean burst, so the suppression was not measured");
      return;
    end
    for (int lane = 0; lane < 3; lane++) begin
      model_db = real'(int'(clean_mem[lane + 1])) / 100.0;
      if (clean_before_samples[lane] != 4 * clean_length || clean_after_samples[lane] != 4 * clean_length
          || !clean_replayed[lane]) begin
        fail($sformatf("clean burst, channel %0d: %0d samples seen on live_* and %0d in the replay, expected %0d each",
                       (clean_channel + lane + 31) % 32, clean_before_samples[lane], clean_after_samples[lane],
                       4 * clean_length));
        continue;
      end
      if (clean_after[lane] == 0 || clean_before[lane] == 0) begin
        fail($sformatf("clean burst, channel %0d: span power %0d before and %0d after the pass",
                       (clean_channel + lane + 31) % 32, clean_before[lane], clean_after[lane]));
        continue;
      end
      measured_db = 10.0 * $log10(real'(clean_before[lane]) / real'(clean_after[lane]));
      note($sformatf("clean burst on channel %0d from frame %0d, channel %0d: span power %0d before and %0d after the pass, %0.3f dB, model %0.2f dB",
                     clean_channel, clean_start, (clean_channel + lane + 31) % 32, clean_before[lane],
                     clean_after[lane], measured_db, model_db));
      $display("FIGURE cancel_%s_db %0.2f", names[lane], measured_db);
      if (measured_db < model_db - 0.01)
        fail($sformatf("suppression in channel %0d is %0.3f dB, below the %0.2f dB of the specification",
                       (clean_channel + lane + 31) % 32, measured_db, model_db));
      else if (measured_db > model_db + 0.01)
        fail($sformatf("suppression in channel %0d is %0.3f dB, the model gives %0.2f dB",
                       (clean_channel + lane + 31) % 32, measured_db, model_db));
    end
  endtask

  task automatic report_figures();
    longint spread;
    spread = 0;
    for (int chan = 0; chan < 32; chan++) begin
      if (!latency_seen[chan])
        fail($sformatf("no live sample of channel %0d", chan));
      else if (latency_max[chan] - latency_min[chan] > spread)
        spread = latency_max[chan] - latency_min[chan];
    end
    if (pass_cycles < 0)
      fail("no replay header, so the pass length was not measured");
    if (storm_start < 0.0 || storm_end < 0.0)
      fail($sformatf("storm frames %0d to %0d were not all driven", storm_first, storm_last));
    $display("FIGURE live_latency_cycles %0d", live_latency);
    $display("FIGURE live_latency_spread_cycles %0d", spread);
    $display("FIGURE pass_cycles %0d", pass_cycles);
    $display("FIGURE storm_start_ns %0.3f", storm_start);
    $display("FIGURE storm_end_ns %0.3f", storm_end);
    check_storm_lanes();
    check_storm_acquisitions();
    check_storm_channels();
  endtask

  // a cycle of the stamp count as a frame of the storm, for messages
  function automatic real storm_frame_of(input int at);
    return real'(storm_first) + real'(at - storm_first_cycle) / 512.0;
  endfunction

  task automatic check_storm_lanes();
    int passes;
    int order [0:STORM_PASS_MAX-1];
    int moved;
    int window;
    int busy;
    int passes_in_window;
    int gap;
    int longest;
    int over;
    int first;
    int last;
    int clipped;
    int job_last;
    bit shares_known;
    longint job_cycles [0:2];
    passes = storm_pass_count < STORM_PASS_MAX ? storm_pass_count : STORM_PASS_MAX;
    if (storm_first_cycle < 0 || storm_last_cycle < storm_first_cycle) begin
      fail($sformatf("storm frames %0d to %0d have no cycle window, lanes not measured", storm_first, storm_last));
      return;
    end
    window = storm_last_cycle - storm_first_cycle + 1;

    // passes in begin order
    for (int index = 0; index < passes; index++) begin
      moved = index;
      while (moved > 0 && storm_pass_begin[order[moved - 1]] > storm_pass_begin[index]) begin
        order[moved] = order[moved - 1];
        moved--;
      end
      order[moved] = index;
    end

    busy = 0;
    passes_in_window = 0;
    longest = 0;
    over = 0;
    shares_known = 1'b1;
    job_cycles = '{0, 0, 0};
    for (int rank = 0; rank < passes; rank++) begin
      first = storm_pass_begin[order[rank]];
      last = storm_pass_end[order[rank]];

      // the idle cycles before this pass, where they touch the window
      if (rank > 0) begin
        gap = first - storm_pass_end[order[rank - 1]];
        if (gap < 1)
          fail($sformatf("passes on channels %0d and %0d overlap: begin stamp at cycle %0d, end stamp before it at cycle %0d",
                         storm_pass_channel[order[rank - 1]], storm_pass_channel[order[rank]], first,
                         storm_pass_end[order[rank - 1]]));
        else if (first - 1 >= storm_first_cycle && storm_pass_end[order[rank - 1]] + 1 <= storm_last_cycle) begin
          if (gap > longest)
            longest = gap;
          if (gap > STORM_GAP_LIMIT) begin
            over++;
            fail($sformatf("lanes idle in the storm: pass on channel %0d ends at cycle %0d, the next (channel %0d) begins at cycle %0d (about frame %0.1f), %0d cycles apart, limit %0d",
                           storm_pass_channel[order[rank - 1]], storm_pass_end[order[rank - 1]],
                           storm_pass_channel[order[rank]], first, storm_frame_of(first), gap, STORM_GAP_LIMIT));
          end
        end
      end

      // busy cycles, and each lane's jobs from one cycle after the begin stamp
      clipped = (last < storm_last_cycle ? last : storm_last_cycle) - (first > storm_first_cycle ? first : storm_first_cycle) + 1;
      if (clipped <= 0)
        continue;
      passes_in_window++;
      busy += clipped;
      if (!storm_jobs_known[order[rank]]) begin
        shares_known = 1'b0;
        continue;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        job_last = storm_job_end[order[rank]][lane];
        clipped = (job_last < storm_last_cycle ? job_last : storm_last_cycle)
                  - (first + 1 > storm_first_cycle ? first + 1 : storm_first_cycle) + 1;
        if (clipped > 0)
          job_cycles[lane] += clipped;
      end
    end

    // the window's two ends
    if (passes == 0)
      fail($sformatf("no pass stamps seen, lanes idle through storm frames %0d to %0d", storm_first, storm_last));
    else begin
      if (storm_pass_begin[order[0]] > storm_first_cycle)
        fail($sformatf("storm starts at cycle %0d (frame %0d), %0d cycles before the first pass's begin stamp (channel %0d)",
                       storm_first_cycle, storm_first, storm_pass_begin[order[0]] - storm_first_cycle,
                       storm_pass_channel[order[0]]));
      if (storm_pass_end[order[passes - 1]] < storm_last_cycle)
        fail($sformatf("storm ends at cycle %0d (end of frame %0d), %0d cycles after the last pass's end stamp (channel %0d, about frame %0.1f)",
                       storm_last_cycle, storm_last, storm_last_cycle - storm_pass_end[order[passes - 1]],
                       storm_pass_channel[order[passes - 1]], storm_frame_of(storm_pass_end[order[passes - 1]])));
    end

    note($sformatf("storm cycles %0d to %0d (frames %0d to %0d, %0d cycles): %0d passes, %0d cycles busy, longest gap %0d cycles from end stamp to begin stamp (limit %0d), %0d over",
                   storm_first_cycle, storm_last_cycle, storm_first, storm_last, window, passes_in_window, busy, longest,
                   STORM_GAP_LIMIT, over));
    $display("FIGURE storm_lane_busy_pct %0.2f", 100.0 * real'(busy) / real'(window));
    if (!shares_known) begin
      note("lane job shares not modelled: a storm pass came too long after its live writes");
      return;
    end
    for (int lane = 0; lane < LANES; lane++)
      $display("FIGURE storm_lane%0d_job_pct %0.2f", lane, 100.0 * real'(job_cycles[lane]) / real'(window));
  endtask

  task automatic check_storm_acquisitions();
    if (storm_frames_counted != storm_last - storm_first + 1) begin
      fail($sformatf("acquisitions counted in %0d of storm frames %0d to %0d", storm_frames_counted, storm_first,
                     storm_last));
      return;
    end
    note($sformatf("acquisitions running, counted from %0d dropped descriptors: at least %0d through every storm frame, fewest in frame %0d",
                   storm_drops, storm_acquisitions, storm_acquisitions_frame));
    $display("FIGURE storm_min_acquisitions %0d", storm_acquisitions);
    if (storm_acquisitions < STORM_SLOTS)
      fail($sformatf("only %0d acquisitions counted as running through storm frame %0d, expected %0d",
                     storm_acquisitions, storm_acquisitions_frame, STORM_SLOTS));
  endtask

  task automatic check_storm_channels();
    logic [31:0] busy;
    int channels;
    int fewest;
    int fewest_frame;
    logic [31:0] fewest_busy;
    int weakest;
    real mean;
    real weakest_mean;
    real ratio_db;

    // channels with a burst, frame by frame
    fewest = STORM_CHANNELS + 1;
    fewest_frame = storm_first;
    fewest_busy = '0;
    for (int frame = storm_first; frame <= storm_last; frame++) begin
      busy = '0;
      for (int index = 1; index <= n_bursts; index++)
        if (shortint'(16'(frame) - burst_mem[index][20:5]) >= 0 && shortint'(burst_mem[index][36:21] - 16'(frame)) >= 0)
          busy[burst_mem[index][4:0]] = 1'b1;
      channels = $countones(busy);
      if (channels < fewest) begin
        fewest = channels;
        fewest_frame = frame;
        fewest_busy = busy;
      end
    end
    $display("FIGURE storm_min_channels %0d", fewest);
    if (fewest < STORM_CHANNELS)
      fail($sformatf("storm frame %0d has bursts on %0d channels, expected %0d (channels without one: mask %h)",
                     fewest_frame, fewest, STORM_CHANNELS, ~fewest_busy));

    // each channel's live power over the storm frames against the noise of an idle channel
    weakest = -1;
    weakest_mean = 0.0;
    for (int chan = 0; chan < 32; chan++) begin
      if (storm_power_samples[chan] != storm_last - storm_first + 1) begin
        fail($sformatf("channel %0d: %0d live samples in storm frames %0d to %0d", chan, storm_power_samples[chan],
                       storm_first, storm_last));
        return;
      end
      mean = real'(storm_power[chan]) / real'(storm_power_samples[chan]);
      if (weakest < 0 || mean < weakest_mean) begin
        weakest = chan;
        weakest_mean = mean;
      end
    end
    if (weakest_mean <= 0.0) begin
      fail($sformatf("channel %0d carries no power in storm frames %0d to %0d", weakest, storm_first, storm_last));
      return;
    end
    ratio_db = 10.0 * $log10(weakest_mean / real'(burst_noise));
    note($sformatf("weakest channel in the storm: %0d, mean |X|^2 %0.1f against %0d of noise alone",
                   weakest, weakest_mean, burst_noise));
    $display("FIGURE storm_min_channel_power_db %0.2f", ratio_db);
    if (ratio_db < STORM_POWER_DB)
      fail($sformatf("channel %0d is %0.2f dB over the noise in the storm, at least %0.1f dB expected",
                     weakest, ratio_db, STORM_POWER_DB));
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    logic [11:0] address;
    logic [31:0] reset_values [0:12];
    logic [31:0] field_masks [0:5];
    logic [11:0] unmapped [0:5];
    logic [3:0] bad_strobes [0:3];
    logic [15:0] pattern;
    load_vectors();
    live_compare = n_live_frames > 0;
    watchdog_cycles = 600000;
    stream_limit = 1 << 20;
    power_up();

    // reset values, with address bits 1:0 ignored
    reset_values = '{ID_VALUE, 32'h3, 32'h1, 32'h2040, 32'h400, 32'h0, 32'h0, 32'hF, 32'h0, 32'h0, 32'h0, 32'h0, {16'h0, NO_FRAME}};
    for (int index = 0; index < 13; index++)
      expect_register(12'(4 * index), reset_values[index]);
    expect_register(12'h003, ID_VALUE);
    expect_register(12'h005, 32'h3);

    // read and write of the fields
    field_masks = '{32'h3, 32'h0, 32'hFFFF, 32'hFF_FFFF, 32'hFFFF, 32'hFFFF_FFFF};
    for (int index = 0; index < 6; index++) begin
      if (index == 1)
        continue;
      address = REG_CTRL + 12'(4 * index);
      write_register(address, 32'hA5C3_5A3C & field_masks[index]);
      expect_register(address, 32'hA5C3_5A3C & field_masks[index], field_masks[index]);
      write_register(address, 32'h5A3C_A5C3 & field_masks[index]);
      expect_register(address, 32'h5A3C_A5C3 & field_masks[index], field_masks[index]);
    end
    write_register(REG_PRE_LEN, 32'h6);
    expect_register(REG_PRE_LEN, 32'h6, 32'hF);

    // coef_lost is write-one-to-clear, core_reset is read-only
    write_register(REG_STATUS, 32'h0);
    expect_register(REG_STATUS, 32'h1);
    write_register(REG_STATUS, 32'h2);
    expect_register(REG_STATUS, 32'h1);
    write_register(REG_STATUS, 32'h1, 4'h0);
    expect_register(REG_STATUS, 32'h1);
    write_register(REG_STATUS, 32'h1);
    expect_register(REG_STATUS, 32'h0);
    write_register(REG_STATUS, 32'h1);
    expect_register(REG_STATUS, 32'h0);

    // read-only registers ignore writes
    write_register(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE);
    for (int index = 0; index < 5; index++) begin
      address = REG_ACQ_DROP + 12'(4 * index);
      axi_write(address, 32'hFFFF_FFFF, 4'hF, response);
      if (response !== OKAY)
        fail($sformatf("write to read-only register %h answered %b, expected OKAY", address, response));
      expect_register(address, reset_values[8 + index]);
    end

    // unmapped offsets read 0 and ignore writes
    unmapped = '{12'h034, 12'h03C, 12'h100, 12'h3FC, 12'h800, 12'hFFC};
    for (int index = 0; index < 6; index++) begin
      write_register(unmapped[index], 32'hFFFF_FFFF);
      expect_register(unmapped[index], 32'h0);
    end
    expect_register(REG_CTRL, 32'h3, 32'h3);
    expect_register(REG_DET_THR, 32'hA5C3, 32'hFFFF);
    expect_register(REG_PRE_QPSK, 32'h5A3C_A5C3);

    // write strobes
    write_register(REG_PRE_QPSK, 32'h1122_3344);
    write_register(REG_PRE_QPSK, 32'hAABB_CCDD, 4'b0101);
    expect_register(REG_PRE_QPSK, 32'h11BB_33DD);
    write_register(REG_PRE_QPSK, 32'h0000_0000, 4'b1010);
    expect_register(REG_PRE_QPSK, 32'h00BB_00DD);
    write_register(REG_PRE_QPSK, 32'hFFFF_FFFF, 4'b0000);
    expect_register(REG_PRE_QPSK, 32'h00BB_00DD);
    write_register(REG_COEF, 32'h0000_1357, 4'b0011);
    expect_register(REG_COEF, 32'h1357, 32'hFFFF);
    bad_strobes = '{4'b0001, 4'b0010, 4'b1100, 4'b1101};
    for (int index = 0; index < 4; index++) begin
      axi_write(REG_COEF, 32'h0000_2468, bad_strobes[index], response);
      if (response !== SLVERR)
        fail($sformatf("coefficient write with strobes %b answered %b, expected SLVERR", bad_strobes[index], response));
    end
    expect_register(REG_COEF, 32'h1357, 32'hFFFF);

    // all 256 coefficients, with address and data in every order and slow response ready
    for (int k = 0; k < 256; k++) begin
      pattern = {8'(k) ^ 8'h5A, ~8'(k)};
      axi_write(REG_COEF + 12'(4 * k), coefficient_word(pattern), 4'hF, response, k % 3, k % 4 == 1 ? 3 : 0);
      if (response !== OKAY)
        fail($sformatf("coefficient %0d write answered %b", k, response));
    end
    for (int k = 0; k < 256; k++) begin
      pattern = {8'(k) ^ 8'h5A, ~8'(k)};
      axi_read(REG_COEF + 12'(4 * k), data, response, k % 5 == 2 ? 3 : 0);
      if (response !== OKAY || data[15:0] !== pattern)
        fail($sformatf("coefficient %0d reads %h (%b), expected %h", k, data[15:0], response, pattern));
    end

    // a write and a read at once: the write goes first
    fork
      axi_write(REG_PRE_QPSK, 32'hCAFE_F00D, 4'hF, response);
      axi_read(REG_PRE_QPSK, read_data, read_response);
    join
    if (response !== OKAY || read_response !== OKAY || read_data !== 32'hCAFE_F00D)
      fail($sformatf("PRE_QPSK written and read at once reads %h, expected the new value", read_data));
    fork
      axi_write(REG_COEF + 12'h01C, 32'h0000_0BAD, 4'hF, response);
      axi_read(REG_COEF + 12'h01C, read_data, read_response);
    join
    if (response !== OKAY || read_response !== OKAY || read_data[15:0] !== 16'h0BAD)
      fail($sformatf("COEF[7] written and read at once reads %h, expected the new value", read_data[15:0]));
    fork
      axi_write(REG_COEF + 12'h020, 32'h0000_0ACE, 4'hF, response);
      axi_read(REG_DET_THR, read_data, read_response);
    join
    if (response !== OKAY || read_response !== OKAY || read_data[15:0] !== 16'hA5C3)
      fail($sformatf("DET_THR read beside a coefficient write reads %h", read_data));
    expect_register(REG_COEF + 12'h020, 32'h0ACE, 32'hFFFF);

    // back-to-back accesses
    for (int index = 0; index < 8; index++)
      write_register(REG_PRE_BPSK, 32'(index * 32'h1111));
    expect_register(REG_PRE_BPSK, 32'h7777, 32'hFFFF);
    for (int index = 0; index < 8; index++)
      expect_register(REG_ID, ID_VALUE);

    // live traffic, with coefficient reads and rewrites meeting the filter
    write_register(REG_DET_THR, 32'h2040);
    write_register(REG_NOISE_INIT, 32'h400);
    write_register(REG_PRE_BPSK, 32'h0);
    write_register(REG_PRE_QPSK, 32'h0);
    write_register(REG_PRE_LEN, 32'hF);
    configure();
    fork
      stream(stream_limit);
    join_none
    wait_live_frames(4);
    check_coefficients();
    check_frame_register();
    for (int k = 0; k < 256; k += 8)
      write_register(REG_COEF + 12'(4 * k), coefficient_word(coef_mem[k]));
    check_frame_register();
    wait_live_frames(24);
    check_frame_register();
    check_coefficients();

    // the core window refuses accesses during a core reset, which begins just after DEC_BAD's read was taken
    fork
      begin
        axi_read(REG_DEC_BAD, read_data, read_response);
        if (read_response !== SLVERR)
          fail($sformatf("DEC_BAD read taken as the core reset began answered %b, expected SLVERR", read_response));
      end
      begin
        wait (s_axi_arvalid && s_axi_arready === 1'b1);
        next_cycle();
        core_reset(RESTART_NONE);
      end
    join
    repeat (20)
      next_cycle();
    wait_status_clear(32'h2);
    expect_register(REG_STATUS, 32'h1, 32'h1);
    check_counters("at the end of the run");
    note($sformatf("live samples compared %0d", live_compared));
    if (live_compared == 0)
      fail("no live sample compared");
  endtask

  // Late frame ends. Trial j makes the last sample of frame 2j + 6 come j + 1 cycles late, so that
  // this frame's filter writes meet the output reads of frame 2j + 5 at every delay from 1 to 112.
  // Every live sample is held to its cycle and value, and frame 2j + 5 of every channel is read
  // back from the history through the last replay word of a one-symbol pass from frame 2j + 1.
  localparam int LATE_TRIALS = 112;
  localparam int LATE_FIRST = 5;
  localparam int LATE_FRAMES = LATE_FIRST + 2 * LATE_TRIALS + 3;
  localparam int PROBES = 11;

  // Centres of the passes that read one frame, channel 0 twice. No two passes in a row share a
  // channel, across frames too, so the scheduler issues them in sending order and the pass from
  // frame 2j + 3, whose span covers frame 2j + 5, waits until this frame has been replayed.
  int probe_centres [0:PROBES-1] = '{1, 10, 19, 28, 4, 13, 22, 31, 7, 16, 25};
  bit probes_sent = 1'b0;

  function automatic string channel_list(input logic [31:0] mask);
    string text;
    text = "";
    for (int chan = 0; chan < 32; chan++)
      if (mask[chan])
        text = {text, $sformatf(" %0d", chan)};
    return mask == '0 ? " none" : text;
  endfunction

  // amplitudes fall in sending order, which keeps the issue order
  task automatic send_history_probes();
    int frame;
    int amplitude;
    bit complete;
    amplitude = 60000;
    for (int trial = 0; trial < LATE_TRIALS; trial++) begin
      frame = LATE_FIRST + 2 * trial;
      while (rx_frames <= frame || cycle <= t_last[frame] + 64'(LIVE_LATENCY + 3))
        next_cycle();
      for (int index = 0; index < PROBES; index++) begin
        make_packet(probe_centres[index], frame - 4, 1, 1'b0, amplitude);
        amplitude--;
        send_packet(probe_centres[index], frame - 4, 1, 1'b0, complete);
        if (!complete)
          fail($sformatf("decision for channel %0d from frame %0d not taken", probe_centres[index], frame - 4));
      end
    end
    probes_sent = 1'b1;
  endtask

  task automatic run_late_frames();
    int waited;
    int frame;
    int faulty;
    logic [31:0] faults;
    string delays;
    load_vectors();
    if (n_live_frames < LATE_FRAMES) begin
      fail($sformatf("%s holds %0d live frames, the late frame ends need %0d", scenario, n_live_frames, LATE_FRAMES));
      finish_run();
    end
    for (int trial = 0; trial < LATE_TRIALS; trial++)
      frame_delay[LATE_FIRST + 2 * trial + 1] = trial + 1;
    live_by_schedule = 1'b1;
    history_probe = 1'b1;
    watchdog_cycles = 64'(512 * LATE_FRAMES + 100000);
    power_up();
    configure();

    // the detector is off, so that no acquisition takes bank cycles from the replays
    write_register(REG_CTRL, 32'h2);
    ctrl_value = 32'h2;
    fork
      send_history_probes();
    join_none
    stream(16 * LATE_FRAMES);

    waited = 0;
    while (!(probes_sent && rpl_index >= rpl_expected && !rpl_in_packet && schedule_frame >= rx_frames)
           && waited < 40000) begin
      next_cycle();
      waited++;
    end
    if (!probes_sent)
      fail($sformatf("decisions for the history of %0d frames not all sent", LATE_TRIALS));
    if (rpl_index < rpl_expected)
      fail($sformatf("%0d of %0d replay beats received", rpl_index, rpl_expected));
    if (schedule_seen != 32 * LATE_FRAMES || live_compared != 32 * LATE_FRAMES)
      fail($sformatf("%0d of %0d live samples came in their cycle and %0d were compared", schedule_seen,
                     32 * LATE_FRAMES, live_compared));
    if (history_checked != 3 * PROBES * LATE_TRIALS)
      fail($sformatf("%0d of %0d history samples read back", history_checked, 3 * PROBES * LATE_TRIALS));

    // faults by delay
    delays = "";
    faulty = 0;
    for (int trial = 0; trial < LATE_TRIALS; trial++) begin
      frame = LATE_FIRST + 2 * trial;
      faults = live_faults[frame] | live_faults[frame + 1] | history_faults[frame];
      if (faults == '0)
        continue;
      faulty++;
      delays = {delays, $sformatf(" %0d", trial + 1)};
      note($sformatf("last input of frame %0d %0d cycles late: frame %0d wrong on live_* in channels%s and in the history in channels%s, frame %0d on live_* in channels%s",
                     frame + 1, trial + 1, frame, channel_list(live_faults[frame]), channel_list(history_faults[frame]),
                     frame + 1, channel_list(live_faults[frame + 1])));
    end
    if (faulty > 0)
      fail($sformatf("live or history samples wrong around %0d of %0d late frame ends, delays (cycles):%s",
                     faulty, LATE_TRIALS, delays));
    note($sformatf("late frame ends delayed 1 to %0d cycles: %0d live samples checked at their cycle, %0d history samples read back",
                   LATE_TRIALS, schedule_seen, history_checked));
    check_counters("at the end of the run");
  endtask

  // points at which axi_aresetn cuts a coefficient write
  localparam int CUT_UNTAKEN = 0;
  localparam int CUT_DATA_TAKEN = 1;
  localparam int CUT_ADDRESS_TAKEN = 2;
  localparam int CUT_BOTH_TAKEN = 3;

  // the access made in the first cycle after axi_aresetn ends
  localparam int FIRST_READ_CUT = 0;
  localparam int FIRST_WRITE_CUT = 1;
  localparam int FIRST_WRITE_CONFIG = 2;
  localparam int FIRST_READ_FRAME = 3;

  bit cut_response_waiting = 1'b0;
  realtime cut_taken_time = 0.0;

  // Drives a write of value to COEF[k] until it reaches the cut point, then asserts axi_aresetn
  // 2 ns after the clk edge that comes delay cycles later; an odd delay cuts in the second clk
  // cycle of axi_aclk. With split the data follows two axi_aclk cycles after the address.
  task automatic cut_coefficient_write(input int k, input logic [15:0] value, input int point, input int delay,
                                       input bit split);
    bit address_done;
    bit data_done;
    bit reached;
    int waited;
    while (axi_write_busy) begin
      @(posedge axi_aclk);
      #1;
    end
    axi_write_busy = 1'b1;
    axi_align();
    s_axi_awaddr = REG_COEF + 12'(4 * k);
    s_axi_wdata = coefficient_word(value);
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b0;
    s_axi_awvalid = point != CUT_DATA_TAKEN;
    s_axi_wvalid = point != CUT_ADDRESS_TAKEN && !split;
    address_done = 1'b0;
    data_done = 1'b0;
    reached = point == CUT_UNTAKEN;
    waited = 0;
    while (!reached) begin
      @(posedge axi_aclk);
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        data_done = 1'b1;
      if (point == CUT_DATA_TAKEN)
        reached = data_done;
      else if (point == CUT_ADDRESS_TAKEN)
        reached = address_done;
      else
        reached = address_done && data_done;
      waited++;
      if (waited > 40) begin
        fail($sformatf("coefficient %0d write: address taken %b, data taken %b after %0d cycles of axi_aclk",
                       k, address_done, data_done, waited));
        break;
      end
      #1;
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
      if (split && address_done && !data_done && waited >= 2)
        s_axi_wvalid = 1'b1;
    end

    cut_taken_time = $realtime;
    cut_response_waiting = 1'b0;
    if (delay == 0) begin
      #1.0;
    end else begin
      repeat (delay) begin
        @(posedge clk);
        cut_response_waiting |= s_axi_bvalid === 1'b1;
      end
      #2.0;
    end
    axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'($urandom());
    axi_write_busy = 1'b0;
  endtask

  // Whether the cut write counts is fixed by what had been taken when axi_aresetn asserted, and
  // the check reads all 256 coefficients to show that no other one changed.
  task automatic check_cut_write(input int k, input int point, input int delay, input bit split, input int first);
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] later_value;
    logic [15:0] expected;
    logic [31:0] data;
    logic [1:0] response;
    string names [0:3];
    string detail;
    int frames;
    int wrong;
    names = '{"before either handshake", "after the data alone was taken", "after the address alone was taken",
              "after address and data were taken"};
    old_value = coef_mem[k];
    new_value = ~old_value;
    later_value = old_value ^ 16'h0FF0;
    // a cut write counts only if a rising edge of axi_aclk followed the handshake before the reset,
    // which the cut reaches from two clk cycles on
    expected = point == CUT_BOTH_TAKEN && delay >= 2 ? new_value : old_value;
    frames = rx_frames;

    cut_coefficient_write(k, new_value, point, delay, split);
    repeat (3)
      @(posedge axi_aclk);
    #1;
    axi_aresetn = 1'b1;
    repeat (2)
      @(posedge axi_aclk);
    #1;

    // first cycle after the reset ended, where a write that counts may not have been performed yet
    case (first)
      FIRST_READ_CUT: begin
        axi_read(REG_COEF + 12'(4 * k), data, response);
        if (response !== OKAY || (data[15:0] !== expected && data[15:0] !== old_value))
          fail($sformatf("coefficient %0d read in the first cycle after axi_aresetn answered %b with %h, expected OKAY with %h or %h",
                         k, response, data[15:0], old_value, expected));
      end
      FIRST_WRITE_CUT: begin
        axi_write(REG_COEF + 12'(4 * k), coefficient_word(later_value), 4'hF, response);
        if (response !== OKAY)
          fail($sformatf("coefficient %0d write in the first cycle after axi_aresetn answered %b", k, response));
        expected = later_value;
      end
      FIRST_WRITE_CONFIG: begin
        axi_write(REG_DET_THR, 32'h1F3C, 4'hF, response);
        if (response !== OKAY)
          fail($sformatf("DET_THR write in the first cycle after axi_aresetn answered %b", response));
        expect_register(REG_DET_THR, 32'h1F3C);
        write_register(REG_DET_THR, 32'h2040);
      end
      default:
        check_frame_register();
    endcase

    // registers in the axi domain are back at their reset values
    expect_axi_reset_values();

    // read-back of every coefficient
    wrong = 0;
    for (int index = 0; index < 256; index++) begin
      read_register(REG_COEF + 12'(4 * index), data);
      if (index == k && data[15:0] !== expected)
        fail($sformatf("coefficient %0d reads %h after axi_aresetn cut its write %s (%0d clk cycles later), old %h, written %h, expected %h",
                       k, data[15:0], names[point], delay, old_value, new_value, expected));
      if (index != k && data[15:0] !== coef_mem[index]) begin
        wrong++;
        fail($sformatf("coefficient %0d reads %h after axi_aresetn cut a write to coefficient %0d, expected %h",
                       index, data[15:0], k, coef_mem[index]));
      end
    end
    detail = split ? ", data sent after the address" : "";
    if (cut_response_waiting)
      detail = {detail, ", response waiting"};
    note($sformatf("axi_aresetn cut a write to coefficient %0d %s, %0d clk cycles later%s: expected %h, %0d other coefficients changed",
                   k, names[point], delay, detail, expected, wrong));

    if (expected !== old_value) begin
      write_register(REG_COEF + 12'(4 * k), coefficient_word(old_value));
      skip_frames(frames - 1, rx_frames);
    end
    restore_registers();
    write_register(REG_STATUS, 32'h1);
  endtask

  // A coefficient write B that waits in decode behind an earlier write A, which is still with the
  // core. axi_aresetn cuts A after its request went to the core, B goes in the first cycle after
  // that reset, and a second axi_aresetn cuts B delay clk cycles after its handshake. Both must be
  // performed.
  localparam int FIRST_CUT_INDEX = 101;
  localparam int SECOND_CUT_INDEX = 222;
  localparam logic [15:0] SECOND_CUT_VALUE = 16'd32448;

  // A is driven 25 cycles after a frame's last sample, so that its request reaches the
  // coefficient port just after the free filter cycle at p = 32 and waits about 30 cycles for the next.
  localparam int FIRST_CUT_LEAD = 25;

  task automatic check_write_behind_cut(input int hold, input int delay);
    logic [15:0] first_old;
    logic [15:0] first_value;
    logic [15:0] second_old;
    logic [15:0] expected;
    logic [31:0] data;
    logic [1:0] response;
    realtime first_cut_time;
    int second_taken;
    int frame;
    int phase;
    int wrong;
    first_old = coef_mem[FIRST_CUT_INDEX];
    first_value = ~first_old;
    second_old = coef_mem[SECOND_CUT_INDEX];
    if (second_old === SECOND_CUT_VALUE)
      fail($sformatf("coefficient %0d already holds %h, so its write cannot be seen", SECOND_CUT_INDEX, second_old));

    // A, timed from the frame's last sample, cut 2 ns after the second axi_aclk edge after its
    // handshake or one clk cycle later
    frame = rx_frames;
    while (rx_frames == frame)
      next_cycle();
    while (cycle < t_last[rx_frames - 1] + FIRST_CUT_LEAD || axi_aclk !== 1'b1)
      next_cycle();
    phase = (hold + delay) % 2;
    cut_coefficient_write(FIRST_CUT_INDEX, first_value, CUT_BOTH_TAKEN, 4 + phase, 1'b0);
    first_cut_time = $realtime;
    repeat (2 * hold)
      @(posedge clk);
    #2.0;
    axi_aresetn = 1'b1;

    // B from the first cycle after the reset, cut delay clk cycles after its actual handshake
    repeat (2)
      @(posedge axi_aclk);
    #1;
    cut_coefficient_write(SECOND_CUT_INDEX, SECOND_CUT_VALUE, CUT_BOTH_TAKEN, delay, 1'b0);
    second_taken = int'($ceil((cut_taken_time - first_cut_time) / period_ns));
    repeat (3)
      @(posedge axi_aclk);
    #1;
    axi_aresetn = 1'b1;
    repeat (2)
      @(posedge axi_aclk);
    #1;

    // in the first cycle after the second reset, B may still be under way
    axi_read(REG_COEF + 12'(4 * SECOND_CUT_INDEX), data, response);
    if (response !== OKAY || (data[15:0] !== SECOND_CUT_VALUE && data[15:0] !== second_old))
      fail($sformatf("coefficient %0d read in the first cycle after the second axi_aresetn answered %b with %h, expected OKAY with %h or %h",
                     SECOND_CUT_INDEX, response, data[15:0], second_old, SECOND_CUT_VALUE));
    expect_axi_reset_values();

    wrong = 0;
    for (int index = 0; index < 256; index++) begin
      expected = index == FIRST_CUT_INDEX ? first_value : index == SECOND_CUT_INDEX ? SECOND_CUT_VALUE : coef_mem[index];
      read_register(REG_COEF + 12'(4 * index), data);
      if (data[15:0] === expected)
        continue;
      wrong++;
      if (index == FIRST_CUT_INDEX)
        fail($sformatf("coefficient %0d reads %h, old %h, written %h by A, cut %0d clk cycles after its handshake by a reset of %0d AXI cycles",
                       index, data[15:0], first_old, expected, 4 + phase, hold));
      else if (index == SECOND_CUT_INDEX)
        fail($sformatf("coefficient %0d reads %h, old %h, written %h by B, taken %0d clk cycles after a reset of %0d AXI cycles cut A and cut %0d clk cycles after its handshake",
                       index, data[15:0], second_old, expected, second_taken, hold, delay));
      else
        fail($sformatf("coefficient %0d reads %h after the cut writes to coefficients %0d and %0d, expected %h",
                       index, data[15:0], FIRST_CUT_INDEX, SECOND_CUT_INDEX, expected));
    end
    note($sformatf("A to coefficient %0d cut %0d clk cycles after its handshake by a reset of %0d AXI cycles, B to coefficient %0d taken %0d clk cycles after that reset began and cut %0d clk cycles after its handshake: %0d coefficients wrong",
                   FIRST_CUT_INDEX, 4 + phase, hold, SECOND_CUT_INDEX, second_taken, delay, wrong));

    write_register(REG_COEF + 12'(4 * FIRST_CUT_INDEX), coefficient_word(first_old));
    write_register(REG_COEF + 12'(4 * SECOND_CUT_INDEX), coefficient_word(second_old));
    restore_registers();
    write_register(REG_STATUS, 32'h1);
  endtask

  // A coefficient write whose request waits in chan_pfb for a free filter cycle, cut by rst_n
  // delay cycles after the request rose. The core reset clears the request, so the write is never
  // performed. The macro keeps its contents through the reset, so the old value must read back.
  localparam int REQUEST_CUT_INDEX = 40;
  localparam int REQUEST_CUT_HOLD = 10;

  task automatic check_request_cut(input int delay, output int last_delay);
    logic [11:0] address;
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [31:0] data;
    logic [1:0] response;
    longint last_sample;
    longint handshake;
    int waiting_phase;
    int free_phase;
    int frame;
    address = REG_COEF + 12'(4 * (REQUEST_CUT_INDEX + delay));
    old_value = coef_mem[REQUEST_CUT_INDEX + delay];
    new_value = ~old_value;

    // write timed from a frame's last sample, as in check_write_behind_cut
    frame = rx_frames;
    while (rx_frames == frame)
      next_cycle();
    last_sample = t_last[rx_frames - 1];
    while (cycle < last_sample + FIRST_CUT_LEAD || axi_aclk !== 1'b1)
      next_cycle();

    // coef_req rises at the fourth clk edge after the handshake, and the access waits from the
    // third cycle after that
    fork
      axi_write(address, coefficient_word(new_value), 4'hF, response);
      begin
        wait (s_axi_wvalid && s_axi_wready === 1'b1);
        @(posedge axi_aclk);
        #1;
        handshake = cycle;
        waiting_phase = int'(handshake + 6 - last_sample);
        free_phase = 32 * ((waiting_phase + 31) / 32);
        last_delay = int'(last_sample + free_phase - handshake - 4);
        repeat (4 + delay)
          @(posedge clk);
        #2.0;
        rst_n = 1'b0;

        // The stream runs on through the reset, whose samples the core ignores. A core-window read
        // in the reset must be refused at once and not wait behind the cut request.
        fork
          expect_refused_read(address);
          begin
            repeat (REQUEST_CUT_HOLD)
              @(posedge axi_aclk);
            #1;
            rst_n = 1'b1;
          end
        join
      end
    join
    if (response !== SLVERR)
      fail($sformatf("coefficient %0d write cut by rst_n %0d cycles after its request rose answered %b, expected SLVERR",
                     REQUEST_CUT_INDEX + delay, delay, response));

    // old value, then an ordinary write
    wait_status_clear(32'h2);
    read_register(address, data);
    if (data[15:0] !== old_value)
      fail($sformatf("coefficient %0d reads %h after rst_n cut its write %0d cycles after the request rose and %0d before the free filter cycle at phase %0d, old %h",
                     REQUEST_CUT_INDEX + delay, data[15:0], delay, last_delay - delay, free_phase, old_value));
    write_register(address, coefficient_word(new_value));
    expect_register(address, coefficient_word(new_value), 32'hFFFF);
  endtask

  // The filter runs throughout on zeros, which keeps the detector quiet when an AXI reset turns it
  // back on.
  task automatic run_cut_writes();
    int last_delay;
    load_vectors();
    watchdog_cycles = 1500000;
    stream_limit = 1 << 20;
    power_up();
    configure();
    fork
      stream(stream_limit, n_samples);
    join_none
    wait_live_frames(2);

    // rst_n at every cycle of a waiting coefficient request; the first point measures the wait
    last_delay = 0;
    for (int delay = 0; delay <= last_delay; delay++)
      check_request_cut(delay, last_delay);
    note($sformatf("rst_n cut a waiting coefficient write at each of the %0d cycles from its request to the free filter cycle",
                   last_delay + 1));
    reload_coefficients();

    for (int hold = 1; hold <= 2; hold++)
      for (int delay = 3; delay <= 15; delay++)
        check_write_behind_cut(hold, delay);
    check_counters("at the end of the run");
  endtask

  // after the cuts, a coefficient read followed by writes elsewhere, and writes followed by reads
  task automatic accesses_after_cuts();
    logic [31:0] data;
    logic [31:0] kept [0:3];
    logic [11:0] addresses [0:3];
    logic [31:0] values [0:3];
    addresses = '{REG_DET_THR, REG_NOISE_INIT, REG_PRE_LEN, REG_PRE_QPSK};
    values = '{32'h3355, 32'h00AB_CDEF, 32'h9, 32'h9C63_1E87};
    for (int index = 0; index < 4; index++)
      read_register(addresses[index], kept[index]);
    expect_register(REG_COEF + 12'(4 * 5), coefficient_word(coef_mem[5]), 32'hFFFF);
    for (int index = 0; index < 4; index++)
      write_register(addresses[index], values[index]);
    expect_register(REG_COEF + 12'(4 * 250), coefficient_word(coef_mem[250]), 32'hFFFF);
    write_register(REG_STATUS, 32'h1);
    write_register(REG_COEF + 12'(4 * 9), coefficient_word(coef_mem[9]));
    expect_register(REG_ID, ID_VALUE);
    for (int index = 0; index < 4; index++)
      expect_register(addresses[index], values[index]);
    read_register(REG_COEF + 12'(4 * 128), data);
    write_register(REG_PRE_LEN, 32'h3);
    expect_register(REG_PRE_LEN, 32'h3);
    if (data[15:0] !== coef_mem[128])
      fail($sformatf("coefficient 128 reads %h, expected %h", data[15:0], coef_mem[128]));
    for (int index = 0; index < 4; index++)
      write_register(addresses[index], kept[index]);
    check_coefficients();
    expect_register(REG_STATUS, 32'h0, 32'h3);
  endtask

  // Sends rx.hex again from an even frame after at least 16 frames of zeros, when the delay line
  // holds nothing else, so that live.hex applies from frame live_offset on. The offset must be
  // even because the filter bank corrects odd frames.
  task automatic repeat_live_vectors();
    int compared;
    wait (rx_count >= n_samples + 256 && rx_count % 32 == 0);
    stop_stream();
    repeat (40)
      next_cycle();
    live_offset = rx_count / 16;
    live_first_frame = live_offset;
    compared = live_compared;
    fork
      stream(stream_limit);
    join_none
    #0;
    wait_live_frames(live_offset + n_live_frames);
    if (live_compared - compared != 32 * n_live_frames)
      fail($sformatf("%0d of %0d live samples compared after the coefficient writes cut by axi_aresetn",
                     live_compared - compared, 32 * n_live_frames));
    note($sformatf("rx.hex sent again from frame %0d: %0d live samples compared", live_offset, live_compared - compared));
  endtask

  task automatic run_resets();
    logic [1:0] response;
    int sent;
    bit captured;
    bit complete;
    bit cut_complete;
    bit unused_tdo;
    logic [15:0] status;
    load_vectors();
    live_compare = n_live_frames > 0;
    watchdog_cycles = 1500000;
    stream_limit = 1 << 20;
    power_up();
    configure();
    fork
      stream(stream_limit);
    join_none

    // rst_n in the middle of a replay, then a sample, a decision and a read in the first cycle
    wait_live_frames(17);
    send_decision(5, 0, 4);
    wait (rpl_in_packet && rpl_packet_beats >= 3);
    next_cycle();
    rpl_hold = 1'b1;
    repeat (40)
      next_cycle();
    if (rpl_valid !== 1'b1)
      fail("replay beat withdrawn while rpl_ready was low");
    core_reset(RESTART_FIRST_CYCLE);
    rpl_hold = 1'b0;
    make_packet(9, 0, 4, 1'b0);
    send_packet(9, 0, 4, 1'b0, complete);
    if (!complete)
      fail("decision packet sent from the first cycle after rst_n was released was not taken");
    reload_coefficients();
    wait_live_frames(18);
    wait_replays(20000);

    // rst_n after beat 2 of a decision packet, then a coefficient write in the first cycle
    make_packet(14, 2, 20, 1'b1);
    sent = dec_sent;
    fork
      send_packet(14, 2, 20, 1'b1, cut_complete);
    join_none
    while (dec_sent < sent + 2)
      next_cycle();
    core_reset(RESTART_IGNORED);
    fork
      begin
        axi_write(REG_COEF + 12'h040, coefficient_word(coef_mem[16]), 4'hF, response);
        if (response !== OKAY && response !== SLVERR)
          fail($sformatf("coefficient write in the first cycle after rst_n was released answered %b", response));
      end
      begin
        make_packet(20, 0, 4, 1'b0);
        send_packet(20, 0, 4, 1'b0, complete);
        if (!complete)
          fail("decision packet after a cut one was not taken");
      end
    join
    reload_coefficients();
    wait_live_frames(18);
    wait_replays(20000);

    // rst_n while a coefficient write is with the core; the stream starts again after the
    // reload, so frames 0 to 14 show that taps from before the reset count as 0
    fork
      begin
        axi_write(REG_COEF + 12'h100, coefficient_word(coef_mem[64]), 4'hF, response);
        if (response !== OKAY && response !== SLVERR)
          fail($sformatf("coefficient write cut by rst_n answered %b", response));
      end
      begin
        wait (s_axi_awvalid && s_axi_awready === 1'b1);
        next_cycle();
        core_reset(RESTART_NONE);
      end
    join
    reload_coefficients();
    next_cycle();
    fork
      stream(stream_limit);
    join_none
    wait_live_frames(18);

    // axi_aresetn at each point of a coefficient write, on both clk cycles of axi_aclk, and an
    // access in the first cycle after each release
    check_cut_write(3, CUT_UNTAKEN, 0, 1'b0, FIRST_READ_CUT);
    check_cut_write(77, CUT_DATA_TAKEN, 1, 1'b0, FIRST_WRITE_CONFIG);
    check_cut_write(129, CUT_ADDRESS_TAKEN, 0, 1'b0, FIRST_READ_CUT);
    check_cut_write(160, CUT_ADDRESS_TAKEN, 3, 1'b0, FIRST_WRITE_CUT);
    check_cut_write(200, CUT_BOTH_TAKEN, 0, 1'b0, FIRST_READ_CUT);
    check_cut_write(201, CUT_BOTH_TAKEN, 1, 1'b0, FIRST_READ_FRAME);
    check_cut_write(222, CUT_BOTH_TAKEN, 2, 1'b1, FIRST_READ_CUT);
    check_cut_write(240, CUT_BOTH_TAKEN, 7, 1'b0, FIRST_WRITE_CONFIG);
    check_cut_write(0, CUT_BOTH_TAKEN, 60, 1'b0, FIRST_READ_CUT);
    accesses_after_cuts();
    snapshot_registers();
    repeat_live_vectors();
    wait_live_frames(live_frame + 3);

    // trst_n during a memory BIST run, with TMS low on the two release edges, where it would
    // leave Test-Logic-Reset if they were not ignored
    bist_begin();
    repeat (1500)
      next_cycle();
    #6.3;
    trst_n = 1'b0;
    #95.0;
    tap_release(1'b0);
    tap_step(1'b1, 1'b0, unused_tdo);
    check_idcode_after_reset();
    tap_idle(10);
    bist_status(status);
    if (status[1:0] !== 2'b00)
      fail($sformatf("MBIST_STAT reads %h after trst_n stopped the run", status));
    bist_control(1'b0, captured);
    restart_after_bist();
    wait_live_frames(18);

    // trst_n alone, with TMS high on the release edges and the first step in the first tck cycle
    #7.1;
    trst_n = 1'b0;
    #95.0;
    tap_release(1'b1);
    check_idcode_after_reset();

    // rst_n during a memory BIST run
    bist_begin();
    repeat (1500)
      next_cycle();
    core_reset(RESTART_NONE);
    for (int poll = 0; poll < 200; poll++) begin
      tap_idle(8);
      bist_status(status);
      if (!status[0])
        break;
    end
    if (status[0])
      fail($sformatf("MBIST_STAT still busy after rst_n: %h", status));
    bist_control(1'b0, captured);
    restart_after_bist();
    wait_live_frames(20);
    check_counters("at the end of the run");
    note($sformatf("live samples compared %0d, replay beats %0d", live_compared, rpl_beats));
    if (live_compared == 0)
      fail("no live sample compared");
  endtask

  // Case S4. Coefficient reads and unchanged writes back to back across the start of the BIST
  // hold. An access answered before the hold is OKAY, one answered after it SLVERR, and at least
  // one must have been taken before the hold and answered after it. One cycle either side of the
  // cycle in which dec_ready falls is left open.
  localparam int HOLD_WRITE_INDEX = 77;
  localparam logic [15:0] HOLD_WRITE_VALUE = 16'h2C5A;
  bit train_done = 1'b0;
  int train_in_flight = 0;

  task automatic access_train(input int delay);
    logic [31:0] data;
    logic [1:0] response;
    longint requested;
    longint answered;
    int k;
    int after_hold;
    bit is_write;
    string kind;
    train_done = 1'b0;
    train_in_flight = 0;
    after_hold = 0;
    repeat (delay)
      next_cycle();
    for (int access = 0; after_hold < 2 && access < 2000; access++) begin
      k = (access / 2) % 256;
      is_write = access % 2 == 1;
      data = '0;
      if (is_write) begin
        kind = "write";
        axi_write(REG_COEF + 12'(4 * k), coefficient_word(coef_mem[k]), 4'hF, response);
        requested = axi_write_request_cycle;
        answered = axi_write_response_cycle;
      end else begin
        kind = "read";
        axi_read(REG_COEF + 12'(4 * k), data, response);
        requested = axi_read_request_cycle;
        answered = axi_read_response_cycle;
      end
      if (hold_seen_cycle < 0 || answered < hold_seen_cycle - 1) begin
        if (response !== OKAY || (!is_write && data[15:0] !== coef_mem[k]))
          fail($sformatf("coefficient %0d %s before the BIST hold answered %b with %h", k, kind, response, data[15:0]));
      end else if (answered > hold_seen_cycle + 1) begin
        after_hold++;
        if (response !== SLVERR)
          fail($sformatf("coefficient %0d %s taken at cycle %0d and answered at %0d, after the BIST hold began at %0d, answered %b, expected SLVERR",
                         k, kind, requested, answered, hold_seen_cycle, response));
        if (requested < hold_seen_cycle - 1) begin
          train_in_flight++;
          note($sformatf("coefficient %0d %s taken at cycle %0d, in flight when the BIST hold began at %0d, answered %b at %0d",
                         k, kind, requested, hold_seen_cycle, response, answered));
        end
      end else if (response === OKAY && !is_write && data[15:0] !== coef_mem[k]) begin
        fail($sformatf("coefficient %0d read at the start of the BIST hold returned %h with OKAY", k, data[15:0]));
      end
    end
    train_done = 1'b1;
  endtask

  task automatic run_mbist();
    logic [63:0] out;
    logic [63:0] pattern;
    logic [15:0] status;
    logic [31:0] data;
    logic [1:0] response;
    load_vectors();
    live_compare = n_live_frames > 0;
    watchdog_cycles = 600000;
    stream_limit = 1 << 20;
    power_up();

    // tap
    check_idcode_after_reset();
    tap_ir(IR_IDCODE);
    tap_dr(32, '0, out);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads %h", out[31:0]));
    pattern = 64'h0000_0000_0000_00B5;
    for (int code = 0; code < 2; code++) begin
      tap_ir(code == 0 ? IR_BYPASS : 4'b0110);
      tap_dr(9, pattern, out);
      if (out[8:0] !== {pattern[7:0], 1'b0})
        fail($sformatf("instruction %0d as BYPASS shifted out %b", code, out[8:0]));
    end

    // scans paused in Pause-IR and Pause-DR, and scans of no bits; Update-IR then loads the capture
    // value 0b0101, which selects BYPASS
    tap_path({"1100", shift_steps(2), "0010", shift_steps(2), "10"}, {60'h0, IR_IDCODE}, out);
    if (out[3:0] !== IR_CAPTURE)
      fail($sformatf("instruction register captured %b in a paused scan, expected %b", out[3:0], IR_CAPTURE));
    tap_path({"100", shift_steps(10), "0010", shift_steps(22), "10"}, '0, out);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE read in a paused scan reads %h, expected %h", out[31:0], IDCODE_VALUE));
    tap_path("11010110", '0, out);
    tap_path("1010110", '0, out);
    tap_dr(9, pattern, out);
    if (out[8:0] !== {pattern[7:0], 1'b0})
      fail($sformatf("instruction register updated without a shift acts not as BYPASS: shifted out %b", out[8:0]));

    tap_reset();
    check_idcode_after_reset();
    bist_status(status);
    if (status !== 16'h0)
      fail($sformatf("MBIST_STAT reads %h before any run", status));

    // A run started with live output, a replay under way and coefficient accesses. Where no access
    // was in flight at the start of the hold, the run is stopped with run = 0 and started again
    // with the accesses shifted by 7 cycles.
    next_cycle();
    configure();
    fork
      stream(stream_limit);
    join_none
    wait_live_frames(17);
    send_decision(20, 0, 4);
    wait (rpl_in_packet);
    next_cycle();
    rpl_hold = 1'b1;
    for (int attempt = 0; attempt < 6; attempt++) begin
      expect_register(REG_STATUS, 32'h0, 32'h3);
      fork
        access_train(7 * attempt);
      join_none
      bist_begin();
      wait (train_done);
      if (train_in_flight > 0)
        break;
      note($sformatf("no coefficient access in flight when the BIST hold began at cycle %0d, run stopped", hold_seen_cycle));
      bist_stop();
      restart_after_bist();
      wait_live_frames(2);
    end
    if (train_in_flight == 0)
      fail("no coefficient access was in flight when the BIST hold began in six starts");

    // accesses while the BIST holds the core
    axi_write(REG_COEF + 12'(4 * HOLD_WRITE_INDEX), coefficient_word(HOLD_WRITE_VALUE), 4'hF, response);
    if (response !== SLVERR)
      fail($sformatf("coefficient write during the BIST hold answered %b, expected SLVERR", response));
    expect_refused_read(REG_COEF + 12'(4 * HOLD_WRITE_INDEX));
    expect_register(REG_STATUS, 32'h2, 32'h2);
    bist_status(status);
    if (status[1:0] !== 2'b01)
      fail($sformatf("MBIST_STAT reads %h after the accesses during the hold, expected busy and not done", status));
    bist_wait_done();
    expect_register(REG_STATUS, 32'h1, 32'h3);

    // the run leaves its own pattern in the macro, so the value refused during the hold must not appear
    read_register(REG_COEF + 12'(4 * HOLD_WRITE_INDEX), data);
    if (data[15:0] === HOLD_WRITE_VALUE)
      fail($sformatf("coefficient %0d reads %h after the run, the value written during the hold",
                     HOLD_WRITE_INDEX, data[15:0]));
    restart_after_bist();
    wait_live_frames(24);
    check_counters("at the end of the run");
    note($sformatf("live samples compared %0d", live_compared));
    if (live_compared == 0)
      fail("no live sample compared after the BIST run");
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    if (LANES != 2 && LANES != 3)
      fail($sformatf("BRX_LANES = %0d: the pass bound is given for two and three lanes", LANES));
    void'($urandom(seed));
    for (int chan = 0; chan < 32; chan++) begin
      latency_seen[chan] = 1'b0;
      latency_reported[chan] = 1'b0;
    end
    for (int index = 0; index < DSC_MAX; index++)
      dsc_used[index] = 1'b0;
    note($sformatf("run %s, clk period %0.3f ns, seed %0d", test_name, period_ns, seed));

    case (test_name)
      "workload", "live", "detect", "acquire", "cancel", "backpressure", "overflow", "timing": begin
        scenario = test_name;
        run_vectors();
      end
      "axi": begin
        scenario = "live";
        run_axi();
      end
      "resets": begin
        scenario = "live";
        run_resets();
        stop_stream();
        live_compare = 1'b0;
        run_cut_writes();
      end
      "mbist": begin
        scenario = "live";
        run_mbist();
      end
      "late_frames": begin
        scenario = "cancel";
        run_late_frames();
      end
      default:
        fail($sformatf("unknown run %s", test_name));
    endcase

    // the longest pass of every run that issued one, the workload's among its other figures
    if (pass_cycles >= 0 && test_name != "workload")
      $display("FIGURE pass_cycles %0d", pass_cycles);
    if (pass_checked > 0)
      note($sformatf("%0d passes within n (4W + 38) + 1 cycles for %0d lanes, %0d over; closest %s",
                     pass_checked - pass_over, LANES, pass_over, pass_closest));
    if (pass_checked > 0)
      note($sformatf("%0d passes as long as the live writes make them, %0d not; %0d not timed (after memory BIST, or too old)",
                     pass_timed - pass_mistimed, pass_mistimed, pass_untimed));
    if (pass_checked > 0 && pass_timed == 0)
      fail("no pass could be timed from the live writes");
    finish_run();
  end

endmodule
