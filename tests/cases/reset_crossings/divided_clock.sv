module divided_clock (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic d,
  output logic q
);

  logic half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= 1'b0;
    end else begin
      half <= !half;
    end
  end

  always_ff @(posedge half or negedge rst_n) begin
    if (!rst_n) begin
      q <= 1'b0;
    end else begin
      q <= d ^ test_mode ^ scan_en;
    end
  end

endmodule
