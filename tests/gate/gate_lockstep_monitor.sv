module gate_lockstep_monitor;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLICES = 8;
  localparam int VOTE_STAGES = 3;            // launch register to slice input register
  localparam int CAND_STAGES = 3;            // slice output register to merge input register
  localparam int FIRST_STAGES = 2;           // first vote station to slice input register
  localparam int SCAN_DELAY = 16;            // end-of-event word in the input register to row 0 at the output
  localparam int SLOT_BITS = 20;
  localparam int VALID_BIT = 19;
  localparam int ROW_LOW = 7;
  localparam int ROW_BITS = 6;
  localparam int END_BIT = 51;
  localparam int FLUSH_CYCLES = 4;           // after which every station holds a captured value
  localparam int PRINT_LIMIT = 12;

  // Register values read from the netlist: vote_reset, vote_valid,
  // vote_word, slice_cand, launch_valid, launch_word, launch_known,
  // first_reset, merge_slot and merge_known
  `include "gate_lockstep_probes.svh"

  logic [VOTE_STAGES-1:0]             launch_valid_history;
  logic [VOTE_STAGES-1:0][51:0]       launch_word_history;
  logic [FIRST_STAGES-1:0]            first_reset_history;
  logic [CAND_STAGES-1:0][SLICES-1:0][39:0] cand_history;
  logic [CAND_STAGES-1:0]             judged_history;

  int          cycle = 0;
  int          errors = 0;
  int          vote_words = 0;
  int          end_words = 0;
  int          candidates = 0;
  int          rows_checked = 0;
  bit          reset_seen = 1'b0;
  bit          judge_rows = 1'b0;
  bit          digest_on = 1'b0;
  logic [63:0] digest = '0;
  int          event_cycle [SLICES];

  function automatic void fail(string message);
    errors++;
    if (errors <= PRINT_LIMIT) $display("LOCKSTEP ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void add(logic [63:0] value);
    digest = {digest[62:0], digest[63]} ^ value;
  endfunction

  initial begin
    for (int slice = 0; slice < SLICES; slice++) event_cycle[slice] = -1;
  end

  // Every register holds its value between clock edges, so the falling edge
  // reads the state left by the rising edge before it.
  always @(negedge gate_lockstep_tb.bench.clk) begin
    cycle++;

    // VOTE WORD AT THE EIGHT INPUT REGISTERS
    if (cycle > FLUSH_CYCLES) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if ({vote_reset[slice], vote_valid[slice], vote_word[slice]} != {vote_reset[0], vote_valid[0], vote_word[0]})
          fail($sformatf("slice %0d input register holds %b %b %h, slice 0 holds %b %b %h", slice,
                         vote_reset[slice], vote_valid[slice], vote_word[slice],
                         vote_reset[0], vote_valid[0], vote_word[0]));
        if (vote_valid[slice] != launch_valid_history[VOTE_STAGES-1] ||
            ((vote_word[slice] ^ launch_word_history[VOTE_STAGES-1]) & launch_known) != '0)
          fail($sformatf("slice %0d input register holds %b %h, the launch register held %b %h %0d cycles before",
                         slice, vote_valid[slice], vote_word[slice] & launch_known,
                         launch_valid_history[VOTE_STAGES-1], launch_word_history[VOTE_STAGES-1] & launch_known,
                         VOTE_STAGES));
        if (vote_reset[slice] != first_reset_history[FIRST_STAGES-1])
          fail($sformatf("slice %0d reset bit %b, the first station held %b %0d cycles before", slice,
                         vote_reset[slice], first_reset_history[FIRST_STAGES-1], FIRST_STAGES));
      end
      if (vote_valid[0]) vote_words++;
      if (vote_valid[0] && vote_word[0][END_BIT]) end_words++;

      // CANDIDATES AT THE MERGE INPUT
      for (int slice = 0; slice < SLICES; slice++) begin
        if (((merge_slot[slice] ^ cand_history[CAND_STAGES-1][slice]) & merge_known[slice]) != '0)
          fail($sformatf("slice %0d merge input slots hold %h, its output register held %h %0d cycles before",
                         slice, merge_slot[slice] & merge_known[slice],
                         cand_history[CAND_STAGES-1][slice] & merge_known[slice], CAND_STAGES));
        for (int slot = 0; slot < 2; slot++) begin
          if (judged_history[CAND_STAGES-1] && merge_slot[slice][slot * SLOT_BITS + VALID_BIT]) candidates++;
        end
      end
    end

    // CANDIDATE ROWS AGAINST THE END-OF-EVENT WORD
    // Rows are judged from the cycle after the reset first reaches the
    // input register, when the output register has been cleared.
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!vote_reset[slice]) begin
        event_cycle[slice] = -1;
      end else if (vote_valid[slice] && vote_word[slice][END_BIT]) begin
        event_cycle[slice] = cycle;
      end
      for (int slot = 0; slot < 2; slot++) begin
        logic [ROW_BITS-1:0] row;
        row = slice_cand[slice][slot * SLOT_BITS + ROW_LOW +: ROW_BITS];
        if (judge_rows && slice_cand[slice][slot * SLOT_BITS + VALID_BIT]) begin
          rows_checked++;
          if (event_cycle[slice] < 0)
            fail($sformatf("slice %0d row %0d candidate with no end-of-event word since reset", slice, row));
          else if (cycle != event_cycle[slice] + SCAN_DELAY + int'(row))
            fail($sformatf("slice %0d row %0d candidate %0d cycles after its end-of-event word, expected %0d",
                           slice, row, cycle - event_cycle[slice], SCAN_DELAY + int'(row)));
        end
      end
    end

    if (cycle > FLUSH_CYCLES && !vote_reset[0]) reset_seen = 1'b1;
    judge_rows = reset_seen;

    // DIGEST
    // Only values that the design passes on are taken, from the end of the
    // first reset, so a register that holds its start state until first
    // written does not count.
    if (reset_seen && vote_reset[0]) digest_on = 1'b1;
    if (digest_on) begin
      add({vote_reset, vote_valid});
      if (vote_valid[0]) add(64'(vote_word[0]));
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (slice_cand[slice][slot * SLOT_BITS + VALID_BIT])
            add(64'(slice_cand[slice][slot * SLOT_BITS +: SLOT_BITS]) ^ 64'(slice * 2 + slot) << 32);
          if (merge_slot[slice][slot * SLOT_BITS + VALID_BIT])
            add(64'(merge_slot[slice][slot * SLOT_BITS +: SLOT_BITS] & merge_known[slice][slot * SLOT_BITS +: SLOT_BITS]));
        end
      end
    end

    launch_valid_history <= {launch_valid_history[VOTE_STAGES-2:0], launch_valid};
    launch_word_history <= {launch_word_history[VOTE_STAGES-2:0], launch_word};
    first_reset_history <= {first_reset_history[FIRST_STAGES-2:0], first_reset};
    cand_history <= {cand_history[CAND_STAGES-2:0], slice_cand};
    judged_history <= {judged_history[CAND_STAGES-2:0], judge_rows};
  end

  final begin
    $display("LOCKSTEP vote words %0d, end-of-event words %0d, candidates %0d, rows %0d, cycles %0d, errors %0d, digest %016h",
             vote_words, end_words, candidates, rows_checked, cycle, errors, digest);
  end

endmodule
