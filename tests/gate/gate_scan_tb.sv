module gate_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;

  // DUT, CHAINS, SHIFTS, scan_in, free_inputs, chain_in and chain_out
  `include "gate_scan_probes.svh"

  // Functional inputs change at random in every cycle, so a chain that
  // takes data from them instead of its scan input shows it.
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("SCAN CHAINS %0d SHIFTS %0d SEED %0d", CHAINS, SHIFTS, seed);
    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      for (int bit_index = 0; bit_index < $bits(scan_in); bit_index++) begin
        scan_in[bit_index] = 1'($urandom);
      end
      for (int bit_index = 0; bit_index < $bits(free_inputs); bit_index++) begin
        free_inputs[bit_index] = 1'($urandom);
      end
      #4;
      $display("S %b %b", chain_in, chain_out);
      clk = 1'b1;
      #5;
      clk = 1'b0;
      #1;
    end
    $display("SCAN END");
    $finish;
  end

endmodule
