module latch (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic open_gate,
  input  logic d,
  output logic q
);

  logic held;

  always_latch begin
    if (open_gate) begin
      held = d;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= 1'b0;
    end else begin
      q <= held ^ test_mode ^ scan_en;
    end
  end

endmodule
