// Precompute that turns each stub into its vote word, ending at the launch register.
module htf_precompute
  import htf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // framing register
  input  logic                  word_valid,
  input  logic                  word_end,
  input  logic [LAYER_BITS-1:0] word_layer,
  input  logic [5:0]            word_radius,
  input  logic [PHI_BITS-1:0]   word_phi,
  input  logic [2:0]            word_z_high,
  input  logic                  word_two_strip,
  input  logic [TAG_BITS-1:0]   word_tag,
  input  logic [INDEX_BITS-1:0] word_index,
  input  logic [1:0]            word_pair,
  input  logic                  word_merged,
  input  logic                  word_dropped,

  // SCAN_CONFIG
  input  logic [COUNT_BITS-1:0] config_threshold,
  input  logic [NUM_LAYERS-1:0] config_seed_mask,

  // launch register
  output logic                  launch_valid,
  output logic [51:0]           launch_word,
  output logic [INDEX_BITS-1:0] launch_index,
  output logic [1:0]            launch_pair,

  // end-of-event word in the first stage, two cycles ahead of the launch register
  output logic                  close_valid,
  output logic [TAG_BITS-1:0]   close_tag,
  output logic                  close_merged,
  output logic                  close_dropped,
  output logic [INDEX_BITS-1:0] close_stub_count,
  output logic [1:0]            close_pair
);

  // RADIUS TABLES
  // Module radius R = 24 + 2r cm for radius code r. Each table entry is a
  // constant, so synthesis reduces a lookup to logic of the six code bits.
  function automatic logic [TERM_BITS-1:0] slope_of(logic [5:0] radius);
    logic [TERM_BITS-1:0] value;
    value = '0;
    for (int r = 0; r < 64; r++) begin
      if (radius == 6'(r)) begin
        value = TERM_BITS'(12 * (24 + 2 * r));
      end
    end
    return value;
  endfunction

  function automatic logic [TERM_BITS-1:0] impact_of(logic [5:0] radius);
    logic [TERM_BITS-1:0] value;
    value = '0;
    for (int r = 0; r < 64; r++) begin
      if (radius == 6'(r)) begin
        value = TERM_BITS'((51200 + (24 + 2 * r) / 2) / (24 + 2 * r));
      end
    end
    return value;
  endfunction

  // SCAN_CONFIG COPY
  // The register file sits in the hub, so a local copy takes the long wire
  // out of the first stage. A write still reaches an event whole.
  logic [COUNT_BITS-1:0] threshold_q;
  logic [NUM_LAYERS-1:0] seed_mask_q;

  always_ff @(posedge clk) begin
    threshold_q <= config_threshold;
    seed_mask_q <= config_seed_mask;
  end

  // STAGE 1: TABLES AND WORD FORMAT
  vote_stub_t stub_vote;
  vote_end_t  end_vote;

  always_comb begin
    stub_vote.end_of_event = 1'b0;
    stub_vote.phi = word_phi;
    stub_vote.slope = slope_of(word_radius);
    stub_vote.impact = impact_of(word_radius);
    stub_vote.zbin = {~word_z_high[2], word_z_high[1:0]};   // (z + 2048) >> 9
    stub_vote.layer = word_layer;
    stub_vote.two_strip = word_two_strip;

    end_vote.end_of_event = 1'b1;
    end_vote.threshold = threshold_q;
    end_vote.seed_mask = seed_mask_q;
    end_vote.tag = word_tag;
    end_vote.merged = word_merged;
    end_vote.stubs_dropped = word_dropped;
    end_vote.zero = '0;
  end

  // The word is held in the end-word layout, which names the close fields
  logic                  stage1_valid;
  logic                  stage1_close;
  vote_end_t             stage1_word;
  logic [INDEX_BITS-1:0] stage1_index;
  logic [1:0]            stage1_pair;

  // The close fields leave on a long hop to the hub, so each comes from a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_close <= 1'b0;
    end else begin
      stage1_valid <= word_valid;
      stage1_close <= word_valid && word_end;
    end
  end

  always_ff @(posedge clk) begin
    stage1_word  <= word_end ? end_vote : vote_end_t'(stub_vote);
    stage1_index <= word_index;
    stage1_pair  <= word_pair;
  end

  assign close_valid      = stage1_close;
  assign close_tag        = stage1_word.tag;
  assign close_merged     = stage1_word.merged;
  assign close_dropped    = stage1_word.stubs_dropped;
  assign close_stub_count = stage1_index;
  assign close_pair       = stage1_pair;

  // STAGE 2
  logic                  stage2_valid;
  logic [51:0]           stage2_word;
  logic [INDEX_BITS-1:0] stage2_index;
  logic [1:0]            stage2_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_word  <= stage1_word;
    stage2_index <= stage1_index;
    stage2_pair  <= stage1_pair;
  end

  // LAUNCH REGISTER
  // Drives the first spine hop, so nothing follows it but wire
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid <= 1'b0;
    end else begin
      launch_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    launch_word  <= stage2_word;
    launch_index <= stage2_index;
    launch_pair  <= stage2_pair;
  end

endmodule
