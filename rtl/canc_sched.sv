module canc_sched #(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  canc_en,
  input  logic [15:0]           hist_frame,

  // decision port
  input  logic                  dec_valid,
  output logic                  dec_ready,
  input  logic                  dec_last,
  input  logic [32:0]           dec_data,

  // lane jobs and the running pass
  output logic [LANES-1:0]      lj_start,
  output logic [LANES-1:0][4:0] lj_chan,
  output logic [LANES-1:0]      lj_nb,
  input  logic [LANES-1:0]      lj_done,
  output logic [15:0]           pass_start,
  output logic [5:0]            pass_len,
  output logic                  pass_qpsk,
  output logic [12:0]           pass_freq,
  output logic [111:0]          pass_sym,
  output logic                  pass_active,
  output logic [4:0]            pass_chan,

  // replay
  output logic                  rs_start,
  output logic [4:0]            rs_chan,
  output logic [15:0]           rs_first,
  output logic [5:0]            rs_len,
  output logic                  rs_qpsk,
  output logic [15:0]           rs_begin,
  output logic [15:0]           rs_end,
  input  logic                  rs_done,
  output logic                  rs_drop,

  // counters
  output logic                  dec_late_inc,
  output logic                  dec_bad_inc
);

  localparam int ENTRIES = 4;
  localparam logic signed [15:0] START_LIMIT  = 16'sd250;
  localparam logic signed [15:0] REPLAY_LIMIT = 16'sd255;

  typedef struct packed {
    logic [4:0]   chan;
    logic [15:0]  start;
    logic [5:0]   len;
    logic         qpsk;
    logic [12:0]  freq;
    logic [15:0]  amp;
    logic [111:0] sym;
  } decision_t;

  typedef struct packed {
    logic [4:0]  chan;
    logic [15:0] start;
    logic [5:0]  len;
    logic        qpsk;
    logic [15:0] begin_stamp;
    logic [15:0] end_stamp;
  } finished_t;

  // age of a span against the last frame in the history
  function automatic logic signed [15:0] age_of(input logic [15:0] start);
    age_of = $signed(hist_frame - start);
  endfunction

  // passes whose channel triples overlap, channels wrapping
  function automatic logic overlaps(input logic [4:0] a, input logic [4:0] b);
    logic [4:0] distance;
    distance = a - b;
    overlaps = distance <= 5'd2 || distance >= 5'd30;
  endfunction

  logic       alive;
  logic [15:0] cycle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive       <= 1'b0;
      cycle_count <= '0;
    end else begin
      alive       <= 1'b1;
      cycle_count <= cycle_count + 16'd1;
    end
  end

  // decision port
  logic       in_packet;
  logic [2:0] beat;
  logic [2:0] last_beat;
  logic       malformed;
  logic       bad_extra;
  logic       expect_last;
  logic       free_entry;
  logic       take;
  logic       first;
  logic [5:0] new_len;
  logic       new_len_ok;
  logic       cut;
  logic       ends_bad;
  logic       ends_good;
  logic       arrival_late;
  logic       insert;

  assign expect_last = in_packet && !malformed && beat == last_beat;
  assign dec_ready   = alive && (!canc_en || free_entry || !expect_last);
  assign take        = dec_valid && dec_ready;
  assign first       = dec_data[32];
  assign new_len     = dec_data[26:21];
  assign new_len_ok  = new_len != 6'd0 && new_len <= 6'd56;

  assign cut       = take && first && in_packet;
  assign ends_bad  = take && dec_last && (first || (in_packet && (malformed || beat != last_beat)));
  assign ends_good = take && dec_last && !first && in_packet && !malformed && beat == last_beat;

  // the staged header is complete when the last beat is taken
  decision_t staged;
  logic      staged_late;

  assign arrival_late = ends_good && canc_en && staged_late;
  assign insert       = ends_good && canc_en && !arrival_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      beat      <= '0;
      last_beat <= '0;
      malformed    <= 1'b0;
    end else if (take) begin
      if (first) begin
        in_packet <= !dec_last;
        beat      <= 3'd1;
        last_beat <= 3'(({1'b0, new_len} + 7'd15) >> 4) + 3'd1;
        malformed    <= !new_len_ok;
      end else if (in_packet) begin
        in_packet <= !dec_last;
        beat      <= beat + 3'd1;
        malformed    <= malformed || beat == last_beat;
      end
    end
  end

  // staging, one field group per beat
  always_ff @(posedge clk) begin
    if (take && first) begin
      staged.chan  <= dec_data[4:0];
      staged.start <= dec_data[20:5];
      staged.len   <= dec_data[26:21];
      staged.qpsk  <= dec_data[27];
    end
    if (take && !first && in_packet) begin
      case (beat)
        3'd1: begin
          staged.freq <= dec_data[12:0];
          staged.amp  <= dec_data[28:13];
        end
        3'd2:    staged.sym[31:0]   <= dec_data[31:0];
        3'd3:    staged.sym[63:32]  <= dec_data[31:0];
        3'd4:    staged.sym[95:64]  <= dec_data[31:0];
        3'd5:    staged.sym[111:96] <= dec_data[15:0];
        default: ;
      endcase
    end
  end

  // pending table
  logic [ENTRIES-1:0]                alloc;
  logic [ENTRIES-1:0]                valid;
  logic [ENTRIES-1:0]                load_go;
  logic [ENTRIES-1:0]                settle;
  logic [ENTRIES-1:0]                entry_clk;
  decision_t                         entry [ENTRIES];
  logic [ENTRIES-1:0][ENTRIES-1:0]   stronger;
  logic [ENTRIES-1:0][ENTRIES-1:0]   sharing;
  logic [ENTRIES-1:0]                free_pick;

  assign free_entry = !(&alloc);

  always_comb begin
    free_pick = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!alloc[i]) begin
        free_pick = '0;
        free_pick[i] = 1'b1;
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    decision_t held;

    cgate u_gate (.clk(clk), .enable(load_go[i]), .scan_en(scan_en), .gclk(entry_clk[i]));

    always_ff @(posedge entry_clk[i]) begin
      held <= staged;
    end

    assign entry[i] = held;
  end

  // amplitude order and channel overlap against the entry being loaded
  always_ff @(posedge clk) begin
    for (int n = 0; n < ENTRIES; n++) begin
      if (load_go[n]) begin
        for (int j = 0; j < ENTRIES; j++) begin
          if (j != n) begin
            stronger[j][n] <= entry[j].amp >= staged.amp;
            stronger[n][j] <= entry[j].amp < staged.amp;
            sharing[j][n]  <= overlaps(entry[j].chan, staged.chan);
            sharing[n][j]  <= overlaps(entry[j].chan, staged.chan);
          end
        end
      end
    end
  end

  // issue rule
  logic [ENTRIES-1:0] late;
  logic [ENTRIES-1:0] complete;
  logic [ENTRIES-1:0] expired;
  logic [ENTRIES-1:0] current;
  logic [ENTRIES-1:0] clear;
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] chosen;
  logic [ENTRIES-1:0] pick;
  logic               issue_pending;
  logic               issue_go;
  logic               can_choose;
  logic               held_valid;
  logic [4:0]         held_chan;

  finished_t waiting;
  logic      wait_valid;
  logic      replay_valid;
  logic [4:0] replay_chan;
  logic      finish;

  // with no pass running at most one replay holds channels when a pass is chosen
  assign held_valid = wait_valid || replay_valid;
  assign held_chan  = wait_valid ? waiting.chan : replay_chan;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      expired[i]  = valid[i] && late[i];
      current[i]  = valid[i] && !late[i];
      clear[i]    = !(held_valid && overlaps(entry[i].chan, held_chan));
    end
    for (int i = 0; i < ENTRIES; i++) begin
      eligible[i] = current[i] && complete[i] && clear[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i && current[j] && sharing[i][j] && stronger[j][i]) begin
          eligible[i] = 1'b0;
        end
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      chosen[i] = eligible[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i && eligible[j] && stronger[j][i]) begin
          chosen[i] = 1'b0;
        end
      end
    end
  end

  // no choice while a taken packet is on its way into the table, since it is pending already
  assign can_choose = !pass_active && !issue_pending && !(wait_valid && replay_valid) && !insert && !(|(alloc & ~valid));
  assign issue_go   = issue_pending && !(|(pick & late));

  // deadline drops, one entry a cycle
  logic [1:0] scan;
  logic       scan_drop;

  assign scan_drop = expired[scan] && !arrival_late;

  logic bad_now;

  assign bad_now = canc_en && (cut || ends_bad);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc         <= '0;
      valid         <= '0;
      load_go       <= '0;
      settle        <= '0;
      issue_pending <= 1'b0;
      pick          <= '0;
      scan          <= '0;
      dec_late_inc  <= 1'b0;
      dec_bad_inc   <= 1'b0;
      bad_extra     <= 1'b0;
    end else begin
      load_go       <= insert ? free_pick : '0;
      settle        <= load_go;
      issue_pending <= can_choose && |chosen;
      pick          <= chosen;
      scan          <= scan + 2'd1;
      dec_late_inc  <= arrival_late || scan_drop;

      // a packet cut by a first beat that is itself malformed makes two counts in one cycle
      dec_bad_inc <= bad_now || bad_extra;
      bad_extra   <= (bad_now && bad_extra) || (canc_en && cut && ends_bad);

      for (int i = 0; i < ENTRIES; i++) begin
        if (insert && free_pick[i]) begin
          alloc[i] <= 1'b1;
        end
        if (settle[i]) begin
          valid[i] <= 1'b1;
        end
        if ((issue_go && pick[i]) || (scan_drop && scan == 2'(i))) begin
          alloc[i] <= 1'b0;
          valid[i] <= 1'b0;
        end
      end
    end
  end

  // running pass
  typedef struct packed {
    logic [4:0]   chan;
    logic [15:0]  start;
    logic [5:0]   len;
    logic         qpsk;
    logic [12:0]  freq;
    logic [111:0] sym;
    logic [15:0]  begin_stamp;
  } pass_t;

  pass_t     pass;
  decision_t picked;
  logic      pass_clk;

  always_comb begin
    picked = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (pick[i]) begin
        picked = picked | entry[i];
      end
    end
  end

  cgate u_gate_pass (.clk(clk), .enable(issue_pending), .scan_en(scan_en), .gclk(pass_clk));

  always_ff @(posedge pass_clk) begin
    pass.chan        <= picked.chan;
    pass.start       <= picked.start;
    pass.len         <= picked.len;
    pass.qpsk        <= picked.qpsk;
    pass.freq        <= picked.freq;
    pass.sym         <= picked.sym;
    pass.begin_stamp <= cycle_count;
  end

  assign pass_chan  = pass.chan;
  assign pass_start = pass.start;
  assign pass_len   = pass.len;
  assign pass_qpsk  = pass.qpsk;
  assign pass_freq  = pass.freq;
  assign pass_sym   = pass.sym;

  // lane jobs: three lanes take c-1, c, c+1 at once; with two, lane 1 takes c-1 and then c+1
  // lj_nb marks a neighbour with lj_start and gives its side (1 for c+1) in the next cycle
  logic             jobs_go;
  logic [LANES-1:0] open_jobs;
  logic [LANES-1:0] final_done;

  if (LANES == 2) begin : g_two
    logic again;
    logic second;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        again  <= 1'b0;
        second <= 1'b0;
      end else begin
        again <= lj_done[1] && !second;
        if (issue_go) begin
          second <= 1'b0;
        end else if (lj_done[1]) begin
          second <= 1'b1;
        end
      end
    end

    assign lj_start    = {jobs_go || again, jobs_go};
    assign lj_chan[0]  = pass.chan;
    assign lj_chan[1]  = second ? pass.chan + 5'd1 : pass.chan - 5'd1;
    assign lj_nb       = {lj_start[1] || second, 1'b0};
    assign final_done  = {lj_done[1] && second, lj_done[0]};
  end else if (LANES == 3) begin : g_three
    assign lj_start    = {3{jobs_go}};
    assign lj_chan[0]  = pass.chan - 5'd1;
    assign lj_chan[1]  = pass.chan;
    assign lj_chan[2]  = pass.chan + 5'd1;
    assign lj_nb       = {1'b1, 1'b0, jobs_go};
    assign final_done  = lj_done;
  end else begin : g_lanes_unsupported
    lanes_must_be_two_or_three u_stop ();
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      jobs_go     <= 1'b0;
      open_jobs   <= '0;
      finish      <= 1'b0;
    end else begin
      jobs_go <= issue_go;
      finish  <= pass_active && !finish && open_jobs != '0 && (open_jobs & ~final_done) == '0;

      if (issue_go) begin
        pass_active <= 1'b1;
        open_jobs   <= '1;
      end else begin
        open_jobs <= open_jobs & ~final_done;
        if (finish) begin
          pass_active <= 1'b0;
        end
      end
    end
  end

  // ages against hist_frame, registered so that the subtracts stay off the issue path
  // an entry becomes valid a cycle after it is loaded, when its flags are fresh
  logic wait_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late        <= '0;
      complete    <= '0;
      staged_late <= 1'b0;
      wait_late   <= 1'b0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        late[i]     <= age_of(entry[i].start) > START_LIMIT;
        complete[i] <= age_of(entry[i].start) >= $signed({8'd0, entry[i].len, 2'b00});
      end
      staged_late <= age_of(staged.start) > START_LIMIT;
      wait_late   <= age_of(finish ? pass.start : waiting.start) >= REPLAY_LIMIT;
    end
  end

  // finished pass waiting for the replay unit
  logic wait_clk;
  logic launch;

  assign launch       = wait_valid && !replay_valid && !wait_late;
  assign rs_chan      = waiting.chan;
  assign rs_first     = waiting.start;
  assign rs_len       = waiting.len;
  assign rs_qpsk      = waiting.qpsk;
  assign rs_begin     = waiting.begin_stamp;
  assign rs_end       = waiting.end_stamp;

  cgate u_gate_wait (.clk(clk), .enable(finish), .scan_en(scan_en), .gclk(wait_clk));

  always_ff @(posedge wait_clk) begin
    waiting.chan        <= pass.chan;
    waiting.start       <= pass.start;
    waiting.len         <= pass.len;
    waiting.qpsk        <= pass.qpsk;
    waiting.begin_stamp <= pass.begin_stamp;
    waiting.end_stamp   <= cycle_count;
  end

  // rs_* stay valid through the rs_start cycle, because the waiting register is
  // loaded again at the end of that cycle at the earliest
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid   <= 1'b0;
      replay_valid <= 1'b0;
      replay_chan  <= '0;
      rs_start     <= 1'b0;
      rs_drop      <= 1'b0;
    end else begin
      rs_start <= launch;
      rs_drop  <= wait_valid && wait_late;

      if (finish) begin
        wait_valid <= 1'b1;
      end else if (launch || wait_late) begin
        wait_valid <= 1'b0;
      end

      if (launch) begin
        replay_valid <= 1'b1;
        replay_chan  <= waiting.chan;
      end else if (rs_done) begin
        replay_valid <= 1'b0;
      end
    end
  end

  // table and job rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(finish && wait_valid))
        else $error("%m: a finished pass finds the replay queue occupied");
      assert (!(rs_done && !replay_valid))
        else $error("%m: replay end without a replay");
      assert (!(issue_go && pass_active))
        else $error("%m: pass issued while another runs");
      assert ($onehot0(pick))
        else $error("%m: more than one entry chosen");
      assert (!(|(lj_done & ~open_jobs)) || !pass_active)
        else $error("%m: lane job done twice");
    end
  end

endmodule
