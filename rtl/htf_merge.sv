// Cross-slice suppression of the candidate rows and the event's track table of the eight best.
module htf_merge
  import htf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [NUM_SLICES-1:0][39:0] cand_data,
  input  logic        close_valid,
  input  logic [11:0] close_tag,
  input  logic        close_merged,
  input  logic        close_dropped,
  input  logic [8:0]  close_stub_count,
  input  logic [1:0]  close_pair,
  output logic        table_valid,
  output logic [NUM_TRACKS-1:0]                  track_valid,
  output logic [NUM_TRACKS-1:0][2:0]             track_slice,
  output logic [NUM_TRACKS-1:0][COLUMN_BITS-1:0] track_column,
  output logic [NUM_TRACKS-1:0][ROW_BITS-1:0]    track_row,
  output logic [NUM_TRACKS-1:0][ZBIN_BITS-1:0]   track_zbin,
  output logic [NUM_TRACKS-1:0][COUNT_BITS-1:0]  track_count,
  output logic [11:0] table_tag,
  output logic        table_merged,
  output logic        table_dropped,
  output logic        table_overflow,
  output logic        table_truncated,
  output logic [8:0]  table_stub_count,
  output logic [1:0]  table_pair,
  output logic [3:0]  truncated_rows_inc,
  output logic        overflow_inc
);

  // Row r of an event is on cand_data FIRST_ROW_CYCLE + r cycles after its
  // end-of-event word was in the launch register: three vote stations, the
  // scan delay and two of the three candidate stations.
  localparam int FIRST_ROW_CYCLE = 3 + SCAN_DELAY + 2;
  localparam int LAST_ROW_CYCLE = FIRST_ROW_CYCLE + NUM_ROWS - 1;
  localparam int TIMER_BITS = $clog2(LAST_ROW_CYCLE + 1);
  localparam int NUM_SLOTS = 2 * NUM_SLICES;
  localparam int KEY_BITS = 1 + COUNT_BITS;

  // Columns below NUM_COLUMNS need fewer bits than the candidate field.
  localparam int USED_COLUMN_BITS = $clog2(NUM_COLUMNS);

  // entry of one cycle's lists, key on top
  localparam int ENTRY_BITS = KEY_BITS + 3 + USED_COLUMN_BITS + ZBIN_BITS;
  // table entry, the row appended at the bottom
  localparam int TABLE_BITS = ENTRY_BITS + ROW_BITS;

  // Adder tree over the sixteen slots; sixteen ones wrap to zero.
  function automatic logic [3:0] popcount(input logic [NUM_SLOTS-1:0] bits);
    logic [15:0] pairs;
    logic [11:0] quads;
    logic [7:0]  octets;
    for (int n = 0; n < 8; n++) begin
      pairs[2*n +: 2] = 2'(bits[2*n]) + 2'(bits[2*n+1]);
    end
    for (int n = 0; n < 4; n++) begin
      quads[3*n +: 3] = 3'(pairs[4*n +: 2]) + 3'(pairs[4*n+2 +: 2]);
    end
    for (int n = 0; n < 2; n++) begin
      octets[4*n +: 4] = 4'(quads[6*n +: 3]) + 4'(quads[6*n+3 +: 3]);
    end
    popcount = octets[3:0] + octets[7:4];
  endfunction

  // EVENT TIMER
  logic [TIMER_BITS-1:0] timer;
  logic                  timer_running;
  logic                  row_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_running <= 1'b0;
      timer <= '0;
    end else if (close_valid) begin
      timer_running <= 1'b1;
      timer <= TIMER_BITS'(1);
    end else if (timer_running) begin
      timer_running <= timer != TIMER_BITS'(LAST_ROW_CYCLE);
      timer <= timer + 1'b1;
    end
  end

  assign row_window = timer_running && timer >= TIMER_BITS'(FIRST_ROW_CYCLE);

  // EVENT FIELDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_tag <= '0;
      table_merged <= 1'b0;
      table_dropped <= 1'b0;
      table_stub_count <= '0;
      table_pair <= '0;
    end else if (close_valid) begin
      table_tag <= close_tag;
      table_merged <= close_merged;
      table_dropped <= close_dropped;
      table_stub_count <= close_stub_count;
      table_pair <= close_pair;
    end
  end

  // MERGE INPUT REGISTER
  cand_slot_t [NUM_SLICES-1:0][1:0] input_slot;
  logic                  input_valid;
  logic                  input_last;
  logic [ROW_BITS-1:0]   input_row;

  always_ff @(posedge clk) begin
    input_slot <= cand_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_last <= 1'b0;
    end else begin
      input_valid <= row_window;
      input_last <= row_window && timer == TIMER_BITS'(LAST_ROW_CYCLE);
    end
  end

  always_ff @(posedge clk) begin
    input_row <= ROW_BITS'(timer - TIMER_BITS'(FIRST_ROW_CYCLE));
  end

  // TRUNCATED ROWS
  logic [NUM_SLICES-1:0] slice_truncated;
  logic [3:0]            truncated_slices;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_truncated
    assign slice_truncated[s] = input_valid
                                && ((input_slot[s][0].valid && input_slot[s][0].truncated)
                                    || (input_slot[s][1].valid && input_slot[s][1].truncated));
  end

  always_comb begin
    truncated_slices = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      truncated_slices = truncated_slices + 4'(slice_truncated[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      truncated_rows_inc <= '0;
      table_truncated <= 1'b0;
    end else begin
      truncated_rows_inc <= truncated_slices;
      if (close_valid) begin
        table_truncated <= 1'b0;
      end else if (|slice_truncated) begin
        table_truncated <= 1'b1;
      end
    end
  end

  // CROSS-SLICE SUPPRESSION
  // Of a close pair across neighbouring slices exactly one is suppressed:
  // the lower slice keeps a tie.
  logic [NUM_SLICES-1:0][1:0][1:0] lose_upward;    // [slice][slot][upper slot]
  logic [NUM_SLICES-1:0][1:0][1:0] lose_downward;  // [slice][slot][lower slot]
  logic [NUM_SLICES-1:0][1:0]      suppressed;

  assign lose_upward[NUM_SLICES-1] = '0;
  assign lose_downward[0] = '0;

  for (genvar s = 0; s + 1 < NUM_SLICES; s++) begin : g_boundary
    for (genvar lower = 0; lower < 2; lower++) begin : g_lower
      for (genvar upper = 0; upper < 2; upper++) begin : g_upper
        logic [USED_COLUMN_BITS:0] column_gap;
        logic close;
        logic upper_wins;

        assign column_gap = {1'b0, input_slot[s][lower].column[USED_COLUMN_BITS-1:0]}
                            - {1'b0, input_slot[s+1][upper].column[USED_COLUMN_BITS-1:0]};
        assign close = input_slot[s][lower].valid
                       && input_slot[s+1][upper].valid
                       && input_slot[s][lower].zbin == input_slot[s+1][upper].zbin
                       && (column_gap == '0 || column_gap == 1 || column_gap == '1);
        assign upper_wins = input_slot[s+1][upper].count > input_slot[s][lower].count;
        assign lose_upward[s][lower][upper] = close & upper_wins;
        assign lose_downward[s+1][upper][lower] = close & ~upper_wins;
      end
    end
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_suppressed
    for (genvar k = 0; k < 2; k++) begin : g_slot
      assign suppressed[s][k] = |{lose_upward[s][k], lose_downward[s][k]};
    end
  end

  // SURVIVORS AND COUNT ORDER
  // Slots are numbered slice-major, which is the table's order among equal
  // counts of one row. The count comparisons run beside the suppression.
  logic [NUM_SLOTS-1:0]                       alive_next;
  logic [NUM_SLOTS-1:0]                       alive;
  logic [NUM_SLOTS-2:0][NUM_SLOTS-1:0]        later_greater_next;  // [i][j], i < j: count j above count i
  logic [NUM_SLOTS-2:0][NUM_SLOTS-1:0]        later_greater;
  logic [NUM_SLOTS-1:0][COUNT_BITS-1:0]       survivor_count_next;
  logic [NUM_SLOTS-1:0][COUNT_BITS-1:0]       survivor_count;
  logic [NUM_SLOTS-1:0][USED_COLUMN_BITS-1:0] survivor_column_next;
  logic [NUM_SLOTS-1:0][USED_COLUMN_BITS-1:0] survivor_column;
  logic [NUM_SLOTS-1:0][ZBIN_BITS-1:0]        survivor_zbin_next;
  logic [NUM_SLOTS-1:0][ZBIN_BITS-1:0]        survivor_zbin;
  logic                                       survivor_valid;
  logic                                       survivor_last;
  logic [ROW_BITS-1:0]                        survivor_row;

  for (genvar i = 0; i < NUM_SLOTS; i++) begin : g_survivor
    assign alive_next[i] = input_valid && input_slot[i/2][i%2].valid && !suppressed[i/2][i%2];
    assign survivor_count_next[i] = input_slot[i/2][i%2].count;
    assign survivor_column_next[i] = input_slot[i/2][i%2].column[USED_COLUMN_BITS-1:0];
    assign survivor_zbin_next[i] = input_slot[i/2][i%2].zbin;
  end

  for (genvar i = 0; i + 1 < NUM_SLOTS; i++) begin : g_order
    for (genvar j = 0; j < NUM_SLOTS; j++) begin : g_rival
      if (j > i) begin : g_later
        assign later_greater_next[i][j] = input_slot[j/2][j%2].count > input_slot[i/2][i%2].count;
      end else begin : g_earlier
        assign later_greater_next[i][j] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    alive <= alive_next;
    later_greater <= later_greater_next;
    survivor_count <= survivor_count_next;
    survivor_column <= survivor_column_next;
    survivor_zbin <= survivor_zbin_next;
    survivor_row <= input_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      survivor_valid <= 1'b0;
      survivor_last <= 1'b0;
    end else begin
      survivor_valid <= input_valid;
      survivor_last <= input_last;
    end
  end

  // RANKS
  // Every slot gets a distinct place: survivors by count, then slot number,
  // and the suppressed ones after them in slot order.
  logic [NUM_SLOTS-1:0][NUM_SLOTS-1:0]        beaten_by;
  logic [NUM_SLOTS-1:0][3:0]                  rank_next;
  logic [NUM_SLOTS-1:0][3:0]                  rank;
  logic [4:0]                                 alive_total;
  logic [NUM_SLOTS-1:0][COUNT_BITS-1:0]       ranked_count;
  logic [NUM_SLOTS-1:0][USED_COLUMN_BITS-1:0] ranked_column;
  logic [NUM_SLOTS-1:0][ZBIN_BITS-1:0]        ranked_zbin;
  logic [NUM_SLOTS-1:0]                       ranked_alive;
  logic                                       ranked_valid;
  logic                                       ranked_last;
  logic [ROW_BITS-1:0]                        ranked_row;

  for (genvar i = 0; i < NUM_SLOTS; i++) begin : g_rank
    for (genvar j = 0; j < NUM_SLOTS; j++) begin : g_rival
      if (j > i) begin : g_later
        assign beaten_by[i][j] = alive[j] && (!alive[i] || later_greater[i][j]);
      end else if (j < i) begin : g_earlier
        assign beaten_by[i][j] = !(alive[i] && (!alive[j] || later_greater[j][i]));
      end else begin : g_self
        assign beaten_by[i][j] = 1'b0;
      end
    end
    assign rank_next[i] = popcount(beaten_by[i]);
  end

  always_ff @(posedge clk) begin
    rank <= rank_next;
    alive_total <= {alive == '1, popcount(alive)};
    ranked_alive <= alive;
    ranked_count <= survivor_count;
    ranked_column <= survivor_column;
    ranked_zbin <= survivor_zbin;
    ranked_row <= survivor_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ranked_valid <= 1'b0;
      ranked_last <= 1'b0;
    end else begin
      ranked_valid <= survivor_valid;
      ranked_last <= survivor_last;
    end
  end

  // SURVIVOR COUNT
  // Saturates at nine, which is all that the overflow flag needs.
  logic [3:0] survivor_total;
  logic [5:0] survivor_sum;

  assign survivor_sum = 6'(survivor_total) + 6'(alive_total);

  always_ff @(posedge clk) begin
    if (!rst_n || close_valid) begin
      survivor_total <= '0;
    end else if (ranked_valid) begin
      survivor_total <= survivor_sum > 6'(NUM_TRACKS) ? 4'(NUM_TRACKS + 1) : survivor_sum[3:0];
    end
  end

  // BEST EIGHT OF THE ROW
  // Suppressed slots carry a zero key, so the list stays sorted by key.
  logic [NUM_TRACKS-1:0][ENTRY_BITS-1:0] best_next;
  logic [NUM_TRACKS-1:0][ENTRY_BITS-1:0] best;
  logic                                  best_valid;
  logic                                  best_last;
  logic [ROW_BITS-1:0]                   best_row;

  for (genvar place = 0; place < NUM_TRACKS; place++) begin : g_best
    logic [NUM_SLOTS:0][ENTRY_BITS-1:0] gathered;

    assign gathered[0] = '0;
    for (genvar i = 0; i < NUM_SLOTS; i++) begin : g_slot
      logic [ENTRY_BITS-1:0] entry;
      assign entry = {ranked_alive[i],
                      ranked_alive[i] ? ranked_count[i] : COUNT_BITS'(0),
                      3'(i / 2),
                      ranked_column[i],
                      ranked_zbin[i]};
      assign gathered[i+1] = gathered[i] | ({ENTRY_BITS{rank[i] == 4'(place)}} & entry);
    end
    assign best_next[place] = gathered[NUM_SLOTS];
  end

  always_ff @(posedge clk) begin
    best <= best_next;
    best_row <= ranked_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_last <= 1'b0;
    end else begin
      best_valid <= ranked_valid;
      best_last <= ranked_last;
    end
  end

  // TRACK TABLE
  // Table entries come from earlier rows, so they win equal counts.
  logic [NUM_TRACKS-1:0][TABLE_BITS-1:0] track_table;
  logic [NUM_TRACKS-1:0][TABLE_BITS-1:0] row_entry;
  logic [NUM_TRACKS-1:0][TABLE_BITS-1:0] table_next;

  for (genvar n = 0; n < NUM_TRACKS; n++) begin : g_row_entry
    assign row_entry[n] = {best[n], best_row};
  end

  htf_list_merge #(
    .ENTRY_BITS   (TABLE_BITS),
    .KEY_BITS     (KEY_BITS),
    .LEFT_LENGTH  (NUM_TRACKS),
    .RIGHT_LENGTH (NUM_TRACKS),
    .OUT_LENGTH   (NUM_TRACKS)
  ) u_table (
    .left   (track_table),
    .right  (row_entry),
    .merged (table_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || close_valid) begin
      track_table <= '0;
    end else if (best_valid) begin
      track_table <= table_next;
    end
  end

  for (genvar n = 0; n < NUM_TRACKS; n++) begin : g_track
    logic [USED_COLUMN_BITS-1:0] column;
    assign {track_valid[n],
            track_count[n],
            track_slice[n],
            column,
            track_zbin[n],
            track_row[n]} = track_table[n];
    assign track_column[n] = COLUMN_BITS'(column);
  end

  // TABLE DONE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
      overflow_inc <= 1'b0;
    end else begin
      table_valid <= best_valid && best_last;
      overflow_inc <= best_valid && best_last && table_overflow;
    end
  end

  assign table_overflow = survivor_total > 4'(NUM_TRACKS);

endmodule
