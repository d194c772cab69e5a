module reset_edge (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n_o
);

  logic stage;

  // no reset of its own: its output is a synchronous reset that asserts and releases at a clock edge
  always_ff @(posedge clk) begin
    stage <= arst_n;
  end

  // scan bypass, as in reset_sync
  assign rst_n_o = test_mode ? arst_n : stage;

endmodule
