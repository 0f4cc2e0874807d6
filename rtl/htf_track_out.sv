// Track output register at the notch edge, zero when no record is sent.
module htf_track_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         record_valid,
  input  logic [127:0] record,
  output logic         track_out_valid,
  output logic [127:0] track_out_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_out_valid <= 1'b0;
      track_out_data <= '0;
    end else begin
      track_out_valid <= record_valid;
      track_out_data <= record_valid ? record : '0;
    end
  end

endmodule
