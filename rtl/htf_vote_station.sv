// Register stage of the vote word, its reset bit and an optional side-band.
module htf_vote_station #(
  parameter int SIDE_BITS = 0,
  localparam int SIDE_WIDTH = (SIDE_BITS > 0) ? SIDE_BITS : 1
) (
  input  logic                  clk,
  input  logic                  rst_n_in,
  input  logic                  vote_valid_in,
  input  logic [51:0]           vote_word_in,
  input  logic [SIDE_WIDTH-1:0] side_in,
  output logic                  rst_n_out,
  output logic                  vote_valid_out,
  output logic [51:0]           vote_word_out,
  output logic [SIDE_WIDTH-1:0] side_out
);

  // The station has no reset of its own, because it carries the reset as
  // data. Kept so that synthesis cannot merge the equal copies.
  logic        rst_n_q;
  logic        vote_valid_q;
  logic [51:0] vote_word_q;

  (* keep *)
  always_ff @(posedge clk) begin
    rst_n_q      <= rst_n_in;
    vote_valid_q <= vote_valid_in;
    vote_word_q  <= vote_word_in;
  end

  assign rst_n_out      = rst_n_q;
  assign vote_valid_out = vote_valid_q;
  assign vote_word_out  = vote_word_q;

  // SIDE-BAND
  if (SIDE_BITS > 0) begin : g_side
    logic [SIDE_BITS-1:0] side_q;

    (* keep *)
    always_ff @(posedge clk) begin
      side_q <= side_in;
    end

    assign side_out = side_q;
  end else begin : g_no_side
    assign side_out = '0;
  end

endmodule
