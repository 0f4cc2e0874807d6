// Merge of two sorted candidate lists into the best OUT_LENGTH entries, by merge ranks.
module htf_list_merge #(
  parameter int ENTRY_BITS = 16,
  parameter int KEY_BITS = 5,           // key in the entry's top bits, higher is better
  parameter int LEFT_LENGTH = 8,
  parameter int RIGHT_LENGTH = 8,
  parameter int OUT_LENGTH = 8
) (
  input  logic [LEFT_LENGTH-1:0][ENTRY_BITS-1:0]  left,    // best first, wins equal keys
  input  logic [RIGHT_LENGTH-1:0][ENTRY_BITS-1:0] right,   // best first
  output logic [OUT_LENGTH-1:0][ENTRY_BITS-1:0]   merged
);

  // Both lists are sorted, so right[j] beats left[i] for a prefix of j and
  // a suffix of i. Entry left[i] lands at place i plus the number of right
  // entries that beat it, and right[j] at place j plus the number of left
  // entries that it does not beat. Each place then picks its single source
  // from two neighbouring comparisons, with no carry through the lists.

  logic [LEFT_LENGTH-1:0][KEY_BITS-1:0]  left_key;
  logic [RIGHT_LENGTH-1:0][KEY_BITS-1:0] right_key;

  for (genvar i = 0; i < LEFT_LENGTH; i++) begin : g_left_key
    assign left_key[i] = left[i][ENTRY_BITS-1 -: KEY_BITS];
  end

  for (genvar j = 0; j < RIGHT_LENGTH; j++) begin : g_right_key
    assign right_key[j] = right[j][ENTRY_BITS-1 -: KEY_BITS];
  end

  for (genvar place = 0; place < OUT_LENGTH; place++) begin : g_place
    logic [LEFT_LENGTH+RIGHT_LENGTH-1:0][ENTRY_BITS-1:0] term;
    logic [LEFT_LENGTH+RIGHT_LENGTH:0][ENTRY_BITS-1:0]   gathered;

    // LEFT SOURCES
    for (genvar i = 0; i < LEFT_LENGTH; i++) begin : g_left
      if (place - i >= 0 && place - i <= RIGHT_LENGTH) begin : g_source
        logic enough;
        logic not_more;
        if (place - i > 0) begin : g_enough
          assign enough = right_key[place-i-1] > left_key[i];
        end else begin : g_first
          assign enough = 1'b1;
        end
        if (place - i < RIGHT_LENGTH) begin : g_not_more
          assign not_more = right_key[place-i] <= left_key[i];
        end else begin : g_last
          assign not_more = 1'b1;
        end
        assign term[i] = {ENTRY_BITS{enough & not_more}} & left[i];
      end else begin : g_none
        assign term[i] = '0;
      end
    end

    // RIGHT SOURCES
    for (genvar j = 0; j < RIGHT_LENGTH; j++) begin : g_right
      if (place - j >= 0 && place - j <= LEFT_LENGTH) begin : g_source
        logic enough;
        logic not_more;
        if (place - j > 0) begin : g_enough
          assign enough = right_key[j] <= left_key[place-j-1];
        end else begin : g_first
          assign enough = 1'b1;
        end
        if (place - j < LEFT_LENGTH) begin : g_not_more
          assign not_more = right_key[j] > left_key[place-j];
        end else begin : g_last
          assign not_more = 1'b1;
        end
        assign term[LEFT_LENGTH+j] = {ENTRY_BITS{enough & not_more}} & right[j];
      end else begin : g_none
        assign term[LEFT_LENGTH+j] = '0;
      end
    end

    // exactly one source is selected
    assign gathered[0] = '0;
    for (genvar n = 0; n < LEFT_LENGTH + RIGHT_LENGTH; n++) begin : g_gather
      assign gathered[n+1] = gathered[n] | term[n];
    end
    assign merged[place] = gathered[LEFT_LENGTH+RIGHT_LENGTH];
  end

endmodule
