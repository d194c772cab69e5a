module canc_lane (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // job from the scheduler
  input  logic             lj_start,
  input  logic [4:0]       lj_chan,
  input  logic             lj_nb,
  output logic             lj_done,
  input  logic [15:0]      pass_start,
  input  logic [5:0]       pass_len,
  input  logic             pass_qpsk,
  input  logic [12:0]      pass_freq,
  input  logic [111:0]     pass_sym,

  // history requests
  output logic             ln_req,
  output logic             ln_rmw,
  output logic [2:0]       ln_bank,
  output logic [8:0]       ln_addr,
  output logic [63:0]      ln_corr,
  output logic [1:0]       ln_mask,
  input  logic             ln_gnt,
  input  logic [7:0][63:0] rd_data
);

  typedef enum logic [1:0] {
    IDLE,
    ESTIMATE,
    DIVIDE,
    SUBTRACT
  } state_t;

  localparam logic [4:0] DIVIDE_LOAD  = 5'd0;
  localparam logic [4:0] DIVIDE_LAST  = 5'd19;
  localparam logic [4:0] DIVIDE_FINAL = 5'd20;

  // quarter-wave rotator table R[j] = rnd(63 cos(2 pi j / 128)), j = 0 .. 32
  function automatic logic [5:0] quarter_cos(input logic [5:0] index);
    case (index)
      6'd0:   quarter_cos = 6'd63;
      6'd1:   quarter_cos = 6'd63;
      6'd2:   quarter_cos = 6'd63;
      6'd3:   quarter_cos = 6'd62;
      6'd4:   quarter_cos = 6'd62;
      6'd5:   quarter_cos = 6'd61;
      6'd6:   quarter_cos = 6'd60;
      6'd7:   quarter_cos = 6'd59;
      6'd8:   quarter_cos = 6'd58;
      6'd9:   quarter_cos = 6'd57;
      6'd10:  quarter_cos = 6'd56;
      6'd11:  quarter_cos = 6'd54;
      6'd12:  quarter_cos = 6'd52;
      6'd13:  quarter_cos = 6'd51;
      6'd14:  quarter_cos = 6'd49;
      6'd15:  quarter_cos = 6'd47;
      6'd16:  quarter_cos = 6'd45;
      6'd17:  quarter_cos = 6'd42;
      6'd18:  quarter_cos = 6'd40;
      6'd19:  quarter_cos = 6'd38;
      6'd20:  quarter_cos = 6'd35;
      6'd21:  quarter_cos = 6'd32;
      6'd22:  quarter_cos = 6'd30;
      6'd23:  quarter_cos = 6'd27;
      6'd24:  quarter_cos = 6'd24;
      6'd25:  quarter_cos = 6'd21;
      6'd26:  quarter_cos = 6'd18;
      6'd27:  quarter_cos = 6'd15;
      6'd28:  quarter_cos = 6'd12;
      6'd29:  quarter_cos = 6'd9;
      6'd30:  quarter_cos = 6'd6;
      6'd31:  quarter_cos = 6'd3;
      default: quarter_cos = 6'd0;
    endcase
  endfunction

  // shape tables T_0 and T_+1 of the reference model, entry k at sample 4i + k - 4 of symbol i
  function automatic logic signed [8:0] own_entry(input logic [3:0] k);
    case (k)
      4'd0:  own_entry = 9'sd3;
      4'd1:  own_entry = -9'sd11;
      4'd2:  own_entry = -9'sd8;
      4'd3:  own_entry = 9'sd52;
      4'd4:  own_entry = 9'sd157;
      4'd5:  own_entry = 9'sd236;
      4'd6:  own_entry = 9'sd236;
      4'd7:  own_entry = 9'sd157;
      4'd8:  own_entry = 9'sd52;
      4'd9:  own_entry = -9'sd8;
      4'd10: own_entry = -9'sd11;
      4'd11: own_entry = 9'sd3;
      default: own_entry = 9'sd0;
    endcase
  endfunction

  // re, im, re + im and re - im of each entry
  function automatic logic [3:0][8:0] near_entry(input logic [3:0] k);
    case (k)
      4'd0:  near_entry = {9'sd17, 9'sd1, -9'sd8, 9'sd9};
      4'd1:  near_entry = {9'sd18, 9'sd28, 9'sd5, 9'sd23};
      4'd2:  near_entry = {-9'sd53, -9'sd5, 9'sd24, -9'sd29};
      4'd3:  near_entry = {-9'sd124, -9'sd104, 9'sd10, -9'sd114};
      4'd4:  near_entry = {-9'sd103, -9'sd149, -9'sd23, -9'sd126};
      4'd5:  near_entry = {-9'sd13, -9'sd87, -9'sd37, -9'sd50};
      4'd6:  near_entry = {9'sd83, 9'sd29, -9'sd27, 9'sd56};
      4'd7:  near_entry = {9'sd129, 9'sd129, 9'sd0, 9'sd129};
      4'd8:  near_entry = {9'sd79, 9'sd141, 9'sd31, 9'sd110};
      4'd9:  near_entry = {-9'sd5, 9'sd53, 9'sd29, 9'sd24};
      4'd10: near_entry = {-9'sd25, -9'sd23, 9'sd1, -9'sd24};
      4'd11: near_entry = {9'sd2, -9'sd16, -9'sd9, -9'sd7};
      default: near_entry = '0;
    endcase
  endfunction

  function automatic logic [15:0] sat16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      sat16 = 16'h7fff;
    end else if (value < -20'sd32768) begin
      sat16 = 16'h8000;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  // control state
  state_t      state;
  logic [4:0]  chan;
  logic        neighbour;
  logic        upper;
  logic [6:0]  word_addr;
  logic [6:0]  words_left;
  logic        request;
  logic        granted;
  logic        capture;
  logic        odd_issue;
  logic        issued;
  logic        clear;
  logic [4:0]  divide_count;
  logic        done;

  // slot counters and symbol window (0 next, 1 current, 2 previous)
  logic [7:0]      sample;
  logic [12:0]     phase;
  logic            odd;
  logic            before_span;
  logic [2:0][1:0] window;
  logic [2:0]      window_valid;

  // subtract stage flags
  logic        advance;
  logic        shape_valid;
  logic        shape_odd;
  logic        shape_in;
  logic        ref_valid;
  logic        ref_odd;
  logic        ref_in;
  logic        dot_valid;
  logic        dot_odd;
  logic        dot_in;
  logic        half_in;
  logic        head_valid;

  // clock gate enables
  logic        operand_go;
  logic        work_go;
  logic        energy_go;
  logic        half_go;
  logic        head_go;

  // datapath
  logic signed [19:0] operand_re;
  logic signed [19:0] operand_im;
  logic signed [9:0]  shape_re;
  logic signed [9:0]  shape_im;
  logic signed [6:0]  rotor_cos;
  logic signed [7:0]  rotor_sum;
  logic signed [7:0]  rotor_diff;
  logic               shape_negate;
  logic signed [12:0] ref_re;
  logic signed [12:0] ref_im;
  logic signed [33:0] dot_re;
  logic signed [33:0] dot_im;
  logic [49:0] work_re;
  logic [49:0] work_im;
  logic        negative_re;
  logic        negative_im;
  logic        saturate_re;
  logic        saturate_im;
  logic [30:0] energy;
  logic [31:0] half;
  logic [63:0] head_corr;
  logic [1:0]  head_mask;

  // span geometry
  logic [6:0] words;
  logic [7:0] samples;
  logic       in_span;
  logic       issue_left;
  logic       issue;
  logic       take;

  assign words      = {pass_len, 1'b0} + {6'd0, pass_start[0]};
  assign samples    = {pass_len, 2'b00};
  assign in_span    = !before_span && sample != samples;
  assign issue_left = !(sample == samples && !odd);

  // a slot enters the shape stage one cycle before its sample reaches the operands
  always_comb begin
    case (state)
      ESTIMATE: issue = granted | capture;
      DIVIDE:   issue = advance & issue_left;
      SUBTRACT: issue = advance & issue_left;
      default:  issue = 1'b0;
    endcase
  end

  assign take = state == ESTIMATE && (capture || odd_issue);

  // symbol that enters the window next
  logic [5:0] symbol_index;
  logic [1:0] symbol;

  assign symbol_index = sample[7:2] + 6'd2;

  always_comb begin
    symbol = 2'b00;
    for (int i = 0; i < 56; i++) begin
      if (symbol_index == 6'(i)) begin
        symbol = pass_sym[2*i +: 2];
      end
    end
  end

  // shape: three table terms with the signs of their symbols
  logic [2:0][8:0]    term_x;
  logic [2:0][8:0]    term_y;
  logic [2:0]         flip_x;
  logic [2:0]         flip_y;
  logic signed [9:0]  sum_re;
  logic signed [9:0]  sum_im;

  always_comb begin
    sum_re = 10'sd0;
    sum_im = 10'sd0;
    for (int w = 0; w < 3; w++) begin
      logic [3:0]       k;
      logic [8:0]       entry_re;
      logic [8:0]       entry_im;
      logic [8:0]       entry_sum;
      logic [8:0]       entry_diff;
      logic [3:0][8:0]  near;
      logic             differ;

      k    = {2'(w), sample[1:0]};
      near = near_entry(k);

      // c - 1 takes the conjugate of T_+1, which exchanges the sum and the difference
      if (!neighbour) begin
        entry_re   = own_entry(k);
        entry_im   = 9'd0;
        entry_sum  = own_entry(k);
        entry_diff = own_entry(k);
      end else if (upper) begin
        entry_re   = near[0];
        entry_im   = near[1];
        entry_sum  = near[2];
        entry_diff = near[3];
      end else begin
        entry_re   = near[0];
        entry_im   = -near[1];
        entry_sum  = near[3];
        entry_diff = near[2];
      end

      differ = window[w][0] ^ window[w][1];
      if (!pass_qpsk) begin
        term_x[w] = entry_re;
        term_y[w] = entry_im;
      end else if (!differ) begin
        term_x[w] = entry_diff;
        term_y[w] = entry_sum;
      end else begin
        term_x[w] = entry_sum;
        term_y[w] = entry_diff;
      end
      flip_x[w] = window[w][0];
      flip_y[w] = window[w][0] ^ (pass_qpsk & differ);

      if (window_valid[w]) begin
        sum_re = sum_re + (flip_x[w] ? -10'(signed'(term_x[w])) : 10'(signed'(term_x[w])));
        sum_im = sum_im + (flip_y[w] ? -10'(signed'(term_y[w])) : 10'(signed'(term_y[w])));
      end
    end
  end

  // rotator entries of the slot's angle, looked up beside the shape
  logic [1:0]         quadrant;
  logic [5:0]         cos_index;
  logic [5:0]         sin_index;
  logic signed [6:0]  cos_value;
  logic signed [6:0]  sin_value;
  logic               negate;

  assign quadrant  = phase[12:11];
  assign cos_index = quadrant[0] ? 6'd32 - {1'b0, phase[10:6]} : {1'b0, phase[10:6]};
  assign sin_index = 6'd32 - cos_index;
  assign cos_value = (quadrant[1] ^ quadrant[0]) ? -$signed({1'b0, quarter_cos(cos_index)}) : $signed({1'b0, quarter_cos(cos_index)});
  assign sin_value = quadrant[1] ? -$signed({1'b0, quarter_cos(sin_index)}) : $signed({1'b0, quarter_cos(sin_index)});
  assign negate    = state != ESTIMATE;

  // rotation of the registered shape, three products with the rotator's sum and difference
  // the subtract wants the imaginary part negated; -((v + 4) >>> 3) = (~v + 4) >>> 3 keeps it exact
  logic signed [10:0] shape_sum;
  logic signed [17:0] product_common;
  logic signed [17:0] product_im;
  logic signed [17:0] rotated_re;
  logic signed [17:0] rotated_im;

  assign shape_sum      = shape_re + shape_im;
  assign product_common = shape_sum * rotor_cos;
  assign product_im     = product_common + shape_re * rotor_diff;
  assign rotated_re     = product_common - shape_im * rotor_sum + 18'sd4;
  assign rotated_im     = (product_im ^ {18{shape_negate}}) + 18'sd4;

  // correction of the sample in the product registers
  logic signed [19:0] correction_re;
  logic signed [19:0] correction_im;
  logic [15:0]        correction_i;
  logic [15:0]        correction_q;

  assign correction_re = 20'((dot_re + 34'sd8192) >>> 14);
  assign correction_im = 20'((dot_im + 34'sd8192) >>> 14);
  assign correction_i  = sat16(correction_re);
  assign correction_q  = sat16(correction_im);

  // divider
  // a part whose magnitude is at least 32 E would need a 20th quotient bit, so it takes the limit instead
  logic signed [35:0] corr_re;
  logic signed [35:0] corr_im;
  logic [34:0]        magnitude_re;
  logic [34:0]        magnitude_im;
  logic [32:0]        trial_re;
  logic [32:0]        trial_im;
  logic signed [19:0] gain_re;
  logic signed [19:0] gain_im;

  assign corr_re      = $signed(work_re[35:0]);
  assign corr_im      = $signed(work_im[35:0]);
  assign magnitude_re = corr_re[35] ? 35'(-corr_re) : 35'(corr_re);
  assign magnitude_im = corr_im[35] ? 35'(-corr_im) : 35'(corr_im);
  assign trial_re     = {1'b0, work_re[49:18]} - {2'b00, energy};
  assign trial_im     = {1'b0, work_im[49:18]} - {2'b00, energy};

  always_comb begin
    if (saturate_re) begin
      gain_re = negative_re ? -20'sd524288 : 20'sd524287;
    end else begin
      gain_re = negative_re ? -$signed({1'b0, work_re[18:0]}) : $signed({1'b0, work_re[18:0]});
    end
    if (saturate_im) begin
      gain_im = negative_im ? -20'sd524288 : 20'sd524287;
    end else begin
      gain_im = negative_im ? -$signed({1'b0, work_im[18:0]}) : $signed({1'b0, work_im[18:0]});
    end
  end

  // next control state
  state_t     state_next;
  logic [6:0] words_left_next;
  logic [4:0] divide_count_next;
  logic       estimate_next;
  logic       subtract_next;
  logic       preload_next;
  logic       drained;
  logic       start;
  logic       restart;
  logic       shape_valid_next;
  logic       ref_valid_next;
  logic       dot_valid_next;
  logic       dot_odd_next;
  logic       head_valid_next;
  logic       advance_next;

  assign start   = state == IDLE && lj_start;
  assign drained = words_left == 7'd0 && !granted && !capture && !odd_issue && !issued;
  assign restart = start || (state == ESTIMATE && drained);

  always_comb begin
    state_next        = state;
    divide_count_next = divide_count;
    case (state)
      IDLE: begin
        if (lj_start) begin
          state_next = ESTIMATE;
        end
      end
      ESTIMATE: begin
        if (drained) begin
          state_next        = DIVIDE;
          divide_count_next = DIVIDE_LOAD;
        end
      end
      DIVIDE: begin
        divide_count_next = divide_count + 5'd1;
        if (divide_count == DIVIDE_FINAL) begin
          state_next = SUBTRACT;
        end
      end
      SUBTRACT: begin
        if (ln_gnt && words_left == 7'd1) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  assign estimate_next   = state_next == ESTIMATE;
  assign subtract_next   = state_next == SUBTRACT;
  assign preload_next    = state_next == DIVIDE && divide_count_next == DIVIDE_FINAL;
  assign words_left_next = words_left - {6'd0, granted};

  // the subtract stall is decided a cycle ahead from the grant, so every clock gate enable comes from a register
  assign shape_valid_next = subtract_next && (advance ? issue : shape_valid);
  assign ref_valid_next   = subtract_next && (advance ? shape_valid : ref_valid);
  assign dot_valid_next   = subtract_next && (advance ? ref_valid : dot_valid);
  assign dot_odd_next     = advance ? ref_odd : dot_odd;
  assign head_valid_next  = head_go || (head_valid && !granted);
  assign advance_next     = estimate_next || preload_next || (subtract_next && (ln_gnt || !(dot_valid_next && dot_odd_next && head_valid_next)));

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      chan         <= 5'd0;
      neighbour    <= 1'b0;
      upper        <= 1'b0;
      word_addr    <= 7'd0;
      words_left   <= 7'd0;
      request      <= 1'b0;
      granted      <= 1'b0;
      capture      <= 1'b0;
      odd_issue    <= 1'b0;
      issued       <= 1'b0;
      clear        <= 1'b0;
      divide_count <= 5'd0;
      done         <= 1'b0;
      advance      <= 1'b0;
      shape_valid  <= 1'b0;
      ref_valid    <= 1'b0;
      dot_valid    <= 1'b0;
      head_valid   <= 1'b0;
      operand_go   <= 1'b0;
      work_go      <= 1'b0;
      energy_go    <= 1'b0;
      half_go      <= 1'b0;
      head_go      <= 1'b0;
    end else begin
      state        <= state_next;
      divide_count <= divide_count_next;
      granted      <= ln_gnt;
      capture      <= estimate_next && granted;
      odd_issue    <= estimate_next && capture;
      issued       <= take;
      clear        <= start;
      done         <= state == SUBTRACT && ln_gnt && words_left == 7'd1;
      advance      <= advance_next;
      shape_valid  <= shape_valid_next;
      ref_valid    <= ref_valid_next;
      dot_valid    <= dot_valid_next;
      head_valid   <= subtract_next && head_valid_next;

      if (start) begin
        chan      <= lj_chan;
        neighbour <= lj_nb;
      end

      // the side of a neighbour follows one cycle after the start
      if (clear && neighbour) begin
        upper <= lj_nb;
      end

      // word address and count, restarted for the subtract
      if (restart) begin
        word_addr  <= pass_start[7:1];
        words_left <= words;
      end else begin
        word_addr  <= word_addr + {6'd0, granted};
        words_left <= words_left_next;
      end

      if (estimate_next) begin
        request <= !ln_gnt && (start ? 1'b1 : words_left_next != 7'd0);
      end else begin
        request <= subtract_next && head_valid_next && !ln_gnt;
      end

      // gate enables for the next cycle
      operand_go <= (estimate_next && (granted || capture)) || preload_next;
      work_go    <= start || issued || (state_next == DIVIDE && divide_count_next <= DIVIDE_LAST);
      energy_go  <= start || take;
      half_go    <= (estimate_next && granted) || (subtract_next && advance_next && dot_valid_next && !dot_odd_next);
      head_go    <= subtract_next && advance_next && dot_valid_next && dot_odd_next;
    end
  end

  // slot counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample       <= 8'd0;
      phase        <= 13'd0;
      odd          <= 1'b0;
      before_span  <= 1'b0;
      window       <= '0;
      window_valid <= '0;
    end else if (restart) begin
      sample       <= 8'd0;
      phase        <= 13'd0;
      odd          <= 1'b0;
      before_span  <= pass_start[0];
      window       <= {2'b00, pass_sym[1:0], pass_sym[3:2]};
      window_valid <= {1'b0, 1'b1, pass_len != 6'd1};
    end else if (issue) begin
      odd         <= !odd;
      before_span <= 1'b0;
      if (in_span) begin
        sample <= sample + 8'd1;
        phase  <= phase + pass_freq;
      end
      if (in_span && sample[1:0] == 2'd3) begin
        window       <= {window[1], window[0], symbol};
        window_valid <= {window_valid[1], window_valid[0], symbol_index < pass_len};
      end
    end
  end

  // subtract slot flags
  always_ff @(posedge clk) begin
    if (advance) begin
      shape_odd <= odd;
      shape_in  <= in_span;
      ref_odd   <= shape_odd;
      ref_in    <= shape_in;
      dot_odd   <= ref_odd;
      dot_in    <= ref_in;
    end
    if (half_go) begin
      half_in <= dot_in;
    end
  end

  // gated clocks
  logic operand_clk;
  logic pipe_clk;
  logic work_clk;
  logic energy_clk;
  logic half_clk;
  logic head_clk;

  cgate u_gate_operand (.clk(clk), .enable(operand_go), .scan_en(scan_en), .gclk(operand_clk));
  cgate u_gate_pipe    (.clk(clk), .enable(advance),    .scan_en(scan_en), .gclk(pipe_clk));
  cgate u_gate_work    (.clk(clk), .enable(work_go),    .scan_en(scan_en), .gclk(work_clk));
  cgate u_gate_energy  (.clk(clk), .enable(energy_go),  .scan_en(scan_en), .gclk(energy_clk));
  cgate u_gate_half    (.clk(clk), .enable(half_go),    .scan_en(scan_en), .gclk(half_clk));
  cgate u_gate_head    (.clk(clk), .enable(head_go),    .scan_en(scan_en), .gclk(head_clk));

  // multiplier operands: history sample while estimating, gain while subtracting
  logic [31:0] sample_word;

  assign sample_word = capture ? rd_data[chan[2:0]][31:0] : half;

  always_ff @(posedge operand_clk) begin
    if (state == DIVIDE) begin
      operand_re <= gain_re;
      operand_im <= gain_im;
    end else begin
      operand_re <= 20'($signed(sample_word[15:0]));
      operand_im <= 20'($signed(sample_word[31:16]));
    end
  end

  // shape, rotation and products: x conj(ref) while estimating, g ref while subtracting
  always_ff @(posedge pipe_clk) begin
    shape_re     <= in_span ? sum_re : 10'sd0;
    shape_im     <= in_span ? sum_im : 10'sd0;
    rotor_cos    <= cos_value;
    rotor_sum    <= 8'(cos_value) + 8'(sin_value);
    rotor_diff   <= 8'(sin_value) - 8'(cos_value);
    shape_negate <= negate;
    ref_re       <= 13'(rotated_re >>> 3);
    ref_im       <= 13'(rotated_im >>> 3);
    dot_re       <= operand_re * ref_re + operand_im * ref_im;
    dot_im       <= operand_im * ref_re - operand_re * ref_im;
  end

  // correlation, then the division in place
  always_ff @(posedge work_clk) begin
    if (clear) begin
      work_re <= 50'd0;
      work_im <= 50'd0;
    end else if (state == ESTIMATE) begin
      work_re <= {14'd0, 36'(corr_re + 36'(dot_re))};
      work_im <= {14'd0, 36'(corr_im + 36'(dot_im))};
    end else if (divide_count == DIVIDE_LOAD) begin
      work_re     <= {1'b0, magnitude_re, 14'd0};
      work_im     <= {1'b0, magnitude_im, 14'd0};
      negative_re <= corr_re[35];
      negative_im <= corr_im[35];
      saturate_re <= {1'b0, magnitude_re[34:5]} >= energy;
      saturate_im <= {1'b0, magnitude_im[34:5]} >= energy;
    end else begin
      work_re <= {trial_re[32] ? work_re[48:18] : trial_re[30:0], work_re[17:0], !trial_re[32]};
      work_im <= {trial_im[32] ? work_im[48:18] : trial_im[30:0], work_im[17:0], !trial_im[32]};
    end
  end

  always_ff @(posedge energy_clk) begin
    if (clear) begin
      energy <= 31'd0;
    end else begin
      energy <= 31'(energy + 31'(ref_re * ref_re) + 31'(ref_im * ref_im));
    end
  end

  // odd sample of a read word, or the even correction of a write-back word
  always_ff @(posedge half_clk) begin
    if (state == ESTIMATE) begin
      half <= rd_data[chan[2:0]][63:32];
    end else begin
      half <= {correction_q, correction_i};
    end
  end

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_corr <= 64'd0;
      head_mask <= 2'b00;
    end else begin
      head_corr <= {correction_q, correction_i, half};
      head_mask <= {dot_in, half_in};
    end
  end

  // outputs
  assign lj_done = done;
  assign ln_req  = request;
  assign ln_rmw  = state == SUBTRACT;
  assign ln_bank = chan[2:0];
  assign ln_addr = {chan[4:3], word_addr};
  assign ln_corr = head_corr;
  assign ln_mask = head_mask;

  // job and grant rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(lj_start && state != IDLE))
        else $error("%m: job started while the lane is busy");
      assert (!(start && (pass_len == 6'd0 || pass_len > 6'd56)))
        else $error("%m: pass length outside 1 to 56");
      assert (!(ln_gnt && !request))
        else $error("%m: grant without a request");
    end
  end

endmodule
