module hist_slice #(
  parameter int BANK  = 0,
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // live writes
  input  logic                   hw_soon,
  input  logic [2:0]             hw_soon_bank,
  input  logic                   hw_valid,
  input  logic [2:0]             hw_bank,
  input  logic [8:0]             hw_addr,
  input  logic                   hw_half,
  input  logic [31:0]            hw_data,

  // lanes
  input  logic [LANES-1:0]       ln_req,
  input  logic [LANES-1:0]       ln_rmw,
  input  logic [LANES-1:0][2:0]  ln_bank,
  input  logic [LANES-1:0][8:0]  ln_addr,
  input  logic [LANES-1:0][63:0] ln_corr,
  input  logic [LANES-1:0][1:0]  ln_mask,
  output logic [LANES-1:0]       ln_gnt,

  // acquisition and replay reads
  input  logic                   ar_req,
  input  logic [2:0]             ar_bank,
  input  logic [8:0]             ar_addr,
  output logic                   ar_gnt,
  input  logic                   rp_req,
  input  logic [2:0]             rp_bank,
  input  logic [8:0]             rp_addr,
  output logic                   rp_gnt,
  output logic [63:0]            rd_data,

  // running pass
  input  logic                   pass_active,
  input  logic [4:0]             pass_chan,
  input  logic [15:0]            pass_start,
  input  logic [5:0]             pass_len,

  // macro port
  output logic [3:0]             mem_req,
  output logic                   mem_men,
  output logic                   mem_wen,
  output logic                   mem_ren,
  output logic [8:0]             mem_addr,
  output logic [63:0]            mem_din,
  output logic [63:0]            mem_bm,
  input  logic [63:0]            mem_dout
);

  localparam logic [2:0] THIS_BANK = 3'(BANK);

  // write state for this cycle
  logic live_now;
  logic back_now;
  logic write_now;
  logic live_near;
  logic live_next;
  logic load_go;
  logic read_go;

  // requests aimed at this bank
  logic [LANES-1:0] lane_hit;
  logic [LANES-1:0] lane_ok;
  logic [LANES-1:0] lane_subtract;
  logic             lane_any;
  logic             live_hit;
  logic             ar_hit;
  logic             rp_hit;
  logic             back_grant;
  logic             plain_read;

  assign live_hit = hw_valid && hw_bank == THIS_BANK;
  assign ar_hit   = ar_req && ar_bank == THIS_BANK;
  assign rp_hit   = rp_req && rp_bank == THIS_BANK;

  // a read-modify-write is refused when its write-back would meet the live write
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_hit[l]      = ln_req[l] && ln_bank[l] == THIS_BANK;
      lane_ok[l]       = lane_hit[l] && !(ln_rmw[l] && live_next);
      lane_subtract[l] = ln_rmw[l] && ln_bank[l] == THIS_BANK;
    end
  end

  assign lane_any   = |lane_ok;
  assign ln_gnt     = write_now ? '0 : lane_ok;
  assign ar_gnt     = ar_hit && !write_now && !lane_any;
  assign rp_gnt     = rp_hit && !write_now && !lane_any && !ar_hit;
  assign back_grant = |(ln_gnt & ln_rmw);
  assign plain_read = !write_now && (|(lane_ok & ~ln_rmw) || (!lane_any && (ar_hit || rp_hit)));

  // lane fields of the request on this bank
  logic [8:0]  lane_addr;
  logic [63:0] lane_corr;
  logic [1:0]  lane_mask;

  always_comb begin
    lane_addr = '0;
    lane_corr = '0;
    lane_mask = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_hit[l]) begin
        lane_addr = lane_addr | ln_addr[l];
        lane_corr = lane_corr | ln_corr[l];
        lane_mask = lane_mask | ln_mask[l];
      end
    end
  end

  // write flags and gate enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_near <= 1'b0;
      live_next <= 1'b0;
      live_now  <= 1'b0;
      back_now  <= 1'b0;
      write_now <= 1'b0;
      load_go   <= 1'b0;
      read_go   <= 1'b0;
    end else begin
      live_near <= hw_soon && hw_soon_bank == THIS_BANK;
      live_next <= live_near;
      live_now  <= live_hit;
      back_now  <= back_grant;
      write_now <= live_hit || back_grant;
      load_go   <= live_near || |lane_subtract;
      read_go   <= plain_read;
    end
  end

  // the live write reaches the macro one cycle after hw_valid, so its data
  // can be merged with the saturation constants ahead of the write cycle
  logic load_clk;
  logic read_clk;

  cgate u_gate_load (.clk(clk), .enable(load_go), .scan_en(scan_en), .gclk(load_clk));
  cgate u_gate_read (.clk(clk), .enable(read_go), .scan_en(scan_en), .gclk(read_clk));

  logic [63:0] correction;
  logic [63:0] alternative;
  logic [8:0]  write_addr;
  logic [1:0]  write_half;

  always_ff @(posedge load_clk) begin
    correction <= lane_corr;
    for (int part = 0; part < 4; part++) begin
      if (live_hit) begin
        alternative[16*part +: 16] <= hw_data[16*(part%2) +: 16];
      end else begin
        alternative[16*part +: 16] <= {!lane_corr[16*part+15], {15{lane_corr[16*part+15]}}};
      end
    end
  end

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
      write_half <= '0;
    end else if (live_hit) begin
      write_addr <= hw_addr;
      write_half <= {hw_half, !hw_half};
    end else begin
      write_addr <= lane_addr;
      write_half <= lane_mask;
    end
  end

  always_ff @(posedge read_clk) begin
    rd_data <= mem_dout;
  end

  // subtract and clamp, from the read data to the write data
  // a sparse prefix carry per part, written out so that synthesis keeps its depth
  for (genvar part = 0; part < 4; part++) begin : g_part
    logic [15:0]      x;
    logic [15:0]      inverse;
    logic [15:0]      propagate;
    logic [4:0][15:0] carry_gen;
    logic [3:0][15:0] carry_pass;
    logic [15:0]      difference;
    logic             overflow;
    logic             select;

    assign x         = mem_dout[16*part +: 16];
    assign inverse   = ~correction[16*part +: 16];
    assign propagate = x ^ inverse;

    // generate and transmit take one simple gate from the read data; the carry into bit 0 is 1
    assign carry_gen[0]  = (x & inverse) | {15'd0, x[0] | inverse[0]};
    assign carry_pass[0] = x | inverse;

    for (genvar level = 1; level <= 4; level++) begin : g_level
      localparam int SPAN = 1 << (level - 1);
      for (genvar i = 0; i < 16; i++) begin : g_bit
        if (i >= SPAN) begin : g_merge
          assign carry_gen[level][i] = carry_gen[level-1][i] | (carry_pass[level-1][i] & carry_gen[level-1][i-SPAN]);
        end else begin : g_keep
          assign carry_gen[level][i] = carry_gen[level-1][i];
        end
        if (level < 4 && i >= SPAN) begin : g_merge_pass
          assign carry_pass[level][i] = carry_pass[level-1][i] & carry_pass[level-1][i-SPAN];
        end else if (level < 4) begin : g_keep_pass
          assign carry_pass[level][i] = carry_pass[level-1][i];
        end
      end
    end

    assign difference = propagate ^ {carry_gen[4][14:0], 1'b1};

    // overflow only when the signs differ, and then the result takes the sign of the correction
    assign overflow = !propagate[15] && !(carry_gen[4][14] ^ correction[16*part+15]);
    assign select   = live_now || overflow;

    assign mem_din[16*part +: 16] = select ? alternative[16*part +: 16] : difference;
  end

  // macro port
  assign mem_wen  = write_now;
  assign mem_ren  = plain_read || back_grant;
  assign mem_men  = write_now || plain_read || back_grant;
  assign mem_bm   = {{32{write_half[1]}}, {32{write_half[0]}}};
  assign mem_req  = {rp_gnt, ar_gnt, back_now || |ln_gnt, live_now};

  always_comb begin
    if (write_now) begin
      mem_addr = write_addr;
    end else if (lane_any) begin
      mem_addr = lane_addr;
    end else if (ar_hit) begin
      mem_addr = ar_addr;
    end else begin
      mem_addr = rp_addr;
    end
  end

  // port and span rules
  function automatic logic in_span(input logic [8:0] addr, input logic half);
    logic [4:0] chan;
    logic [4:0] distance;
    logic [7:0] offset;
    chan     = {addr[8:7], THIS_BANK};
    distance = chan - pass_chan;
    offset   = 8'(16'({addr[6:0], half}) - pass_start);
    in_span  = (distance == 5'd31 || distance == 5'd0 || distance == 5'd1)
               && {1'b0, offset} < {1'b0, pass_len, 2'b00};
  endfunction

  // the lane keeps its address and mask, with its request low, through the write-back
  logic [LANES-1:0] lane_behind;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_behind[l] = !ln_req[l] && ln_bank[l] == THIS_BANK && ln_addr[l] == write_addr && ln_mask[l] == write_half;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($countones(lane_hit) <= 1)
        else $error("%m: more than one lane addresses bank %0d", BANK);
      assert (live_next == live_hit)
        else $error("%m: live write without its announcement, or announcement without a write");
      assert (!(live_now && back_now))
        else $error("%m: write-back meets a live write");
      assert (!(back_grant && !load_go))
        else $error("%m: read-modify-write granted while the correction register is not clocked");
      if (back_now) begin
        assert (|lane_behind)
          else $error("%m: write-back does not follow a lane's read at the same address");
        assert (pass_active)
          else $error("%m: write-back outside a pass");
        assert (!write_half[0] || in_span(write_addr, 1'b0))
          else $error("%m: write-back of word %0d even half outside the pass's span", write_addr);
        assert (!write_half[1] || in_span(write_addr, 1'b1))
          else $error("%m: write-back of word %0d odd half outside the pass's span", write_addr);
      end
    end
  end

endmodule
