module acq (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // configuration
  input  logic [15:0]      pre_bpsk,
  input  logic [31:0]      pre_qpsk,
  input  logic [3:0]       pre_len,
  input  logic [15:0]      hist_frame,

  // start events
  input  logic             evt_valid,
  input  logic [4:0]       evt_chan,
  input  logic [15:0]      evt_start,

  // history reads
  output logic             ar_req,
  output logic [2:0]       ar_bank,
  output logic [8:0]       ar_addr,
  input  logic             ar_gnt,
  input  logic [7:0][63:0] rd_data,
  input  logic             rp_req,
  input  logic [2:0]       rp_bank,

  // descriptors
  output logic             dsc_valid,
  input  logic             dsc_ready,
  output logic [63:0]      dsc_data,
  output logic             acq_drop_inc,

  // accumulator memory
  output logic [1:0]       acc_req,
  output logic             acc_men,
  output logic             acc_wen,
  output logic             acc_ren,
  output logic [7:0]       acc_addr,
  output logic [47:0]      acc_din,
  input  logic [47:0]      acc_dout
);

  // quarter wave of rnd(32767 sin(2 pi q / 128)), q = 0 .. 32
  function automatic logic signed [15:0] sine(input logic [6:0] q);
    logic [5:0]  folded;
    logic [15:0] magnitude;
    folded = q[5] ? 6'd32 - {1'b0, q[4:0]} : {1'b0, q[4:0]};
    case (folded)
      6'd0:    magnitude = 16'd0;
      6'd1:    magnitude = 16'd1608;
      6'd2:    magnitude = 16'd3212;
      6'd3:    magnitude = 16'd4808;
      6'd4:    magnitude = 16'd6393;
      6'd5:    magnitude = 16'd7962;
      6'd6:    magnitude = 16'd9512;
      6'd7:    magnitude = 16'd11039;
      6'd8:    magnitude = 16'd12539;
      6'd9:    magnitude = 16'd14010;
      6'd10:   magnitude = 16'd15446;
      6'd11:   magnitude = 16'd16846;
      6'd12:   magnitude = 16'd18204;
      6'd13:   magnitude = 16'd19519;
      6'd14:   magnitude = 16'd20787;
      6'd15:   magnitude = 16'd22005;
      6'd16:   magnitude = 16'd23170;
      6'd17:   magnitude = 16'd24279;
      6'd18:   magnitude = 16'd25329;
      6'd19:   magnitude = 16'd26319;
      6'd20:   magnitude = 16'd27245;
      6'd21:   magnitude = 16'd28105;
      6'd22:   magnitude = 16'd28898;
      6'd23:   magnitude = 16'd29621;
      6'd24:   magnitude = 16'd30273;
      6'd25:   magnitude = 16'd30852;
      6'd26:   magnitude = 16'd31356;
      6'd27:   magnitude = 16'd31785;
      6'd28:   magnitude = 16'd32137;
      6'd29:   magnitude = 16'd32412;
      6'd30:   magnitude = 16'd32609;
      6'd31:   magnitude = 16'd32728;
      default: magnitude = 16'd32767;
    endcase
    return q[6] ? -magnitude : magnitude;
  endfunction

  // rnd(v / 2^15) + base, or rnd(-v / 2^15) + base = ~floor(v / 2^15) + base + 1 - carry(v + 16383)
  function automatic logic signed [18:0] round_add(input logic negate, input logic signed [32:0] value,
                                                   input logic signed [18:0] base);
    logic signed [18:0] high;
    logic               carry;
    high  = 19'(value >>> 15);
    carry = negate ? !(value[14] && value[13:0] != '0) : value[14];
    return (negate ? ~high : high) + base + 19'(carry);
  endfunction

  // slots
  logic [7:0]       slot_busy;
  logic [7:0]       slot_done;
  logic [7:0]       slot_timed;
  logic [7:0]       slot_early;
  logic [7:0][5:0]  slot_word;
  logic [7:0][4:0]  slot_chan;
  logic [7:0][15:0] slot_start;

  logic       slot_free;
  logic [2:0] free_index;

  always_comb begin
    slot_free  = 1'b0;
    free_index = '0;
    for (int s = 7; s >= 0; s--) begin
      if (!slot_busy[s]) begin
        slot_free  = 1'b1;
        free_index = 3'(s);
      end
    end
  end

  logic take_event;
  logic drop_event;

  assign take_event = evt_valid && slot_free;
  assign drop_event = evt_valid && !slot_free;

  // frames with bit 15 set are before frame 0 until the history first reaches frame 255
  logic young;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      young <= 1'b1;
    end else if (hist_frame == 16'd255) begin
      young <= 1'b0;
    end
  end

  // timing search result, written into the slot's start
  logic        search_write;
  logic [2:0]  search_slot;
  logic [15:0] search_found;

  // channel and start of a slot, clocked only at events and search results
  logic slot_clk;

  cgate u_slot_gate (
    .clk     (clk),
    .enable  (evt_valid || search_write),
    .scan_en (scan_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (take_event) begin
      slot_chan[free_index]  <= evt_chan;
      slot_start[free_index] <= evt_start;
    end
    if (search_write) begin
      slot_start[search_slot] <= search_found;
    end
  end

  // accumulator port and multiplier owner
  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    WORD,
    PEAK,
    SEARCH
  } engine_t;

  engine_t    engine;
  logic [6:0] count;
  logic       job_end;

  assign job_end = engine == WORD && count == 7'd69;

  // history fetch, one word ahead of the correlator
  typedef enum logic [1:0] {
    SCAN,
    READ,
    WAIT,
    FULL
  } fetch_t;

  fetch_t     fetch;
  logic [2:0] scan_index;
  logic [2:0] fetch_slot;
  logic [5:0] fetch_word;
  logic       fetch_odd;
  logic       fetch_last;
  logic       fetch_zero;
  logic [2:0] fetch_bank;
  logic [8:0] fetch_addr;
  logic       fetch_granted;
  logic       fetch_arrive;

  // finished slots wait for the peak search in the order they finished
  logic [7:0][2:0] finish_slot;
  logic [3:0]      finish_head;
  logic [3:0]      finish_tail;

  typedef enum logic [1:0] {
    PK_IDLE,
    PK_SEARCH,
    PK_DIVIDE,
    PK_DONE
  } peak_t;

  peak_t      peak_state;
  logic [2:0] step;
  logic [2:0] peak_slot;
  logic       peak_wanted;
  logic       peak_capture;

  assign peak_wanted  = finish_head != finish_tail && peak_state == PK_IDLE;
  assign peak_capture = engine == PEAK && count == '0;

  // one look into the slot table: the scan, or the slot of a starting peak search
  logic [2:0]         look_index;
  logic [5:0]         look_word;
  logic [4:0]         look_chan;
  logic [15:0]        look_start;
  logic [14:0]        look_pair;
  logic [5:0]         look_last;
  logic signed [15:0] look_lead;
  logic               look_ready;
  logic               fetch_start;

  assign look_index = peak_capture ? peak_slot : scan_index;
  assign look_word  = slot_word[look_index];
  assign look_chan  = slot_chan[look_index];
  assign look_start = slot_start[look_index];
  assign look_pair  = look_start[15:1] + 15'(look_word);
  assign look_last  = {1'b0, pre_len, 1'b1} + 6'(look_start[0]);

  // a word is ready once its odd frame is in the history
  assign look_lead   = hist_frame - {look_pair, 1'b1};
  assign look_ready  = slot_busy[look_index] && slot_timed[look_index] && !slot_done[look_index] && look_lead >= 0;
  assign fetch_start = fetch == SCAN && !peak_capture && look_ready;

  // descriptor port: a drop or the peak result is shown until taken
  logic dsc_taken;
  logic show_drop;
  logic show_result;

  assign dsc_valid = show_drop || show_result;
  assign dsc_taken = dsc_valid && dsc_ready;

  // job of the correlator
  logic [2:0] job_slot;
  logic [5:0] job_word;
  logic       job_odd;
  logic       job_first;
  logic       job_last;
  logic       job_mask_even;
  logic       job_mask_odd;
  logic       word_begin;

  assign word_begin = engine == IDLE && !peak_wanted && fetch == FULL;

  logic search_ready;
  logic search_job;
  logic search_issue;

  // the search's products take the correlator's multipliers when no correlator word waits
  assign search_job   = engine == IDLE && !peak_wanted && fetch != FULL && search_ready;
  assign search_issue = engine == SEARCH;

  // slot control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy  <= '0;
      slot_done  <= '0;
      slot_timed <= '0;
      slot_early <= '0;
      slot_word  <= '0;
    end else begin
      if (dsc_taken && show_result) begin
        slot_busy[peak_slot] <= 1'b0;
      end
      if (take_event) begin
        slot_busy[free_index]  <= 1'b1;
        slot_done[free_index]  <= 1'b0;
        slot_timed[free_index] <= 1'b0;
        slot_early[free_index] <= young;
        slot_word[free_index]  <= '0;
      end
      if (search_write) begin
        slot_timed[search_slot] <= 1'b1;
      end
      if (fetch_start) begin
        slot_word[look_index] <= look_word + 6'd1;
        slot_done[look_index] <= look_word >= look_last;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_head <= '0;
      finish_tail <= '0;
      peak_slot   <= '0;
    end else begin
      if (job_end && job_last) begin
        finish_tail <= finish_tail + 4'd1;
      end
      if (engine == IDLE && peak_wanted) begin
        finish_head <= finish_head + 4'd1;
        peak_slot   <= finish_slot[finish_head[2:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_end && job_last) begin
      finish_slot[finish_tail[2:0]] <= job_slot;
    end
  end

  // fetch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch      <= SCAN;
      scan_index <= '0;
      fetch_slot <= '0;
      fetch_word <= '0;
      fetch_odd  <= 1'b0;
      fetch_last <= 1'b0;
      fetch_zero <= 1'b0;
      fetch_bank <= '0;
      fetch_addr <= '0;
    end else begin
      case (fetch)
        SCAN: begin
          if (!peak_capture) begin
            scan_index <= scan_index + 3'd1;
          end
          if (fetch_start) begin
            fetch_slot <= look_index;
            fetch_word <= look_word;
            fetch_odd  <= look_start[0];
            fetch_last <= look_word >= look_last;
            fetch_zero <= slot_early[look_index] && look_pair[14];
            fetch_bank <= look_chan[2:0];
            fetch_addr <= {look_chan[4:3], look_pair[6:0]};
            fetch      <= READ;
          end
        end
        READ: begin
          if (fetch_granted) begin
            fetch <= WAIT;
          end
        end
        WAIT: begin
          if (fetch_arrive) begin
            fetch <= FULL;
          end
        end
        default: begin
          if (word_begin) begin
            fetch <= SCAN;
          end
        end
      endcase
    end
  end

  // timing search: slots wait in the order of their events
  logic [7:0][2:0] search_queue;
  logic [3:0]      search_head;
  logic [3:0]      search_tail;

  always_ff @(posedge clk) begin
    if (take_event) begin
      search_queue[search_tail[2:0]] <= free_index;
    end
  end

  typedef enum logic [2:0] {
    S_IDLE,
    S_LOAD,
    S_PASS,
    S_COMPARE,
    S_END
  } search_t;

  search_t     search;
  logic [4:0]  search_chan;
  logic [13:0] search_base;
  logic        search_early;
  logic        search_preamble;
  logic [4:0]  search_pass;
  logic [4:0]  request_word;
  logic [4:0]  arrived_word;
  logic [4:0]  preamble_length;
  logic [1:0]  compare_step;
  logic        search_pending;
  logic        search_granted;
  logic        search_arrive;
  logic        search_zero;
  logic        arrive_zero;
  logic [8:0]  search_addr;
  logic        older_busy;
  logic        t0_valid;
  logic        t1_valid;
  logic        t2_valid;
  logic [1:0]  arrive_pipe;
  logic [1:0]  owner_pipe;
  logic [63:0] read_word;

  assign preamble_length = {1'b0, pre_len} + 5'd1;

  // the next word holds frames s - 8 + 2 pass + 4 word and the one after
  logic signed [7:0]  request_offset;
  logic [14:0]        request_pair;
  logic signed [15:0] request_lead;
  logic               search_request;
  logic               pass_done;

  assign request_offset = 8'({request_word, 1'b0}) + 8'(search_pass) - 8'sd4;
  assign request_pair   = {search_base, 1'b0} + 15'(request_offset);
  assign request_lead   = hist_frame - {request_pair, 1'b1};

  // the next word is asked for from sub-step 0 on, so it arrives after sub-step 3 has read both registers
  assign search_request = search == S_PASS && !search_pending && request_word < preamble_length
                          && request_word == arrived_word && request_lead >= 0 && !older_busy;

  // at least, so that a shorter preamble written under a running pass cannot hold it
  assign pass_done = search == S_PASS && arrived_word >= preamble_length && !search_ready && !search_job
                     && !search_issue && !t0_valid && !t1_valid && !t2_valid;

  logic [23:0] search_best;
  logic [5:0]  best_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search          <= S_IDLE;
      search_head     <= '0;
      search_tail     <= '0;
      search_slot     <= '0;
      search_chan     <= '0;
      search_base     <= '0;
      search_early    <= 1'b0;
      search_preamble <= 1'b0;
      search_pass     <= '0;
      request_word    <= '0;
      arrived_word    <= '0;
      compare_step    <= '0;
      search_pending  <= 1'b0;
      search_zero     <= 1'b0;
      search_addr     <= '0;
      search_write    <= 1'b0;
      search_found    <= '0;
    end else begin
      search_write   <= 1'b0;
      search_pending <= (search_pending && !search_granted) || search_request;
      if (take_event) begin
        search_tail <= search_tail + 4'd1;
      end
      if (search_request) begin
        request_word <= request_word + 5'd1;
        search_zero  <= search_early && request_pair[14];
        search_addr  <= {search_chan[4:3], request_pair[6:0]};
      end
      if (search_arrive) begin
        arrived_word <= arrived_word + 5'd1;
      end
      case (search)
        S_IDLE: begin
          if (search_head != search_tail) begin
            search_slot <= search_queue[search_head[2:0]];
            search_head <= search_head + 4'd1;
            search      <= S_LOAD;
          end
        end
        S_LOAD: begin
          search_chan     <= slot_chan[search_slot];
          search_base     <= slot_start[search_slot][15:2];
          search_early    <= slot_early[search_slot];
          search_preamble <= 1'b0;
          search_pass     <= '0;
          request_word    <= '0;
          arrived_word    <= '0;
          search          <= S_PASS;
        end
        S_PASS: begin
          compare_step <= '0;
          if (pass_done) begin
            search <= S_COMPARE;
          end
        end
        S_COMPARE: begin
          compare_step <= compare_step + 2'd1;
          if (compare_step == 2'd3) begin
            search_pass  <= search_pass == 5'd16 ? '0 : search_pass + 5'd1;
            request_word <= '0;
            arrived_word <= '0;
            if (search_pass == 5'd16) begin
              search_preamble <= 1'b1;
            end
            search <= search_pass == 5'd16 && search_preamble ? S_END : S_PASS;
          end
        end
        default: begin
          search_write <= 1'b1;
          search_found <= {search_base, 2'b00} + 16'(best_offset) - 16'd9;
          search       <= S_IDLE;
        end
      endcase
    end
  end

  // an arriving word moves the newer word to the older register
  logic        load_words;
  logic        words_clk;
  logic [63:0] newer_word;
  logic [63:0] older_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_words  <= 1'b0;
      arrive_zero <= 1'b0;
    end else begin
      load_words  <= arrive_pipe[0] && owner_pipe[0];
      arrive_zero <= search_zero;
    end
  end

  cgate u_words_gate (.clk(clk), .enable(load_words), .scan_en(scan_en), .gclk(words_clk));

  always_ff @(posedge words_clk) begin
    newer_word <= arrive_zero ? '0 : read_word;
    older_word <= newer_word;
  end

  // weight of symbols k - 1 and k: for bpsk -1 when the bits differ, for qpsk imaginary when the
  // bit pairs differ in one part only
  logic [3:0] search_symbol;
  logic [1:0] bpsk_pair;
  logic [3:0] qpsk_pair;
  logic       weight_imaginary;
  logic       weight_negative;

  assign search_symbol    = arrived_word[3:0] - 4'd1;
  assign bpsk_pair        = pre_bpsk[search_symbol +: 2];
  assign qpsk_pair        = pre_qpsk[{search_symbol, 1'b0} +: 4];
  assign weight_imaginary = search_preamble && ((qpsk_pair[0] ^ qpsk_pair[2]) ^ (qpsk_pair[1] ^ qpsk_pair[3]));
  assign weight_negative  = !search_preamble ? bpsk_pair[0] ^ bpsk_pair[1]
                          : weight_imaginary ? qpsk_pair[1] ^ qpsk_pair[2] : qpsk_pair[0] ^ qpsk_pair[2];

  // a word with products waits for the correlator's multipliers, with its weight and whether it is
  // the pass's word 1, which writes the sums rather than adding
  logic [1:0] job_weight;
  logic       job_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_ready <= 1'b0;
      older_busy   <= 1'b0;
      job_weight   <= '0;
      job_write    <= 1'b0;
    end else begin
      if (search_job) begin
        search_ready <= 1'b0;
        older_busy   <= 1'b0;
      end
      if (search_arrive && arrived_word != '0) begin
        search_ready <= 1'b1;
        older_busy   <= 1'b1;
        job_weight   <= {weight_imaginary, weight_negative};
        job_write    <= arrived_word == 5'd1;
      end
    end
  end

  // parts of the products leave the correlator's rotated registers two cycles after their sub-step
  logic [1:0] t0_sub;
  logic [1:0] t1_sub;
  logic [1:0] t2_sub;
  logic [1:0] t0_weight;
  logic [1:0] t1_weight;
  logic [1:0] t2_weight;
  logic       t0_write;
  logic       t1_write;
  logic       t2_write;
  logic [3:0] sum_go;
  logic       previous_go;
  logic       compare_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t0_valid    <= 1'b0;
      t1_valid    <= 1'b0;
      t2_valid    <= 1'b0;
      t0_sub      <= '0;
      t1_sub      <= '0;
      t2_sub      <= '0;
      t0_weight   <= '0;
      t1_weight   <= '0;
      t2_weight   <= '0;
      t0_write    <= 1'b0;
      t1_write    <= 1'b0;
      t2_write    <= 1'b0;
      sum_go      <= '0;
      previous_go <= 1'b0;
      compare_go  <= 1'b0;
    end else begin
      t0_valid  <= search_issue;
      t0_sub    <= count[1:0];
      t0_weight <= job_weight;
      t0_write  <= job_write;
      t1_valid  <= t0_valid;
      t1_sub    <= t0_sub;
      t1_weight <= t0_weight;
      t1_write  <= t0_write;
      t2_valid  <= t1_valid;
      t2_sub    <= t1_sub;
      t2_weight <= t1_weight;
      t2_write  <= t1_write;

      // gate enables for the cycle after
      sum_go <= '0;
      if (t1_valid) begin
        sum_go[{t1_sub[1], t1_sub[0] ^ t1_weight[1]}] <= 1'b1;
      end
      previous_go <= search == S_COMPARE && compare_step == 2'd0;
      compare_go  <= pass_done || (search == S_COMPARE && compare_step != 2'd3);
    end
  end

  // lag sums D of the pass's even and odd lag, index {odd lag, imaginary part}
  logic signed [31:0] rotated_part;
  logic signed [19:0] lag_part;
  logic signed [22:0] sum [4];
  logic signed [22:0] previous_re;
  logic signed [22:0] previous_im;
  logic signed [22:0] sum_base;
  logic signed [22:0] sum_next;
  logic               sum_negate;

  assign rotated_part = t2_sub[0] ? rotated_im : rotated_re;
  assign lag_part     = 20'((33'(rotated_part) + 33'sd4096) >>> 13);
  assign sum_negate   = t2_weight[0] ^ (t2_weight[1] && t2_sub[0]);
  assign sum_base     = t2_write ? '0 : sum[{t2_sub[1], t2_sub[0] ^ t2_weight[1]}];
  assign sum_next     = sum_negate ? sum_base - 23'(lag_part) : sum_base + 23'(lag_part);

  for (genvar i = 0; i < 4; i++) begin : g_sum
    logic               sum_clk;
    logic signed [22:0] value;

    cgate u_sum_gate (.clk(clk), .enable(sum_go[i]), .scan_en(scan_en), .gclk(sum_clk));

    always_ff @(posedge sum_clk) begin
      value <= sum_next;
    end

    assign sum[i] = value;
  end

  logic previous_clk;

  cgate u_previous_gate (.clk(clk), .enable(previous_go), .scan_en(scan_en), .gclk(previous_clk));

  always_ff @(posedge previous_clk) begin
    previous_re <= sum[2];
    previous_im <= sum[3];
  end

  // candidates M = D + D, the odd lag before with the even lag and then the pass's two lags; a
  // one-symbol preamble has no products, and every candidate is 0
  logic               compare_clk;
  logic               candidate_issue;
  logic               candidate_valid;
  logic               size_valid;
  logic               best_empty;
  logic signed [22:0] first_re;
  logic signed [22:0] first_im;
  logic signed [23:0] candidate_re;
  logic signed [23:0] candidate_im;
  logic [23:0]        size_re;
  logic [23:0]        size_im;
  logic [23:0]        candidate_size;
  logic [5:0]         candidate_offset;
  logic [5:0]         size_offset;

  cgate u_compare_gate (.clk(clk), .enable(compare_go), .scan_en(scan_en), .gclk(compare_clk));

  assign candidate_issue = search == S_COMPARE && (compare_step == 2'd1 || (compare_step == 2'd0 && search_pass != '0));
  assign first_re        = compare_step[0] ? sum[2] : previous_re;
  assign first_im        = compare_step[0] ? sum[3] : previous_im;
  assign size_re         = candidate_re[23] ? 24'(-candidate_re) : 24'(candidate_re);
  assign size_im         = candidate_im[23] ? 24'(-candidate_im) : 24'(candidate_im);

  always_ff @(posedge compare_clk) begin
    candidate_re     <= pre_len == '0 ? '0 : 24'(first_re) + 24'(sum[0]);
    candidate_im     <= pre_len == '0 ? '0 : 24'(first_im) + 24'(sum[1]);
    candidate_size   <= (size_re > size_im ? size_re : size_im) + ((size_re > size_im ? size_im : size_re) >> 2);
    candidate_offset <= {search_pass, 1'b0} - 6'(!compare_step[0]);
    size_offset      <= candidate_offset;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      size_valid      <= 1'b0;
      best_empty      <= 1'b1;
      search_best     <= '0;
      best_offset     <= '0;
    end else begin
      candidate_valid <= candidate_issue;
      size_valid      <= candidate_valid;
      if (search == S_LOAD) begin
        best_empty <= 1'b1;
      end else if (size_valid && (best_empty || candidate_size > search_best)) begin
        best_empty  <= 1'b0;
        search_best <= candidate_size;
        best_offset <= size_offset;
      end
    end
  end

  // read port: the correlator's fetch first; a search read only on a bank the replay did not ask for
  logic ar_owner;
  logic fetch_next;
  logic search_next;
  logic replay_clash;
  logic fetch_load;

  assign fetch_granted  = ar_req && ar_gnt && !ar_owner;
  assign search_granted = ar_req && ar_gnt && ar_owner;
  assign fetch_next     = (fetch == READ && !fetch_granted) || fetch_start;
  assign search_next    = (search_pending && !search_granted) || search_request;
  assign replay_clash   = rp_req && rp_bank == search_chan[2:0];
  assign fetch_arrive   = arrive_pipe[1] && !owner_pipe[1];
  assign search_arrive  = arrive_pipe[1] && owner_pipe[1];
  assign read_word      = rd_data[owner_pipe[1] ? search_chan[2:0] : fetch_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_req      <= 1'b0;
      ar_owner    <= 1'b0;
      ar_bank     <= '0;
      ar_addr     <= '0;
      arrive_pipe <= '0;
      owner_pipe  <= '0;
      fetch_load  <= 1'b0;
    end else begin
      ar_req      <= fetch_next || (search_next && !replay_clash);
      ar_owner    <= !fetch_next;
      arrive_pipe <= {arrive_pipe[0], ar_req && ar_gnt};
      owner_pipe  <= {owner_pipe[0], ar_owner};
      fetch_load  <= arrive_pipe[0] && !owner_pipe[0];
      if (fetch_start) begin
        ar_bank <= look_chan[2:0];
        ar_addr <= {look_chan[4:3], look_pair[6:0]};
      end else if (fetch_next) begin
        ar_bank <= fetch_bank;
        ar_addr <= fetch_addr;
      end else if (search_request) begin
        ar_bank <= search_chan[2:0];
        ar_addr <= {search_chan[4:3], request_pair[6:0]};
      end else begin
        ar_bank <= search_chan[2:0];
        ar_addr <= search_addr;
      end
    end
  end

  // fetched word, both samples, clocked only when it arrives
  logic        fetched_clk;
  logic [63:0] fetched;

  cgate u_fetched_gate (
    .clk     (clk),
    .enable  (fetch_load),
    .scan_en (scan_en),
    .gclk    (fetched_clk)
  );

  always_ff @(posedge fetched_clk) begin
    fetched <= read_word;
  end

  // accumulator port owner
  logic peak_run;
  logic word_run;
  logic load_samples;
  logic wipe_bpsk_even;
  logic wipe_bpsk_odd;
  logic wipe_qpsk_re_even;
  logic wipe_qpsk_re_odd;
  logic wipe_qpsk_im_even;
  logic wipe_qpsk_im_odd;
  logic [3:0] symbol_even;
  logic [3:0] symbol_odd;

  // preamble symbols of the two halves, m >>> 2 with m = 2j - s'[0] and 2j + 1 - s'[0]
  assign symbol_even = 4'(({fetch_word, 1'b0} - 7'(fetch_odd)) >> 2);
  assign symbol_odd  = 4'(({fetch_word, 1'b1} - 7'(fetch_odd)) >> 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine            <= IDLE;
      count             <= '0;
      job_slot          <= '0;
      job_word          <= '0;
      job_odd           <= 1'b0;
      job_first         <= 1'b0;
      job_last          <= 1'b0;
      job_mask_even     <= 1'b0;
      job_mask_odd      <= 1'b0;
      wipe_bpsk_even    <= 1'b0;
      wipe_bpsk_odd     <= 1'b0;
      wipe_qpsk_re_even <= 1'b0;
      wipe_qpsk_re_odd  <= 1'b0;
      wipe_qpsk_im_even <= 1'b0;
      wipe_qpsk_im_odd  <= 1'b0;
      load_samples      <= 1'b0;
      word_run          <= 1'b0;
      peak_run          <= 1'b0;
    end else begin
      load_samples <= word_begin;
      word_run     <= engine == LOAD || (engine == WORD && !job_end) || search_job || search_issue;
      case (engine)
        IDLE: begin
          count <= '0;
          if (peak_wanted) begin
            engine   <= PEAK;
            peak_run <= 1'b1;
          end else if (search_job) begin
            engine <= SEARCH;
          end else if (fetch == FULL) begin
            job_slot          <= fetch_slot;
            job_word          <= fetch_word;
            job_odd           <= fetch_odd;
            job_first         <= fetch_word == '0;
            job_last          <= fetch_last;
            job_mask_even     <= fetch_zero || (fetch_odd && fetch_word == '0);
            job_mask_odd      <= fetch_zero || (fetch_odd && fetch_last);
            wipe_bpsk_even    <= pre_bpsk[symbol_even];
            wipe_bpsk_odd     <= pre_bpsk[symbol_odd];
            wipe_qpsk_re_even <= pre_qpsk[{symbol_even, 1'b0}];
            wipe_qpsk_re_odd  <= pre_qpsk[{symbol_odd, 1'b0}];
            wipe_qpsk_im_even <= pre_qpsk[{symbol_even, 1'b1}];
            wipe_qpsk_im_odd  <= pre_qpsk[{symbol_odd, 1'b1}];
            engine            <= LOAD;
          end
        end
        LOAD: begin
          engine <= WORD;
        end
        WORD: begin
          count <= count + 7'd1;
          if (job_end) begin
            engine <= IDLE;
          end
        end
        SEARCH: begin
          count <= count + 7'd1;
          if (count == 7'd3) begin
            engine <= IDLE;
          end
        end
        default: begin
          count <= count + 7'd1;
          if (count == 7'd31) begin
            engine <= IDLE;
          end
        end
      endcase
      if (peak_state == PK_DIVIDE && step == 3'd5) begin
        peak_run <= 1'b0;
      end
    end
  end

  // samples of the running word, halves outside the span or before frame 0 zeroed, and rotator phases
  logic        samples_clk;
  logic [63:0] samples;
  logic [6:0]  phase_even;
  logic [6:0]  phase_odd;
  logic [6:0]  step_even;
  logic [6:0]  step_odd;

  cgate u_samples_gate (
    .clk     (clk),
    .enable  (load_samples),
    .scan_en (scan_en),
    .gclk    (samples_clk)
  );

  always_ff @(posedge samples_clk) begin
    samples <= {job_mask_odd ? 32'b0 : fetched[63:32], job_mask_even ? 32'b0 : fetched[31:0]};
  end

  assign step_even = {job_word, 1'b0} - 7'(job_odd);
  assign step_odd  = {job_word, 1'b1} - 7'(job_odd);

  always_ff @(posedge clk) begin
    if (engine == LOAD) begin
      phase_even <= {4'(-step_even), 3'b0};
      phase_odd  <= {4'(-step_odd), 3'b0};
    end else if (engine == WORD && count[1:0] == 2'd3) begin
      phase_even <= phase_even + step_even;
      phase_odd  <= phase_odd + step_odd;
    end
  end

  // correlator pipeline, clocked while a word runs
  logic datapath_clk;

  cgate u_datapath_gate (
    .clk     (clk),
    .enable  (word_run),
    .scan_en (scan_en),
    .gclk    (datapath_clk)
  );

  // issue: count 0 .. 63, hypothesis count[5:2]; sub-steps even re, even im, odd re, odd im
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic [6:0]         phase;
  logic signed [15:0] cosine;
  logic signed [15:0] sine_value;

  // a search sub-step multiplies the newer word's half by the older one's, which stands in for the
  // rotator, so the rotated registers hold a conj(b) exactly
  logic [31:0] late_sample;
  logic [31:0] early_sample;

  assign late_sample  = count[1] ? newer_word[63:32] : newer_word[31:0];
  assign early_sample = count[1] ? older_word[63:32] : older_word[31:0];

  assign sample_re  = search_issue ? late_sample[15:0] : count[1] ? samples[47:32] : samples[15:0];
  assign sample_im  = search_issue ? late_sample[31:16] : count[1] ? samples[63:48] : samples[31:16];
  assign phase      = count[1] ? phase_odd : phase_even;
  assign cosine     = search_issue ? early_sample[15:0] : sine(phase + 7'd32);
  assign sine_value = search_issue ? early_sample[31:16] : sine(phase);

  logic signed [15:0] factor_x1;
  logic signed [15:0] factor_c;
  logic signed [15:0] factor_x2;
  logic signed [15:0] factor_s;
  logic signed [30:0] product_c;
  logic signed [30:0] product_s;

  // x r with r = (C, -S): re = x.re C + x.im S, im = x.im C - x.re S
  always_ff @(posedge datapath_clk) begin
    factor_x1 <= count[0] ? sample_im : sample_re;
    factor_c  <= cosine;
    factor_x2 <= count[0] ? sample_re : sample_im;
    factor_s  <= sine_value;
    product_c <= factor_x1 * factor_c;
    product_s <= factor_x2 * factor_s;
  end

  // one gate per register group below, each enabled by a flop set the cycle before
  logic load_re;
  logic load_im;
  logic load_even;
  logic load_sum;
  logic re_clk;
  logic im_clk;
  logic even_clk;
  logic sum_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_re   <= 1'b0;
      load_im   <= 1'b0;
      load_even <= 1'b0;
      load_sum  <= 1'b0;
    end else begin
      load_re   <= word_run && !job_end && count[0];
      load_im   <= word_run && !job_end && !count[0];
      load_even <= word_run && !job_end && count[1:0] == 2'd3;
      load_sum  <= word_run && !job_end && count[1:0] == 2'd1;
    end
  end

  cgate u_re_gate   (.clk(clk), .enable(load_re),   .scan_en(scan_en), .gclk(re_clk));
  cgate u_im_gate   (.clk(clk), .enable(load_im),   .scan_en(scan_en), .gclk(im_clk));
  cgate u_even_gate (.clk(clk), .enable(load_even), .scan_en(scan_en), .gclk(even_clk));
  cgate u_sum_gate  (.clk(clk), .enable(load_sum),  .scan_en(scan_en), .gclk(sum_clk));

  logic signed [31:0] rotated_re;
  logic signed [31:0] rotated_im;

  always_ff @(posedge re_clk) begin
    rotated_re <= 32'(product_c) + 32'(product_s);
  end

  always_ff @(posedge im_clk) begin
    rotated_im <= 32'(product_c) - 32'(product_s);
  end

  // wipe and round, count 4h+4 for the even sample and 4h+6 for the odd one, which adds the even result;
  // qpsk takes y r = pr (u.re + pr pi u.im, u.im - pr pi u.re) with u = x r
  logic signed [16:0] even_bpsk_re;
  logic signed [16:0] even_bpsk_im;
  logic signed [17:0] even_qpsk_re;
  logic signed [17:0] even_qpsk_im;
  logic               same_sign;
  logic signed [32:0] qpsk_re;
  logic signed [32:0] qpsk_im;
  logic signed [17:0] round_bpsk_re;
  logic signed [17:0] round_bpsk_im;
  logic signed [18:0] round_qpsk_re;
  logic signed [18:0] round_qpsk_im;

  // the two halves of a word can sit in different symbols, so the wipe follows the half
  logic wipe_bpsk;
  logic wipe_qpsk_re;
  logic wipe_qpsk_im;

  assign wipe_bpsk    = count[1] ? wipe_bpsk_odd : wipe_bpsk_even;
  assign wipe_qpsk_re = count[1] ? wipe_qpsk_re_odd : wipe_qpsk_re_even;
  assign wipe_qpsk_im = count[1] ? wipe_qpsk_im_odd : wipe_qpsk_im_even;

  assign same_sign = wipe_qpsk_re == wipe_qpsk_im;
  assign qpsk_re   = same_sign ? 33'(rotated_re) + 33'(rotated_im) : 33'(rotated_re) - 33'(rotated_im);
  assign qpsk_im   = same_sign ? 33'(rotated_im) - 33'(rotated_re) : 33'(rotated_im) + 33'(rotated_re);

  assign round_bpsk_re = 18'(round_add(wipe_bpsk, 33'(rotated_re), count[1] ? 19'(even_bpsk_re) : '0));
  assign round_bpsk_im = 18'(round_add(wipe_bpsk, 33'(rotated_im), count[1] ? 19'(even_bpsk_im) : '0));
  assign round_qpsk_re = round_add(wipe_qpsk_re, qpsk_re, count[1] ? 19'(even_qpsk_re) : '0);
  assign round_qpsk_im = round_add(wipe_qpsk_re, qpsk_im, count[1] ? 19'(even_qpsk_im) : '0);

  logic signed [17:0] sum_bpsk_re;
  logic signed [17:0] sum_bpsk_im;
  logic signed [18:0] sum_qpsk_re;
  logic signed [18:0] sum_qpsk_im;

  always_ff @(posedge even_clk) begin
    even_bpsk_re <= 17'(round_bpsk_re);
    even_bpsk_im <= 17'(round_bpsk_im);
    even_qpsk_re <= 18'(round_qpsk_re);
    even_qpsk_im <= 18'(round_qpsk_im);
  end

  always_ff @(posedge sum_clk) begin
    sum_bpsk_re <= round_bpsk_re;
    sum_bpsk_im <= round_bpsk_im;
    sum_qpsk_re <= round_qpsk_re;
    sum_qpsk_im <= round_qpsk_im;
  end

  // accumulate: bpsk at 4h+7, qpsk at 4h+9; the first word of a burst writes its sum
  logic [47:0] acc_word;
  logic [23:0] add_re;
  logic [23:0] add_im;
  logic [23:0] old_re;
  logic [23:0] old_im;

  assign add_re = count[1] ? 24'(sum_bpsk_re) : 24'(sum_qpsk_re);
  assign add_im = count[1] ? 24'(sum_bpsk_im) : 24'(sum_qpsk_im);
  assign old_re = job_first ? '0 : acc_word[23:0];
  assign old_im = job_first ? '0 : acc_word[47:24];

  always_ff @(posedge datapath_clk) begin
    acc_din <= {old_im + add_im, old_re + add_re};
  end

  // accumulator port: reads at even counts 4 .. 66, writes at odd counts 7 .. 69, peak reads 0 .. 31
  logic [3:0] port_hyp;
  logic       port_read;
  logic       port_write;

  assign port_hyp   = count[5:2] - (count[1:0] == 2'd1 ? 4'd2 : 4'd1);
  assign port_read  = engine == WORD && !count[0] && count >= 7'd4 && count <= 7'd66 && !job_first;
  assign port_write = engine == WORD && count[0] && count >= 7'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_men  <= 1'b0;
      acc_wen  <= 1'b0;
      acc_ren  <= 1'b0;
      acc_addr <= '0;
    end else begin
      acc_men <= port_read || port_write || engine == PEAK;
      acc_wen <= port_write;
      acc_ren <= port_read || engine == PEAK;
      if (engine == PEAK) begin
        acc_addr <= {peak_slot, count[4:0]};
      end else begin
        acc_addr <= {job_slot, count[1] ^ count[0], port_hyp};
      end
    end
  end

  assign acc_req = {acc_men && acc_wen, acc_men && acc_ren};

  // accumulator word registered beside the macro, in the cycle after each read
  logic read_last;
  logic acc_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last <= 1'b0;
    end else begin
      read_last <= acc_men && acc_ren;
    end
  end

  cgate u_acc_gate (
    .clk     (clk),
    .enable  (read_last),
    .scan_en (scan_en),
    .gclk    (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_word <= acc_dout;
  end

  // peak search, clocked while it runs
  logic peak_clk;

  cgate u_peak_gate (
    .clk     (clk),
    .enable  (peak_run),
    .scan_en (scan_en),
    .gclk    (peak_clk)
  );

  // magnitude pipeline: read at the pins in count + 1, word beside the macro in count + 3
  logic [4:1]  peak_pipe;
  logic        compare;
  logic        compare_last;
  logic [23:0] abs_re;
  logic [23:0] abs_im;
  logic [23:0] magnitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_pipe <= '0;
    end else begin
      peak_pipe <= {peak_pipe[3:1], engine == PEAK};
    end
  end

  assign compare      = peak_pipe[4];
  assign compare_last = peak_pipe[4] && !peak_pipe[3];
  assign abs_re       = acc_word[23] ? 24'(-acc_word[23:0]) : acc_word[23:0];
  assign abs_im       = acc_word[47] ? 24'(-acc_word[47:24]) : acc_word[47:24];

  always_ff @(posedge peak_clk) begin
    magnitude <= (abs_re > abs_im ? abs_re : abs_im) + ((abs_re > abs_im ? abs_im : abs_re) >> 2);
  end

  // largest magnitude, the first of equal ones, with its neighbours of the same preamble;
  // the neighbour registers then hold the remainder and the divisor
  logic [4:0]  peak_chan;
  logic [15:0] peak_frame;
  logic [4:0]  peak_index;
  logic [4:0]  best_index;
  logic [23:0] best;
  logic [24:0] below;
  logic [24:0] above;
  logic [23:0] last;
  logic        above_next;
  logic [25:0] remainder_shift;
  logic [4:0]  quotient;
  logic        negative;
  logic        zero;

  assign remainder_shift = {below, 1'b0};

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_chan  <= '0;
      peak_frame <= '0;
      best_index <= '0;
      best       <= '0;
      quotient   <= '0;
      negative   <= 1'b0;
      zero       <= 1'b0;
    end else begin
      if (peak_capture) begin
        peak_chan  <= look_chan;
        peak_frame <= look_start;
      end
      if (compare && (peak_index == '0 || magnitude > best)) begin
        best       <= magnitude;
        best_index <= peak_index;
      end

      // fine = trunc(32 (above - below) / (2 best - below - above)); the quotient never exceeds 31
      if (peak_state == PK_DIVIDE) begin
        if (step == '0) begin
          negative <= above < below;
          zero     <= above == below;
        end else begin
          quotient <= {quotient[3:0], remainder_shift >= 26'(above)};
        end
      end
    end
  end

  always_ff @(posedge peak_clk) begin
    if (peak_capture) begin
      peak_index <= '0;
    end
    if (compare) begin
      peak_index <= peak_index + 5'd1;
      last       <= magnitude;
      if (peak_index == '0 || magnitude > best) begin
        below      <= peak_index[3:0] == '0 ? '0 : 25'(last);
        above      <= '0;
        above_next <= peak_index[3:0] != 4'd15;
      end else if (above_next) begin
        above      <= 25'(magnitude);
        above_next <= 1'b0;
      end
    end
    if (peak_state == PK_DIVIDE) begin
      if (step == '0) begin
        below <= above < below ? below - above : above - below;
        above <= {best, 1'b0} - below - above;
      end else if (remainder_shift >= 26'(above)) begin
        below <= 25'(remainder_shift - 26'(above));
      end else begin
        below <= remainder_shift[24:0];
      end
    end
  end

  logic [6:0] fine;

  assign fine = zero ? '0 : negative ? -{2'b0, quotient} : {2'b0, quotient};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_state <= PK_IDLE;
      step       <= '0;
    end else begin
      case (peak_state)
        PK_IDLE: begin
          if (engine == IDLE && peak_wanted) begin
            peak_state <= PK_SEARCH;
          end
        end
        PK_SEARCH: begin
          step <= '0;
          if (compare_last) begin
            peak_state <= PK_DIVIDE;
          end
        end
        PK_DIVIDE: begin
          step <= step + 3'd1;
          if (step == 3'd5) begin
            peak_state <= PK_DONE;
          end
        end
        default: begin
          if (dsc_taken && show_result) begin
            peak_state <= PK_IDLE;
          end
        end
      endcase
    end
  end

  // dropped bursts wait as a channel mask with their common start frame; the lowest is shown first
  logic [31:0] drop_mask;
  logic [31:0] drop_mask_next;
  logic [15:0] drop_start;
  logic        drop_keep;
  logic [4:0]  drop_chan;
  logic [4:0]  drop_lowest;

  assign drop_keep = drop_event && (drop_mask == '0 || drop_start == evt_start);

  always_comb begin
    drop_mask_next = drop_mask;
    if (dsc_taken && show_drop) begin
      drop_mask_next[drop_chan] = 1'b0;
    end
    if (drop_keep) begin
      drop_mask_next[evt_chan] = 1'b1;
    end
  end

  always_comb begin
    drop_lowest = '0;
    for (int c = 31; c >= 0; c--) begin
      if (drop_mask_next[c]) begin
        drop_lowest = 5'(c);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_mask    <= '0;
      drop_start   <= '0;
      acq_drop_inc <= 1'b0;
    end else begin
      drop_mask    <= drop_mask_next;
      acq_drop_inc <= drop_event;
      if (drop_keep) begin
        drop_start <= evt_start;
      end
    end
  end

  // a new descriptor is chosen when the port is free, drops first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      show_drop   <= 1'b0;
      show_result <= 1'b0;
      drop_chan   <= '0;
    end else if (!dsc_valid || dsc_ready) begin
      show_drop   <= drop_mask_next != '0;
      show_result <= drop_mask_next == '0 && peak_state == PK_DONE && !(dsc_taken && show_result);
      drop_chan   <= drop_lowest;
    end
  end

  assign dsc_data = show_drop ? {43'b0, drop_start, drop_chan}
                              : {3'b000, peak_slot, 1'b1, best, fine, best_index[3:0], best_index[4], peak_frame, peak_chan};

  // rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (evt_valid) begin
        assert (evt_start[1:0] == 2'd0)
          else $error("%m: start frame not at a block boundary");
      end
      if (take_event) begin
        assert (search_tail - search_head < 4'd8)
          else $error("%m: search queue overflow");
      end
      if (search_arrive) begin
        assert (!(search_issue && count[1:0] != 2'd3) && !search_ready)
          else $error("%m: search word overwrites a register that the products still read");
      end
      assert (!(acc_men && acc_wen && acc_ren))
        else $error("%m: accumulator read and write in one cycle");
      if (job_end && job_last) begin
        assert (finish_tail - finish_head < 4'd8)
          else $error("%m: finish queue overflow");
      end
    end
  end

endmodule
