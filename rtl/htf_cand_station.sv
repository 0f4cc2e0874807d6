// Register stage of one candidate bus on its way to the merge.
module htf_cand_station (
  input  logic        clk,
  input  logic [39:0] cand_in,
  output logic [39:0] cand_out
);

  logic [39:0] cand_q;

  // Kept so that synthesis cannot merge the copies placed by the bus plan
  (* keep *)
  always_ff @(posedge clk) begin
    cand_q <= cand_in;
  end

  assign cand_out = cand_q;

endmodule
