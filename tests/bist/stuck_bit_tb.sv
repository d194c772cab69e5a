`timescale 1ns/1ps

// STUCK_CELL and STUCK_VALUE come from stuck_cell.svh, which scripts/bist_netlist.sh writes for each fault
`include "stuck_cell.svh"

module stuck_bit_tb;

  brx_tb bench ();

  // one bit of one word of one macro's array, held from the start
  initial
    force bench.dut.`STUCK_CELL = `STUCK_VALUE;

endmodule
