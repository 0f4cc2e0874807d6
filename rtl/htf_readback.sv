// Readback of an event's stubs against its track table, eight lanes, and the track records.
module htf_readback
  import htf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic        table_valid,
  input  logic [NUM_TRACKS-1:0]                  track_valid,
  input  logic [NUM_TRACKS-1:0][2:0]             track_slice,
  input  logic [NUM_TRACKS-1:0][COLUMN_BITS-1:0] track_column,
  input  logic [NUM_TRACKS-1:0][ROW_BITS-1:0]    track_row,
  input  logic [NUM_TRACKS-1:0][ZBIN_BITS-1:0]   track_zbin,
  input  logic [NUM_TRACKS-1:0][COUNT_BITS-1:0]  track_count,
  input  logic [11:0] table_tag,
  input  logic        table_merged,
  input  logic        table_dropped,
  input  logic        table_overflow,
  input  logic        table_truncated,
  input  logic [8:0]  table_stub_count,
  input  logic [1:0]  table_pair,
  output logic        read_enable,
  output logic [1:0]  read_pair,
  output logic [7:0]  read_address,
  input  logic [63:0] read_even,
  input  logic [63:0] read_odd,
  output logic         record_valid,
  output logic [127:0] record,
  output logic         track_count_inc
);

  // Lane sums a = phi + cs * slope + ss * impact are formed as
  // base + 2 * (c * slope + s * impact), with base shared by the lanes. The
  // column is taken in two-bit digits that pick 0, 1, 2 or 3 times the
  // slope, and the slice picks 0 to 7 times the impact. The precompute's
  // tables give slope up to 1800 and impact up to 2134, so a lies within
  // 18 signed bits for up to 29 columns, and the sums are formed modulo 2^18.
  localparam int SUM_BITS = PHI_BITS + 2;
  localparam int COLUMN_SELECT_BITS = $clog2(NUM_COLUMNS);
  localparam int COLUMN_DIGITS = (COLUMN_SELECT_BITS + 1) / 2;
  localparam int MULTIPLE_BITS = TERM_BITS + 3;
  localparam int LANE_OPERANDS = 2 + COLUMN_DIGITS;
  localparam int COLUMN_OFFSET = NUM_COLUMNS - 1;
  localparam int SLICE_OFFSET = NUM_SLICES - 1;
  localparam int COLUMN_TERMS = signed_terms(COLUMN_OFFSET, 8);
  localparam int BASE_OPERANDS = 2 + COLUMN_TERMS + signed_terms(SLICE_OFFSET, 8);

  // Digit of a constant in canonical signed digits: -1, 0 or 1.
  function automatic int signed_digit(input int value, input int position);
    int rest;
    int digit;
    rest = value;
    digit = 0;
    for (int b = 0; b <= position; b++) begin
      if (rest % 2 != 0) begin
        digit = 2 - rest % 4;
      end else begin
        digit = 0;
      end
      rest = (rest - digit) / 2;
    end
    return digit;
  endfunction

  // nonzero digits below a position
  function automatic int signed_terms(input int value, input int below);
    int terms;
    terms = 0;
    for (int b = 0; b < below; b++) begin
      terms = terms + (signed_digit(value, b) != 0 ? 1 : 0);
    end
    return terms;
  endfunction

  // positive digits, whose subtraction needs a one added back
  function automatic int positive_terms(input int value);
    int terms;
    terms = 0;
    for (int b = 0; b < 8; b++) begin
      terms = terms + (signed_digit(value, b) > 0 ? 1 : 0);
    end
    return terms;
  endfunction

  // TABLE CAPTURE
  logic                                          capture_clk;
  logic [NUM_TRACKS-1:0]                         lane_valid;
  logic [NUM_TRACKS-1:0][2:0]                    lane_slice;
  logic [NUM_TRACKS-1:0][COLUMN_BITS-1:0]        lane_column;
  logic [NUM_TRACKS-1:0][ROW_BITS-1:0]           lane_row;
  logic [NUM_TRACKS-1:0][ZBIN_BITS-1:0]          lane_zbin;
  logic [NUM_TRACKS-1:0][COUNT_BITS-1:0]         lane_count;
  logic [NUM_TRACKS-1:0][COLUMN_DIGITS-1:0][3:0] column_select_next;
  logic [NUM_TRACKS-1:0][COLUMN_DIGITS-1:0][3:0] lane_column_select;  // one-hot digits
  logic [NUM_TRACKS-1:0][NUM_SLICES-1:0]         slice_select_next;
  logic [NUM_TRACKS-1:0][NUM_SLICES-1:0]         lane_slice_select;   // one-hot
  logic [11:0] event_tag;
  logic        event_merged;
  logic        event_dropped;
  logic        event_overflow;
  logic        event_truncated;
  logic [8:0]  event_stub_count;

  for (genvar k = 0; k < NUM_TRACKS; k++) begin : g_select
    logic [2*COLUMN_DIGITS-1:0] digits;
    assign digits = (2*COLUMN_DIGITS)'(track_column[k][COLUMN_SELECT_BITS-1:0]);
    for (genvar d = 0; d < COLUMN_DIGITS; d++) begin : g_digit
      assign column_select_next[k][d] = 4'(1) << digits[2*d +: 2];
    end
    assign slice_select_next[k] = NUM_SLICES'(1) << track_slice[k];
  end

  htf_clock_gate u_capture_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (table_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    lane_valid <= track_valid;
    lane_slice <= track_slice;
    lane_column <= track_column;
    lane_row <= track_row;
    lane_zbin <= track_zbin;
    lane_count <= track_count;
    lane_column_select <= column_select_next;
    lane_slice_select <= slice_select_next;
    event_tag <= table_tag;
    event_merged <= table_merged;
    event_dropped <= table_dropped;
    event_overflow <= table_overflow;
    event_truncated <= table_truncated;
    event_stub_count <= table_stub_count;
  end

  // READ SEQUENCE
  // Stub pairs 0 to (count - 1) / 2 are read. An event without tracks or
  // stubs reads nothing and goes straight to its record.
  logic       skip_read;
  logic [7:0] last_address;
  logic       issue_last;

  assign skip_read = !track_valid[0] || table_stub_count == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else if (table_valid) begin
      read_enable <= !skip_read;
    end else if (issue_last) begin
      read_enable <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (table_valid) begin
      read_address <= '0;
      read_pair <= table_pair;
      last_address <= 8'((table_stub_count - 1'b1) >> 1);
    end else if (read_enable) begin
      read_address <= read_address + 1'b1;
    end
  end

  assign issue_last = read_enable && read_address == last_address;

  // PIPELINE TOKENS
  // The odd stub of the last pair is absent when the count is odd.
  logic [4:0] token_valid;
  logic [4:0] token_last;
  logic [1:0] token_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= '0;
      token_last <= '0;
    end else begin
      token_valid <= {token_valid[3:0], read_enable};
      token_last <= {token_last[3:0], issue_last};
    end
  end

  always_ff @(posedge clk) begin
    token_odd <= {token_odd[0], !(issue_last && event_stub_count[0])};
  end

  // STUB REGISTER
  // Stored word: [60:52] stub index, [51:0] vote word (phi 50:35, slope
  // 34:21, impact 20:7, zbin 6:4, layer 3:1, two_strip 0). The pair shares
  // index bits 8:1, so they are taken from the even word.
  logic [1:0][50:0]      stub_vote;
  logic [INDEX_BITS-2:0] stub_pair_index;

  always_ff @(posedge clk) begin
    stub_vote[0] <= read_even[50:0];
    stub_vote[1] <= read_odd[50:0];
    stub_pair_index <= read_even[60:53];
  end

  // BASE ROWS
  // base = phi - COLUMN_OFFSET * slope - SLICE_OFFSET * impact, with both
  // constants in signed digits and each subtracted term inverted. It is
  // reduced to two rows here and added in the next stage.
  logic [1:0][1:0][SUM_BITS-1:0] base_rows_next;
  logic [1:0][1:0][SUM_BITS-1:0] base_rows;
  logic [1:0][TERM_BITS-1:0]     early_slope;
  logic [1:0][TERM_BITS-1:0]     early_impact;
  logic [1:0][LAYER_BITS-1:0]    early_layer;
  logic [1:0][ZBIN_BITS-1:0]     early_zbin;
  logic [1:0]                    early_two_strip;
  logic [1:0]                    early_valid;
  logic [INDEX_BITS-2:0]         early_pair_index;

  for (genvar e = 0; e < 2; e++) begin : g_base
    logic [BASE_OPERANDS-1:0][SUM_BITS-1:0] operand;
    logic [SUM_BITS-1:0] slope;
    logic [SUM_BITS-1:0] impact;

    assign slope = SUM_BITS'(stub_vote[e][34:21]);
    assign impact = SUM_BITS'(stub_vote[e][20:7]);
    assign operand[0] = SUM_BITS'(stub_vote[e][50:35]);
    assign operand[1] = SUM_BITS'(positive_terms(COLUMN_OFFSET) + positive_terms(SLICE_OFFSET));

    for (genvar b = 0; b < 8; b++) begin : g_digit
      localparam int COLUMN_DIGIT = signed_digit(COLUMN_OFFSET, b);
      localparam int SLICE_DIGIT = signed_digit(SLICE_OFFSET, b);
      localparam int COLUMN_PLACE = 2 + signed_terms(COLUMN_OFFSET, b);
      localparam int SLICE_PLACE = 2 + COLUMN_TERMS + signed_terms(SLICE_OFFSET, b);
      if (COLUMN_DIGIT > 0) begin : g_column_minus
        assign operand[COLUMN_PLACE] = ~(slope << b);
      end else if (COLUMN_DIGIT < 0) begin : g_column_plus
        assign operand[COLUMN_PLACE] = slope << b;
      end
      if (SLICE_DIGIT > 0) begin : g_slice_minus
        assign operand[SLICE_PLACE] = ~(impact << b);
      end else if (SLICE_DIGIT < 0) begin : g_slice_plus
        assign operand[SLICE_PLACE] = impact << b;
      end
    end

    htf_carry_save #(
      .OPERANDS (BASE_OPERANDS),
      .WIDTH    (SUM_BITS)
    ) u_base (
      .operand (operand),
      .rows    (base_rows_next[e])
    );
  end

  always_ff @(posedge clk) begin
    base_rows <= base_rows_next;
    early_slope[0] <= stub_vote[0][34:21];
    early_slope[1] <= stub_vote[1][34:21];
    early_impact[0] <= stub_vote[0][20:7];
    early_impact[1] <= stub_vote[1][20:7];
    early_zbin[0] <= stub_vote[0][6:4];
    early_zbin[1] <= stub_vote[1][6:4];
    early_layer[0] <= stub_vote[0][3:1];
    early_layer[1] <= stub_vote[1][3:1];
    early_two_strip[0] <= stub_vote[0][0];
    early_two_strip[1] <= stub_vote[1][0];
    early_valid[0] <= token_valid[1];
    early_valid[1] <= token_valid[1] && token_odd[1];
    early_pair_index <= stub_pair_index;
  end

  // SHARED TERMS
  logic [1:0][SUM_BITS-1:0]                      base_next;
  logic [1:0][SUM_BITS-1:0]                      base;
  logic [1:0][3:0][MULTIPLE_BITS-1:0]            slope_multiple_next;
  logic [1:0][3:0][MULTIPLE_BITS-1:0]            slope_multiple;
  logic [1:0][NUM_SLICES-1:0][MULTIPLE_BITS-1:0] impact_multiple_next;
  logic [1:0][NUM_SLICES-1:0][MULTIPLE_BITS-1:0] impact_multiple;
  logic [1:0][NUM_LAYERS-1:0]                    layer_next;
  logic [1:0][NUM_LAYERS-1:0]                    stub_layer;
  logic [1:0][ZBIN_BITS-1:0]                     stub_zbin;
  logic [1:0]                                    stub_two_strip;
  logic [1:0]                                    stub_valid;
  logic [INDEX_BITS-2:0]                         pair_index;

  for (genvar e = 0; e < 2; e++) begin : g_shared
    logic [MULTIPLE_BITS-1:0] slope;
    logic [MULTIPLE_BITS-1:0] impact;

    assign base_next[e] = base_rows[e][0] + base_rows[e][1];
    assign layer_next[e] = NUM_LAYERS'(1) << early_layer[e];

    assign slope = MULTIPLE_BITS'(early_slope[e]);
    assign slope_multiple_next[e][0] = '0;
    assign slope_multiple_next[e][1] = slope;
    assign slope_multiple_next[e][2] = slope << 1;
    assign slope_multiple_next[e][3] = slope + (slope << 1);

    assign impact = MULTIPLE_BITS'(early_impact[e]);
    assign impact_multiple_next[e][0] = '0;
    assign impact_multiple_next[e][1] = impact;
    assign impact_multiple_next[e][2] = impact << 1;
    assign impact_multiple_next[e][3] = impact + (impact << 1);
    assign impact_multiple_next[e][4] = impact << 2;
    assign impact_multiple_next[e][5] = impact + (impact << 2);
    assign impact_multiple_next[e][6] = (impact + (impact << 1)) << 1;
    assign impact_multiple_next[e][7] = (impact << 3) - impact;
  end

  always_ff @(posedge clk) begin
    base <= base_next;
    stub_layer <= layer_next;
    slope_multiple <= slope_multiple_next;
    impact_multiple <= impact_multiple_next;
    stub_zbin <= early_zbin;
    stub_two_strip <= early_two_strip;
    stub_valid <= early_valid;
    pair_index <= early_pair_index;
  end

  // LANE TESTS
  // The row test needs only bits 17:10 of a, which must equal the row with
  // zeros above it. Each bit then fixes the carry that it must receive and
  // give, so the two carry-save rows are checked without a carry chain
  // except for the carry out of bits 9:0. The per-bit results, and that
  // carry as generate and propagate of two halves, are registered and
  // combined in the next stage.
  localparam int UPPER_BITS = SUM_BITS - ROW_FRACTION - 1;
  localparam int HALF = ROW_FRACTION / 2;

  logic [NUM_TRACKS-1:0][1:0][UPPER_BITS-1:0] carry_agree_next;
  logic [NUM_TRACKS-1:0][1:0][UPPER_BITS-1:0] carry_agree;
  logic [NUM_TRACKS-1:0][1:0]                 carry_wanted_next;   // carry into bit 10 that the row needs
  logic [NUM_TRACKS-1:0][1:0]                 carry_wanted;
  logic [NUM_TRACKS-1:0][1:0]                 low_generate_next;   // carry out of bits 4:0
  logic [NUM_TRACKS-1:0][1:0]                 low_generate;
  logic [NUM_TRACKS-1:0][1:0]                 high_generate_next;  // carry out of bits 9:5
  logic [NUM_TRACKS-1:0][1:0]                 high_generate;
  logic [NUM_TRACKS-1:0][1:0]                 high_propagate_next;
  logic [NUM_TRACKS-1:0][1:0]                 high_propagate;
  logic [NUM_TRACKS-1:0][1:0]                 zbin_hit_next;
  logic [NUM_TRACKS-1:0][1:0]                 zbin_hit;
  logic [NUM_TRACKS-1:0][1:0]                 match;
  logic [1:0][NUM_LAYERS-1:0]                 match_layer;
  logic [INDEX_BITS-2:0]                      match_pair_index;

  for (genvar k = 0; k < NUM_TRACKS; k++) begin : g_test
    logic [SUM_BITS-1:ROW_FRACTION] target;

    assign target = (SUM_BITS-ROW_FRACTION)'(lane_row[k]);

    for (genvar e = 0; e < 2; e++) begin : g_stub
      logic [LANE_OPERANDS-1:0][SUM_BITS-1:0] operand;
      logic [1:0][SUM_BITS-1:0]               rows;
      logic [NUM_SLICES:0][SUM_BITS-1:0]      impact_term;
      logic [HALF:0]                          low_sum;
      logic [ROW_FRACTION-HALF:0]             high_sum;
      logic [SUM_BITS-1:ROW_FRACTION]         carry_in;
      logic [SUM_BITS-2:ROW_FRACTION]         carry_out;

      assign operand[0] = base[e];

      // static one-hot selects
      for (genvar d = 0; d < COLUMN_DIGITS; d++) begin : g_column
        logic [4:0][SUM_BITS-1:0] slope_term;
        assign slope_term[0] = '0;
        for (genvar m = 0; m < 4; m++) begin : g_multiple
          assign slope_term[m+1] = slope_term[m]
                                   | ({SUM_BITS{lane_column_select[k][d][m]}}
                                      & (SUM_BITS'(slope_multiple[e][m]) << (2*d + 1)));
        end
        assign operand[1+d] = slope_term[4];
      end

      assign impact_term[0] = '0;
      for (genvar m = 0; m < NUM_SLICES; m++) begin : g_slice
        assign impact_term[m+1] = impact_term[m]
                                  | ({SUM_BITS{lane_slice_select[k][m]}}
                                     & (SUM_BITS'(impact_multiple[e][m]) << 1));
      end
      assign operand[1+COLUMN_DIGITS] = impact_term[NUM_SLICES];

      htf_carry_save #(
        .OPERANDS (LANE_OPERANDS),
        .WIDTH    (SUM_BITS)
      ) u_lane_sum (
        .operand (operand),
        .rows    (rows)
      );

      assign low_sum = {1'b0, rows[0][HALF-1:0]} + {1'b0, rows[1][HALF-1:0]};
      assign high_sum = {1'b0, rows[0][ROW_FRACTION-1:HALF]} + {1'b0, rows[1][ROW_FRACTION-1:HALF]};
      assign carry_in = rows[0][SUM_BITS-1:ROW_FRACTION] ^ rows[1][SUM_BITS-1:ROW_FRACTION] ^ target;
      assign carry_out = (rows[0][SUM_BITS-2:ROW_FRACTION] & rows[1][SUM_BITS-2:ROW_FRACTION])
                         | ((rows[0][SUM_BITS-2:ROW_FRACTION] ^ rows[1][SUM_BITS-2:ROW_FRACTION])
                            & ~target[SUM_BITS-2:ROW_FRACTION]);
      assign carry_agree_next[k][e] = ~(carry_out ^ carry_in[SUM_BITS-1:ROW_FRACTION+1]);
      assign carry_wanted_next[k][e] = carry_in[ROW_FRACTION];
      assign low_generate_next[k][e] = low_sum[HALF];
      assign high_generate_next[k][e] = high_sum[ROW_FRACTION-HALF];
      assign high_propagate_next[k][e] = &(rows[0][ROW_FRACTION-1:HALF] ^ rows[1][ROW_FRACTION-1:HALF]);
      assign zbin_hit_next[k][e] = lane_valid[k]
                                   && stub_valid[e]
                                   && (stub_two_strip[e] || stub_zbin[e] == lane_zbin[k]);
    end
  end

  always_ff @(posedge clk) begin
    carry_agree <= carry_agree_next;
    carry_wanted <= carry_wanted_next;
    low_generate <= low_generate_next;
    high_generate <= high_generate_next;
    high_propagate <= high_propagate_next;
    zbin_hit <= zbin_hit_next;
    match_layer <= stub_layer;
    match_pair_index <= pair_index;
  end

  for (genvar k = 0; k < NUM_TRACKS; k++) begin : g_match
    for (genvar e = 0; e < 2; e++) begin : g_stub
      logic low_carry;
      assign low_carry = high_generate[k][e] || (high_propagate[k][e] && low_generate[k][e]);
      assign match[k][e] = zbin_hit[k][e] && low_carry == carry_wanted[k][e] && &carry_agree[k][e];
    end
  end

  // STUB ATTACH
  // The first matching stub of a layer stays, and the even stub comes
  // before the odd one of its pair. Index registers are written once per
  // event behind their own clock gate; the hit flag marks them valid.
  logic [NUM_TRACKS-1:0][NUM_LAYERS-1:0]                 hit;
  logic [NUM_TRACKS-1:0][NUM_LAYERS-1:0][INDEX_BITS-1:0] stub_index;

  for (genvar k = 0; k < NUM_TRACKS; k++) begin : g_lane
    for (genvar layer = 0; layer < NUM_LAYERS; layer++) begin : g_layer
      logic                  even_hit;
      logic                  odd_hit;
      logic                  take;
      logic                  index_clk;
      logic [INDEX_BITS-1:0] index_value;

      assign even_hit = match[k][0] && match_layer[0][layer];
      assign odd_hit = match[k][1] && match_layer[1][layer];
      assign take = (even_hit || odd_hit) && !hit[k][layer];

      always_ff @(posedge clk) begin
        if (!rst_n || table_valid) begin
          hit[k][layer] <= 1'b0;
        end else if (take) begin
          hit[k][layer] <= 1'b1;
        end
      end

      htf_clock_gate u_index_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (index_clk)
      );

      always_ff @(posedge index_clk) begin
        index_value <= {match_pair_index, !even_hit};
      end

      assign stub_index[k][layer] = index_value;
    end
  end

  // RECORD SEQUENCE
  // Table entries with a track come first, so record n is lane n.
  logic                  record_active;
  logic [NUM_TRACKS-1:0] record_select;
  logic [NUM_TRACKS-1:0] next_select;
  logic                  record_last;
  logic                  record_start;

  assign record_start = (table_valid && skip_read) || (token_valid[4] && token_last[4]);
  assign next_select = record_select << 1;
  assign record_last = (next_select & lane_valid) == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_active <= 1'b0;
    end else if (record_start) begin
      record_active <= 1'b1;
    end else if (record_last) begin
      record_active <= 1'b0;
    end
  end

  // The first record's lane comes from the table itself on a skipped read.
  always_ff @(posedge clk) begin
    if (table_valid) begin
      record_select <= NUM_TRACKS'(track_valid[0]);
    end else if (record_start) begin
      record_select <= NUM_TRACKS'(lane_valid[0]);
    end else begin
      record_select <= next_select;
    end
  end

  // RECORD ASSEMBLY
  // Index registers of a layer without a hit hold stale values and are
  // zeroed after the lane select.
  localparam int TRACK_FIELD_BITS = 3 + COLUMN_BITS + ROW_BITS + ZBIN_BITS + COUNT_BITS + NUM_LAYERS;

  logic [NUM_TRACKS:0][TRACK_FIELD_BITS-1:0]                 track_fields;
  logic [NUM_TRACKS:0][NUM_LAYERS-1:0][INDEX_BITS-1:0]       index_fields;
  logic [NUM_LAYERS-1:0][INDEX_BITS-1:0]                     record_index;
  track_record_t                                             record_next;

  assign track_fields[0] = '0;
  assign index_fields[0] = '0;
  for (genvar k = 0; k < NUM_TRACKS; k++) begin : g_record
    assign track_fields[k+1] = track_fields[k]
                               | ({TRACK_FIELD_BITS{record_select[k]}}
                                  & {lane_slice[k],
                                     lane_column[k],
                                     lane_row[k],
                                     lane_zbin[k],
                                     lane_count[k],
                                     hit[k]});
    assign index_fields[k+1] = index_fields[k]
                               | ({NUM_LAYERS*INDEX_BITS{record_select[k]}} & stub_index[k]);
  end

  for (genvar layer = 0; layer < NUM_LAYERS; layer++) begin : g_index
    assign record_index[layer] = {INDEX_BITS{track_fields[NUM_TRACKS][layer]}}
                                 & index_fields[NUM_TRACKS][layer];
  end

  assign record_next = {record_last,
                        record_select == '0,
                        record_last && event_merged,
                        record_last && event_dropped,
                        record_last && event_overflow,
                        record_last && event_truncated,
                        event_tag,
                        track_fields[NUM_TRACKS],
                        record_index,
                        event_stub_count};

  assign record_valid = record_active;
  assign record = record_next;
  assign track_count_inc = record_active && record_select != '0;

endmodule
