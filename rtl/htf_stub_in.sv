// Stub input register and enforcement of the event framing contract.
module htf_stub_in
  import htf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  stub_in_valid,
  input  logic [63:0]           stub_in_data,

  // framing register
  output logic                  word_valid,      // a word is passed on
  output logic                  word_end,        // end-of-event word
  output logic [LAYER_BITS-1:0] word_layer,
  output logic [5:0]            word_radius,
  output logic [PHI_BITS-1:0]   word_phi,
  output logic [2:0]            word_z_high,     // z[11:9], enough for the z-bin
  output logic                  word_two_strip,
  output logic [TAG_BITS-1:0]   word_tag,
  output logic [INDEX_BITS-1:0] word_index,      // stub index, or stub count at an end word
  output logic [1:0]            word_pair,       // stub-buffer pair of the event
  output logic                  word_merged,
  output logic                  word_dropped,

  output logic                  input_open,
  output logic                  event_inc,
  output logic                  dropped_inc,
  output logic                  merged_inc,
  output logic                  discarded_inc
);

  localparam int OPEN_BITS = 8;       // holds OPEN_DELAY - 1
  localparam int SPACING_BITS = 9;    // holds WINDOW_CYCLES

  typedef enum logic [1:0] {
    CLOSED,      // clear sweep of the partitions
    DISCARD,     // waiting for the first end-of-event word
    OPEN
  } frame_state_t;

  // INPUT REGISTER
  // Only the fields used later are captured. The rest of the word is
  // reserved or below the z-bin resolution.
  logic                  in_valid;
  logic                  in_end;
  logic [LAYER_BITS-1:0] in_layer;
  logic [5:0]            in_radius;
  logic [PHI_BITS-1:0]   in_phi;
  logic [2:0]            in_z_high;
  logic                  in_two_strip;
  logic [TAG_BITS-1:0]   in_tag;

  always_ff @(posedge clk) begin
    in_valid     <= stub_in_valid;
    in_end       <= stub_in_data[63];
    in_layer     <= stub_in_data[62:60];
    in_radius    <= stub_in_data[59:54];
    in_phi       <= stub_in_data[53:38];
    in_z_high    <= stub_in_data[37:35];
    in_two_strip <= stub_in_data[25];
    in_tag       <= stub_in_data[11:0];
  end

  // FRAMING STATE
  frame_state_t            state;
  logic [OPEN_BITS-1:0]    open_timer;
  logic [SPACING_BITS-1:0] spacing;       // cycles since the last end word passed on
  logic [INDEX_BITS-1:0]   stub_count;    // stubs accepted in the open event
  logic                    event_merged;
  logic                    event_dropped;
  logic [1:0]              pair;

  logic window_done;
  logic event_full;
  logic take_stub;
  logic drop_stub;
  logic pass_end;
  logic absorb_end;
  logic discard_word;
  logic sync_end;

  assign window_done = spacing == SPACING_BITS'(WINDOW_CYCLES);
  assign event_full = stub_count == INDEX_BITS'(MAX_STUBS);

  assign take_stub = state == OPEN && in_valid && !in_end && !event_full;
  assign drop_stub = state == OPEN && in_valid && !in_end && event_full;
  assign pass_end = state == OPEN && in_valid && in_end && window_done;
  assign absorb_end = state == OPEN && in_valid && in_end && !window_done;
  assign discard_word = state == DISCARD && in_valid;
  assign sync_end = discard_word && in_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLOSED;
      open_timer <= '0;
      spacing <= '0;
      stub_count <= '0;
      event_merged <= 1'b0;
      event_dropped <= 1'b0;
      pair <= 2'd0;
    end else begin
      // OPEN_DELAY cycles closed after reset
      if (state == CLOSED) begin
        open_timer <= open_timer + 1'b1;
        if (open_timer == OPEN_BITS'(OPEN_DELAY - 1)) begin
          state <= DISCARD;
        end
      end

      if (sync_end) begin
        state <= OPEN;
      end

      // Spacing restarts at an end word passed on or at the discarded sync word
      if (pass_end || sync_end) begin
        spacing <= SPACING_BITS'(1);
      end else if (!window_done) begin
        spacing <= spacing + 1'b1;
      end

      if (pass_end) begin
        stub_count <= '0;
        event_merged <= 1'b0;
        event_dropped <= 1'b0;
        pair <= (pair == 2'd2) ? 2'd0 : pair + 1'b1;
      end else begin
        if (take_stub) begin
          stub_count <= stub_count + 1'b1;
        end
        if (absorb_end) begin
          event_merged <= 1'b1;
        end
        if (drop_stub) begin
          event_dropped <= 1'b1;
        end
      end
    end
  end

  // FRAMING REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      input_open <= 1'b0;
      event_inc <= 1'b0;
      dropped_inc <= 1'b0;
      merged_inc <= 1'b0;
      discarded_inc <= 1'b0;
    end else begin
      word_valid <= take_stub || pass_end;
      input_open <= state == OPEN;
      event_inc <= pass_end;
      dropped_inc <= drop_stub;
      merged_inc <= absorb_end;
      discarded_inc <= discard_word;
    end
  end

  always_ff @(posedge clk) begin
    word_end       <= in_end;
    word_layer     <= in_layer;
    word_radius    <= in_radius;
    word_phi       <= in_phi;
    word_z_high    <= in_z_high;
    word_two_strip <= in_two_strip;
    word_tag       <= in_tag;
    word_index     <= stub_count;
    word_pair      <= pair;
    word_merged    <= event_merged;
    word_dropped   <= event_dropped;
  end

endmodule
