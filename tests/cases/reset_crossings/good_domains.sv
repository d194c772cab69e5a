module good_domains (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       axi_aclk,
  input  logic       axi_aresetn,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       write,
  input  logic [3:0] wdata,
  input  logic       step,
  output logic [3:0] count,
  output logic       seen,
  output logic [3:0] gated
);

  logic rst_clk_n;
  logic rst_axi_n;

  reset_sync u_rst_clk (.clk(clk),      .arst_n(rst_n),       .test_mode(test_mode), .rst_n_o(rst_clk_n));
  reset_sync u_rst_axi (.clk(axi_aclk), .arst_n(axi_aresetn), .test_mode(test_mode), .rst_n_o(rst_axi_n));

  // axi register into the core through a synchronizer
  logic mode;
  logic mode_clk;

  always_ff @(posedge axi_aclk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      mode <= 1'b0;
    end else if (write) begin
      mode <= wdata[0];
    end
  end

  sync2 u_mode_sync (.clk(clk), .rst_n(rst_clk_n), .d(mode), .q(mode_clk));

  // core registers, one without a reset
  logic [3:0] sample;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      count <= '0;
    end else if (step && mode_clk) begin
      count <= count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    sample <= count;
  end

  // core state into the axi domain, cleared one edge after the core reset asserts
  logic core_edge;

  always_ff @(posedge axi_aclk) begin
    core_edge <= rst_clk_n;
  end

  always_ff @(posedge axi_aclk) begin
    if (!core_edge) begin
      seen <= 1'b0;
    end else begin
      seen <= |sample && count[0];
    end
  end

  // a gated register of the core
  logic gclk;

  cgate u_cgate (.clk(clk), .enable(step), .scan_en(scan_en), .gclk(gclk));

  always_ff @(posedge gclk) begin
    gated <= count;
  end

endmodule
