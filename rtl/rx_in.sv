module rx_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_valid,
  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,
  output logic [8:0]  phase,
  output logic [15:0] frame,
  output logic        run,
  output logic        dl_we,
  output logic [7:0]  dl_waddr,
  output logic [31:0] dl_wdata
);

  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic [7:0]  sample_index;
  logic        pending;
  logic        frame_end;
  logic [15:0] frame_next;
  logic [8:0]  phase_next;

  // the sample on the port now is number 16n + 15
  assign frame_end = rx_valid && (sample_index[3:0] == 4'd14);

  // rx_valid arrives late in the cycle, so the next counts are formed ahead of it
  assign phase_next = (phase == 9'd511) ? phase : phase + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_next <= '0;
    end else begin
      frame_next <= frame + 16'd1;
    end
  end

  // input register
  // the index starts at all ones, so the first sample after reset is number 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i     <= '0;
      sample_q     <= '0;
      sample_index <= 8'hFF;
    end else if (rx_valid) begin
      sample_i     <= rx_i;
      sample_q     <= rx_q;
      sample_index <= sample_index + 8'd1;
    end
  end

  // frame sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 9'd511;
      frame <= 16'hFFFF;
      run   <= 1'b0;
    end else if (frame_end) begin
      phase <= 9'd0;
      frame <= frame_next;
      run   <= 1'b1;
    end else begin
      phase <= phase_next;
    end
  end

  // delay-line writes at phases that are multiples of 32, and at 511 while the sequencer waits
  assign dl_we    = pending && ((phase[4:0] == 5'd0) || (phase == 9'd511));
  assign dl_waddr = sample_index;
  assign dl_wdata = {{4{sample_q[11]}}, sample_q, {4{sample_i[11]}}, sample_i};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= rx_valid || (pending && !dl_we);
    end
  end

endmodule
