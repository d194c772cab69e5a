module bad_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_aclk,
  input  logic        axi_aresetn,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        event_in,
  input  logic        read,
  output logic [7:0]  rdata
);

  logic rst_clk_n;
  logic rst_axi_n;

  reset_sync u_rst_clk (.clk(clk),      .arst_n(rst_n),       .test_mode(test_mode), .rst_n_o(rst_clk_n));
  reset_sync u_rst_axi (.clk(axi_aclk), .arst_n(axi_aresetn), .test_mode(test_mode), .rst_n_o(rst_axi_n));

  // core counter, read from the axi domain
  logic [7:0] events;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      events <= '0;
    end else if (event_in && !scan_en) begin
      events <= events + 8'd1;
    end
  end

  always_ff @(posedge axi_aclk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      rdata <= '0;
    end else if (read) begin
      rdata <= events;
    end
  end

endmodule
