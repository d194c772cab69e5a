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

  // quarter-wave table T[j] = rnd(32767 cos(2 pi j / 128)), j = 0 .. 32
  function automatic logic [14:0] quarter_cos(input logic [5:0] index);
    case (index)
      6'd0:    quarter_cos = 15'd32767;
      6'd1:    quarter_cos = 15'd32728;
      6'd2:    quarter_cos = 15'd32609;
      6'd3:    quarter_cos = 15'd32412;
      6'd4:    quarter_cos = 15'd32137;
      6'd5:    quarter_cos = 15'd31785;
      6'd6:    quarter_cos = 15'd31356;
      6'd7:    quarter_cos = 15'd30852;
      6'd8:    quarter_cos = 15'd30273;
      6'd9:    quarter_cos = 15'd29621;
      6'd10:   quarter_cos = 15'd28898;
      6'd11:   quarter_cos = 15'd28105;
      6'd12:   quarter_cos = 15'd27245;
      6'd13:   quarter_cos = 15'd26319;
      6'd14:   quarter_cos = 15'd25329;
      6'd15:   quarter_cos = 15'd24279;
      6'd16:   quarter_cos = 15'd23170;
      6'd17:   quarter_cos = 15'd22005;
      6'd18:   quarter_cos = 15'd20787;
      6'd19:   quarter_cos = 15'd19519;
      6'd20:   quarter_cos = 15'd18204;
      6'd21:   quarter_cos = 15'd16846;
      6'd22:   quarter_cos = 15'd15446;
      6'd23:   quarter_cos = 15'd14010;
      6'd24:   quarter_cos = 15'd12539;
      6'd25:   quarter_cos = 15'd11039;
      6'd26:   quarter_cos = 15'd9512;
      6'd27:   quarter_cos = 15'd7962;
      6'd28:   quarter_cos = 15'd6393;
      6'd29:   quarter_cos = 15'd4808;
      6'd30:   quarter_cos = 15'd3212;
      6'd31:   quarter_cos = 15'd1608;
      default: quarter_cos = 15'd0;
    endcase
  endfunction

  function automatic logic signed [16:0] signed_term(input logic [14:0] magnitude, input logic negative);
    if (negative) begin
      signed_term = -$signed({2'b00, magnitude});
    end else begin
      signed_term = $signed({2'b00, magnitude});
    end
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

  // slot counters
  logic [7:0]  sample;
  logic [12:0] phase;
  logic        odd;
  logic        before_span;

  // subtract stage flags
  logic        advance;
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
  logic signed [12:0] ref_re;
  logic signed [12:0] ref_im;
  logic signed [33:0] dot_re;
  logic signed [33:0] dot_im;
  logic [49:0] work_re;
  logic [49:0] work_im;
  logic        negative_re;
  logic        negative_im;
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

  assign words      = {pass_len, 1'b0} + {6'd0, pass_start[0]};
  assign samples    = {pass_len, 2'b00};
  assign in_span    = !before_span && sample != samples;
  assign issue_left = !(sample == samples && !odd);

  always_comb begin
    case (state)
      ESTIMATE: issue = capture | odd_issue;
      SUBTRACT: issue = advance & issue_left;
      default:  issue = 1'b0;
    endcase
  end

  // symbol of the current sample
  logic [1:0] symbol;

  always_comb begin
    symbol = 2'b00;
    for (int i = 0; i < 56; i++) begin
      if (sample[7:2] == 6'(i)) begin
        symbol = pass_sym[2*i +: 2];
      end
    end
  end

  // reference sample
  logic [1:0]         quadrant;
  logic [5:0]         cos_index;
  logic [5:0]         sin_index;
  logic [14:0]        cos_magnitude;
  logic [14:0]        sin_magnitude;
  logic               cos_negative;
  logic               sin_negative;
  logic               flip_re;
  logic               flip_im;
  logic signed [17:0] rotated_re;
  logic signed [17:0] rotated_im;
  logic signed [16:0] rounding_re;
  logic signed [16:0] rounding_im;

  assign quadrant      = phase[12:11];
  assign cos_index     = quadrant[0] ? 6'd32 - {1'b0, phase[10:6]} : {1'b0, phase[10:6]};
  assign sin_index     = 6'd32 - cos_index;
  assign cos_magnitude = quarter_cos(cos_index);
  assign sin_magnitude = quarter_cos(sin_index);
  assign cos_negative  = quadrant[1] ^ quadrant[0];
  assign sin_negative  = quadrant[1];

  // a negated part is rounded as -floor((v + 8) / 16) = floor((7 - v) / 16), which keeps it exact
  // the neighbour's (-1)^m negates both parts, and the subtract negates the imaginary part for the shared products
  assign flip_re     = neighbour & sample[0];
  assign flip_im     = flip_re ^ (state == SUBTRACT);
  assign rounding_re = flip_re ? 17'sd7 : 17'sd8;
  assign rounding_im = flip_im ? 17'sd7 : 17'sd8;

  always_comb begin
    rotated_re = 18'(signed_term(cos_magnitude, symbol[0] ^ cos_negative ^ flip_re)) + 18'(rounding_re);
    rotated_im = 18'(signed_term(sin_magnitude, symbol[0] ^ sin_negative ^ flip_im)) + 18'(rounding_im);
    if (pass_qpsk) begin
      rotated_re = rotated_re + 18'(signed_term(sin_magnitude, !symbol[1] ^ sin_negative ^ flip_re));
      rotated_im = rotated_im + 18'(signed_term(cos_magnitude, symbol[1] ^ cos_negative ^ flip_im));
    end
  end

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
  // |g| stays below 370,767 for any 16-bit history, so 19 quotient bits suffice and the limit to 2^19 never acts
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
  assign gain_re      = negative_re ? -$signed({1'b0, work_re[18:0]}) : $signed({1'b0, work_re[18:0]});
  assign gain_im      = negative_im ? -$signed({1'b0, work_im[18:0]}) : $signed({1'b0, work_im[18:0]});

  // next control state
  state_t     state_next;
  logic [6:0] words_left_next;
  logic [4:0] divide_count_next;
  logic       estimate_next;
  logic       subtract_next;
  logic       drained;
  logic       start;
  logic       ref_valid_next;
  logic       dot_valid_next;
  logic       dot_odd_next;
  logic       head_valid_next;
  logic       advance_next;

  assign start   = state == IDLE && lj_start;
  assign drained = words_left == 7'd0 && !granted && !capture && !odd_issue && !issued;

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
  assign words_left_next = words_left - {6'd0, granted};

  // the subtract stall is decided a cycle ahead from the grant, so every clock gate enable comes from a register
  assign ref_valid_next  = subtract_next && (advance ? issue : ref_valid);
  assign dot_valid_next = subtract_next && (advance ? ref_valid : dot_valid);
  assign dot_odd_next   = advance ? ref_odd : dot_odd;
  assign head_valid_next = head_go || (head_valid && !granted);
  assign advance_next    = estimate_next || (subtract_next && (ln_gnt || !(dot_valid_next && dot_odd_next && head_valid_next)));

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      chan         <= 5'd0;
      neighbour    <= 1'b0;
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
      ref_valid    <= 1'b0;
      dot_valid   <= 1'b0;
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
      issued       <= state == ESTIMATE && issue;
      clear        <= start;
      done         <= state == SUBTRACT && ln_gnt && words_left == 7'd1;
      advance      <= advance_next;
      ref_valid    <= ref_valid_next;
      dot_valid    <= dot_valid_next;
      head_valid   <= subtract_next && head_valid_next;

      if (start) begin
        chan      <= lj_chan;
        neighbour <= lj_nb;
      end

      // word address and count, restarted for the subtract
      if (start || (state == ESTIMATE && drained)) begin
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
      operand_go <= (estimate_next && (granted || capture)) || (state_next == DIVIDE && divide_count_next == DIVIDE_FINAL);
      work_go    <= start || issued || (state_next == DIVIDE && divide_count_next <= DIVIDE_LAST);
      energy_go  <= start || (state == ESTIMATE && issue);
      half_go    <= (estimate_next && granted) || (subtract_next && advance_next && dot_valid_next && !dot_odd_next);
      head_go    <= subtract_next && advance_next && dot_valid_next && dot_odd_next;
    end
  end

  // slot counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample      <= 8'd0;
      phase       <= 13'd0;
      odd         <= 1'b0;
      before_span <= 1'b0;
    end else if (start || (state == ESTIMATE && drained)) begin
      sample      <= 8'd0;
      phase       <= 13'd0;
      odd         <= 1'b0;
      before_span <= pass_start[0];
    end else if (issue) begin
      odd         <= !odd;
      before_span <= 1'b0;
      if (in_span) begin
        sample <= sample + 8'd1;
        phase  <= phase + pass_freq;
      end
    end
  end

  // subtract slot flags
  always_ff @(posedge clk) begin
    if (advance) begin
      ref_odd <= odd;
      ref_in  <= in_span;
      dot_odd <= ref_odd;
      dot_in  <= ref_in;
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

  // reference and products: x conj(ref) while estimating, g ref while subtracting
  always_ff @(posedge pipe_clk) begin
    ref_re <= in_span ? rotated_re[16:4] : 13'sd0;
    ref_im <= in_span ? rotated_im[16:4] : 13'sd0;
    dot_re <= operand_re * ref_re + operand_im * ref_im;
    dot_im <= operand_im * ref_re - operand_re * ref_im;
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
