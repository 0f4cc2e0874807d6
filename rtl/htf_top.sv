// Top level of the track finder: stub input, precompute, stations, eight slices and the hub.
module htf_top
  import htf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // stub input, west edge
  input  logic         stub_in_valid,
  input  logic [63:0]  stub_in_data,

  // track output, notch edge
  output logic         track_out_valid,
  output logic [127:0] track_out_data,

  // APB, south edge
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  htf_reset_sync u_reset_sync_core (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  htf_reset_sync u_reset_sync_apb (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .test_mode   (test_mode),
    .reset_out_n (apb_rst_n)
  );

  // STUB INPUT
  logic                  word_valid;
  logic                  word_end;
  logic [LAYER_BITS-1:0] word_layer;
  logic [5:0]            word_radius;
  logic [PHI_BITS-1:0]   word_phi;
  logic [2:0]            word_z_high;
  logic                  word_two_strip;
  logic [TAG_BITS-1:0]   word_tag;
  logic [INDEX_BITS-1:0] word_index;
  logic [1:0]            word_pair;
  logic                  word_merged;
  logic                  word_dropped;
  logic                  input_open;
  logic                  event_inc;
  logic                  dropped_inc;
  logic                  merged_inc;
  logic                  discarded_inc;

  htf_stub_in u_stub_in (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .stub_in_valid  (stub_in_valid),
    .stub_in_data   (stub_in_data),
    .word_valid     (word_valid),
    .word_end       (word_end),
    .word_layer     (word_layer),
    .word_radius    (word_radius),
    .word_phi       (word_phi),
    .word_z_high    (word_z_high),
    .word_two_strip (word_two_strip),
    .word_tag       (word_tag),
    .word_index     (word_index),
    .word_pair      (word_pair),
    .word_merged    (word_merged),
    .word_dropped   (word_dropped),
    .input_open     (input_open),
    .event_inc      (event_inc),
    .dropped_inc    (dropped_inc),
    .merged_inc     (merged_inc),
    .discarded_inc  (discarded_inc)
  );

  // PRECOMPUTE
  logic [COUNT_BITS-1:0] config_threshold;
  logic [NUM_LAYERS-1:0] config_seed_mask;
  logic                  launch_valid;
  logic [51:0]           launch_word;
  logic [INDEX_BITS-1:0] launch_index;
  logic [1:0]            launch_pair;
  logic                  close_valid;
  logic [TAG_BITS-1:0]   close_tag;
  logic                  close_merged;
  logic                  close_dropped;
  logic [INDEX_BITS-1:0] close_stub_count;
  logic [1:0]            close_pair;

  htf_precompute u_precompute (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .word_valid       (word_valid),
    .word_end         (word_end),
    .word_layer       (word_layer),
    .word_radius      (word_radius),
    .word_phi         (word_phi),
    .word_z_high      (word_z_high),
    .word_two_strip   (word_two_strip),
    .word_tag         (word_tag),
    .word_index       (word_index),
    .word_pair        (word_pair),
    .word_merged      (word_merged),
    .word_dropped     (word_dropped),
    .config_threshold (config_threshold),
    .config_seed_mask (config_seed_mask),
    .launch_valid     (launch_valid),
    .launch_word      (launch_word),
    .launch_index     (launch_index),
    .launch_pair      (launch_pair),
    .close_valid      (close_valid),
    .close_tag        (close_tag),
    .close_merged     (close_merged),
    .close_dropped    (close_dropped),
    .close_stub_count (close_stub_count),
    .close_pair       (close_pair)
  );

  // SIDE-BAND TO THE HUB
  // The stub index and pair travel with the vote word. The end-of-event
  // fields are taken from the first precompute stage, two cycles ahead, so
  // that they reach the merge in the cycle the word is in the launch register.
  typedef struct packed {
    logic [INDEX_BITS-1:0] stub_index;
    logic [1:0]            stub_pair;
    logic                  close_valid;
    logic [TAG_BITS-1:0]   close_tag;
    logic                  close_merged;
    logic                  close_dropped;
    logic [INDEX_BITS-1:0] close_stub_count;
    logic [1:0]            close_pair;
    logic                  input_open;
    logic                  event_inc;
    logic                  dropped_inc;
    logic                  merged_inc;
    logic                  discarded_inc;
  } hub_side_t;

  localparam int HUB_SIDE_BITS = $bits(hub_side_t);

  hub_side_t launch_side;

  always_comb begin
    launch_side.stub_index = launch_index;
    launch_side.stub_pair = launch_pair;
    launch_side.close_valid = close_valid;
    launch_side.close_tag = close_tag;
    launch_side.close_merged = close_merged;
    launch_side.close_dropped = close_dropped;
    launch_side.close_stub_count = close_stub_count;
    launch_side.close_pair = close_pair;
    launch_side.input_open = input_open;
    launch_side.event_inc = event_inc;
    launch_side.dropped_inc = dropped_inc;
    launch_side.merged_inc = merged_inc;
    launch_side.discarded_inc = discarded_inc;
  end

  // FIRST VOTE STATION
  // Middle of the spine, one bank for all slices and the hub. The core
  // reset enters the slices' path here as a data bit.
  logic        first_rst_n;
  logic        first_vote_valid;
  logic [51:0] first_vote_word;
  hub_side_t   first_side;

  htf_vote_station #(
    .SIDE_BITS (HUB_SIDE_BITS)
  ) u_vote_first (
    .clk            (clk),
    .rst_n_in       (core_rst_n),
    .vote_valid_in  (launch_valid),
    .vote_word_in   (launch_word),
    .side_in        (launch_side),
    .rst_n_out      (first_rst_n),
    .vote_valid_out (first_vote_valid),
    .vote_word_out  (first_vote_word),
    .side_out       (first_side)
  );

  // PER-SLICE STATIONS
  // Slices 2p and 2p+1 form column pair p. Each slice has its own second
  // vote station and both candidate stations at its pair's pins, except
  // that the second candidate station of pairs 0 and 1 stands at the middle
  // of the spine and that of pairs 2 and 3 at the hub entry.
  logic [NUM_SLICES-1:0]       slice_rst_n;
  logic [NUM_SLICES-1:0]       slice_vote_valid;
  logic [NUM_SLICES-1:0][51:0] slice_vote_word;
  logic [NUM_SLICES-1:0][39:0] slice_cand;
  logic [NUM_SLICES-1:0][39:0] first_cand;
  logic [NUM_SLICES-1:0][39:0] merge_cand;

  for (genvar i = 0; i < NUM_SLICES; i++) begin : g_slice
    logic unused_side;

    htf_vote_station u_vote_second (
      .clk            (clk),
      .rst_n_in       (first_rst_n),
      .vote_valid_in  (first_vote_valid),
      .vote_word_in   (first_vote_word),
      .side_in        (1'b0),
      .rst_n_out      (slice_rst_n[i]),
      .vote_valid_out (slice_vote_valid[i]),
      .vote_word_out  (slice_vote_word[i]),
      .side_out       (unused_side)
    );

    htf_cand_station u_cand_first (
      .clk      (clk),
      .cand_in  (slice_cand[i]),
      .cand_out (first_cand[i])
    );

    htf_cand_station u_cand_second (
      .clk      (clk),
      .cand_in  (first_cand[i]),
      .cand_out (merge_cand[i])
    );
  end

  // SLICES
  // Chain i enters slice i at scan_in[0] and leaves at scan_out[3]. The
  // flow splices the top's own flops of chain i in ahead of the slice.
  logic [2:0] slice0_chain;
  logic [2:0] slice1_chain;
  logic [2:0] slice2_chain;
  logic [2:0] slice3_chain;
  logic [2:0] slice4_chain;
  logic [2:0] slice5_chain;
  logic [2:0] slice6_chain;
  logic [2:0] slice7_chain;

  htf_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .vote_valid (slice_vote_valid[0]),
    .vote_word  (slice_vote_word[0]),
    .cand_data  (slice_cand[0]),
    .slice_id   (3'd0),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({slice0_chain[2:0], scan_in[0]}),
    .scan_out   ({scan_out[0], slice0_chain[2:0]})
  );

  htf_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .vote_valid (slice_vote_valid[1]),
    .vote_word  (slice_vote_word[1]),
    .cand_data  (slice_cand[1]),
    .slice_id   (3'd1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({slice1_chain[2:0], scan_in[1]}),
    .scan_out   ({scan_out[1], slice1_chain[2:0]})
  );

  htf_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .vote_valid (slice_vote_valid[2]),
    .vote_word  (slice_vote_word[2]),
    .cand_data  (slice_cand[2]),
    .slice_id   (3'd2),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({slice2_chain[2:0], scan_in[2]}),
    .scan_out   ({scan_out[2], slice2_chain[2:0]})
  );

  htf_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .vote_valid (slice_vote_valid[3]),
    .vote_word  (slice_vote_word[3]),
    .cand_data  (slice_cand[3]),
    .slice_id   (3'd3),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({slice3_chain[2:0], scan_in[3]}),
    .scan_out   ({scan_out[3], slice3_chain[2:0]})
  );

  htf_slice u_slice4 (
    .clk        (clk),
    .rst_n      (slice_rst_n[4]),
    .vote_valid (slice_vote_valid[4]),
    .vote_word  (slice_vote_word[4]),
    .cand_data  (slice_cand[4]),
    .slice_id   (3'd4),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({slice4_chain[2:0], scan_in[4]}),
    .scan_out   ({scan_out[4], slice4_chain[2:0]})
  );

  htf_slice u_slice5 (
    .clk        (clk),
    .rst_n      (slice_rst_n[5]),
    .vote_valid (slice_vote_valid[5]),
    .vote_word  (slice_vote_word[5]),
    .cand_data  (slice_cand[5]),
    .slice_id   (3'd5),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({slice5_chain[2:0], scan_in[5]}),
    .scan_out   ({scan_out[5], slice5_chain[2:0]})
  );

  htf_slice u_slice6 (
    .clk        (clk),
    .rst_n      (slice_rst_n[6]),
    .vote_valid (slice_vote_valid[6]),
    .vote_word  (slice_vote_word[6]),
    .cand_data  (slice_cand[6]),
    .slice_id   (3'd6),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({slice6_chain[2:0], scan_in[6]}),
    .scan_out   ({scan_out[6], slice6_chain[2:0]})
  );

  htf_slice u_slice7 (
    .clk        (clk),
    .rst_n      (slice_rst_n[7]),
    .vote_valid (slice_vote_valid[7]),
    .vote_word  (slice_vote_word[7]),
    .cand_data  (slice_cand[7]),
    .slice_id   (3'd7),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({slice7_chain[2:0], scan_in[7]}),
    .scan_out   ({scan_out[7], slice7_chain[2:0]})
  );

  // HUB STATION
  // At the hub entry. Its reset bit resets the hub units, so their reset
  // net stays local.
  logic        hub_rst_n;
  logic        hub_vote_valid;
  logic [51:0] hub_vote_word;
  hub_side_t   hub_side;

  htf_vote_station #(
    .SIDE_BITS (HUB_SIDE_BITS)
  ) u_vote_hub (
    .clk            (clk),
    .rst_n_in       (first_rst_n),
    .vote_valid_in  (first_vote_valid),
    .vote_word_in   (first_vote_word),
    .side_in        (first_side),
    .rst_n_out      (hub_rst_n),
    .vote_valid_out (hub_vote_valid),
    .vote_word_out  (hub_vote_word),
    .side_out       (hub_side)
  );

  // MERGE
  logic                                  table_valid;
  logic [NUM_TRACKS-1:0]                 track_valid;
  logic [NUM_TRACKS-1:0][2:0]            track_slice;
  logic [NUM_TRACKS-1:0][COLUMN_BITS-1:0] track_column;
  logic [NUM_TRACKS-1:0][ROW_BITS-1:0]   track_row;
  logic [NUM_TRACKS-1:0][ZBIN_BITS-1:0]  track_zbin;
  logic [NUM_TRACKS-1:0][COUNT_BITS-1:0] track_count;
  logic [TAG_BITS-1:0]                   table_tag;
  logic                                  table_merged;
  logic                                  table_dropped;
  logic                                  table_overflow;
  logic                                  table_truncated;
  logic [INDEX_BITS-1:0]                 table_stub_count;
  logic [1:0]                            table_pair;
  logic [3:0]                            truncated_rows_inc;
  logic                                  overflow_inc;

  htf_merge u_merge (
    .clk                (clk),
    .rst_n              (hub_rst_n),
    .cand_data          (merge_cand),
    .close_valid        (hub_side.close_valid),
    .close_tag          (hub_side.close_tag),
    .close_merged       (hub_side.close_merged),
    .close_dropped      (hub_side.close_dropped),
    .close_stub_count   (hub_side.close_stub_count),
    .close_pair         (hub_side.close_pair),
    .table_valid        (table_valid),
    .track_valid        (track_valid),
    .track_slice        (track_slice),
    .track_column       (track_column),
    .track_row          (track_row),
    .track_zbin         (track_zbin),
    .track_count        (track_count),
    .table_tag          (table_tag),
    .table_merged       (table_merged),
    .table_dropped      (table_dropped),
    .table_overflow     (table_overflow),
    .table_truncated    (table_truncated),
    .table_stub_count   (table_stub_count),
    .table_pair         (table_pair),
    .truncated_rows_inc (truncated_rows_inc),
    .overflow_inc       (overflow_inc)
  );

  // STUB BUFFER
  logic        read_enable;
  logic [1:0]  read_pair;
  logic [7:0]  read_address;
  logic [63:0] read_even;
  logic [63:0] read_odd;

  htf_stub_buffer u_stub_buffer (
    .clk          (clk),
    .rst_n        (hub_rst_n),
    .write_valid  (hub_vote_valid && !hub_vote_word[51]),
    .write_pair   (hub_side.stub_pair),
    .write_index  (hub_side.stub_index),
    .write_word   (hub_vote_word),
    .read_enable  (read_enable),
    .read_pair    (read_pair),
    .read_address (read_address),
    .read_even    (read_even),
    .read_odd     (read_odd)
  );

  // READBACK
  logic         record_valid;
  logic [127:0] record;
  logic         track_count_inc;

  htf_readback u_readback (
    .clk              (clk),
    .rst_n            (hub_rst_n),
    .scan_en          (scan_en),
    .table_valid      (table_valid),
    .track_valid      (track_valid),
    .track_slice      (track_slice),
    .track_column     (track_column),
    .track_row        (track_row),
    .track_zbin       (track_zbin),
    .track_count      (track_count),
    .table_tag        (table_tag),
    .table_merged     (table_merged),
    .table_dropped    (table_dropped),
    .table_overflow   (table_overflow),
    .table_truncated  (table_truncated),
    .table_stub_count (table_stub_count),
    .table_pair       (table_pair),
    .read_enable      (read_enable),
    .read_pair        (read_pair),
    .read_address     (read_address),
    .read_even        (read_even),
    .read_odd         (read_odd),
    .record_valid     (record_valid),
    .record           (record),
    .track_count_inc  (track_count_inc)
  );

  // TRACK OUTPUT
  htf_track_out u_track_out (
    .clk             (clk),
    .rst_n           (hub_rst_n),
    .record_valid    (record_valid),
    .record          (record),
    .track_out_valid (track_out_valid),
    .track_out_data  (track_out_data)
  );

  // REGISTER INTERFACE
  logic        request;
  logic [9:0]  request_address;
  logic        request_write;
  logic [11:0] request_data;
  logic        acknowledge;
  logic [31:0] acknowledge_data;
  logic        acknowledge_error;
  logic        core_ready;

  htf_apb u_apb (
    .pclk              (pclk),
    .rst_n             (apb_rst_n),
    .paddr             (paddr),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .request           (request),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .acknowledge_data  (acknowledge_data),
    .acknowledge_error (acknowledge_error),
    .core_ready        (core_ready)
  );

  htf_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_data       (request_data),
    .acknowledge        (acknowledge),
    .acknowledge_data   (acknowledge_data),
    .acknowledge_error  (acknowledge_error),
    .core_ready         (core_ready),
    .config_threshold   (config_threshold),
    .config_seed_mask   (config_seed_mask),
    .input_open         (hub_side.input_open),
    .event_inc          (hub_side.event_inc),
    .dropped_inc        (hub_side.dropped_inc),
    .merged_inc         (hub_side.merged_inc),
    .truncated_rows_inc (truncated_rows_inc),
    .overflow_inc       (overflow_inc),
    .discarded_inc      (hub_side.discarded_inc),
    .track_count_inc    (track_count_inc)
  );

  // The pclk chain is stitched by the flow
  assign scan_out[8] = 1'b0;

endmodule
