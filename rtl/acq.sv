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
  logic [7:0][4:0]  slot_word;
  logic [7:0][4:0]  slot_chan;
  logic [7:0][13:0] slot_block;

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

  // channel and start block of a slot, clocked only at events
  logic slot_clk;

  cgate u_slot_gate (
    .clk     (clk),
    .enable  (evt_valid),
    .scan_en (scan_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (take_event) begin
      slot_chan[free_index]  <= evt_chan;
      slot_block[free_index] <= evt_start[15:2];
    end
  end

  // accumulator port owner
  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    WORD,
    PEAK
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
  logic [4:0] fetch_word;
  logic [1:0] grant_delay;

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
  logic [4:0]         look_word;
  logic [4:0]         look_chan;
  logic [15:0]        look_start;
  logic signed [15:0] look_lead;
  logic               look_ready;
  logic               fetch_start;

  assign look_index = peak_capture ? peak_slot : scan_index;
  assign look_word  = slot_word[look_index];
  assign look_chan  = slot_chan[look_index];
  assign look_start = {slot_block[look_index], 2'b00};

  // a word is ready once its odd frame is in the history
  assign look_lead   = hist_frame - (look_start + {10'b0, look_word, 1'b1});
  assign look_ready  = slot_busy[look_index] && !slot_done[look_index] && look_lead >= 0;
  assign fetch_start = fetch == SCAN && !peak_capture && look_ready;

  // descriptor port: a drop or the peak result is shown until taken
  logic dsc_taken;
  logic show_drop;
  logic show_result;

  assign dsc_valid = show_drop || show_result;
  assign dsc_taken = dsc_valid && dsc_ready;

  // job of the correlator
  logic [2:0] job_slot;
  logic [4:0] job_word;
  logic       job_first;
  logic       job_last;
  logic       wipe_bpsk;
  logic       wipe_qpsk_re;
  logic       wipe_qpsk_im;
  logic       word_begin;

  assign word_begin = engine == IDLE && !peak_wanted && fetch == FULL;

  // slot control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_done <= '0;
      slot_word <= '0;
    end else begin
      if (dsc_taken && show_result) begin
        slot_busy[peak_slot] <= 1'b0;
      end
      if (take_event) begin
        slot_busy[free_index] <= 1'b1;
        slot_done[free_index] <= 1'b0;
        slot_word[free_index] <= '0;
      end
      if (fetch_start) begin
        slot_word[look_index] <= look_word + 5'd1;
        slot_done[look_index] <= look_word >= {pre_len, 1'b1};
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
      fetch       <= SCAN;
      scan_index  <= '0;
      fetch_slot  <= '0;
      fetch_word  <= '0;
      ar_req      <= 1'b0;
      ar_bank     <= '0;
      ar_addr     <= '0;
      grant_delay <= '0;
    end else begin
      grant_delay <= {grant_delay[0], ar_req && ar_gnt};
      case (fetch)
        SCAN: begin
          if (!peak_capture) begin
            scan_index <= scan_index + 3'd1;
          end
          if (fetch_start) begin
            fetch_slot <= look_index;
            fetch_word <= look_word;
            ar_req     <= 1'b1;
            ar_bank    <= look_chan[2:0];
            ar_addr    <= {look_chan[4:3], look_start[7:1] + {2'b0, look_word}};
            fetch      <= READ;
          end
        end
        READ: begin
          if (ar_gnt) begin
            ar_req <= 1'b0;
            fetch  <= WAIT;
          end
        end
        WAIT: begin
          if (grant_delay[1]) begin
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

  // fetched word, both samples, clocked only when it arrives
  logic        fetched_clk;
  logic [63:0] fetched;

  cgate u_fetched_gate (
    .clk     (clk),
    .enable  (grant_delay[1]),
    .scan_en (scan_en),
    .gclk    (fetched_clk)
  );

  always_ff @(posedge fetched_clk) begin
    fetched <= rd_data[ar_bank];
  end

  // accumulator port owner
  logic peak_run;
  logic word_run;
  logic load_samples;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine       <= IDLE;
      count        <= '0;
      job_slot     <= '0;
      job_word     <= '0;
      job_first    <= 1'b0;
      job_last     <= 1'b0;
      wipe_bpsk    <= 1'b0;
      wipe_qpsk_re <= 1'b0;
      wipe_qpsk_im <= 1'b0;
      load_samples <= 1'b0;
      word_run     <= 1'b0;
      peak_run     <= 1'b0;
    end else begin
      load_samples <= word_begin;
      word_run     <= engine == LOAD || (word_run && !job_end);
      case (engine)
        IDLE: begin
          count <= '0;
          if (peak_wanted) begin
            engine   <= PEAK;
            peak_run <= 1'b1;
          end else if (fetch == FULL) begin
            job_slot     <= fetch_slot;
            job_word     <= fetch_word;
            job_first    <= fetch_word == '0;
            job_last     <= fetch_word >= {pre_len, 1'b1};
            wipe_bpsk    <= pre_bpsk[fetch_word[4:1]];
            wipe_qpsk_re <= pre_qpsk[{fetch_word[4:1], 1'b0}];
            wipe_qpsk_im <= pre_qpsk[{fetch_word[4:1], 1'b1}];
            engine       <= LOAD;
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

  // samples of the running word, and rotator phases of its two samples
  logic        samples_clk;
  logic [63:0] samples;
  logic [6:0]  phase_even;
  logic [6:0]  phase_odd;
  logic [5:0]  step_even;
  logic [5:0]  step_odd;

  cgate u_samples_gate (
    .clk     (clk),
    .enable  (load_samples),
    .scan_en (scan_en),
    .gclk    (samples_clk)
  );

  always_ff @(posedge samples_clk) begin
    samples <= fetched;
  end

  assign step_even = {job_word, 1'b0};
  assign step_odd  = {job_word, 1'b1};

  always_ff @(posedge clk) begin
    if (engine == LOAD) begin
      phase_even <= {3'(-job_word), 4'b0};
      phase_odd  <= {4'(-step_odd), 3'b0};
    end else if (engine == WORD && count[1:0] == 2'd3) begin
      phase_even <= phase_even + 7'(step_even);
      phase_odd  <= phase_odd + 7'(step_odd);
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

  assign sample_re  = count[1] ? samples[47:32] : samples[15:0];
  assign sample_im  = count[1] ? samples[63:48] : samples[31:16];
  assign phase      = count[1] ? phase_odd : phase_even;
  assign cosine     = sine(phase + 7'd32);
  assign sine_value = sine(phase);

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
      assert (!(acc_men && acc_wen && acc_ren))
        else $error("%m: accumulator read and write in one cycle");
      if (job_end && job_last) begin
        assert (finish_tail - finish_head < 4'd8)
          else $error("%m: finish queue overflow");
      end
    end
  end

endmodule
