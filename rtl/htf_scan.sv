// Threshold scan of a closed bank: layer counts, 3 x 3 suppression and the two best candidates of each row.
module htf_scan
  import htf_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,            // synchronous, from the input register
  input  logic                               test_enable,
  input  logic                               close_valid,
  input  logic                               close_bank,
  input  logic [COUNT_BITS-1:0]              close_threshold,
  input  logic [NUM_LAYERS-1:0]              close_seed_mask,
  output logic                               read_enable,
  output logic [ROW_BITS:0]                  read_address,     // bank, row
  output logic                               row_read,
  input  logic [NUM_COLUMNS-1:0][63:0]       read_data,
  output cand_slot_t [1:0]                   cand_word,        // to the output register
  output logic                               busy              // pipeline holds a scan
);

  function automatic int ceil_log2(int value);
    int result;
    result = 0;
    while ((1 << result) < value) begin
      result++;
    end
    return result;
  endfunction

  localparam int CELLS = NUM_COLUMNS * NUM_ZBINS;
  localparam int LEVELS = ceil_log2(CELLS);
  localparam int LEAVES = 1 << LEVELS;

  // Cycles counted from the end-of-event word in the slice input register
  localparam int CLOSE_CYCLE = 3;                   // close_valid from the vote stages
  localparam int KEY_CYCLE = CLOSE_CYCLE + 6;       // row 0 keys registered

  // The tree gets a register after level 2 and after each of the top levels, as many as the
  // scan delay leaves room for. With 16 columns that is every level from 2 up.
  localparam int TREE_SLOTS = SCAN_DELAY - 1 - KEY_CYCLE;
  localparam int TREE_STAGES = LEVELS - 1 < TREE_SLOTS ? LEVELS - 1 : TREE_SLOTS;
  localparam int LOWEST_SINGLE = LEVELS - TREE_STAGES + 2;
  localparam int ROOT_CYCLE = KEY_CYCLE + TREE_STAGES;
  localparam int PAD_STAGES = SCAN_DELAY - 1 - ROOT_CYCLE;
  localparam int BUSY_CYCLES = SCAN_DELAY + NUM_ROWS - CLOSE_CYCLE;

  typedef struct packed {
    logic [COUNT_BITS-1:0] count;                   // zero: no candidate
    logic [LEVELS-1:0]     index;                   // column, zbin
  } element_t;

  typedef struct packed {
    element_t first;
    element_t second;
    logic     more;                                 // a third candidate was seen
  } node_t;

  // Two best of two sorted pairs. On equal counts the left pair wins, as it holds the lower indices.
  function automatic node_t merge(node_t left, node_t right);
    node_t result;
    if (right.first.count > left.first.count) begin
      result.first = right.first;
      result.second = right.second.count > left.first.count ? right.second : left.first;
    end else begin
      result.first = left.first;
      result.second = right.first.count > left.second.count ? right.first : left.second;
    end
    result.more = left.more | right.more
                | ((left.second.count != '0) & (right.first.count != '0))
                | ((left.first.count != '0) & (right.second.count != '0));
    return result;
  endfunction

  function automatic logic [COUNT_BITS-1:0] layer_count(logic [NUM_LAYERS-1:0] mask);
    logic [COUNT_BITS-1:0] sum;
    sum = '0;
    for (int layer = 0; layer < NUM_LAYERS; layer++) begin
      sum = sum + COUNT_BITS'(mask[layer]);
    end
    return sum;
  endfunction

  function automatic cand_slot_t slot(element_t element, logic truncated, logic [ROW_BITS-1:0] row);
    cand_slot_t result;
    result = '0;
    if (element.count != '0) begin
      result.valid = 1'b1;
      result.truncated = truncated;
      result.column = COLUMN_BITS'(element.index[LEVELS-1:ZBIN_BITS]);
      result.row = row;
      result.zbin = element.index[ZBIN_BITS-1:0];
      result.count = element.count;
    end
    return result;
  endfunction

  // READ CONTROL
  logic [6:0]                scan_cycle;         // cycles since close, while busy
  logic [COUNT_BITS-1:0]     threshold;
  logic [NUM_LAYERS-1:0]     seed_mask;
  logic                      data_valid;         // read_data register holds a row

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      row_read <= 1'b0;
      data_valid <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (close_valid) begin
        read_enable <= 1'b1;
      end else if (read_address[ROW_BITS-1:0] == ROW_BITS'(NUM_ROWS - 1)) begin
        read_enable <= 1'b0;
      end
      row_read <= read_enable;
      data_valid <= row_read;
      if (close_valid) begin
        busy <= 1'b1;
      end else if (scan_cycle == 7'(BUSY_CYCLES)) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_valid) begin
      read_address <= {close_bank, ROW_BITS'(0)};
      threshold <= close_threshold;
      seed_mask <= close_seed_mask;
      scan_cycle <= '0;
    end else begin
      if (read_enable) begin
        read_address[ROW_BITS-1:0] <= read_address[ROW_BITS-1:0] + 1'b1;
      end
      if (busy) begin
        scan_cycle <= scan_cycle + 1'b1;
      end
    end
  end

  // COLUMN STAGES: READ DATA, LAYER COUNTS, PREVIOUS ROW
  // Rows outside the scan enter as zero counts, so row -1 and row 64 read as empty.
  logic [NUM_COLUMNS-1:0][NUM_ZBINS-1:0][COUNT_BITS-1:0] next_count;   // row r + 1
  logic [NUM_COLUMNS-1:0][NUM_ZBINS-1:0][COUNT_BITS-1:0] center_count; // row r
  logic [NUM_COLUMNS-1:0][NUM_ZBINS-1:0]                 center_qualified;

  for (genvar column = 0; column < NUM_COLUMNS; column++) begin : g_column
    logic                                         column_clk;
    logic [63:0]                                  data;
    logic [NUM_ZBINS-1:0][COUNT_BITS-1:0]         count;
    logic [NUM_ZBINS-1:0]                         qualified;
    logic [NUM_ZBINS-1:0][COUNT_BITS-1:0]         next_count_q;
    logic [NUM_ZBINS-1:0]                         next_qualified_q;
    logic [NUM_ZBINS-1:0][COUNT_BITS-1:0]         center_count_q;
    logic [NUM_ZBINS-1:0]                         center_qualified_q;

    htf_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (busy),
      .test_enable (test_enable),
      .gated_clk   (column_clk)
    );

    always_comb begin
      for (int zbin = 0; zbin < NUM_ZBINS; zbin++) begin
        count[zbin] = layer_count(data[NUM_LAYERS * zbin +: NUM_LAYERS]);
        qualified[zbin] = count[zbin] >= threshold
                        && (data[NUM_LAYERS * zbin +: NUM_LAYERS] & seed_mask) == seed_mask;
      end
    end

    always_ff @(posedge column_clk) begin
      data <= read_data[column];
      next_count_q <= data_valid ? count : '0;
      next_qualified_q <= data_valid ? qualified : '0;
      center_count_q <= next_count_q;
      center_qualified_q <= next_qualified_q;
    end

    assign next_count[column] = next_count_q;
    assign center_count[column] = center_count_q;
    assign center_qualified[column] = center_qualified_q;
  end

  // SUPPRESSION
  // Every comparison between rows r and r + 1 is made once and kept one cycle, when it serves row r + 1.
  logic                                                  tree_clk;
  logic [NUM_COLUMNS-1:0][NUM_ZBINS-1:0][2:0]            below;          // center >= next at column - 1, column, column + 1
  logic [NUM_COLUMNS-1:0][NUM_ZBINS-1:0][2:0]            above;          // the same, one row earlier
  logic [NUM_COLUMNS-1:0][NUM_ZBINS-1:0]                 beside;         // center >= center at column + 1
  logic [NUM_COLUMNS-1:0][NUM_ZBINS-1:0]                 local_maximum;
  logic [LEAVES-1:0][COUNT_BITS-1:0]                     key_next;
  logic [LEAVES-1:0][COUNT_BITS-1:0]                     key;

  htf_clock_gate u_tree_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (busy),
    .test_enable (test_enable),
    .gated_clk   (tree_clk)
  );

  for (genvar column = 0; column < NUM_COLUMNS; column++) begin : g_compare
    for (genvar zbin = 0; zbin < NUM_ZBINS; zbin++) begin : g_zbin
      for (genvar offset = 0; offset < 3; offset++) begin : g_offset
        localparam int NEIGHBOUR = column + offset - 1;
        if (NEIGHBOUR >= 0 && NEIGHBOUR < NUM_COLUMNS) begin : g_inside
          assign below[column][zbin][offset] = center_count[column][zbin] >= next_count[NEIGHBOUR][zbin];
        end else begin : g_outside
          assign below[column][zbin][offset] = 1'b1;
        end
      end

      if (column < NUM_COLUMNS - 1) begin : g_beside
        assign beside[column][zbin] = center_count[column][zbin] >= center_count[column + 1][zbin];
      end else begin : g_edge
        assign beside[column][zbin] = 1'b1;
      end
    end
  end

  // A cell must beat every earlier neighbour and at least equal every later one
  for (genvar column = 0; column < NUM_COLUMNS; column++) begin : g_maximum
    for (genvar zbin = 0; zbin < NUM_ZBINS; zbin++) begin : g_zbin
      logic left_ok;
      logic right_ok;

      if (column > 0) begin : g_left
        assign left_ok = ~beside[column - 1][zbin] & ~above[column - 1][zbin][2];
      end else begin : g_left_edge
        assign left_ok = 1'b1;
      end

      if (column < NUM_COLUMNS - 1) begin : g_right
        assign right_ok = ~above[column + 1][zbin][0];
      end else begin : g_right_edge
        assign right_ok = 1'b1;
      end

      assign local_maximum[column][zbin] = beside[column][zbin] & (&below[column][zbin])
                                         & ~above[column][zbin][1] & left_ok & right_ok;
      assign key_next[NUM_ZBINS * column + zbin] =
        local_maximum[column][zbin] && center_qualified[column][zbin] ? center_count[column][zbin] : '0;
    end
  end

  for (genvar leaf = CELLS; leaf < LEAVES; leaf++) begin : g_unused_leaf
    assign key_next[leaf] = '0;
  end

  always_ff @(posedge tree_clk) begin
    above <= below;
    key <= key_next;
  end

  // TOP TWO OF THE ROW
  // A tree of merges, each level one comparison of counts deep
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int NODES = LEAVES >> level;
    node_t [NODES-1:0] node;

    if (level == 0) begin : g_leaf
      for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf_node
        assign node[leaf].first.count = key[leaf];
        assign node[leaf].first.index = LEVELS'(leaf);
        assign node[leaf].second = '0;
        assign node[leaf].more = 1'b0;
      end
    end else begin : g_merge
      node_t [NODES-1:0] merged;

      for (genvar index = 0; index < NODES; index++) begin : g_node
        assign merged[index] = merge(g_level[level - 1].node[2 * index], g_level[level - 1].node[2 * index + 1]);
      end

      if (level == 2 || level >= LOWEST_SINGLE) begin : g_register
        always_ff @(posedge tree_clk) begin
          node <= merged;
        end
      end else begin : g_through
        assign node = merged;
      end
    end
  end

  // CANDIDATE WORD AND ALIGNMENT
  // Registers pad the tree out to the fixed scan delay.
  localparam int ROOT_ROW_OFFSET = ROOT_CYCLE - CLOSE_CYCLE - 1;

  node_t                              root;
  logic [ROW_BITS-1:0]                root_row;
  cand_slot_t [1:0]                   root_word;

  assign root = g_level[LEVELS].node[0];
  assign root_row = ROW_BITS'(scan_cycle - 7'(ROOT_ROW_OFFSET));
  assign root_word = {slot(root.second, root.more, root_row), slot(root.first, root.more, root_row)};

  if (PAD_STAGES > 0) begin : g_pad
    cand_slot_t [1:0] pad [PAD_STAGES];

    always_ff @(posedge tree_clk) begin
      pad[0] <= root_word;
      for (int stage = 1; stage < PAD_STAGES; stage++) begin
        pad[stage] <= pad[stage - 1];
      end
    end

    assign cand_word = pad[PAD_STAGES - 1];
  end else begin : g_no_pad
    assign cand_word = root_word;
  end

endmodule
