// Clock-gating cell of the four-state check, closed at time zero and on an unknown enable.
module ICGx2_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  // An unknown enable closes the gate rather than passing an unknown clock,
  // which Icarus would count as an edge. The testbench flags such an enable.
  reg enable_latch = 1'b0;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latch = (ENA | SE) === 1'b1;
    end
  end

  always @(negedge CLK) begin
    if (htf_fourstate_tb.gate_check && (ENA | SE) !== 1'b0 && (ENA | SE) !== 1'b1) begin
      if (htf_fourstate_tb.unknown_gate_enable < 5) begin
        $display("%0t: enable unknown at %m", $realtime);
      end
      htf_fourstate_tb.unknown_gate_enable = htf_fourstate_tb.unknown_gate_enable + 1;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
