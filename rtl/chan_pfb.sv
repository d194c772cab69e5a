module chan_pfb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_edge_n,
  input  logic [8:0]  phase,
  input  logic [15:0] frame,
  // the phase alone marks the first frame, since it waits at 511 until then
  // verilator lint_off UNUSEDSIGNAL
  input  logic        run,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        dl_we,
  input  logic [7:0]  dl_waddr,
  input  logic [31:0] dl_wdata,
  input  logic        coef_req,
  input  logic        coef_we,
  input  logic [7:0]  coef_addr,
  input  logic [15:0] coef_wdata,
  output logic        coef_ack,
  output logic [15:0] coef_rdata,
  output logic        pfb_valid,
  output logic [4:0]  pfb_branch,
  output logic [15:0] pfb_re,
  output logic [15:0] pfb_im,
  output logic [1:0]  dly_req,
  output logic        dly_men,
  output logic        dly_wen,
  output logic        dly_ren,
  output logic [7:0]  dly_addr,
  output logic [31:0] dly_din,
  // bits 15:12 and 31:28 repeat the sign of the 12-bit sample
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] dly_dout,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]  cof_req,
  output logic        cof_men,
  output logic        cof_wen,
  output logic        cof_ren,
  output logic [7:0]  cof_addr,
  output logic [15:0] cof_din,
  input  logic [15:0] cof_dout
);

  function automatic logic [15:0] sat16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7FFF;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // tap reads at phases 1 to 264 that are not multiples of 32
  logic       tap_read;
  logic [7:0] tap_index;
  logic [7:0] sample_base;
  logic [7:0] sample_addr;
  logic       tap_keep;
  logic       primed;

  assign tap_read    = (phase[4:0] != 5'd0) && (phase <= 9'd264);
  assign sample_base = {frame[3:0], 4'hF};
  assign sample_addr = sample_base - tap_index;

  // tap_index is 32 t + b, so it steps down by 32 within a branch and by 33 to the next branch's tap 7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_index <= 8'hFF;
    end else if (phase == 9'd0) begin
      tap_index <= 8'hFF;
    end else if (tap_read) begin
      tap_index <= tap_index - ((tap_index[7:5] == 3'd0) ? 8'd33 : 8'd32);
    end
  end

  // taps older than the first sample after reset count as zero, and from frame 15 on there are none
  assign tap_keep = primed || (tap_index <= sample_base);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
    end else if (frame == 16'd15) begin
      primed <= 1'b1;
    end
  end

  // delay line
  assign dly_req  = {tap_read, dl_we};
  assign dly_men  = tap_read || dl_we;
  assign dly_wen  = dl_we;
  assign dly_ren  = tap_read;
  assign dly_addr = dl_we ? dl_waddr : sample_addr;
  assign dly_din  = dl_wdata;

  // coefficient window
  logic coef_seen;
  logic coef_wait;
  logic coef_done;
  logic coef_read;
  logic coef_access;

  assign coef_access = coef_wait && !tap_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_seen <= 1'b0;
      coef_wait <= 1'b0;
      coef_done <= 1'b0;
      coef_read <= 1'b0;
    end else begin
      coef_seen <= coef_req;
      coef_done <= coef_access;
      coef_read <= coef_access && !coef_we;
      if (coef_access) begin
        coef_wait <= 1'b0;
      end else if (coef_seen && !coef_wait && !coef_done && !coef_ack) begin
        coef_wait <= 1'b1;
      end
    end
  end

  // the axi domain samples the answer, so the core reset clears it at an edge
  always_ff @(posedge clk) begin
    if (!rst_edge_n) begin
      coef_ack <= 1'b0;
    end else if (coef_done) begin
      coef_ack <= 1'b1;
    end else if (!coef_seen) begin
      coef_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_edge_n) begin
      coef_rdata <= '0;
    end else if (coef_read) begin
      coef_rdata <= cof_dout;
    end
  end

  assign cof_req  = {tap_read, coef_access};
  assign cof_men  = tap_read || coef_access;
  assign cof_wen  = coef_access && coef_we;
  assign cof_ren  = tap_read || (coef_access && !coef_we);
  assign cof_addr = tap_read ? tap_index : coef_addr;
  assign cof_din  = coef_wdata;

  // mac pipeline
  logic        read_1;
  logic        read_2;
  logic        read_3;
  logic        read_4;
  logic        keep_1;
  logic        keep_2;
  logic        keep_3;
  logic [7:0]  index_1;
  logic [7:0]  index_2;
  logic [7:0]  index_3;
  logic [7:0]  index_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1  <= 1'b0;
      read_2  <= 1'b0;
      read_3  <= 1'b0;
      read_4  <= 1'b0;
      keep_1  <= 1'b0;
      keep_2  <= 1'b0;
      keep_3  <= 1'b0;
      index_1 <= '0;
      index_2 <= '0;
      index_3 <= '0;
      index_4 <= '0;
    end else begin
      read_1  <= tap_read;
      read_2  <= read_1;
      read_3  <= read_2;
      read_4  <= read_3;
      keep_1  <= tap_keep;
      keep_2  <= keep_1;
      keep_3  <= keep_2;
      index_1 <= tap_index;
      index_2 <= index_1;
      index_3 <= index_2;
      index_4 <= index_3;
    end
  end

  logic signed [15:0] coef;
  logic signed [11:0] sample_re;
  logic signed [11:0] sample_im;
  logic signed [27:0] product_re;
  logic signed [27:0] product_im;
  logic signed [31:0] acc_re;
  logic signed [31:0] acc_im;

  // read data arrives late in the cycle after the read
  always_ff @(posedge clk) begin
    if (read_1) begin
      coef      <= cof_dout;
      sample_re <= dly_dout[11:0];
      sample_im <= dly_dout[27:16];
    end
  end

  always_ff @(posedge clk) begin
    if (read_2) begin
      product_re <= coef * sample_re;
      product_im <= coef * sample_im;
    end
  end

  // tap 7 starts the sum at the rounding constant of the final shift
  always_ff @(posedge clk) begin
    if (read_3) begin
      acc_re <= ((index_3[7:5] == 3'd7) ? 32'sd4096 : acc_re) + (keep_3 ? 32'(product_re) : 32'sd0);
      acc_im <= ((index_3[7:5] == 3'd7) ? 32'sd4096 : acc_im) + (keep_3 ? 32'(product_im) : 32'sd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pfb_branch <= '0;
      pfb_re     <= '0;
      pfb_im     <= '0;
    end else if (read_4 && (index_4[7:5] == 3'd0)) begin
      pfb_branch <= index_4[4:0];
      pfb_re     <= sat16(acc_re[31:13]);
      pfb_im     <= sat16(acc_im[31:13]);
    end
  end

  // Branch b is ready 5 cycles after its tap 0 read. It is held for the next phase of the form 8i + 5,
  // off the multiples of 4 on which the previous frame's output reads fall when this frame starts on time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pfb_valid <= 1'b0;
    end else begin
      pfb_valid <= (phase[2:0] == 3'd4) && (phase >= 9'd12) && (phase <= 9'd268) && (phase != 9'd36);
    end
  end

endmodule
