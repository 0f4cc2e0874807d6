package htf_model;

  // SIZES
  localparam int COLUMNS = 16;
  localparam int SLICES = 8;
  localparam int ROWS = 64;
  localparam int ZBINS = 8;
  localparam int LAYERS = 8;
  localparam int STUB_LIMIT = 384;
  localparam int WINDOW = 477;
  localparam int TABLE_SIZE = 8;
  localparam int OPEN_DELAY = 192;
  localparam int RECORD_LATENCY = 320;       // end-of-event word in to last record out
  localparam int SCAN_CONFIG_RESET = 'h306;

  // First clk edge whose word the stub input takes after a core reset,
  // counting the first edge that samples rst_n high as edge 1. Test mode
  // passes rst_n around its synchronizer, which saves two edges.
  localparam int OPEN_EDGE = OPEN_DELAY + 2;
  localparam int OPEN_EDGE_TEST_MODE = OPEN_DELAY;

  // WORDS
  typedef struct packed {
    logic              end_of_event;
    logic [2:0]        layer;
    logic [5:0]        radius;
    logic [15:0]       phi;
    logic signed [11:0] z;
    logic              two_strip;
    logic [24:0]       reserved;
  } stub_word_t;

  typedef struct packed {
    logic             last;
    logic             empty;
    logic             merged;
    logic             stubs_dropped;
    logic             overflow;
    logic             truncated;
    logic [11:0]      tag;
    logic [2:0]       slice;
    logic [4:0]       column;
    logic [5:0]       row;
    logic [2:0]       zbin;
    logic [3:0]       count;
    logic [7:0]       layer_hit;
    logic [7:0][8:0]  stub_index;            // layer 7 first
    logic [8:0]       stub_count;
  } record_t;

  typedef struct {
    int phi;
    int slope;
    int impact;
    int zbin;
    int layer;
    bit two_strip;
  } vote_t;

  typedef struct {
    int threshold;
    int seed_mask;
  } settings_t;

  typedef struct {
    bit valid;
    bit truncated;
    int column;
    int row;
    int zbin;
    int count;
  } candidate_t;

  typedef struct {
    int count;
    int row;
    int slice;
    int slot;
    int column;
    int zbin;
  } track_t;

  // PRECOMPUTE
  function automatic int radius_cm(int radius_code);
    return 24 + 2 * radius_code;
  endfunction

  function automatic int slope_of(int radius_code);
    return 12 * radius_cm(radius_code);
  endfunction

  function automatic int impact_of(int radius_code);
    int radius;
    radius = radius_cm(radius_code);
    return (51200 + radius / 2) / radius;
  endfunction

  function automatic int zbin_of(logic signed [11:0] z);
    return (int'(z) + 2048) >>> 9;
  endfunction

  function automatic vote_t vote_of(logic [63:0] word);
    stub_word_t stub;
    vote_t vote;
    stub = word;
    vote.phi = int'(stub.phi);
    vote.slope = slope_of(int'(stub.radius));
    vote.impact = impact_of(int'(stub.radius));
    vote.zbin = zbin_of(stub.z);
    vote.layer = int'(stub.layer);
    vote.two_strip = stub.two_strip;
    return vote;
  endfunction

  function automatic settings_t settings_of(int scan_config);
    settings_t settings;
    settings.threshold = scan_config & 'hf;
    settings.seed_mask = (scan_config >> 8) & 'hff;
    return settings;
  endfunction

  // HOUGH ARITHMETIC
  function automatic int column_offset(int column);
    return 2 * column - (COLUMNS - 1);
  endfunction

  function automatic int slice_offset(int slice);
    return 2 * slice - (SLICES - 1);
  endfunction

  function automatic int hough_sum(vote_t vote, int slice, int column);
    return vote.phi + column_offset(column) * vote.slope + slice_offset(slice) * vote.impact;
  endfunction

  // Row of a vote, or -1 when the vote is dropped
  function automatic int row_of(vote_t vote, int slice, int column);
    int sum;
    sum = hough_sum(vote, slice, column);
    if (sum < 0 || sum >= 65536) return -1;
    return sum >> 10;
  endfunction

  function automatic int popcount(int mask);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++) count += (mask >> bit_index) & 1;
    return count;
  endfunction

  function automatic bit better_candidate(candidate_t first, candidate_t second);
    if (first.count != second.count) return first.count > second.count;
    if (first.column != second.column) return first.column < second.column;
    return first.zbin < second.zbin;
  endfunction

  // ONE SLICE: FILL AND SCAN
  class hough_slice;
    int slice;
    int hough_cell [COLUMNS][ROWS][ZBINS];         // layer mask of each Hough cell
    candidate_t slot [ROWS][2];
    bit truncated [ROWS];

    function new(int slice);
      this.slice = slice;
      clear();
    endfunction

    function void clear();
      for (int column = 0; column < COLUMNS; column++)
        for (int row = 0; row < ROWS; row++)
          for (int zbin = 0; zbin < ZBINS; zbin++) hough_cell[column][row][zbin] = 0;
      for (int row = 0; row < ROWS; row++) begin
        slot[row][0] = '{default: 0};
        slot[row][1] = '{default: 0};
        truncated[row] = 0;
      end
    endfunction

    function void vote(vote_t stub);
      int row;
      for (int column = 0; column < COLUMNS; column++) begin
        row = row_of(stub, slice, column);
        if (row < 0) continue;
        if (stub.two_strip) begin
          for (int zbin = 0; zbin < ZBINS; zbin++) hough_cell[column][row][zbin] |= 1 << stub.layer;
        end else begin
          hough_cell[column][row][stub.zbin] |= 1 << stub.layer;
        end
      end
    endfunction

    function int count_at(int column, int row, int zbin);
      if (column < 0 || column >= COLUMNS || row < 0 || row >= ROWS) return 0;
      return popcount(hough_cell[column][row][zbin]);
    endfunction

    // Earlier neighbours must be lower, later ones no higher
    function bit local_maximum(int column, int row, int zbin, int count);
      int neighbour;
      bit earlier;
      for (int row_step = -1; row_step <= 1; row_step++) begin
        for (int column_step = -1; column_step <= 1; column_step++) begin
          if (row_step == 0 && column_step == 0) continue;
          neighbour = count_at(column + column_step, row + row_step, zbin);
          earlier = row_step < 0 || (row_step == 0 && column_step < 0);
          if (earlier && count <= neighbour) return 0;
          if (!earlier && count < neighbour) return 0;
        end
      end
      return 1;
    endfunction

    function void scan(settings_t settings);
      candidate_t found [$];
      candidate_t candidate;
      candidate_t best;
      candidate_t second;
      int mask;
      int count;
      for (int row = 0; row < ROWS; row++) begin
        found.delete();
        for (int column = 0; column < COLUMNS; column++) begin
          for (int zbin = 0; zbin < ZBINS; zbin++) begin
            mask = hough_cell[column][row][zbin];
            count = popcount(mask);
            if (count < settings.threshold) continue;
            if ((mask & settings.seed_mask) != settings.seed_mask) continue;
            if (!local_maximum(column, row, zbin, count)) continue;
            candidate = '{valid: 1, truncated: 0, column: column, row: row, zbin: zbin, count: count};
            found.push_back(candidate);
          end
        end

        // best two of the row
        best = '{default: 0};
        second = '{default: 0};
        foreach (found[index]) begin
          if (!best.valid || better_candidate(found[index], best)) begin
            second = best;
            best = found[index];
          end else if (!second.valid || better_candidate(found[index], second)) begin
            second = found[index];
          end
        end
        truncated[row] = found.size() > 2;
        best.truncated = truncated[row];
        second.truncated = truncated[row] && second.valid;
        slot[row][0] = best;
        slot[row][1] = second;
      end
    endfunction
  endclass

  // EVENTS
  class event_data;
    vote_t stubs [$];                        // accepted stubs in index order
    int tag;
    bit merged;
    bit stubs_dropped;
    int first_cycle;                         // first word taken for the event
    int end_cycle;                           // end-of-event word that closed it
  endclass

  class event_result;
    record_t records [$];
    int truncated_rows;
    bit overflow;
    int tracks;
    int faults;                              // internal consistency faults
    track_t table_entries [$];
  endclass

  // CROSS-SLICE SUPPRESSION AND TRACK TABLE
  // Survivors come out in row, slice and slot order, so a stable sort on the
  // count alone gives the table order.
  function automatic void merge_rows(hough_slice slices [SLICES], ref track_t survivors [$],
                                     ref int truncated_rows);
    candidate_t candidate;
    candidate_t other;
    bit suppressed;
    track_t track;
    int column_distance;
    survivors.delete();
    truncated_rows = 0;
    for (int row = 0; row < ROWS; row++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (slices[slice].truncated[row]) truncated_rows++;
        for (int slot = 0; slot < 2; slot++) begin
          candidate = slices[slice].slot[row][slot];
          if (!candidate.valid) continue;
          suppressed = 0;
          for (int neighbour = slice - 1; neighbour <= slice + 1; neighbour += 2) begin
            if (neighbour < 0 || neighbour >= SLICES) continue;
            for (int other_slot = 0; other_slot < 2; other_slot++) begin
              other = slices[neighbour].slot[row][other_slot];
              if (!other.valid || other.zbin != candidate.zbin) continue;
              column_distance = other.column - candidate.column;
              if (column_distance < -1 || column_distance > 1) continue;
              if (other.count > candidate.count) suppressed = 1;
              if (other.count == candidate.count && neighbour < slice) suppressed = 1;
            end
          end
          if (suppressed) continue;
          track = '{count: candidate.count, row: row, slice: slice, slot: slot,
                    column: candidate.column, zbin: candidate.zbin};
          survivors.push_back(track);
        end
      end
    end
  endfunction

  function automatic void sort_table(ref track_t tracks [$]);
    track_t moving;
    int position;
    for (int index = 1; index < tracks.size(); index++) begin
      moving = tracks[index];
      position = index;
      while (position > 0 && tracks[position - 1].count < moving.count) begin
        tracks[position] = tracks[position - 1];
        position--;
      end
      tracks[position] = moving;
    end
  endfunction

  // READBACK AND RECORDS
  function automatic bit stub_matches(vote_t stub, track_t track);
    if (row_of(stub, track.slice, track.column) != track.row) return 0;
    return stub.two_strip || stub.zbin == track.zbin;
  endfunction

  function automatic event_result evaluate(event_data event_in, settings_t settings);
    event_result result;
    hough_slice slices [SLICES];
    track_t survivors [$];
    track_t track;
    record_t record;
    int attached [LAYERS];
    int truncated_rows;
    int cell_mask;

    result = new();
    for (int slice = 0; slice < SLICES; slice++) begin
      slices[slice] = new(slice);
      foreach (event_in.stubs[index]) slices[slice].vote(event_in.stubs[index]);
      slices[slice].scan(settings);
    end

    merge_rows(slices, survivors, truncated_rows);
    sort_table(survivors);
    result.truncated_rows = truncated_rows;
    result.overflow = survivors.size() > TABLE_SIZE;
    while (survivors.size() > TABLE_SIZE) void'(survivors.pop_back());
    result.tracks = survivors.size();
    result.table_entries = survivors;
    result.faults = 0;

    foreach (survivors[entry]) begin
      track = survivors[entry];
      for (int layer = 0; layer < LAYERS; layer++) attached[layer] = -1;
      foreach (event_in.stubs[index]) begin
        if (attached[event_in.stubs[index].layer] >= 0) continue;
        if (stub_matches(event_in.stubs[index], track)) attached[event_in.stubs[index].layer] = index;
      end

      record = '0;
      record.tag = event_in.tag[11:0];
      record.slice = track.slice[2:0];
      record.column = track.column[4:0];
      record.row = track.row[5:0];
      record.zbin = track.zbin[2:0];
      record.count = track.count[3:0];
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (attached[layer] < 0) continue;
        record.layer_hit[layer] = 1'b1;
        record.stub_index[layer] = attached[layer][8:0];
      end
      record.stub_count = event_in.stubs.size();

      // attached stubs are exactly the layers of the Hough cell
      cell_mask = slices[track.slice].hough_cell[track.column][track.row][track.zbin];
      if (int'(record.layer_hit) != cell_mask || popcount(cell_mask) != track.count) result.faults++;
      result.records.push_back(record);
    end

    if (result.records.size() == 0) begin
      record = '0;
      record.empty = 1'b1;
      record.tag = event_in.tag[11:0];
      record.stub_count = event_in.stubs.size();
      result.records.push_back(record);
    end

    // event flags on the last record
    record = result.records[result.records.size() - 1];
    record.last = 1'b1;
    record.merged = event_in.merged;
    record.stubs_dropped = event_in.stubs_dropped;
    record.overflow = result.overflow;
    record.truncated = truncated_rows > 0;
    result.records[result.records.size() - 1] = record;
    return result;
  endfunction

  // FRAMING CONTRACT OF THE STUB INPUT
  typedef enum int {NOT_TAKEN, TAKEN, CLOSED} take_t;

  class framing_model;
    bit in_reset;
    bit discarding;
    int release_cycle;
    int open_cycle;                          // first cycle whose word is taken
    int discard_cycle;                       // end-of-event word that opened the input
    int last_passed;                         // end-of-event word last passed on, or the discarded one
    int events;
    int dropped;
    int merged;
    int discarded;
    event_data current;

    function new();
      core_reset();
    endfunction

    function void core_reset();
      in_reset = 1;
      discarding = 1;
      release_cycle = 0;
      open_cycle = 0;
      discard_cycle = 0;
      last_passed = 0;
      events = 0;
      dropped = 0;
      merged = 0;
      discarded = 0;
      current = new();
      current.first_cycle = -1;
    endfunction

    // cycle is the first edge that samples rst_n high
    function void core_release(int cycle, bit test_mode);
      in_reset = 0;
      release_cycle = cycle;
      open_cycle = cycle + (test_mode ? OPEN_EDGE_TEST_MODE : OPEN_EDGE) - 1;
    endfunction

    // Stub input word in one cycle; a closed event is returned in closed
    function take_t take(int cycle, logic [63:0] word, output event_data closed);
      closed = null;
      if (in_reset || cycle < open_cycle) return NOT_TAKEN;

      if (discarding) begin
        discarded++;
        if (word[63]) begin
          discarding = 0;
          discard_cycle = cycle;
          last_passed = cycle;
        end
        return TAKEN;
      end

      if (current.first_cycle < 0) current.first_cycle = cycle;
      if (!word[63]) begin
        if (current.stubs.size() < STUB_LIMIT) begin
          current.stubs.push_back(vote_of(word));
        end else begin
          dropped++;
          current.stubs_dropped = 1;
        end
        return TAKEN;
      end

      if (cycle - last_passed < WINDOW) begin
        merged++;
        current.merged = 1;
        return TAKEN;
      end

      events++;
      last_passed = cycle;
      current.tag = int'(word[11:0]);
      current.end_cycle = cycle;
      closed = current;
      current = new();
      current.first_cycle = -1;
      return CLOSED;
    endfunction
  endclass

  // WORD BUILDERS
  function automatic logic [63:0] stub_word(int layer, int radius_code, int phi, int z, bit two_strip,
                                            logic [24:0] reserved);
    stub_word_t stub;
    stub.end_of_event = 1'b0;
    stub.layer = layer[2:0];
    stub.radius = radius_code[5:0];
    stub.phi = phi[15:0];
    stub.z = z[11:0];
    stub.two_strip = two_strip;
    stub.reserved = reserved;
    return stub;
  endfunction

  function automatic logic [63:0] end_word(int tag, logic [50:0] ignored);
    return {1'b1, ignored, tag[11:0]};
  endfunction

  function automatic string record_text(record_t record);
    string text;
    text = $sformatf("last=%0d empty=%0d merged=%0d dropped=%0d overflow=%0d truncated=%0d tag=%03x",
                     record.last, record.empty, record.merged, record.stubs_dropped, record.overflow,
                     record.truncated, record.tag);
    text = {text, $sformatf(" slice=%0d column=%0d row=%0d zbin=%0d count=%0d hits=%02x",
                            record.slice, record.column, record.row, record.zbin, record.count,
                            record.layer_hit)};
    text = {text, " index="};
    for (int layer = 0; layer < LAYERS; layer++)
      text = {text, $sformatf("%0d%s", record.stub_index[layer], layer < LAYERS - 1 ? "," : "")};
    text = {text, $sformatf(" stubs=%0d", record.stub_count)};
    return text;
  endfunction

  // SELF-TEST ON HAND-WORKED CASES
  function automatic int expect_value(string name, longint actual, longint expected);
    if (actual == expected) return 0;
    $display("MODEL SELF-TEST MISMATCH %s: %0d, expected %0d", name, actual, expected);
    return 1;
  endfunction

  function automatic int check_slot(string name, candidate_t slot, bit valid, bit truncated, int column,
                                    int row, int zbin, int count);
    int faults;
    faults = expect_value({name, " valid"}, slot.valid, valid);
    if (!valid) return faults;
    faults += expect_value({name, " truncated"}, slot.truncated, truncated);
    faults += expect_value({name, " column"}, slot.column, column);
    faults += expect_value({name, " row"}, slot.row, row);
    faults += expect_value({name, " zbin"}, slot.zbin, zbin);
    faults += expect_value({name, " count"}, slot.count, count);
    return faults;
  endfunction

  function automatic int self_test();
    int faults;
    int slopes [LAYERS] = '{384, 576, 768, 960, 1152, 1344, 1536, 1728};
    int impacts [LAYERS] = '{1600, 1067, 800, 640, 533, 457, 400, 356};
    int phis [LAYERS] = '{19008, 19349, 19424, 19392, 19307, 19191, 19056, 18908};
    vote_t vote;
    settings_t settings;
    hough_slice slice;
    hough_slice slices [SLICES];
    track_t survivors [$];
    int truncated_rows;
    event_data event_in;
    event_result result;
    record_t record;
    logic [127:0] record_bits;
    framing_model framing;
    event_data closed;
    take_t taken;

    faults = 0;

    // radius tables
    faults += expect_value("slope(0)", slope_of(0), 288);
    faults += expect_value("slope(63)", slope_of(63), 1800);
    faults += expect_value("impact(0)", impact_of(0), 2133);
    faults += expect_value("impact(1)", impact_of(1), 1969);
    faults += expect_value("impact(13)", impact_of(13), 1024);
    faults += expect_value("impact(63)", impact_of(63), 341);
    for (int layer = 0; layer < LAYERS; layer++) begin
      faults += expect_value($sformatf("slope(%0d)", 8 * layer + 4), slope_of(8 * layer + 4), slopes[layer]);
      faults += expect_value($sformatf("impact(%0d)", 8 * layer + 4), impact_of(8 * layer + 4), impacts[layer]);
    end

    // z-bins
    faults += expect_value("zbin(-2048)", zbin_of(-12'sd2048), 0);
    faults += expect_value("zbin(-1537)", zbin_of(-12'sd1537), 0);
    faults += expect_value("zbin(-1536)", zbin_of(-12'sd1536), 1);
    faults += expect_value("zbin(-1)", zbin_of(-12'sd1), 3);
    faults += expect_value("zbin(0)", zbin_of(12'sd0), 4);
    faults += expect_value("zbin(2047)", zbin_of(12'sd2047), 7);

    // vote word fields
    vote = vote_of(stub_word(5, 13, 'h1234, -700, 0, '1));
    faults += expect_value("vote phi", vote.phi, 'h1234);
    faults += expect_value("vote slope", vote.slope, 600);
    faults += expect_value("vote impact", vote.impact, 1024);
    faults += expect_value("vote zbin", vote.zbin, 2);
    faults += expect_value("vote layer", vote.layer, 5);

    // rows and dropped votes
    vote.phi = 32768;
    faults += expect_value("row s4 c8", row_of(vote, 4, 8), 33);
    faults += expect_value("row s4 c0", row_of(vote, 4, 0), 24);
    faults += expect_value("row s0 c0", row_of(vote, 0, 0), 16);
    vote.phi = 100;
    faults += expect_value("row below range", row_of(vote, 0, 0), -1);
    vote.phi = 65000;
    faults += expect_value("row above range", row_of(vote, 7, 15), -1);
    vote.phi = 63911;
    faults += expect_value("row at 65535", row_of(vote, 4, 8), 63);
    vote.phi = 63912;
    faults += expect_value("row at 65536", row_of(vote, 4, 8), -1);
    vote.phi = 1624;
    faults += expect_value("row at 0", row_of(vote, 3, 7), 0);
    vote.phi = 1623;
    faults += expect_value("row at -1", row_of(vote, 3, 7), -1);

    // scan: threshold 6, seed layers 0 and 1
    settings = '{threshold: 6, seed_mask: 'h03};
    slice = new(0);
    slice.hough_cell[3][10][2] = 'hff;                                // single cell
    slice.hough_cell[3][12][2] = 'h3f;                                // row plateau
    slice.hough_cell[4][12][2] = 'h3f;
    slice.hough_cell[5][20][1] = 'h3f;                                // column plateau
    slice.hough_cell[5][21][1] = 'h3f;
    slice.hough_cell[6][30][1] = 'h7f;                                // diagonal plateau
    slice.hough_cell[7][31][1] = 'h7f;
    slice.hough_cell[3][40][0] = 'h3f;                                // later neighbour higher
    slice.hough_cell[3][41][0] = 'h7f;
    slice.hough_cell[9][50][0] = 'h3f;                                // same row, later column higher
    slice.hough_cell[10][50][0] = 'h7f;
    slice.hough_cell[3][5][0] = 'h3f;                                 // two z-bins apart
    slice.hough_cell[3][5][1] = 'h3f;
    slice.hough_cell[0][60][0] = 'h3f;                                // three in one row
    slice.hough_cell[5][60][3] = 'hff;
    slice.hough_cell[10][60][7] = 'h3f;
    slice.hough_cell[12][45][0] = 'hfc;                               // seed layers missing
    slice.hough_cell[12][47][0] = 'h1f;                               // under threshold
    slice.hough_cell[15][63][7] = 'h3f;                               // array corner
    slice.scan(settings);
    faults += check_slot("single", slice.slot[10][0], 1, 0, 3, 10, 2, 8);
    faults += check_slot("single slot 1", slice.slot[10][1], 0, 0, 0, 0, 0, 0);
    faults += check_slot("row plateau", slice.slot[12][0], 1, 0, 3, 12, 2, 6);
    faults += check_slot("row plateau slot 1", slice.slot[12][1], 0, 0, 0, 0, 0, 0);
    faults += check_slot("column plateau", slice.slot[20][0], 1, 0, 5, 20, 1, 6);
    faults += check_slot("column plateau later", slice.slot[21][0], 0, 0, 0, 0, 0, 0);
    faults += check_slot("diagonal plateau", slice.slot[30][0], 1, 0, 6, 30, 1, 7);
    faults += check_slot("diagonal plateau later", slice.slot[31][0], 0, 0, 0, 0, 0, 0);
    faults += check_slot("lower earlier", slice.slot[40][0], 0, 0, 0, 0, 0, 0);
    faults += check_slot("higher later", slice.slot[41][0], 1, 0, 3, 41, 0, 7);
    faults += check_slot("same row higher", slice.slot[50][0], 1, 0, 10, 50, 0, 7);
    faults += check_slot("same row higher slot 1", slice.slot[50][1], 0, 0, 0, 0, 0, 0);
    faults += check_slot("z-bins apart slot 0", slice.slot[5][0], 1, 0, 3, 5, 0, 6);
    faults += check_slot("z-bins apart slot 1", slice.slot[5][1], 1, 0, 3, 5, 1, 6);
    faults += check_slot("three slot 0", slice.slot[60][0], 1, 1, 5, 60, 3, 8);
    faults += check_slot("three slot 1", slice.slot[60][1], 1, 1, 0, 60, 0, 6);
    faults += check_slot("seed missing", slice.slot[45][0], 0, 0, 0, 0, 0, 0);
    faults += check_slot("under threshold", slice.slot[47][0], 0, 0, 0, 0, 0, 0);
    faults += check_slot("corner", slice.slot[63][0], 1, 0, 15, 63, 7, 6);
    settings = '{threshold: 1, seed_mask: 0};
    slice.clear();
    slice.hough_cell[0][0][0] = 'h80;
    slice.scan(settings);
    faults += check_slot("origin", slice.slot[0][0], 1, 0, 0, 0, 0, 1);

    // cross-slice suppression and table order
    for (int index = 0; index < SLICES; index++) slices[index] = new(index);
    slices[2].slot[10][0] = '{valid: 1, truncated: 0, column: 5, row: 10, zbin: 1, count: 7};
    slices[3].slot[10][0] = '{valid: 1, truncated: 0, column: 6, row: 10, zbin: 1, count: 7};
    slices[4].slot[11][0] = '{valid: 1, truncated: 0, column: 5, row: 11, zbin: 2, count: 6};
    slices[5].slot[11][0] = '{valid: 1, truncated: 0, column: 5, row: 11, zbin: 2, count: 8};
    slices[0].slot[20][0] = '{valid: 1, truncated: 0, column: 1, row: 20, zbin: 0, count: 8};
    slices[1].slot[20][0] = '{valid: 1, truncated: 0, column: 1, row: 20, zbin: 0, count: 7};
    slices[2].slot[20][0] = '{valid: 1, truncated: 0, column: 1, row: 20, zbin: 0, count: 6};
    slices[4].slot[20][0] = '{valid: 1, truncated: 0, column: 1, row: 20, zbin: 1, count: 6};
    slices[5].slot[20][0] = '{valid: 1, truncated: 0, column: 3, row: 20, zbin: 1, count: 7};
    slices[6].slot[20][0] = '{valid: 1, truncated: 0, column: 3, row: 20, zbin: 2, count: 7};
    slices[6].slot[20][1] = '{valid: 1, truncated: 0, column: 9, row: 20, zbin: 2, count: 7};
    slices[7].slot[20][0] = '{valid: 1, truncated: 0, column: 10, row: 20, zbin: 2, count: 7};
    slices[1].slot[30][0] = '{valid: 1, truncated: 1, column: 4, row: 30, zbin: 0, count: 7};
    slices[1].slot[30][1] = '{valid: 1, truncated: 1, column: 8, row: 30, zbin: 0, count: 7};
    slices[1].truncated[30] = 1;
    slices[3].slot[30][0] = '{valid: 1, truncated: 0, column: 4, row: 30, zbin: 0, count: 7};
    merge_rows(slices, survivors, truncated_rows);
    sort_table(survivors);
    faults += expect_value("truncated rows", truncated_rows, 1);
    faults += expect_value("survivors", survivors.size(), 10);
    if (survivors.size() == 10) begin
      // count 8: row 11 slice 5, row 20 slice 0
      faults += expect_value("table 0 slice", survivors[0].slice, 5);
      faults += expect_value("table 1 slice", survivors[1].slice, 0);
      // count 7: row 10 slice 2; row 20 slices 5, 6 slot 0, 6 slot 1; row 30 slices 1, 1, 3
      faults += expect_value("table 2 slice", survivors[2].slice, 2);
      faults += expect_value("table 3 slice", survivors[3].slice, 5);
      faults += expect_value("table 4 slice", survivors[4].slice, 6);
      faults += expect_value("table 4 slot", survivors[4].slot, 0);
      faults += expect_value("table 5 slot", survivors[5].slot, 1);
      faults += expect_value("table 6 row", survivors[6].row, 30);
      faults += expect_value("table 6 slot", survivors[6].slot, 0);
      faults += expect_value("table 7 slot", survivors[7].slot, 1);
      faults += expect_value("table 8 slice", survivors[8].slice, 3);
      // count 6: row 20 slice 4
      faults += expect_value("table 9 slice", survivors[9].slice, 4);
    end

    // record bit positions
    record = '0;
    record.last = 1;
    record.tag = 'habc;
    record.stub_index[7] = 'h1ff;
    record.stub_index[0] = 5;
    record.stub_count = 384;
    record_bits = record;
    faults += expect_value("record last", record_bits[127], 1);
    faults += expect_value("record tag", record_bits[121:110], 'habc);
    faults += expect_value("record layer 7", record_bits[80:72], 'h1ff);
    faults += expect_value("record layer 0", record_bits[17:9], 5);
    faults += expect_value("record stub count", record_bits[8:0], 384);

    // one track: slice 4, column 8, row 20, z-bin 4, radius codes 8L + 4
    event_in = new();
    event_in.tag = 'h5a5;
    event_in.stubs.push_back(vote_of(stub_word(2, 4, 60000, -2000, 0, 0)));
    for (int layer = 0; layer < LAYERS; layer++)
      event_in.stubs.push_back(vote_of(stub_word(layer, 8 * layer + 4, phis[layer], 0, 0, 0)));
    event_in.stubs.push_back(vote_of(stub_word(0, 4, phis[0], 100, 0, 0)));
    result = evaluate(event_in, '{threshold: 6, seed_mask: 'h03});
    faults += expect_value("one track records", result.records.size(), 1);
    faults += expect_value("one track faults", result.faults, 0);
    if (result.records.size() == 1) begin
      record = '0;
      record.last = 1;
      record.tag = 'h5a5;
      record.slice = 4;
      record.column = 8;
      record.row = 20;
      record.zbin = 4;
      record.count = 8;
      record.layer_hit = 'hff;
      for (int layer = 0; layer < LAYERS; layer++) record.stub_index[layer] = layer + 1;
      record.stub_count = 10;
      if (result.records[0] != record) begin
        $display("MODEL SELF-TEST MISMATCH one track:\n  got      %s\n  expected %s",
                 record_text(result.records[0]), record_text(record));
        faults++;
      end
    end

    // empty event
    event_in = new();
    event_in.tag = 'h123;
    event_in.merged = 1;
    result = evaluate(event_in, '{threshold: 6, seed_mask: 'h03});
    record = '0;
    record.last = 1;
    record.empty = 1;
    record.merged = 1;
    record.tag = 'h123;
    faults += expect_value("empty records", result.records.size(), 1);
    if (result.records.size() == 1 && result.records[0] != record) begin
      $display("MODEL SELF-TEST MISMATCH empty:\n  got      %s\n  expected %s",
               record_text(result.records[0]), record_text(record));
      faults++;
    end

    // framing: discard up to the first end-of-event word, merge, drop
    framing = new();
    framing.core_release(100, 0);
    taken = framing.take(150, stub_word(0, 0, 0, 0, 0, 0), closed);
    faults += expect_value("closed input", taken, NOT_TAKEN);
    taken = framing.take(100 + OPEN_EDGE - 2, end_word(0, 0), closed);
    faults += expect_value("edge before the opening", taken, NOT_TAKEN);
    taken = framing.take(100 + OPEN_EDGE - 1, stub_word(0, 0, 0, 0, 0, 0), closed);
    faults += expect_value("opening edge", taken, TAKEN);
    taken = framing.take(330, end_word(1, 0), closed);
    faults += expect_value("discarded", framing.discarded, 2);
    faults += expect_value("discarded end word", framing.discard_cycle, 330);
    for (int index = 0; index < 386; index++) taken = framing.take(331 + index, stub_word(1, 2, 3, 4, 0, 0), closed);
    taken = framing.take(330 + 476, end_word(2, 0), closed);
    faults += expect_value("merged end word", taken, TAKEN);
    taken = framing.take(330 + 477, end_word(3, 0), closed);
    faults += expect_value("closing end word", taken, CLOSED);
    if (closed != null) begin
      faults += expect_value("closed tag", closed.tag, 3);
      faults += expect_value("closed merged", closed.merged, 1);
      faults += expect_value("closed dropped", closed.stubs_dropped, 1);
      faults += expect_value("closed stubs", closed.stubs.size(), 384);
      faults += expect_value("closed first", closed.first_cycle, 331);
    end
    faults += expect_value("dropped", framing.dropped, 2);
    faults += expect_value("merged", framing.merged, 1);
    faults += expect_value("events", framing.events, 1);

    // test mode opens the input two edges earlier
    framing.core_reset();
    framing.core_release(1000, 1);
    taken = framing.take(1000 + OPEN_EDGE_TEST_MODE - 2, stub_word(0, 0, 0, 0, 0, 0), closed);
    faults += expect_value("test mode, edge before the opening", taken, NOT_TAKEN);
    taken = framing.take(1000 + OPEN_EDGE_TEST_MODE - 1, end_word(4, 0), closed);
    faults += expect_value("test mode, opening edge", taken, TAKEN);
    faults += expect_value("test mode, discarded", framing.discarded, 1);

    return faults;
  endfunction

endpackage
