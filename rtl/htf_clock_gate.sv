// Clock gate on the ASAP7 integrated clock-gating cell, held open in reset.
module htf_clock_gate (
  input  logic clk,
  input  logic rst_n,        // domain reset, synchronous, active low
  input  logic enable,
  input  logic test_enable,  // scan_en, or a test-mode force
  output logic gated_clk
);

  // A synchronous reset must reach every flop behind the gate, so the gate
  // stays open while the reset is asserted.
  logic open_gate;

  assign open_gate = enable | ~rst_n;

  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
