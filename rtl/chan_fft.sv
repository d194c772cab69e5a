module chan_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [8:0]  phase,
  input  logic [15:0] frame,
  // the phase alone marks the first frame, since it waits at 511 until then
  // verilator lint_off UNUSEDSIGNAL
  input  logic        run,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        pfb_valid,
  input  logic [4:0]  pfb_branch,
  input  logic [15:0] pfb_re,
  input  logic [15:0] pfb_im,
  output logic        fft_valid,
  output logic [4:0]  fft_chan,
  output logic [15:0] fft_re,
  output logic [15:0] fft_im,
  output logic [15:0] fft_frame,
  output logic [2:0]  fbuf_req,
  output logic        fbuf_men,
  output logic        fbuf_wen,
  output logic        fbuf_ren,
  output logic [5:0]  fbuf_addr,
  output logic [63:0] fbuf_din,
  // one complex value per word, in bits 31:0
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] fbuf_dout
  // verilator lint_on UNUSEDSIGNAL
);

  // 202 is the earliest start at which no first-stage read comes before its filter write, and 492 the
  // earliest multiple of 4 at which every channel's read follows its last butterfly write
  localparam logic [8:0] BFLY_START = 9'd202;
  localparam logic [8:0] OUT_START  = 9'd492;
  localparam logic [8:0] BFLY_LAST  = 9'd323;

  function automatic logic [15:0] sat16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7FFF;
    end else if (value < -17'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // butterfly order: in stage s the group bits of the count are reversed and inverted, so the groups
  // whose inputs the filter writes first come first
  function automatic logic [4:0] bfly_pos(input logic [6:0] index, input logic upper);
    case (index[6:4])
      3'd0:    return {~index[0], ~index[1], ~index[2], ~index[3], upper};
      3'd1:    return {~index[1], ~index[2], ~index[3], upper, index[0]};
      3'd2:    return {~index[2], ~index[3], upper, index[1:0]};
      3'd3:    return {~index[3], upper, index[2:0]};
      default: return {upper, index[3:0]};
    endcase
  endfunction

  function automatic logic [3:0] bfly_twiddle(input logic [6:0] index);
    case (index[6:4])
      3'd0:    return 4'd0;
      3'd1:    return {index[0], 3'd0};
      3'd2:    return {index[1:0], 2'd0};
      3'd3:    return {index[2:0], 1'd0};
      default: return index[3:0];
    endcase
  endfunction

  // C32[k] = rnd(32767 cos(2 pi k / 32)) and S32[k] = rnd(-32767 sin(2 pi k / 32)), rnd(x) = floor(x + 0.5)
  function automatic logic [31:0] twiddle(input logic [3:0] k);
    case (k)
      4'd0:    return {16'sd0,      16'sd32767};
      4'd1:    return {-16'sd6393,  16'sd32137};
      4'd2:    return {-16'sd12539, 16'sd30273};
      4'd3:    return {-16'sd18204, 16'sd27245};
      4'd4:    return {-16'sd23170, 16'sd23170};
      4'd5:    return {-16'sd27245, 16'sd18204};
      4'd6:    return {-16'sd30273, 16'sd12539};
      4'd7:    return {-16'sd32137, 16'sd6393};
      4'd8:    return {-16'sd32767, 16'sd0};
      4'd9:    return {-16'sd32137, -16'sd6393};
      4'd10:   return {-16'sd30273, -16'sd12539};
      4'd11:   return {-16'sd27245, -16'sd18204};
      4'd12:   return {-16'sd23170, -16'sd23170};
      4'd13:   return {-16'sd18204, -16'sd27245};
      4'd14:   return {-16'sd12539, -16'sd30273};
      default: return {-16'sd6393,  -16'sd32137};
    endcase
  endfunction

  // output sequencer
  // Channel k is read 492 + 4k cycles into its frame. The next frame's filter writes follow that frame's
  // own start, so one can fall on an output read when a frame ends late: the read keeps the port and the
  // write waits one cycle in a hold register.
  logic       out_on;
  logic [6:0] out_count;
  logic       out_read;

  assign out_read = out_on && (out_count[1:0] == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_on    <= 1'b0;
      out_count <= '0;
      fft_frame <= '0;
    end else if (phase == OUT_START - 9'd1) begin
      out_on    <= 1'b1;
      out_count <= '0;
      fft_frame <= frame;
    end else if (out_on) begin
      out_count <= out_count + 7'd1;
      if (out_count == 7'd127) begin
        out_on <= 1'b0;
      end
    end
  end

  // butterfly stream
  // A group of four steps reads u[i2] and u[i1] of one butterfly and writes u[i1] and u[i2] of the one
  // before. A cycle taken by a filter write or an output read holds the stream and its datapath.
  logic       bfly_on;
  logic       bfly_half;
  logic [8:0] step;
  logic [6:0] group;
  logic [1:0] slot;
  logic       advance;
  logic [6:0] bfly_index;
  logic [4:0] bfly_addr;
  logic       read_a;
  logic       read_u;
  logic       write_1;
  logic       write_2;
  logic       bfly_access;

  logic       pfb_write;

  assign group      = step[8:2];
  assign slot       = step[1:0];
  assign advance    = bfly_on && !pfb_write && !out_read;
  assign bfly_index = slot[1] ? (group - 7'd1) : group;
  assign bfly_addr  = bfly_pos(bfly_index, slot[0] ~^ slot[1]);

  assign read_a      = advance && (slot == 2'd0) && (group != 7'd80);
  assign read_u      = advance && (slot == 2'd1) && (group != 7'd80);
  assign write_1     = advance && (slot == 2'd2) && (group != 7'd0);
  assign write_2     = advance && (slot == 2'd3) && (group != 7'd0);
  assign bfly_access = read_a || read_u || write_1 || write_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bfly_on   <= 1'b0;
      bfly_half <= 1'b0;
      step      <= '0;
    end else if (phase == BFLY_START - 9'd1) begin
      bfly_on   <= 1'b1;
      bfly_half <= frame[0];
      step      <= '0;
    end else if (advance) begin
      step <= step + 9'd1;
      if (step == BFLY_LAST) begin
        bfly_on <= 1'b0;
      end
    end
  end

  // frame buffer port
  // v[b] goes to u[b + 16 (n mod 2)], which is stored at the bit-reversed address
  logic [4:0]  pfb_addr;
  logic        held_valid;
  logic [5:0]  held_addr;
  logic [31:0] held_data;

  assign pfb_addr  = {pfb_branch[0], pfb_branch[1], pfb_branch[2], pfb_branch[3], pfb_branch[4] ^ frame[0]};
  assign pfb_write = (pfb_valid && !out_read) || held_valid;

  // held filter write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= pfb_valid && out_read;
    end
  end

  always_ff @(posedge clk) begin
    if (pfb_valid && out_read) begin
      held_addr <= {frame[0], pfb_addr};
      held_data <= {pfb_im, pfb_re};
    end
  end

  assign fbuf_req = {pfb_write, bfly_access, out_read};
  assign fbuf_men = pfb_write || bfly_access || out_read;
  assign fbuf_wen = pfb_write || write_1 || write_2;
  assign fbuf_ren = read_a || read_u || out_read;

  always_comb begin
    if (held_valid) begin
      fbuf_addr = held_addr;
    end else if (pfb_write) begin
      fbuf_addr = {frame[0], pfb_addr};
    end else if (out_read) begin
      fbuf_addr = {fft_frame[0], out_count[6:2]};
    end else begin
      fbuf_addr = {bfly_half, bfly_addr};
    end
  end

  logic [31:0] result_1;
  logic [31:0] result_2;

  always_comb begin
    if (held_valid) begin
      fbuf_din = {32'd0, held_data};
    end else if (pfb_write) begin
      fbuf_din = {32'd0, pfb_im, pfb_re};
    end else if (slot[0]) begin
      fbuf_din = {32'd0, result_2};
    end else begin
      fbuf_din = {32'd0, result_1};
    end
  end

  // read data, registered beside the macro
  logic        read_a_q;
  logic        read_u_q;
  logic        out_read_q;
  logic [31:0] data_a;
  logic [31:0] data_u;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_a_q   <= 1'b0;
      read_u_q   <= 1'b0;
      out_read_q <= 1'b0;
      fft_valid  <= 1'b0;
    end else begin
      read_a_q   <= read_a;
      read_u_q   <= read_u;
      out_read_q <= out_read;
      fft_valid  <= out_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_a_q) begin
      data_a <= fbuf_dout[31:0];
    end
    if (read_u_q) begin
      data_u <= fbuf_dout[31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_re <= '0;
      fft_im <= '0;
    end else if (out_read_q) begin
      fft_re <= fbuf_dout[15:0];
      fft_im <= fbuf_dout[31:16];
    end
  end

  // the output counter is at 4k + 2 when channel k is in fft_re and fft_im
  assign fft_chan = out_count[6:2];

  // butterfly datapath
  // The two multipliers take the twiddle pair at slot 2 and the swapped pair at slot 3. So t.re is
  // rounded at slot 3, t.im at the next group's slot 0, and both results are formed at its slot 1.
  logic signed [15:0] tw_x;
  logic signed [15:0] tw_y;
  logic signed [31:0] product_x;
  logic signed [31:0] product_y;
  logic signed [16:0] rounded;
  logic signed [16:0] t_re;
  logic signed [16:0] t_im;
  logic signed [16:0] top_re;
  logic signed [16:0] top_im;
  logic signed [16:0] bottom_re;
  logic signed [16:0] bottom_im;

  always_ff @(posedge clk) begin
    if (advance && (slot == 2'd0)) begin
      {tw_y, tw_x} <= twiddle(bfly_twiddle(bfly_index));
    end else if (advance && (slot == 2'd2)) begin
      tw_x <= tw_y;
      tw_y <= tw_x;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && slot[1]) begin
      product_x <= $signed(data_a[15:0]) * tw_x;
      product_y <= $signed(data_a[31:16]) * tw_y;
    end
  end

  // slot 3 takes a.re C - a.im S, slot 0 takes a.re S + a.im C
  assign rounded = 17'((33'(product_x) + (slot[1] ? -33'(product_y) : 33'(product_y)) + 33'sd16384) >>> 15);

  always_ff @(posedge clk) begin
    if (advance && (slot == 2'd3)) begin
      t_re <= rounded;
    end
    if (advance && (slot == 2'd0)) begin
      t_im <= rounded;
    end
  end

  assign top_re    = 17'((18'($signed(data_u[15:0])) + 18'(t_re) + 18'sd1) >>> 1);
  assign top_im    = 17'((18'($signed(data_u[31:16])) + 18'(t_im) + 18'sd1) >>> 1);
  assign bottom_re = 17'((18'($signed(data_u[15:0])) - 18'(t_re) + 18'sd1) >>> 1);
  assign bottom_im = 17'((18'($signed(data_u[31:16])) - 18'(t_im) + 18'sd1) >>> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_1 <= '0;
      result_2 <= '0;
    end else if (advance && (slot == 2'd1)) begin
      result_1 <= {sat16(top_im), sat16(top_re)};
      result_2 <= {sat16(bottom_im), sat16(bottom_re)};
    end
  end

endmodule
