// Slice partition: Hough fill of the column memories and the threshold scan of one impact-parameter slice.
module htf_slice
  import htf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        vote_valid,
  input  logic [51:0] vote_word,
  output logic [39:0] cand_data,
  input  logic [2:0]  slice_id,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,     // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // INPUT REGISTER
  logic        rst_n_q;
  logic        word_valid;
  logic [51:0] word;
  logic [2:0]  slice_index;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    word_valid <= vote_valid;
    word <= vote_word;
    slice_index <= slice_id;
  end

  logic test_enable;

  assign test_enable = scan_en | test_mode;
  assign scan_out = '0;

  // VOTE
  logic [NUM_COLUMNS-1:0]             write_enable;
  logic [NUM_COLUMNS-1:0][ROW_BITS:0] write_address;
  logic [63:0]                        write_mask;
  logic [NUM_COLUMNS-1:0]             write_data;
  logic                               row_read;
  logic                               close_valid;
  logic                               close_bank;
  logic [COUNT_BITS-1:0]              close_threshold;
  logic [NUM_LAYERS-1:0]              close_seed_mask;

  htf_vote u_vote (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .test_enable     (test_enable),
    .word_valid      (word_valid),
    .word            (word),
    .slice_id        (slice_index),
    .row_read        (row_read),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_mask      (write_mask),
    .write_data      (write_data),
    .close_valid     (close_valid),
    .close_bank      (close_bank),
    .close_threshold (close_threshold),
    .close_seed_mask (close_seed_mask)
  );

  // COLUMN MEMORIES
  logic                        read_enable;
  logic [ROW_BITS:0]           read_address;
  logic [NUM_COLUMNS-1:0][63:0] read_data;

  for (genvar column = 0; column < NUM_COLUMNS; column++) begin : g_column
    htf_column_ram u_column (
      .clk           (clk),
      .rst_n         (rst_n_q),
      .test_enable   (test_enable),
      .write_enable  (write_enable[column]),
      .write_address (write_address[column]),
      .write_mask    (write_mask),
      .write_data    (write_data[column]),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[column])
    );
  end

  // SCAN
  cand_slot_t [1:0] cand_word;
  logic             scan_busy;

  htf_scan u_scan (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .test_enable     (test_enable),
    .close_valid     (close_valid),
    .close_bank      (close_bank),
    .close_threshold (close_threshold),
    .close_seed_mask (close_seed_mask),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .row_read        (row_read),
    .read_data       (read_data),
    .cand_word       (cand_word),
    .busy            (scan_busy)
  );

  // OUTPUT REGISTER
  logic output_clk;

  htf_clock_gate u_output_gate (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .enable      (scan_busy),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n_q) begin
      cand_data <= '0;
    end else begin
      cand_data <= cand_word;
    end
  end

endmodule
