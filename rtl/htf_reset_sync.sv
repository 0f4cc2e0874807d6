// Reset synchronizer that asserts and releases a reset in step with its clock.
module htf_reset_sync (
  input  logic clk,
  input  logic reset_in_n,     // raw reset pin, asynchronous
  input  logic test_mode,
  output logic reset_out_n     // synchronous, active low
);

  // The scan flops have no reset pin, so the reset is sampled like any
  // asynchronous input and both edges reach the domain two cycles late.
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= reset_in_n;
    sync_stage2 <= sync_stage1;
  end

  // Test mode gives the tester direct control of the reset
  assign reset_out_n = test_mode ? reset_in_n : sync_stage2;

endmodule
