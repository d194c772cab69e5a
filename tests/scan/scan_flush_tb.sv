`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int COMPARED = 96;
  localparam int LONGEST = 16384;

  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic axi_aresetn = 1'b1;
  logic trst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  brx dut (
`include "scan_flush_ports.svh"
  );

  // shift: every clock at 40 ns, in phase
  always #(PERIOD_NS / 2) begin
    clk = ~clk;
    axi_aclk = ~axi_aclk;
    tck = ~tck;
  end

  int expected [CHAINS];
  logic [CHAINS-1:0] sent [LONGEST + COMPARED];
  logic [CHAINS-1:0] seen [LONGEST + COMPARED];
  logic [15:0] prbs [CHAINS];

  function automatic logic [15:0] next_prbs(logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  // a chain flushes when scan_out repeats scan_in after exactly its delay, with no unknown bit
  function automatic int flush_delay(int chain, int cycles, int from, int to);
    for (int delay = from; delay <= to; delay++) begin
      bit match = 1'b1;
      for (int cycle = delay; cycle < cycles && match; cycle++) begin
        if (seen[cycle][chain] !== sent[cycle - delay][chain]) begin
          match = 1'b0;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int cycles;
    int longest;
    int failures;

    // delays from the chain report, else measured
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("delay%0d=%%d", chain), expected[chain])) begin
        expected[chain] = -1;
      end
      longest = expected[chain] > longest ? expected[chain] : longest;
      prbs[chain] = 16'hace1 ^ (16'h1111 * (chain + 1));
    end
    if (!$value$plusargs("longest=%d", cycles)) begin
      cycles = longest;
    end
    cycles = (cycles > longest ? cycles : longest) + COMPARED;
    if (cycles > LONGEST + COMPARED) begin
      $error("scan flush: %0d cycles exceed the bench's %0d", cycles, LONGEST + COMPARED);
      $finish;
    end
    $display("scan flush: %0d shift cycles at %0.1f ns", cycles, PERIOD_NS);

    // drive on the falling edge, sample just before the rising edge
    @(posedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        prbs[chain] = next_prbs(prbs[chain]);
        scan_in[chain] = prbs[chain][0];
      end
      sent[cycle] = scan_in;
      #(PERIOD_NS / 2 - 1.0);
      seen[cycle] = scan_out;
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      if (expected[chain] >= 0) begin
        delay = flush_delay(chain, cycles, expected[chain], expected[chain]);
      end else begin
        delay = flush_delay(chain, cycles, 1, cycles - COMPARED);
      end
      if (delay < 0) begin
        int unknown;
        unknown = 0;
        for (int cycle = 0; cycle < cycles; cycle++) begin
          unknown += $isunknown(seen[cycle][chain]);
        end
        $error("scan flush: chain %0d does not flush%s, %0d of %0d samples unknown", chain,
               expected[chain] >= 0 ? $sformatf(" after %0d cycles", expected[chain]) : "", unknown, cycles);
        failures++;
      end else begin
        $display("scan flush: chain %0d flushes after %0d cycles, %0d bits compared", chain, delay, cycles - delay);
      end
    end
    if (failures == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
