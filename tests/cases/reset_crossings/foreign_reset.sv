module foreign_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      q <= 1'b0;
    end else begin
      q <= d ^ test_mode ^ scan_en ^ rst_n;
    end
  end

endmodule
