module live_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_edge_n,
  input  logic        fft_valid,
  input  logic [4:0]  fft_chan,
  input  logic [15:0] fft_re,
  input  logic [15:0] fft_im,
  input  logic [15:0] fft_frame,
  output logic        live_valid,
  output logic [4:0]  live_chan,
  output logic [15:0] live_i,
  output logic [15:0] live_q,
  output logic        lv_valid,
  output logic [4:0]  lv_chan,
  output logic [15:0] lv_re,
  output logic [15:0] lv_im,
  output logic [15:0] lv_frame,
  output logic        hw_soon,
  output logic [2:0]  hw_soon_bank,
  output logic        hw_valid,
  output logic [2:0]  hw_bank,
  output logic [8:0]  hw_addr,
  output logic        hw_half,
  output logic [31:0] hw_data,
  output logic [15:0] hist_frame
);

  // live port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_valid <= 1'b0;
      live_chan  <= '0;
      live_i     <= '0;
      live_q     <= '0;
    end else begin
      live_valid <= fft_valid;
      if (fft_valid) begin
        live_chan <= fft_chan;
        live_i    <= fft_re;
        live_q    <= fft_im;
      end
    end
  end

  // detector copy, held until the next sample four cycles on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lv_valid <= 1'b0;
      lv_chan  <= '0;
      lv_re    <= '0;
      lv_im    <= '0;
      lv_frame <= '0;
    end else begin
      lv_valid <= fft_valid;
      if (fft_valid) begin
        lv_chan  <= fft_chan;
        lv_re    <= fft_re;
        lv_im    <= fft_im;
        lv_frame <= fft_frame;
      end
    end
  end

  // history write, two cycles after the detector copy, which is its notice
  logic hw_next;

  assign hw_soon      = lv_valid;
  assign hw_soon_bank = lv_chan[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hw_next      <= 1'b0;
      hw_valid     <= 1'b0;
      hw_bank      <= '0;
      hw_addr      <= '0;
      hw_half      <= 1'b0;
      hw_data      <= '0;
    end else begin
      hw_next  <= lv_valid;
      hw_valid <= hw_next;
      if (hw_next) begin
        hw_bank <= lv_chan[2:0];
        hw_addr <= {lv_chan[4:3], lv_frame[7:1]};
        hw_half <= lv_frame[0];
        hw_data <= {lv_im, lv_re};
      end
    end
  end

  // A frame's history is complete after the write of channel 31. FRAME reads this register from the axi
  // domain, so the core reset sets it at an edge.
  always_ff @(posedge clk) begin
    if (!rst_edge_n) begin
      hist_frame <= 16'hFFFF;
    end else if (hw_valid && (hw_bank == 3'd7) && (hw_addr[8:7] == 2'd3)) begin
      hist_frame <= lv_frame;
    end
  end

endmodule
