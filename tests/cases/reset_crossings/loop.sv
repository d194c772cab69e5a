module loop (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic a,
  output logic q
);

  logic ring_a;
  logic ring_b;

  assign ring_a = ring_b ^ a;
  assign ring_b = ring_a | test_mode | scan_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= 1'b0;
    end else begin
      q <= ring_b;
    end
  end

endmodule
