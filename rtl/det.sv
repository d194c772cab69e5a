module det (
  input  logic        clk,
  input  logic        rst_n,

  // configuration
  input  logic        det_en,
  input  logic [7:0]  thr_on,
  input  logic [7:0]  thr_off,
  input  logic [23:0] noise_init,

  // live samples
  input  logic        lv_valid,
  input  logic [4:0]  lv_chan,
  input  logic [15:0] lv_re,
  input  logic [15:0] lv_im,
  input  logic [15:0] lv_frame,

  // start events
  output logic        evt_valid,
  output logic [4:0]  evt_chan,
  output logic [15:0] evt_start,

  // state memory
  output logic [1:0]  dst_req,
  output logic        dst_men,
  output logic        dst_wen,
  output logic        dst_ren,
  output logic [5:0]  dst_addr,
  output logic [63:0] dst_din,
  input  logic [63:0] dst_dout
);

  // stage valids, index = cycles since lv_valid
  logic [6:1] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[5:1], lv_valid};
    end
  end

  // frame 0 after reset starts from the initial state, and bursts are found from frame 15 on
  logic fresh;
  logic settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh   <= 1'b1;
      settled <= 1'b0;
    end else if (lv_valid) begin
      if (lv_chan == 5'd31) begin
        fresh <= 1'b0;
      end
      if (lv_frame[3:0] == 4'd15) begin
        settled <= 1'b1;
      end
    end
  end

  // frame attributes, the same for all 32 channels of a frame
  logic        frame_fresh;
  logic        frame_settled;
  logic        block_first;
  logic        block_end;
  logic [15:0] start_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_fresh   <= 1'b0;
      frame_settled <= 1'b0;
      block_first   <= 1'b0;
      block_end     <= 1'b0;
      start_frame   <= '0;
    end else if (lv_valid) begin
      frame_fresh   <= fresh;
      frame_settled <= settled || lv_frame[3:0] == 4'd15;
      block_first   <= lv_frame[1:0] == 2'd0;
      block_end     <= lv_frame[1:0] == 2'd3;
      start_frame   <= lv_frame - 16'd15;
    end
  end

  // sample and channel
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic [4:0]         chan_read;
  logic [4:0]         chan_write;

  always_ff @(posedge clk) begin
    sample_re <= lv_re;
    if (lv_valid) begin
      sample_im <= lv_im;
      chan_read <= lv_chan;
    end
    if (stage[3]) begin
      chan_write <= chan_read;
    end
  end

  // local copies of the thresholds, which come from the far side of the block
  logic [7:0] thr_on_q;
  logic [7:0] thr_off_q;

  always_ff @(posedge clk) begin
    thr_on_q  <= thr_on;
    thr_off_q <= thr_off;
  end

  // state word, registered beside the macro: word a in cycle 3, word b in cycle 4
  logic [63:0] rd_word;

  always_ff @(posedge clk) begin
    rd_word <= dst_dout;
  end

  // current state, or the initial state in frame 0
  logic [23:0] noise_now;
  logic [20:0] partial_now;
  logic        active_now;

  assign noise_now   = frame_fresh ? noise_init : rd_word[23:0];
  assign partial_now = (frame_fresh || block_first) ? '0 : rd_word[44:24];
  assign active_now  = !frame_fresh && rd_word[63];

  // one multiplier squares re, then im
  logic signed [15:0] square_in;
  logic [30:0]        square;
  logic [30:0]        square_prev;
  logic [19:0]        energy;

  assign square_in = stage[1] ? sample_re : sample_im;

  always_ff @(posedge clk) begin
    square      <= 31'(square_in * square_in);
    square_prev <= square;
  end

  assign energy = 20'(({1'b0, square} + {1'b0, square_prev}) >> 12);

  logic [20:0] block_sum;
  logic [23:0] noise;
  logic        active;
  logic [7:0]  threshold;

  always_ff @(posedge clk) begin
    if (stage[3]) begin
      block_sum <= partial_now + 21'(energy[18:0]);
      noise     <= noise_now;
      active    <= active_now;
      threshold <= active_now ? thr_off_q : thr_on_q;
    end
  end

  // window over four blocks, and the floor times the threshold of the current state
  logic [22:0] window;
  logic [31:0] noise_scaled;

  always_ff @(posedge clk) begin
    window       <= 23'(block_sum) + 23'(rd_word[20:0]) + 23'(rd_word[41:21]) + 23'(rd_word[62:42]);
    noise_scaled <= noise * threshold;
  end

  // decision at the block end
  logic               above_on;
  logic               below_off;
  logic signed [24:0] window_gap;
  logic signed [20:0] noise_step;
  logic [23:0]        noise_tracked;
  logic               start_burst;
  logic               active_next;
  logic [23:0]        noise_next;

  assign above_on  = {5'b0, window, 4'b0000} > noise_scaled;
  assign below_off = {5'b0, window, 4'b0000} < noise_scaled;

  // the tracked floor stays within 0 .. 2^24 - 1 because the window is below 2^23
  assign window_gap    = $signed({2'b00, window}) - $signed({1'b0, noise});
  assign noise_step    = 21'(window_gap >>> 4);
  assign noise_tracked = noise + 24'(noise_step);

  always_comb begin
    start_burst = 1'b0;
    active_next = active;
    noise_next  = noise;
    if (block_end) begin
      if (active) begin
        if (!det_en || below_off) begin
          active_next = 1'b0;
        end
      end else if (det_en && frame_settled && above_on) begin
        start_burst = 1'b1;
        active_next = 1'b1;
      end else begin
        noise_next = noise_tracked;
      end
    end
  end

  logic [45:0] word_a_next;

  always_ff @(posedge clk) begin
    word_a_next <= {active_next, block_sum, noise_next};
  end

  // start events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      evt_chan  <= '0;
      evt_start <= '0;
    end else begin
      evt_valid <= stage[6] && start_burst;
      if (stage[6] && start_burst) begin
        evt_chan  <= chan_write;
        evt_start <= start_frame;
      end
    end
  end

  // state memory slots by cycle: read a in 1, read b in 2, write b in 4, write a of the channel before in 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dst_men  <= 1'b0;
      dst_wen  <= 1'b0;
      dst_ren  <= 1'b0;
      dst_addr <= '0;
    end else begin
      dst_men <= 1'b0;
      dst_wen <= 1'b0;
      dst_ren <= 1'b0;
      if (lv_valid) begin
        dst_men  <= !fresh;
        dst_ren  <= !fresh;
        dst_addr <= {lv_chan, 1'b0};
      end else if (stage[1]) begin
        dst_men  <= block_end;
        dst_ren  <= block_end;
        dst_addr <= {chan_read, 1'b1};
      end else if (stage[3]) begin
        dst_men  <= block_end || frame_fresh;
        dst_wen  <= block_end || frame_fresh;
        dst_addr <= {chan_read, 1'b1};
      end else if (stage[6]) begin
        dst_men  <= 1'b1;
        dst_wen  <= 1'b1;
        dst_addr <= {chan_write, 1'b0};
      end
    end
  end

  assign dst_req = {dst_men && dst_wen, dst_men && dst_ren};

  // block sums shift at the block end; frame 0 clears them
  logic [63:0] word_b_next;

  assign word_b_next = frame_fresh ? '0 : {1'b0, rd_word[41:0], block_sum};
  assign dst_din     = dst_addr[0] ? word_b_next : {word_a_next[45], 18'b0, word_a_next[44:0]};

  // rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (lv_valid) begin
        assert (stage[3:1] == '0)
          else $error("%m: live samples closer than four cycles");
      end
      if (stage[3]) begin
        assert (energy[19] !== 1'b1)
          else $error("%m: energy above 19 bits");
      end
    end
  end

endmodule
