module bad_config (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       axi_aclk,
  input  logic       axi_aresetn,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       write,
  input  logic [3:0] wdata,
  output logic [3:0] state,
  output logic [3:0] limit_clk
);

  logic rst_clk_n;
  logic rst_axi_n;

  reset_sync u_rst_clk (.clk(clk),      .arst_n(rst_n),       .test_mode(test_mode), .rst_n_o(rst_clk_n));
  reset_sync u_rst_axi (.clk(axi_aclk), .arst_n(axi_aresetn), .test_mode(test_mode), .rst_n_o(rst_axi_n));

  // configuration in the axi domain, used by the core directly
  logic [3:0] limit;

  always_ff @(posedge axi_aclk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      limit <= 4'h8;
    end else if (write) begin
      limit <= wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      state <= '0;
    end else if (state != limit) begin
      state <= state + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    limit_clk <= limit ^ {3'd0, scan_en};
  end

endmodule
