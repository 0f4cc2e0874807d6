// Hough vote of each stub, write port arbitration, bank selection and clearing of the column memories.
module htf_vote
  import htf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,            // synchronous, from the input register
  input  logic                          test_enable,
  input  logic                          word_valid,
  input  logic [51:0]                   word,
  input  logic [2:0]                    slice_id,
  input  logic                          row_read,         // the scan read one more row of the closed bank
  output logic [NUM_COLUMNS-1:0]        write_enable,
  output logic [NUM_COLUMNS-1:0][6:0]   write_address,
  output logic [63:0]                   write_mask,
  output logic [NUM_COLUMNS-1:0]        write_data,    // one copy per column
  output logic                          close_valid,      // an end-of-event word closes the fill bank
  output logic                          close_bank,
  output logic [COUNT_BITS-1:0]         close_threshold,
  output logic [NUM_LAYERS-1:0]         close_seed_mask
);

  localparam int SUM_BITS = 21;                    // a, signed
  localparam int IMPACT_BITS = TERM_BITS + 3;      // 7 * impact
  localparam int SLOPE_SUM_BITS = TERM_BITS + 5;   // 19 * slope
  localparam int UPPER_BITS = SUM_BITS - ROW_FRACTION;
  localparam int ADDRESS_BITS = ROW_BITS + 1;
  localparam int CLEAR_DONE = NUM_ROWS;
  localparam int SWEEP_LAST = 2 * NUM_ROWS - 1;

  // Split of |cs| * slope into a shifted slope and a slope or 3 * slope, for odd |cs| up to 19
  function automatic int high_shift(int magnitude);
    if (magnitude >= 13) begin
      return 4;
    end
    if (magnitude >= 7) begin
      return 3;
    end
    if (magnitude == 5) begin
      return 2;
    end
    return 0;
  endfunction

  function automatic bit low_triple(int magnitude);
    return magnitude == 3 || magnitude == 11 || magnitude == 13 || magnitude == 19;
  endfunction

  function automatic bit low_negative(int magnitude);
    return magnitude == 7 || magnitude == 13 || magnitude == 15;
  endfunction

  function automatic logic [63:0] vote_mask(logic [ZBIN_BITS-1:0] zbin, logic [LAYER_BITS-1:0] layer,
                                            logic two_strip);
    logic [63:0] mask;
    for (int bin = 0; bin < NUM_ZBINS; bin++) begin
      for (int bit_layer = 0; bit_layer < NUM_LAYERS; bit_layer++) begin
        mask[NUM_LAYERS * bin + bit_layer] = (bit_layer == int'(layer)) && (two_strip || bin == int'(zbin));
      end
    end
    return mask;
  endfunction

  vote_stub_t stub;
  // Tag and flags of an end-of-event word are for the top alone
  /* verilator lint_off UNUSEDSIGNAL */
  vote_end_t  end_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign stub = word;
  assign end_word = word;

  // STAGE 1: MULTIPLES OF IMPACT AND SLOPE
  // |ss| is 1, 3, 5 or 7, so |ss| * impact is chosen from three sums formed in parallel.
  logic                         stage1_clk;
  logic                         valid1;
  logic                         end1;
  logic [PHI_BITS-1:0]          phi1;
  logic [IMPACT_BITS-1:0]       impact_multiple1;     // |ss| * impact
  logic [TERM_BITS-1:0]         slope1;
  logic [TERM_BITS+1:0]         slope3_1;
  logic [ZBIN_BITS-1:0]         zbin1;
  logic [LAYER_BITS-1:0]        layer1;
  logic                         two_strip1;
  logic [COUNT_BITS-1:0]        threshold1;
  logic [NUM_LAYERS-1:0]        seed_mask1;
  logic [IMPACT_BITS-1:0]       impact;
  logic [IMPACT_BITS-1:0]       impact3;
  logic [IMPACT_BITS-1:0]       impact5;
  logic [IMPACT_BITS-1:0]       impact7;
  logic [1:0]                   offset_code;          // (|ss| - 1) / 2

  assign impact = IMPACT_BITS'(stub.impact);
  assign impact3 = (impact << 1) + impact;
  assign impact5 = (impact << 2) + impact;
  assign impact7 = (impact << 3) - impact;
  assign offset_code = slice_id[2] ? slice_id[1:0] : ~slice_id[1:0];

  htf_clock_gate u_stage1_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (word_valid),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= word_valid;
    end
  end

  always_ff @(posedge stage1_clk) begin
    end1 <= stub.end_of_event;
    phi1 <= stub.phi;
    case (offset_code)
      2'd0:    impact_multiple1 <= impact;
      2'd1:    impact_multiple1 <= impact3;
      2'd2:    impact_multiple1 <= impact5;
      default: impact_multiple1 <= impact7;
    endcase
    slope1 <= stub.slope;
    slope3_1 <= (TERM_BITS + 2)'(stub.slope) + ((TERM_BITS + 2)'(stub.slope) << 1);
    zbin1 <= stub.zbin;
    layer1 <= stub.layer;
    two_strip1 <= stub.two_strip;
    threshold1 <= end_word.threshold;
    seed_mask1 <= end_word.seed_mask;
  end

  // STAGE 2: SLICE BASE AND COLUMN SLOPE TERMS
  // Both signs of the slice term are formed and the slice's own is selected, to keep a
  // single two-input adder on the path.
  logic                                     stage2_clk;
  logic                                     valid2;
  logic                                     end2;
  logic signed [SUM_BITS-1:0]               base2;          // phi + ss * impact
  logic [NUM_COLUMNS-1:0][SLOPE_SUM_BITS-1:0] slope_term2;  // |cs| * slope
  logic [ZBIN_BITS-1:0]                     zbin2;
  logic [LAYER_BITS-1:0]                    layer2;
  logic                                     two_strip2;
  logic [COUNT_BITS-1:0]                    threshold2;
  logic [NUM_LAYERS-1:0]                    seed_mask2;
  logic signed [SUM_BITS-1:0]               base_plus;
  logic signed [SUM_BITS-1:0]               base_minus;

  assign base_plus = SUM_BITS'(phi1) + SUM_BITS'(impact_multiple1);
  assign base_minus = SUM_BITS'(phi1) - SUM_BITS'(impact_multiple1);

  htf_clock_gate u_stage2_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (valid1),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge stage2_clk) begin
    end2 <= end1;
    base2 <= slice_id[2] ? base_plus : base_minus;
    zbin2 <= zbin1;
    layer2 <= layer1;
    two_strip2 <= two_strip1;
    threshold2 <= threshold1;
    seed_mask2 <= seed_mask1;
  end

  // STAGE 3: ROW OF EACH COLUMN
  logic                                     stage3_clk;
  logic                                     valid3;
  logic                                     end3;
  logic [NUM_COLUMNS-1:0][UPPER_BITS-1:0]   upper3;         // a >> 10
  logic [ZBIN_BITS-1:0]                     zbin3;
  logic [LAYER_BITS-1:0]                    layer3;
  logic                                     two_strip3;
  logic [COUNT_BITS-1:0]                    threshold3;
  logic [NUM_LAYERS-1:0]                    seed_mask3;
  logic                                     take_vote;      // stage 3 holds a stub that may vote
  logic [NUM_COLUMNS-1:0]                   vote_column;

  htf_clock_gate u_stage3_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (valid2),
    .test_enable (test_enable),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  for (genvar column = 0; column < NUM_COLUMNS; column++) begin : g_column
    localparam int OFFSET = 2 * column - (NUM_COLUMNS - 1);
    localparam int MAGNITUDE = OFFSET < 0 ? -OFFSET : OFFSET;
    localparam int HIGH_SHIFT = high_shift(MAGNITUDE);

    logic [SLOPE_SUM_BITS-1:0]    high_term;
    logic [SLOPE_SUM_BITS-1:0]    low_term;
    logic [SLOPE_SUM_BITS-1:0]    slope_term;
    // The fraction bits only carry into the row
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [SUM_BITS-1:0]   sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                         hit;

    if (HIGH_SHIFT > 0) begin : g_high
      assign high_term = SLOPE_SUM_BITS'(slope1) << HIGH_SHIFT;
    end else begin : g_no_high
      assign high_term = '0;
    end

    if (low_triple(MAGNITUDE)) begin : g_triple
      assign low_term = SLOPE_SUM_BITS'(slope3_1);
    end else begin : g_single
      assign low_term = SLOPE_SUM_BITS'(slope1);
    end

    if (low_negative(MAGNITUDE)) begin : g_difference
      assign slope_term = high_term - low_term;
    end else begin : g_sum
      assign slope_term = high_term + low_term;
    end

    always_ff @(posedge stage2_clk) begin
      slope_term2[column] <= slope_term;
    end

    if (OFFSET < 0) begin : g_negative
      assign sum = base2 - SUM_BITS'(slope_term2[column]);
    end else begin : g_positive
      assign sum = base2 + SUM_BITS'(slope_term2[column]);
    end

    always_ff @(posedge stage3_clk) begin
      upper3[column] <= sum[SUM_BITS-1:ROW_FRACTION];
    end

    // 0 <= a < 65536
    assign hit = upper3[column][UPPER_BITS-1:ROW_BITS] == '0;
    assign vote_column[column] = take_vote & hit;
  end

  always_ff @(posedge stage3_clk) begin
    end3 <= end2;
    zbin3 <= zbin2;
    layer3 <= layer2;
    two_strip3 <= two_strip2;
    threshold3 <= threshold2;
    seed_mask3 <= seed_mask2;
  end

  // WRITE PORT ARBITRATION
  // Priority: clear sweep, vote, clear of a row that the scan has read.
  logic                     sweep_active;
  logic [ADDRESS_BITS-1:0]  sweep_address;
  logic                     fill_bank;
  logic                     clear_bank;
  logic [ROW_BITS:0]        clear_count;     // rows of the closed bank cleared
  logic [ROW_BITS:0]        readable_rows;   // rows of the closed bank read by the scan
  logic                     stub3;
  logic                     take_clear;

  assign stub3 = valid3 & ~end3;
  assign take_vote = stub3 & ~sweep_active;
  assign take_clear = ~sweep_active & ~stub3 & (clear_count < readable_rows);
  assign close_valid = valid3 & end3 & ~sweep_active;
  assign close_bank = fill_bank;
  assign close_threshold = threshold3;
  assign close_seed_mask = seed_mask3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
      fill_bank <= 1'b0;
      clear_bank <= 1'b0;
      clear_count <= (ROW_BITS + 1)'(CLEAR_DONE);
      readable_rows <= (ROW_BITS + 1)'(CLEAR_DONE);
    end else begin
      if (sweep_active) begin
        sweep_address <= sweep_address + 1'b1;
        if (sweep_address == ADDRESS_BITS'(SWEEP_LAST)) begin
          sweep_active <= 1'b0;
        end
      end

      if (close_valid) begin
        fill_bank <= ~fill_bank;
        clear_bank <= fill_bank;
        clear_count <= '0;
        readable_rows <= '0;
      end else begin
        if (take_clear) begin
          clear_count <= clear_count + 1'b1;
        end
        if (row_read) begin
          readable_rows <= readable_rows + 1'b1;
        end
      end
    end
  end

  // MEMORY WRITE REGISTERS
  for (genvar column = 0; column < NUM_COLUMNS; column++) begin : g_write
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_enable[column] <= 1'b0;
      end else begin
        write_enable[column] <= sweep_active | take_clear | vote_column[column];
      end
    end

    always_ff @(posedge clk) begin
      if (take_vote) begin
        write_address[column] <= {fill_bank, upper3[column][ROW_BITS-1:0]};
      end else if (sweep_active) begin
        write_address[column] <= sweep_address;
      end else begin
        write_address[column] <= {clear_bank, clear_count[ROW_BITS-1:0]};
      end
    end

    // One data register per column, since a single one would drive the data
    // pins of every memory. Each copy is a flop of its own with keep, because
    // synthesis merges equal bits of one register even when it is kept.
    (* keep *)
    always_ff @(posedge clk) begin
      write_data[column] <= take_vote;
    end
  end

  always_ff @(posedge clk) begin
    write_mask <= take_vote ? vote_mask(zbin3, layer3, two_strip3) : '1;
  end

  // CHECKS
  // Armed by the first reset, so that a random power-up state does not fire them. The flag
  // has no load once synthesis drops the assertions, so its initial value is for simulation.
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      if (close_valid) begin
        assert (clear_count == (ROW_BITS + 1)'(CLEAR_DONE)
                || (take_clear && clear_count == (ROW_BITS + 1)'(CLEAR_DONE - 1)))
          else $error("fill bank switched while it still has rows to clear");
      end
      assert (!(sweep_active && (|(write_data & write_enable))))
        else $error("vote written during the clear sweep");
    end
  end

endmodule
