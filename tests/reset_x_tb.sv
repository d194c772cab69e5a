`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_NS = 8.333;
  localparam real TCK_NS = 40.0;
  localparam int RESET_CYCLES = 16;
  localparam int MAX_PRINTED = 20;

  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rx_valid = 1'b0;
  logic [11:0] rx_i = '0;
  logic [11:0] rx_q = '0;

  wire live_valid;
  wire dsc_valid;
  wire dec_ready;
  wire rpl_valid;
  wire rpl_last;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire tdo;
  wire [7:0] scan_out;

  // every input at a known value, downstream ready, no transfers offered
  brx dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_aclk(axi_aclk),
    .axi_aresetn(axi_aresetn),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(1'b0),
    .tdo(tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(scan_out),
    .rx_valid(rx_valid),
    .rx_i(rx_i),
    .rx_q(rx_q),
    .live_valid(live_valid),
    .live_chan(),
    .live_i(),
    .live_q(),
    .dsc_valid(dsc_valid),
    .dsc_ready(1'b1),
    .dsc_data(),
    .dec_valid(1'b0),
    .dec_ready(dec_ready),
    .dec_last(1'b0),
    .dec_data('0),
    .rpl_valid(rpl_valid),
    .rpl_ready(1'b1),
    .rpl_last(rpl_last),
    .rpl_data(),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr('0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata('0),
    .s_axi_wstrb('0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr('0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .s_axi_rdata(),
    .s_axi_rresp()
  );

  // clk, with axi_aclk rising on every second rising edge of clk
  always #(CLK_NS / 2) clk = ~clk;
  always @(posedge clk) axi_aclk <= ~axi_aclk;

  // tck, asynchronous
  initial begin
    #3.1;
    forever #(TCK_NS / 2) tck = ~tck;
  end

  // a known sample every 32 cycles once the resets are released, so that the live path runs
  int cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    rx_valid <= rst_n && cycle % 32 == 0;
    rx_i <= 12'(cycle * 37);
    rx_q <= 12'(cycle * 91);
  end

  function automatic string unknown_outputs();
    string found = "";
    if ($isunknown(live_valid)) found = {found, " live_valid"};
    if ($isunknown(dsc_valid)) found = {found, " dsc_valid"};
    if ($isunknown(dec_ready)) found = {found, " dec_ready"};
    if ($isunknown(rpl_valid)) found = {found, " rpl_valid"};
    if ($isunknown(rpl_last)) found = {found, " rpl_last"};
    if ($isunknown(s_axi_awready)) found = {found, " s_axi_awready"};
    if ($isunknown(s_axi_wready)) found = {found, " s_axi_wready"};
    if ($isunknown(s_axi_bvalid)) found = {found, " s_axi_bvalid"};
    if ($isunknown(s_axi_arready)) found = {found, " s_axi_arready"};
    if ($isunknown(s_axi_rvalid)) found = {found, " s_axi_rvalid"};
    if ($isunknown(tdo)) found = {found, " tdo"};
    return found;
  endfunction

  initial begin
    int cycles;
    int failures;
    string found;

    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1000;
    end

    // all three resets asserted together, then released
    repeat (RESET_CYCLES) @(posedge clk);
    @(posedge tck);
    @(negedge clk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    trst_n = 1'b1;
    @(negedge tck);
    tms = 1'b0;
    $display("reset_x: resets released at %0t, checking %0d cycles of clk", $time, cycles);

    // outputs are sampled mid-cycle, away from every clock edge
    failures = 0;
    for (int count = 0; count < cycles; count++) begin
      @(negedge clk);
      found = unknown_outputs();
      if (found != "") begin
        failures++;
        if (failures <= MAX_PRINTED) begin
          $error("reset_x: cycle %0d after release, unknown:%s", count, found);
        end
      end
    end

    if (failures == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: unknown control outputs in %0d of %0d cycles", failures, cycles);
    end
    $finish;
  end

endmodule
