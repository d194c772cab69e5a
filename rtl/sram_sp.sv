module sram_sp #(
  parameter int DEPTH   = 512,
  parameter int WIDTH   = 64,
  parameter int SOURCES = 1,
  localparam int AW     = $clog2(DEPTH)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // functional port
  input  logic [SOURCES-1:0] req,
  input  logic               men,
  input  logic               wen,
  input  logic               ren,
  input  logic [AW-1:0]      addr,
  input  logic [WIDTH-1:0]   din,
  input  logic [WIDTH-1:0]   bm,
  output logic [WIDTH-1:0]   dout,

  // bist port
  input  logic               bist_en,
  input  logic               bist_men,
  input  logic               bist_wen,
  input  logic               bist_ren,
  input  logic [AW-1:0]      bist_addr,
  input  logic               bist_data,
  input  logic               bist_cmp,
  input  logic               bist_expect,
  output logic               bist_miss
);

  logic men_pin;
  logic bist_en_pin;
  logic bist_men_pin;

  // scan shift must never touch the array
  assign men_pin      = men & ~scan_en;
  assign bist_en_pin  = bist_en & ~scan_en;
  assign bist_men_pin = bist_men & ~scan_en;

  if (DEPTH == 512 && WIDTH == 64) begin : g_512x64
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(men_pin), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr),
      .A_DIN(din), .A_DLY(1'b1), .A_DOUT(dout), .A_BM(bm),
      .A_BIST_CLK(clk), .A_BIST_EN(bist_en_pin), .A_BIST_MEN(bist_men_pin),
      .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr),
      .A_BIST_DIN({WIDTH{bist_data}}), .A_BIST_BM({WIDTH{1'b1}})
    );
  end else if (DEPTH == 256 && WIDTH == 48) begin : g_256x48
    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(men_pin), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr),
      .A_DIN(din), .A_DLY(1'b1), .A_DOUT(dout), .A_BM(bm),
      .A_BIST_CLK(clk), .A_BIST_EN(bist_en_pin), .A_BIST_MEN(bist_men_pin),
      .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr),
      .A_BIST_DIN({WIDTH{bist_data}}), .A_BIST_BM({WIDTH{1'b1}})
    );
  end else if (DEPTH == 256 && WIDTH == 32) begin : g_256x32
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(men_pin), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr),
      .A_DIN(din), .A_DLY(1'b1), .A_DOUT(dout), .A_BM(bm),
      .A_BIST_CLK(clk), .A_BIST_EN(bist_en_pin), .A_BIST_MEN(bist_men_pin),
      .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr),
      .A_BIST_DIN({WIDTH{bist_data}}), .A_BIST_BM({WIDTH{1'b1}})
    );
  end else if (DEPTH == 256 && WIDTH == 16) begin : g_256x16
    RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(men_pin), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr),
      .A_DIN(din), .A_DLY(1'b1), .A_DOUT(dout), .A_BM(bm),
      .A_BIST_CLK(clk), .A_BIST_EN(bist_en_pin), .A_BIST_MEN(bist_men_pin),
      .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr),
      .A_BIST_DIN({WIDTH{bist_data}}), .A_BIST_BM({WIDTH{1'b1}})
    );
  end else begin : g_64x64
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(men_pin), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr),
      .A_DIN(din), .A_DLY(1'b1), .A_DOUT(dout), .A_BM(bm),
      .A_BIST_CLK(clk), .A_BIST_EN(bist_en_pin), .A_BIST_MEN(bist_men_pin),
      .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr),
      .A_BIST_DIN({WIDTH{bist_data}}), .A_BIST_BM({WIDTH{1'b1}})
    );
  end

  // bist compare in byte groups registered beside the macro, because read data comes late in the cycle
  localparam int GROUPS = WIDTH / 8;

  logic [GROUPS-1:0] group_miss;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_miss <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_miss[g] <= bist_cmp & (dout[8*g +: 8] != {8{bist_expect}});
      end
    end
  end

  assign bist_miss = |group_miss;

  // request and enable rules
  logic men_last;
  logic bist_en_last;

  always_ff @(posedge clk) begin
    men_last     <= men_pin;
    bist_en_last <= bist_en_pin;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($onehot0(req))
        else $error("%m: more than one request in a cycle");
      assert (!(men && !(|req)))
        else $error("%m: enable without a request");
      if (bist_en_pin != bist_en_last) begin
        assert (!men_pin && !men_last && !bist_men_pin)
          else $error("%m: access next to a bist enable change");
      end
      if (scan_en) begin
        assert (!men_pin && !bist_en_pin && !bist_men_pin)
          else $error("%m: macro enabled during scan shift");
      end
    end
  end

endmodule
