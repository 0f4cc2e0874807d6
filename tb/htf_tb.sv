module htf_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import htf_model::*;

  // REGISTER MAP
  localparam int ADDRESS_ID = 'h000;
  localparam int ADDRESS_SCAN_CONFIG = 'h004;
  localparam int ADDRESS_STATUS = 'h008;
  localparam int ADDRESS_EVENT_COUNT = 'h010;
  localparam int ADDRESS_DROPPED_STUBS = 'h014;
  localparam int ADDRESS_MERGED_EVENTS = 'h018;
  localparam int ADDRESS_TRUNCATED_ROWS = 'h01c;
  localparam int ADDRESS_TABLE_OVERFLOWS = 'h020;
  localparam int ADDRESS_DISCARDED_WORDS = 'h024;
  localparam int ADDRESS_TRACK_COUNT = 'h028;
  localparam int ID_VALUE = 'h48544601;
  localparam int SCAN_CONFIG_MASK = 'hff0f;

  // BENCH LIMITS
  localparam int CORE_RESET_MINIMUM = 48;
  localparam int APB_RESET_MINIMUM = 4;
  localparam int RESET_GRACE = 5;            // clk edges until the reset reaches the track output
  localparam int APB_GRACE = 4;              // pclk cycles for the same in the APB domain
  localparam int APB_TIMEOUT = 200;          // pclk cycles
  localparam int SETTLE_PCLK = 8;            // pclk cycles after a core reset before a transfer must be served
  localparam int APB_MASTER_LAG = 3;         // pclk edges from presetn falling until the master drops a transfer
  localparam real PCLK_PERIOD = 10.0;        // ns
  localparam int DRAIN_LIMIT = 2500;         // clk cycles for the last records of a test
  localparam int PRINT_LIMIT = 12;

  // Placement of stubs in a window
  localparam int PLACE_RANDOM = 0;
  localparam int PLACE_END = 1;
  localparam int PLACE_START = 2;

  // SCAN_CONFIG write outcomes
  localparam int WRITE_PENDING = 0;
  localparam int WRITE_DONE = 1;
  localparam int WRITE_REFUSED = 2;
  localparam int WRITE_MAYBE = 3;

  typedef enum int {APB_OK, APB_ERROR, APB_CUT} apb_status_t;

  typedef struct {
    int slice;
    int column;
    int zbin;
    int layers;
    int row_step;                            // rows below the group's first row
  } track_spec_t;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         stub_in_valid = 1'b0;
  logic [63:0]  stub_in_data = '0;
  logic         track_out_valid;
  logic [127:0] track_out_data;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  htf_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .stub_in_valid   (stub_in_valid),
    .stub_in_data    (stub_in_data),
    .track_out_valid (track_out_valid),
    .track_out_data  (track_out_data),
    .pclk            (pclk),
    .presetn         (presetn),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // BENCH STATE
  real   period_ns = 0.943;
  string test_name = "workload";
  int    seed = 1;
  int    cycle = 0;
  int    watchdog_cycles = 20000;
  int    errors = 0;
  bit    started = 1'b0;

  bit    core_in_reset = 1'b1;
  bit    core_seen_reset = 1'b0;
  int    reset_assert_cycle = 0;
  int    reset_release_cycle = 0;
  realtime reset_rise_time = 0;
  int    closed_gaps = 0;                    // cycles without a word from the reset to the opening edge
  int    opening_first_stub = -1;            // first event closed after the reset
  int    opening_first_end = -1;
  bit    judge_track = 1'b0;
  bit    judge_apb = 1'b0;
  int    apb_reset_cycles = 0;
  bit    apb_abort = 1'b0;
  realtime apb_done_time = 0;                // pclk edge that completed the last transfer

  logic [64:0] schedule [$];                 // bit 64 is valid
  int    next_tag = 0;
  int    tags_taken = 0;

  framing_model framing = new();

  class expected_event;
    event_data   data;
    bit          computed;
    int          configs [$];
    event_result results [$];
    bit          alive [$];
    int          position;
    bit          broken;
  endclass

  expected_event expected [$];
  event_result   completed_results [$];

  // expected counters beyond the framing ones
  int    expected_truncated_rows = 0;
  int    expected_overflows = 0;
  int    expected_tracks = 0;
  bit    truncated_rows_unsure = 1'b0;

  // checks done
  int    events_checked = 0;
  int    records_checked = 0;
  int    racing_events = 0;
  int    registers_checked = 0;
  int    first_record_cycles [$];
  int    longest_latency = 0;
  int    longest_end_latency = 0;

  typedef struct {
    int value;
    int start;
    int finish;
    int status;
  } config_write_t;

  config_write_t config_writes [$];
  int    config_epoch = 0;

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= PRINT_LIMIT) $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == PRINT_LIMIT + 1) $display("ERROR further errors not printed");
  endfunction

  task automatic finish_test();
    $display("checked: %0d events, %0d records, %0d with racing settings, %0d register reads in %0d cycles",
             events_checked, records_checked, racing_events, registers_checked, cycle);
    $display("longest end-of-event to last record: %0d cycles", longest_end_latency);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // CLOCKS
  initial begin
    realtime high;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin
    #3.1;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // SCAN_CONFIG HISTORY
  // Values an event may have been given, for an end-of-event word between two cycles
  function automatic void possible_configs(int from_cycle, int to_cycle, ref int values [$]);
    int finish;
    int unique_values [$];
    values.delete();
    values.push_back(SCAN_CONFIG_RESET);
    foreach (config_writes[index]) begin
      if (config_writes[index].start > to_cycle) break;
      if (config_writes[index].status == WRITE_REFUSED) continue;
      finish = config_writes[index].status == WRITE_PENDING ? 32'h7fffffff : config_writes[index].finish;
      if (finish < from_cycle && config_writes[index].status == WRITE_DONE) values.delete();
      values.push_back(config_writes[index].value);
    end
    foreach (values[index]) begin
      bit seen;
      seen = 0;
      foreach (unique_values[other]) if (unique_values[other] == values[index]) seen = 1;
      if (!seen) unique_values.push_back(values[index]);
    end
    values = unique_values;
  endfunction

  // RESET AND INPUT MONITOR
  always @(posedge clk) begin
    event_data closed;
    take_t taken;
    cycle = cycle + 1;

    if (!rst_n && !core_in_reset || !rst_n && !core_seen_reset) begin
      core_in_reset = 1'b1;
      core_seen_reset = 1'b1;
      reset_assert_cycle = cycle;
      framing.core_reset();
      closed_gaps = 0;
      opening_first_stub = -1;
      opening_first_end = -1;
      expected.delete();
      config_writes.delete();
      config_epoch++;
      expected_truncated_rows = 0;
      expected_overflows = 0;
      expected_tracks = 0;
      truncated_rows_unsure = 0;
    end else if (rst_n && core_in_reset && core_seen_reset) begin
      core_in_reset = 1'b0;
      reset_release_cycle = cycle;
      framing.core_release(cycle, test_mode);
    end

    if ((core_in_reset || cycle <= framing.open_cycle) && !stub_in_valid) closed_gaps++;

    if (core_seen_reset && cycle == reset_assert_cycle + RESET_GRACE) judge_track = 1'b1;

    if (stub_in_valid) begin
      taken = framing.take(cycle, stub_in_data, closed);
      if (taken == CLOSED) begin
        expected_event entry;
        if (opening_first_end < 0) begin
          opening_first_stub = closed.first_cycle;
          opening_first_end = closed.end_cycle;
        end
        entry = new();
        entry.data = closed;
        entry.computed = 0;
        entry.position = 0;
        entry.broken = 0;
        expected.push_back(entry);
      end
    end

    check_output();
  end

  // TRACK OUTPUT CHECK
  function automatic void compute_expected(expected_event entry);
    int values [$];
    possible_configs(entry.data.end_cycle - 1, entry.data.end_cycle + 8, values);
    entry.configs = values;
    foreach (values[index]) begin
      event_result result;
      result = evaluate(entry.data, settings_of(values[index]));
      if (result.faults != 0) fail($sformatf("model fault in event tag %03x", entry.data.tag));
      entry.results.push_back(result);
      entry.alive.push_back(1'b1);
    end
    if (values.size() > 1) racing_events++;
    entry.computed = 1;
  endfunction

  function automatic void complete_event(expected_event entry, int chosen);
    event_result result;
    int latency;
    result = entry.results[chosen];
    expected_truncated_rows += result.truncated_rows;
    expected_overflows += result.overflow;
    expected_tracks += result.tracks;
    foreach (entry.results[index])
      if (entry.alive[index] && entry.results[index].truncated_rows != result.truncated_rows)
        truncated_rows_unsure = 1;
    completed_results.push_back(result);
    events_checked++;

    latency = cycle - entry.data.end_cycle;
    if (latency > longest_end_latency) longest_end_latency = latency;
    if (latency > RECORD_LATENCY)
      fail($sformatf("event tag %03x: last record %0d cycles after its end-of-event word, limit %0d",
                     entry.data.tag, latency, RECORD_LATENCY));
    latency = cycle - entry.data.first_cycle;
    if (latency > longest_latency) longest_latency = latency;
  endfunction

  function automatic void check_record(record_t record);
    expected_event entry;
    int chosen;
    bit any_alive;

    if (expected.size() == 0) begin
      fail($sformatf("record with no event expected: %s", record_text(record)));
      return;
    end
    entry = expected[0];
    if (!entry.computed) compute_expected(entry);
    if (entry.position == 0) first_record_cycles.push_back(cycle);

    if (!entry.broken) begin
      any_alive = 0;
      foreach (entry.results[index]) begin
        if (!entry.alive[index]) continue;
        if (entry.position >= entry.results[index].records.size() ||
            entry.results[index].records[entry.position] != record) begin
          entry.alive[index] = 0;
        end else begin
          any_alive = 1;
        end
      end
      if (!any_alive) begin
        string text;
        entry.broken = 1;
        text = $sformatf("event tag %03x record %0d differs\n  got      %s", entry.data.tag, entry.position,
                         record_text(record));
        foreach (entry.results[index]) begin
          if (entry.position < entry.results[index].records.size())
            text = {text, $sformatf("\n  expected %s (SCAN_CONFIG %04x)",
                                    record_text(entry.results[index].records[entry.position]),
                                    entry.configs[index])};
          else
            text = {text, $sformatf("\n  expected no further record (SCAN_CONFIG %04x)", entry.configs[index])};
        end
        fail(text);
      end
    end
    entry.position++;
    records_checked++;

    if (record.last) begin
      chosen = 0;
      foreach (entry.alive[index]) begin
        if (entry.alive[index]) begin
          chosen = index;
          break;
        end
      end
      complete_event(entry, chosen);
      void'(expected.pop_front());
    end
  endfunction

  function automatic void check_output();
    bit in_grace;
    if (!judge_track) return;
    in_grace = !rst_n && cycle < reset_assert_cycle + RESET_GRACE;
    if (!track_out_valid) begin
      if (track_out_data != '0 && !in_grace) fail($sformatf("track_out_data %032x while not valid", track_out_data));
      return;
    end
    if (in_grace) return;
    if (!rst_n) begin
      fail("track_out_valid high during the core reset");
      return;
    end
    check_record(track_out_data);
  endfunction

  // STUB SOURCE
  always @(negedge clk) begin
    logic [64:0] entry;
    if (schedule.size() == 0) begin
      stub_in_valid = 1'b0;
      stub_in_data = {$urandom, $urandom};
    end else begin
      entry = schedule.pop_front();
      stub_in_valid = entry[64];
      stub_in_data = entry[63:0];
    end
  end

  function automatic void push_idle(int cycles);
    repeat (cycles) schedule.push_back({1'b0, $urandom, $urandom});
  endfunction

  function automatic void push_word(logic [63:0] word);
    schedule.push_back({1'b1, word});
  endfunction

  // Every second tag is the complement of the one before, so that each tag
  // bit is seen at both values in every run
  function automatic int take_tag();
    int tag;
    tag = next_tag;
    tags_taken++;
    if (tags_taken % 2 == 1) next_tag = ~tag & 'hfff;
    else next_tag = $urandom_range(4095, 0);
    return tag;
  endfunction

  function automatic logic [63:0] random_end_word(int tag);
    return end_word(tag, 51'({$urandom, $urandom}));
  endfunction

  // One window: spacing cycles after the last scheduled word, ending in the
  // end-of-event word. Returns the cycle in which that word is driven.
  function automatic int push_event(logic [63:0] stubs [$], int spacing, int placement, int tag);
    int slots;
    int remaining;
    int next_stub;
    bit used;
    slots = spacing - 1;
    remaining = stubs.size();
    next_stub = 0;
    if (remaining > slots) fail("bench fault: more stubs than cycles in a window");
    for (int slot = 0; slot < slots; slot++) begin
      if (placement == PLACE_END) used = slots - slot <= remaining;
      else if (placement == PLACE_START) used = 1;
      else used = $urandom_range(slots - slot - 1, 0) < remaining;
      if (used && remaining > 0) begin
        push_word(stubs[next_stub]);
        next_stub++;
        remaining--;
      end else begin
        push_idle(1);
      end
    end
    push_word(random_end_word(tag));
    return cycle + schedule.size();
  endfunction

  // STIMULUS
  function automatic logic [24:0] random_reserved();
    return 25'($urandom);
  endfunction

  function automatic logic [63:0] noise_stub();
    int layer;
    bit two_strip;
    layer = $urandom_range(7, 0);
    two_strip = layer >= 4 && $urandom_range(1, 0) == 1;
    return stub_word(layer, 8 * layer + $urandom_range(7, 0), $urandom_range(65535, 0),
                     $urandom_range(4095, 0) - 2048, two_strip, random_reserved());
  endfunction

  // A track of one stub per layer of layers that meets in the Hough cell
  // (slice, column, row, zbin): the phi of each stub is solved so that its sum
  // lands in the row. Returns the row, or -1 when no row in range fits.
  function automatic int make_track(int slice, int column, int zbin, int layers, int two_strip_layers,
                                    int row_low, int row_high, ref logic [63:0] stubs [$]);
    int radius_code [LAYERS];
    int term [LAYERS];
    int offset [LAYERS];
    int rows [$];
    int row;
    int sum;
    bit fits;
    int base;
    int z;
    vote_t vote;

    base = $urandom_range(900, 100);
    for (int layer = 0; layer < LAYERS; layer++) begin
      radius_code[layer] = 8 * layer + $urandom_range(7, 0);
      vote = '{phi: 0, slope: slope_of(radius_code[layer]), impact: impact_of(radius_code[layer]),
               zbin: 0, layer: layer, two_strip: 0};
      term[layer] = hough_sum(vote, slice, column);
      offset[layer] = base + $urandom_range(48, 0) - 24;
    end

    for (int candidate_row = row_low; candidate_row <= row_high; candidate_row++) begin
      fits = 1;
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (((layers >> layer) & 1) == 0) continue;
        sum = candidate_row * 1024 + offset[layer] - term[layer];
        if (sum < 0 || sum > 65535) fits = 0;
      end
      if (fits) rows.push_back(candidate_row);
    end
    if (rows.size() == 0) return -1;
    row = rows[$urandom_range(rows.size() - 1, 0)];

    for (int layer = 0; layer < LAYERS; layer++) begin
      if (((layers >> layer) & 1) == 0) continue;
      if ((two_strip_layers >> layer) & 1) z = $urandom_range(4095, 0) - 2048;
      else z = zbin * 512 - 2048 + $urandom_range(511, 0);
      stubs.push_back(stub_word(layer, radius_code[layer], row * 1024 + offset[layer] - term[layer], z,
                                (two_strip_layers >> layer) & 1, random_reserved()));
    end
    return row;
  endfunction

  function automatic int random_layers();
    int layers;
    layers = 'hff;
    repeat ($urandom_range(2, 0)) layers &= ~(1 << $urandom_range(7, 2));
    return layers;
  endfunction

  function automatic int random_two_strip();
    return $urandom_range(7, 0) << 5;
  endfunction

  function automatic void add_random_track(ref logic [63:0] stubs [$]);
    int row;
    row = -1;
    while (row < 0)
      row = make_track($urandom_range(7, 0), $urandom_range(COLUMNS - 1, 0), $urandom_range(7, 0),
                       random_layers(), random_two_strip(), 0, ROWS - 1, stubs);
  endfunction

  function automatic void shuffle(ref logic [63:0] stubs [$]);
    logic [63:0] swap;
    int other;
    for (int index = stubs.size() - 1; index > 0; index--) begin
      other = $urandom_range(index, 0);
      swap = stubs[index];
      stubs[index] = stubs[other];
      stubs[other] = swap;
    end
  endfunction

  function automatic void fill_noise(int total, ref logic [63:0] stubs [$]);
    while (stubs.size() < total) stubs.push_back(noise_stub());
    shuffle(stubs);
  endfunction

  // Tracks and noise up to total stubs
  function automatic void build_event(int total, int tracks, ref logic [63:0] stubs [$]);
    stubs.delete();
    repeat (tracks) add_random_track(stubs);
    while (stubs.size() > total) void'(stubs.pop_back());
    fill_noise(total, stubs);
  endfunction

  // RESETS
  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    reset_rise_time = $realtime;
  endtask

  // The master is reset through two flops like the slave, so it drops a
  // transfer only after the slave's reset has taken hold. A transfer can
  // then reach the slave in every cycle up to that edge.
  task automatic apb_reset_now(int cycles);
    presetn = 1'b0;
    fork
      begin
        repeat (APB_MASTER_LAG) @(negedge pclk);
        apb_abort = 1'b1;
        psel = 1'b0;
        penable = 1'b0;
      end
      begin
        repeat (cycles) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    apb_abort = 1'b0;
  endtask

  task automatic apb_reset(int cycles);
    @(negedge pclk);
    apb_reset_now(cycles);
  endtask

  task automatic power_up(int core_cycles, int apb_cycles);
    fork
      core_reset(core_cycles);
      apb_reset(apb_cycles);
    join
  endtask

  // A word the closed input must ignore
  function automatic logic [63:0] closed_word();
    if ($urandom_range(7, 0) == 0) return random_end_word(take_tag());
    return noise_stub();
  endfunction

  // After a core reset: a word in every cycle up to the opening edge, the
  // last of them an end-of-event word, and the end-of-event word that the
  // input discards at that edge. Once the edge has passed, the source waits
  // for the queued words and sends the end-of-event word if still needed.
  task automatic open_input();
    int first_free;
    do begin
      @(posedge clk);
      #(period_ns / 4.0);
    end while (core_in_reset || !core_seen_reset);
    first_free = cycle + 1 + schedule.size();
    if (framing.discarding && first_free < framing.open_cycle) begin
      while (first_free < framing.open_cycle - 1) begin
        push_word(closed_word());
        first_free++;
      end
      if (first_free < framing.open_cycle) push_word(random_end_word(take_tag()));
      push_word(random_end_word(take_tag()));
      return;
    end
    while (schedule.size() != 0) @(posedge clk);
    if (framing.discarding) push_word(random_end_word(take_tag()));
  endtask

  task automatic drain();
    int waited;
    while (schedule.size() != 0) @(posedge clk);
    repeat (4) @(posedge clk);
    waited = 0;
    while (expected.size() != 0 && waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() != 0) fail($sformatf("%0d events passed on but never reported", expected.size()));
    repeat (20) @(posedge clk);
  endtask

  // APB
  always @(posedge pclk) begin
    if (!presetn) apb_reset_cycles++;
    else apb_reset_cycles = 0;
    if (apb_reset_cycles == APB_GRACE) judge_apb = 1'b1;
    if (judge_apb) begin
      if (!presetn && apb_reset_cycles >= APB_GRACE && pready) fail("pready high during the APB reset");
      if (presetn && !(psel && penable && pready && !pwrite) && prdata != '0)
        fail($sformatf("prdata %08x outside a read's completing cycle", prdata));
    end
  end

  // Called at a pclk falling edge, returns at one
  task automatic apb_access(bit write, int address, int data, output int read_data,
                            output apb_status_t status, output int cycles);
    int waits;
    read_data = 0;
    status = APB_CUT;
    cycles = 0;
    if (apb_abort) return;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address[11:0];
    pwdata = write ? data : $urandom;
    @(posedge pclk);
    cycles++;
    @(negedge pclk);
    if (apb_abort) return;
    penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      cycles++;
      if (apb_abort) break;
      if (pready) begin
        read_data = prdata;
        status = pslverr ? APB_ERROR : APB_OK;
        apb_done_time = $realtime;
        break;
      end
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB transfer to %03x never completed", address));
        status = APB_ERROR;
        break;
      end
    end
    @(negedge pclk);
    if (!apb_abort) begin
      psel = 1'b0;
      penable = 1'b0;
    end
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  endtask

  task automatic apb_read(int address, output int data, output apb_status_t status);
    int cycles;
    apb_access(0, address, 0, data, status, cycles);
  endtask

  task automatic apb_write(int address, int data, output apb_status_t status);
    int unused;
    int cycles;
    apb_access(1, address, data, unused, status, cycles);
  endtask

  // A write of SCAN_CONFIG, kept in the history of settings
  task automatic config_write(int data, output apb_status_t status);
    int index;
    int epoch;
    config_write_t entry;
    entry = '{value: data & SCAN_CONFIG_MASK, start: cycle, finish: 0, status: WRITE_PENDING};
    config_writes.push_back(entry);
    index = config_writes.size() - 1;
    epoch = config_epoch;
    apb_write(ADDRESS_SCAN_CONFIG, data, status);
    if (epoch != config_epoch) return;
    config_writes[index].finish = cycle;
    if (status == APB_OK) config_writes[index].status = WRITE_DONE;
    else if (status == APB_ERROR) config_writes[index].status = WRITE_REFUSED;
    else config_writes[index].status = WRITE_MAYBE;
  endtask

  function automatic string outcome(apb_status_t status);
    case (status)
      APB_OK: return "served";
      APB_ERROR: return "refused";
      default: return "cut";
    endcase
  endfunction

  function automatic string access_name(bit write);
    if (write) return "write";
    return "read";
  endfunction

  task automatic expect_register(int address, int expected_value, string name);
    int data;
    apb_status_t status;
    apb_read(address, data, status);
    registers_checked++;
    if (status != APB_OK) fail($sformatf("read of %s refused", name));
    else if (data != expected_value) fail($sformatf("%s reads %08x, expected %08x", name, data, expected_value));
  endtask

  task automatic expect_refused(bit write, int address);
    int data;
    int cycles;
    apb_status_t status;
    apb_access(write, address, $urandom, data, status, cycles);
    registers_checked++;
    if (status != APB_ERROR) fail($sformatf("%s of %03x not refused", access_name(write), address));
    if (!write && data != 0) fail($sformatf("refused read of %03x returns %08x", address, data));
  endtask

  // SCAN_CONFIG must hold one of the values the history allows
  task automatic expect_config();
    int data;
    int start;
    int values [$];
    bit found;
    apb_status_t status;
    start = cycle;
    apb_read(ADDRESS_SCAN_CONFIG, data, status);
    registers_checked++;
    if (status != APB_OK) begin
      fail("read of SCAN_CONFIG refused");
      return;
    end
    possible_configs(start, cycle, values);
    found = 0;
    foreach (values[index]) if (values[index] == data) found = 1;
    if (!found) fail($sformatf("SCAN_CONFIG reads %08x, not a value written", data));
  endtask

  task automatic check_counters();
    expect_register(ADDRESS_EVENT_COUNT, framing.events & 'hffff, "EVENT_COUNT");
    expect_register(ADDRESS_DROPPED_STUBS, framing.dropped & 'hffff, "DROPPED_STUBS");
    expect_register(ADDRESS_MERGED_EVENTS, framing.merged & 'hffff, "MERGED_EVENTS");
    if (!truncated_rows_unsure)
      expect_register(ADDRESS_TRUNCATED_ROWS, expected_truncated_rows & 'hffff, "TRUNCATED_ROWS");
    expect_register(ADDRESS_TABLE_OVERFLOWS, expected_overflows & 'hffff, "TABLE_OVERFLOWS");
    expect_register(ADDRESS_DISCARDED_WORDS, framing.discarded & 'hffff, "DISCARDED_WORDS");
    expect_register(ADDRESS_TRACK_COUNT, expected_tracks & 'hffff, "TRACK_COUNT");
    $display("counters: events %0d dropped %0d merged %0d truncated rows %0d overflows %0d discarded %0d tracks %0d",
             framing.events, framing.dropped, framing.merged, expected_truncated_rows, expected_overflows,
             framing.discarded, expected_tracks);
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(negedge pclk);
  endtask

  // Length of a write transfer in pclk cycles, setup phase included
  task automatic measure_transfer(output int cycles);
    int unused;
    apb_status_t status;
    apb_access(1, ADDRESS_SCAN_CONFIG, SCAN_CONFIG_RESET, unused, status, cycles);
    if (status != APB_OK) fail("SCAN_CONFIG write refused");
    $display("a SCAN_CONFIG write takes %0d pclk cycles", cycles);
  endtask

  // TESTS
  task automatic test_workload();
    localparam int EVENTS = 6;
    logic [63:0] stubs [$];
    int span;
    power_up(64, 8);
    open_input();
    for (int index = 0; index < EVENTS; index++) begin
      build_event(STUB_LIMIT, 6, stubs);
      void'(push_event(stubs, WINDOW, PLACE_RANDOM, take_tag()));
    end
    drain();
    check_counters();
    if (events_checked != EVENTS || first_record_cycles.size() != EVENTS) begin
      fail($sformatf("%0d of %0d events reported", events_checked, EVENTS));
    end else begin
      span = first_record_cycles[EVENTS - 1] - first_record_cycles[0];
      $display("FIGURE event_cycles %0d", (span + (EVENTS - 1) / 2) / (EVENTS - 1));
      $display("FIGURE latency_cycles %0d", longest_latency);
    end
    $display("workload: %0d back-to-back events of %0d stubs", EVENTS, STUB_LIMIT);
  endtask

  // Random traffic with random settings written while it runs
  task automatic test_random();
    logic [63:0] stubs [$];
    int end_cycles [$];
    int spacing;
    int count;
    bit traffic_done;
    power_up(64, 8);
    open_input();
    traffic_done = 0;
    fork
      begin
        for (int index = 0; index < 7; index++) begin
          count = $urandom_range(9, 0) == 0 ? $urandom_range(420, 385) : $urandom_range(STUB_LIMIT, 0);
          spacing = $urandom_range(5, 0) == 0 ? $urandom_range(476, 1) : WINDOW + $urandom_range(60, 0);
          if (spacing <= count) spacing = count + 1;
          if ($urandom_range(3, 0) == 0) begin
            build_rules_event($urandom_range(count, 0) % 200, stubs);
            if (spacing <= stubs.size()) spacing = stubs.size() + 1;
          end else begin
            build_event(count, $urandom_range(10, 0), stubs);
          end
          end_cycles.push_back(push_event(stubs, spacing, PLACE_RANDOM, take_tag()));
        end
        drain();
        traffic_done = 1;
      end
      begin
        int data;
        apb_status_t status;
        pclk_cycles(4);
        while (!traffic_done) begin
          // start some writes just before an end-of-event word
          if (end_cycles.size() != 0 && $urandom_range(1, 0) == 1) begin
            int target;
            target = end_cycles.pop_front() - $urandom_range(70, 0);
            while (cycle < target && !traffic_done) @(negedge pclk);
          end else begin
            pclk_cycles($urandom_range(40, 5));
          end
          if (traffic_done) break;
          data = ($urandom & 'hffff00f0) | $urandom_range(8, 4);
          if ($urandom_range(3, 0) != 0) data |= (($urandom & $urandom) & 'hff) << 8;
          config_write(data, status);
          if (status != APB_OK) fail("SCAN_CONFIG write refused");
          if ($urandom_range(2, 0) == 0) expect_config();
          if ($urandom_range(3, 0) == 0) expect_register(ADDRESS_ID, ID_VALUE, "ID");
        end
      end
    join
    check_counters();
    $display("random: seed %0d, %0d SCAN_CONFIG writes", seed, config_writes.size());
  endtask

  // Idle cycles first in each window and the stubs packed at its end. Every
  // second event repeats its tracks with fewer layers, so a row left set in
  // the bank from two events before would make them pass the threshold.
  task automatic test_packed();
    localparam int EVENTS = 6;
    logic [63:0] full [$];
    logic [63:0] partial [$];
    logic [63:0] stubs [$];
    int row;
    power_up(64, 8);
    open_input();
    for (int index = 0; index < EVENTS; index += 2) begin
      full.delete();
      partial.delete();
      repeat (5) begin
        stubs.delete();
        row = -1;
        while (row < 0)
          row = make_track($urandom_range(7, 0), $urandom_range(COLUMNS - 1, 0), $urandom_range(7, 0), 'hff, 0,
                           26, ROWS - 1, stubs);
        foreach (stubs[stub]) begin
          full.push_back(stubs[stub]);
          if (stub < 5) partial.push_back(stubs[stub]);
        end
      end
      fill_noise(STUB_LIMIT, full);
      fill_noise(STUB_LIMIT, partial);
      void'(push_event(full, WINDOW, PLACE_END, take_tag()));
      void'(push_event(partial, WINDOW, PLACE_END, take_tag()));
    end
    drain();
    check_counters();
    $display("packed: %0d events, 92 idle cycles then 384 stubs in each window", EVENTS);
  endtask

  // Framing breaches between legal events
  task automatic test_breach();
    logic [63:0] stubs [$];
    power_up(64, 8);
    open_input();

    build_event(200, 4, stubs);
    void'(push_event(stubs, WINDOW, PLACE_RANDOM, take_tag()));

    // 385 stubs
    build_event(385, 5, stubs);
    void'(push_event(stubs, WINDOW, PLACE_RANDOM, take_tag()));

    // window of 1 cycle, then the rest of the merged event
    stubs.delete();
    void'(push_event(stubs, 1, PLACE_RANDOM, take_tag()));
    build_event(300, 4, stubs);
    void'(push_event(stubs, WINDOW - 1, PLACE_RANDOM, take_tag()));

    build_event(150, 3, stubs);
    void'(push_event(stubs, WINDOW, PLACE_RANDOM, take_tag()));

    // windows of 10 and 476 cycles, 455 stubs over the merged event
    build_event(5, 0, stubs);
    void'(push_event(stubs, 10, PLACE_RANDOM, take_tag()));
    build_event(200, 3, stubs);
    void'(push_event(stubs, 466, PLACE_RANDOM, take_tag()));
    build_event(250, 3, stubs);
    void'(push_event(stubs, 300, PLACE_RANDOM, take_tag()));

    repeat (2) begin
      build_event(STUB_LIMIT, 5, stubs);
      void'(push_event(stubs, WINDOW, PLACE_RANDOM, take_tag()));
    end
    drain();
    check_counters();
    if (framing.dropped != 72 || framing.merged != 3 || framing.events != 7)
      fail($sformatf("breach stimulus gave %0d dropped, %0d merged, %0d events; meant 72, 3, 7",
                     framing.dropped, framing.merged, framing.events));
    $display("breach: 385 stubs, windows of 1, 10 and 476 cycles, legal events around them");
  endtask

  // Random stub and APB inputs with neither domain reset
  task automatic random_inputs();
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (40) schedule.push_back({1'($urandom), $urandom, $urandom});
    repeat (20) begin
      @(negedge pclk);
      psel = 1'($urandom);
      penable = 1'($urandom);
      pwrite = 1'($urandom);
      paddr = 12'($urandom);
      pwdata = $urandom;
    end
    schedule.delete();
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // Each reset alone at its minimum from a state the bench has not set.
  // presetn comes first, so that the slave that rst_n finds has been reset
  // and holds no request of its own. The core has not been reset then, so
  // only ID, a constant, is read after presetn.
  task automatic unset_start_resets();
    logic [63:0] stubs [$];
    int data;
    apb_status_t status;
    random_inputs();

    // presetn alone
    @(negedge pclk);
    apb_reset_now(APB_RESET_MINIMUM);
    apb_read(ADDRESS_ID, data, status);
    registers_checked++;
    if (status != APB_OK || data != ID_VALUE)
      fail($sformatf("ID read in the first cycle after presetn alone: %s, data %08x", outcome(status), data));

    // rst_n alone, a word on the stub input in every cycle from its start to the opening
    repeat (CORE_RESET_MINIMUM + 24) push_word(closed_word());
    core_reset(CORE_RESET_MINIMUM);
    fork
      begin
        open_input();
        build_event(STUB_LIMIT, 6, stubs);
        void'(push_event(stubs, WINDOW, PLACE_START, take_tag()));
        build_event(STUB_LIMIT, 6, stubs);
        void'(push_event(stubs, WINDOW, PLACE_RANDOM, take_tag()));
      end
      begin
        @(negedge pclk);
        apb_read(ADDRESS_SCAN_CONFIG, data, status);
        registers_checked++;
        if (status == APB_ERROR && data != 0 || status == APB_OK && data != SCAN_CONFIG_RESET)
          fail($sformatf("read in the first cycle after rst_n alone: %s, data %08x", outcome(status), data));
        $display("read in the first cycle after rst_n alone: %s", outcome(status));
        while ($realtime < reset_rise_time + SETTLE_PCLK * PCLK_PERIOD) @(negedge pclk);
        expect_register(ADDRESS_STATUS, 0, "STATUS before the opening");
        if (!framing.discarding) fail("bench fault: the input opened before STATUS was read");
        expect_register(ADDRESS_SCAN_CONFIG, SCAN_CONFIG_RESET, "SCAN_CONFIG");
      end
    join

    // the input has opened
    while (framing.discarding) @(posedge clk);
    repeat (40) @(posedge clk);
    @(negedge pclk);
    expect_register(ADDRESS_STATUS, 1, "STATUS after the opening");
    check_counters();
    drain();
    check_counters();
    if (closed_gaps != 0 || framing.discard_cycle != framing.open_cycle || framing.discarded != 1 ||
        opening_first_stub != framing.open_cycle + 1 || opening_first_end != framing.open_cycle + WINDOW)
      fail($sformatf("opening stimulus: %0d idle cycles, end-of-event word at edge %0d, %0d discarded, first event from edge %0d to %0d; meant 0, %0d, 1, %0d to %0d",
                     closed_gaps, framing.discard_cycle - reset_release_cycle + 1, framing.discarded,
                     opening_first_stub - reset_release_cycle + 1, opening_first_end - reset_release_cycle + 1,
                     framing.open_cycle - reset_release_cycle + 1, framing.open_cycle - reset_release_cycle + 2,
                     framing.open_cycle - reset_release_cycle + 1 + WINDOW));
    $display("each reset alone from an unset start; input opened at edge %0d, first event from edge %0d to %0d",
             framing.discard_cycle - reset_release_cycle + 1, opening_first_stub - reset_release_cycle + 1,
             opening_first_end - reset_release_cycle + 1);
  endtask

  // Outcome classes of a transfer cut by a reset, as the ports show them
  localparam int CUT_BEFORE_SETUP = 0;       // reset started before the setup phase
  localparam int CUT_REFUSED_AT_SETUP = 1;   // refused in the first access cycle
  localparam int CUT_REFUSED_WAITING = 2;    // refused after wait states
  localparam int CUT_SERVED = 3;             // completed without error, reset started before that
  localparam int CUT_AFTER_COMPLETION = 4;   // reset started after the transfer completed
  localparam int CUT_AFTER_RETURN = 5;       // and after the return to zero
  localparam int CUT_CLASSES = 6;

  // rst_n at its minimum started in each clk cycle from before the setup
  // phase of a SCAN_CONFIG write until after its return to zero. In every
  // fourth placement the first access after it starts in pclk cycle 0 to 9
  // after the release, in turn, and is a write in every other round of ten.
  // The others read in cycle 2, which is usually served and then shows at
  // once that the cut write has no effect.
  task automatic core_reset_sweep();
    localparam int FIRST_OFFSET = -12;       // clk cycles from the setup phase
    localparam int LAST_OFFSET = 160;
    localparam realtime RETURN_TIME = 3 * PCLK_PERIOD;
    int offset;
    int placement;
    int delay;
    int cut_value;
    int first_value;
    int data;
    int expected_value;
    int cut_cycles;
    bit write_first;
    bit after_return;
    int period_ps;
    int fall_index;
    realtime setup_time;
    realtime fall_time;
    realtime done_time;
    realtime start_time;
    apb_status_t cut_status;
    apb_status_t first_status;
    apb_status_t status;
    int classes [CUT_CLASSES];
    int delays [10];
    int served_by_delay [10];
    foreach (classes[index]) classes[index] = 0;
    foreach (delays[index]) delays[index] = 0;
    foreach (served_by_delay[index]) served_by_delay[index] = 0;

    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    placement = 0;
    after_return = 0;
    for (offset = FIRST_OFFSET; offset <= LAST_OFFSET && !after_return; offset++) begin
      int lead;
      cut_value = (($urandom & 'hff00) | 'h1) & SCAN_CONFIG_MASK;
      first_value = (($urandom & 'hff00) | 'h2) & SCAN_CONFIG_MASK;
      lead = offset < 0 ? 2 : 1;
      setup_time = $realtime + lead * PCLK_PERIOD;
      fork
        begin
          int unused;
          pclk_cycles(lead);
          apb_access(1, ADDRESS_SCAN_CONFIG, cut_value, unused, cut_status, cut_cycles);
          done_time = apb_done_time;
        end
        begin
          // clk falls at every whole period; offset 0 is the first fall at or after the setup drive
          fall_index = ($rtoi(setup_time * 1000.0 + 0.5) + period_ps - 1) / period_ps + offset;
          #(fall_index * period_ps / 1000.0 - period_ns / 2.0 - $realtime);
          @(negedge clk);
          fall_time = $realtime;
          rst_n = 1'b0;
          repeat (CORE_RESET_MINIMUM) @(negedge clk);
          rst_n = 1'b1;
          reset_rise_time = $realtime;
        end
      join
      if ($rtoi(fall_time * 1000.0 + 0.5) != fall_index * period_ps)
        fail($sformatf("bench fault: core reset at %0.3f ns, meant clk falling edge %0d", fall_time, fall_index));

      if (offset < 0) classes[CUT_BEFORE_SETUP]++;
      if (cut_status == APB_ERROR && cut_cycles == 2) classes[CUT_REFUSED_AT_SETUP]++;
      if (cut_status == APB_ERROR && cut_cycles > 2) classes[CUT_REFUSED_WAITING]++;
      if (cut_status == APB_OK && fall_time < done_time) classes[CUT_SERVED]++;
      if (cut_status == APB_OK && fall_time >= done_time) classes[CUT_AFTER_COMPLETION]++;
      if (cut_status == APB_OK && fall_time >= done_time + RETURN_TIME) begin
        classes[CUT_AFTER_RETURN]++;
        after_return = 1;
      end

      // first access, pclk cycle delay after the release
      write_first = placement % 4 == 0 && (placement / 40) % 2 == 1;
      @(negedge pclk);
      while ($realtime < reset_rise_time + (placement % 4 == 0 ? (placement / 4) % 10 : 2) * PCLK_PERIOD)
        @(negedge pclk);
      start_time = $realtime;
      delay = $rtoi((start_time - reset_rise_time) / PCLK_PERIOD);
      if (write_first) config_write(first_value, first_status);
      else apb_read(ADDRESS_SCAN_CONFIG, data, first_status);
      registers_checked++;
      if (first_status != APB_OK && delay >= SETTLE_PCLK)
        fail($sformatf("core reset at clk offset %0d: %s set up %0d pclk cycles after it %s", offset,
                       access_name(write_first), delay, outcome(first_status)));
      if (!write_first && first_status == APB_ERROR && data != 0)
        fail($sformatf("core reset at clk offset %0d: refused first read returns %08x", offset, data));
      if (!write_first && first_status == APB_OK && data != SCAN_CONFIG_RESET)
        fail($sformatf("core reset at clk offset %0d: first read gives %04x", offset, data));
      if (delay < 10) begin
        delays[delay]++;
        if (first_status == APB_OK) served_by_delay[delay]++;
      end

      // SCAN_CONFIG once the core must serve, unless the first read showed it
      if (write_first || first_status != APB_OK) begin
        @(negedge pclk);
        while ($realtime < reset_rise_time + SETTLE_PCLK * PCLK_PERIOD) @(negedge pclk);
        apb_read(ADDRESS_SCAN_CONFIG, data, status);
        registers_checked++;
        expected_value = write_first && first_status == APB_OK ? first_value : SCAN_CONFIG_RESET;
        if (status != APB_OK) fail($sformatf("read %0d pclk cycles after a core reset refused", SETTLE_PCLK));
        else if (data == cut_value) fail($sformatf("core reset at clk offset %0d: the cut write took effect", offset));
        else if (data != expected_value)
          fail($sformatf("core reset at clk offset %0d: SCAN_CONFIG reads %04x after a first %s %s, expected %04x",
                         offset, data, access_name(write_first), outcome(first_status), expected_value));
      end
      placement++;
    end

    $display("core reset in %0d clk cycles from %0d to %0d around a write: %0d before its setup phase, %0d refused in the setup phase, %0d refused after wait states, %0d served and then cut, %0d after it completed, %0d after its return to zero",
             placement, FIRST_OFFSET, offset - 1, classes[CUT_BEFORE_SETUP], classes[CUT_REFUSED_AT_SETUP],
             classes[CUT_REFUSED_WAITING], classes[CUT_SERVED], classes[CUT_AFTER_COMPLETION],
             classes[CUT_AFTER_RETURN]);
    $display("first access after the core reset, pclk cycles 0 to 9: set up %p, served %p", delays, served_by_delay);
    if (!after_return || classes[CUT_BEFORE_SETUP] == 0 || classes[CUT_REFUSED_WAITING] == 0 ||
        classes[CUT_SERVED] == 0 || classes[CUT_AFTER_COMPLETION] == 0)
      fail("core reset sweep did not reach every part of the transfer");
    foreach (delays[index])
      if (delays[index] == 0) fail($sformatf("no first access set up %0d pclk cycles after a core reset", index));
    if (served_by_delay.sum() == 0 || served_by_delay.sum() == delays.sum())
      fail("first accesses after the core reset were not both refused and served");
  endtask

  // Each reset alone from an unset start, core resets in mid-event and in
  // each clk cycle of an APB transfer
  task automatic test_core_reset();
    logic [63:0] stubs [$];
    int cut_delays [4] = '{40, 95, 150, -1};
    int target;
    int data;
    apb_status_t status;
    unset_start_resets();

    // reset 150 cycles into an event; the source goes on with its tail
    for (int index = 0; index < 3; index++) begin
      build_event(STUB_LIMIT, 6, stubs);
      void'(push_event(stubs, WINDOW, PLACE_RANDOM, take_tag()));
    end
    target = schedule.size() - 150;
    while (schedule.size() > target) @(posedge clk);
    core_reset(CORE_RESET_MINIMUM);
    drain();
    $display("core reset 150 cycles into an event: %0d words discarded after it", framing.discarded);
    if (framing.discarded < 2) fail("bench fault: the tail of the cut event was not discarded");

    // reset 400 cycles into an event; the next event starts while the input is closed
    for (int index = 0; index < 4; index++) begin
      build_event(STUB_LIMIT, 6, stubs);
      void'(push_event(stubs, WINDOW, PLACE_RANDOM, take_tag()));
    end
    target = schedule.size() - 400;
    while (schedule.size() > target) @(posedge clk);
    core_reset(CORE_RESET_MINIMUM);
    drain();
    check_counters();
    if (events_checked != 6) fail($sformatf("%0d events reported around the resets, meant 6", events_checked));

    // a reset alone while an event is scanned, merged, read back, and after its first record
    foreach (cut_delays[index]) begin
      int end_cycle;
      int records_before;
      int events_before;
      open_input();
      build_event(STUB_LIMIT, 6, stubs);
      end_cycle = push_event(stubs, WINDOW, PLACE_RANDOM, take_tag());
      records_before = records_checked;
      events_before = events_checked;
      if (cut_delays[index] < 0) begin
        while (records_checked == records_before) @(posedge clk);
      end else begin
        while (cycle < end_cycle + cut_delays[index]) @(posedge clk);
        if (records_checked != records_before) fail("bench fault: a record came before the reset meant to cut it");
      end
      if (events_checked != events_before) fail("bench fault: the event ended before the reset meant to cut it");
      $display("core reset %0d cycles after an end-of-event word, %0d records before it", cycle - end_cycle,
               records_checked - records_before);
      core_reset(CORE_RESET_MINIMUM);
      drain();
    end

    // a transfer while the core is held in reset is refused in its first access cycle
    fork
      core_reset(200);
      begin
        int cycles;
        pclk_cycles(6);
        apb_access(0, ADDRESS_ID, 0, data, status, cycles);
        registers_checked++;
        if (status != APB_ERROR || data != 0 || cycles != 2)
          fail($sformatf("read during a core reset: %s, data %08x, %0d pclk cycles",
                         outcome(status), data, cycles));
      end
    join
    pclk_cycles(SETTLE_PCLK);

    core_reset_sweep();
    config_write(SCAN_CONFIG_RESET, status);

    // clean events after the last reset
    open_input();
    repeat (2) begin
      build_event(STUB_LIMIT, 6, stubs);
      void'(push_event(stubs, WINDOW, PLACE_RANDOM, take_tag()));
    end
    drain();
    check_counters();
    $display("core_reset: resets alone from an unset start, in mid-event and in each clk cycle of a transfer");
  endtask

  // APB reset in each cycle of a transfer while events run. The slave is
  // reset at the third pclk edge after presetn falls, so presetn starts up
  // to two cycles before the write: edge 0 is the one at which the slave
  // would raise the request. Each edge is run twice, with a read first after
  // the reset, which shows whether the cut write took effect, and with a
  // write first, which must be served and hold.
  task automatic test_apb_reset();
    logic [63:0] stubs [$];
    int length;
    int data;
    int second;
    int old_value;
    int cut_value;
    int first_value;
    int cut_index;
    int no_effect;
    int took_effect;
    int in_access;
    int in_return;
    realtime setup_time;
    realtime reset_edge;
    apb_status_t status;
    apb_status_t second_status;
    apb_status_t cut_status;
    power_up(64, 8);
    open_input();
    for (int index = 0; index < 4; index++) begin
      build_event(STUB_LIMIT, 6, stubs);
      void'(push_event(stubs, WINDOW, PLACE_RANDOM, take_tag()));
    end

    pclk_cycles(SETTLE_PCLK);
    measure_transfer(length);
    old_value = SCAN_CONFIG_RESET;
    no_effect = 0;
    took_effect = 0;
    in_access = 0;
    in_return = 0;
    for (int placement = 0; placement < 2 * (length + 4); placement++) begin
      int step;
      bit read_first;
      step = placement / 2;
      read_first = placement % 2 == 0;
      cut_value = old_value;
      while (cut_value == old_value) cut_value = (($urandom & $urandom) & 'h0f00) | $urandom_range(8, 5);
      pclk_cycles(4);
      cut_index = config_writes.size();
      setup_time = $realtime + 2 * PCLK_PERIOD;
      reset_edge = setup_time + (step + 0.5) * PCLK_PERIOD;
      fork
        begin
          pclk_cycles(2);
          config_write(cut_value, cut_status);
        end
        begin
          pclk_cycles(step);
          apb_reset_now(APB_RESET_MINIMUM);
        end
      join
      if (cut_status == APB_CUT && step > 0) in_access++;
      if (cut_status == APB_OK && reset_edge > apb_done_time && reset_edge <= apb_done_time + 3 * PCLK_PERIOD)
        in_return++;

      if (read_first) begin
        // the old value or the cut one, whole and stable
        apb_read(ADDRESS_SCAN_CONFIG, data, status);
        apb_read(ADDRESS_SCAN_CONFIG, second, second_status);
        registers_checked += 2;
        if (status != APB_OK || second_status != APB_OK) fail("read after an APB reset refused");
        if (data != second) fail($sformatf("SCAN_CONFIG changed after an APB reset: %04x then %04x", data, second));
        if (data != old_value && data != cut_value)
          fail($sformatf("APB reset at edge %0d of a write: SCAN_CONFIG reads %04x, neither %04x nor %04x",
                         step, data, old_value, cut_value));
        if (cut_status == APB_OK && data != cut_value)
          fail($sformatf("APB reset at edge %0d of a write: write served but not in effect", step));
        if (cut_status == APB_ERROR && data == cut_value)
          fail($sformatf("APB reset at edge %0d of a write: refused write took effect", step));
        if (config_writes[cut_index].status == WRITE_MAYBE) begin
          config_writes[cut_index].status = data == cut_value ? WRITE_DONE : WRITE_REFUSED;
          config_writes[cut_index].finish = cycle;
        end
        if (data == cut_value) took_effect++;
        else no_effect++;
        old_value = data;
      end else begin
        // a write set up in the first cycle after the reset
        first_value = (($urandom & $urandom) & 'h0f00) | $urandom_range(8, 5);
        config_write(first_value, status);
        if (status != APB_OK) fail("write in the first cycle after an APB reset refused");
        apb_read(ADDRESS_SCAN_CONFIG, data, status);
        registers_checked++;
        if (status != APB_OK || data != first_value)
          fail($sformatf("APB reset at edge %0d of a write: SCAN_CONFIG reads %04x after writing %04x", step, data,
                         first_value));
        old_value = first_value;
      end
      $display("APB reset at edge %0d of a write, %s first: cut write %s", step, access_name(!read_first),
               outcome(cut_status));
    end
    drain();
    check_counters();
    $display("apb_reset: %0d cut writes without effect, %0d with; %0d cut in the access phase, %0d resets in the return to zero",
             no_effect, took_effect, in_access, in_return);
    if (no_effect == 0 || took_effect == 0 || in_access == 0 || in_return == 0)
      fail("APB reset sweep did not reach every outcome");
  endtask

  // Both resets at their minimums from a state the bench has not set, in
  // mid-event, and in each cycle of a write from the edge at which the slave
  // would raise the request
  task automatic test_both_resets();
    logic [63:0] stubs [$];
    int data;
    int cut_value;
    int first_value;
    int length;
    int cut_count;
    int completed;
    int in_return;
    realtime reset_edge;
    apb_status_t status;
    apb_status_t first_status;
    apb_status_t cut_status;
    random_inputs();

    fork
      core_reset(CORE_RESET_MINIMUM);
      apb_reset(APB_RESET_MINIMUM);
    join
    apb_read(ADDRESS_SCAN_CONFIG, data, status);
    if (status == APB_OK && data != SCAN_CONFIG_RESET)
      fail($sformatf("first read after both resets: SCAN_CONFIG %04x", data));
    $display("read in the first cycle after both resets: %s", outcome(status));
    pclk_cycles(SETTLE_PCLK);
    expect_register(ADDRESS_STATUS, 0, "STATUS");
    expect_register(ADDRESS_SCAN_CONFIG, SCAN_CONFIG_RESET, "SCAN_CONFIG");
    check_counters();

    open_input();
    for (int index = 0; index < 3; index++) begin
      build_event(STUB_LIMIT, 6, stubs);
      void'(push_event(stubs, WINDOW, PLACE_RANDOM, take_tag()));
    end
    repeat (600) @(posedge clk);

    // both again, in mid-event and in a transfer
    @(negedge pclk);
    cut_value = 'h0f05;
    fork
      config_write(cut_value, cut_status);
      begin
        pclk_cycles(2);
        fork
          core_reset(CORE_RESET_MINIMUM);
          apb_reset(APB_RESET_MINIMUM);
        join
      end
    join
    config_write('h0307, first_status);
    $display("write in the first cycle after both resets: %s", outcome(first_status));
    pclk_cycles(SETTLE_PCLK);
    apb_read(ADDRESS_SCAN_CONFIG, data, status);
    registers_checked++;
    if (status != APB_OK) fail("read after both resets refused");
    else if (data == cut_value) fail("write cut by both resets took effect");
    else if (data != (first_status == APB_OK ? 'h0307 : SCAN_CONFIG_RESET))
      fail($sformatf("SCAN_CONFIG reads %04x after a write that was %s", data, outcome(first_status)));

    // both in each cycle of a write
    pclk_cycles(SETTLE_PCLK);
    measure_transfer(length);
    cut_count = 0;
    completed = 0;
    in_return = 0;
    for (int step = 0; step <= length + 3; step++) begin
      cut_value = (($urandom & 'hff00) | 'h1) & SCAN_CONFIG_MASK;
      first_value = (($urandom & 'hff00) | 'h2) & SCAN_CONFIG_MASK;
      pclk_cycles(2);
      reset_edge = $realtime + (step + 2.5) * PCLK_PERIOD;
      fork
        begin
          pclk_cycles(2);
          config_write(cut_value, cut_status);
        end
        begin
          pclk_cycles(step);
          fork
            core_reset(CORE_RESET_MINIMUM);
            apb_reset_now(APB_RESET_MINIMUM);
          join
        end
      join
      if (cut_status == APB_CUT) cut_count++;
      if (cut_status == APB_OK) completed++;
      if (cut_status == APB_OK && reset_edge > apb_done_time && reset_edge <= apb_done_time + 3 * PCLK_PERIOD)
        in_return++;
      @(negedge pclk);
      config_write(first_value, first_status);
      while ($realtime < reset_rise_time + SETTLE_PCLK * PCLK_PERIOD) @(negedge pclk);
      apb_read(ADDRESS_SCAN_CONFIG, data, status);
      registers_checked++;
      if (status != APB_OK) fail("read after both resets refused");
      else if (data == cut_value) fail($sformatf("both resets at edge %0d of a write: the cut write took effect", step));
      else if (data != (first_status == APB_OK ? first_value : SCAN_CONFIG_RESET))
        fail($sformatf("both resets at edge %0d of a write: SCAN_CONFIG reads %04x after a first write that was %s",
                       step, data, outcome(first_status)));
      $display("both resets at edge %0d of a write: cut write %s, write in the first cycle after %s", step,
               outcome(cut_status), outcome(first_status));
    end
    if (cut_count == 0 || completed == 0 || in_return == 0)
      fail($sformatf("both-reset sweep: %0d writes cut, %0d completed, %0d resets in the return to zero", cut_count,
                     completed, in_return));

    open_input();
    for (int index = 0; index < 2; index++) begin
      build_event(STUB_LIMIT, 6, stubs);
      void'(push_event(stubs, WINDOW, PLACE_RANDOM, take_tag()));
    end
    drain();
    check_counters();
    $display("both_resets: both resets at their minimums, from an unset start, in mid-event and in %0d cycles of a write",
             length + 4);
  endtask

  // Every register
  task automatic test_registers();
    logic [63:0] stubs [$];
    int patterns [4] = '{'hffffffff, 'h00000000, 'haaaaaaaa, 'h55555555};
    int unmapped [6] = '{'h00c, 'h02c, 'h030, 'h100, 'h800, 'hffc};
    int counters [7] = '{ADDRESS_EVENT_COUNT, ADDRESS_DROPPED_STUBS, ADDRESS_MERGED_EVENTS,
                         ADDRESS_TRUNCATED_ROWS, ADDRESS_TABLE_OVERFLOWS, ADDRESS_DISCARDED_WORDS,
                         ADDRESS_TRACK_COUNT};
    int data;
    apb_status_t status;
    power_up(64, 8);
    pclk_cycles(SETTLE_PCLK);

    // reset values, STATUS first while the input is still closed
    expect_register(ADDRESS_STATUS, 0, "STATUS");
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    expect_register(ADDRESS_SCAN_CONFIG, SCAN_CONFIG_RESET, "SCAN_CONFIG");
    foreach (counters[index]) expect_register(counters[index], 0, $sformatf("counter %03x", counters[index]));

    // read-write bits
    foreach (patterns[index]) begin
      apb_write(ADDRESS_SCAN_CONFIG, patterns[index], status);
      if (status != APB_OK) fail("SCAN_CONFIG write refused");
      expect_register(ADDRESS_SCAN_CONFIG, patterns[index] & SCAN_CONFIG_MASK, "SCAN_CONFIG");
    end

    // address bits 1:0 ignored
    apb_write(ADDRESS_SCAN_CONFIG + 3, 'h0a05, status);
    if (status != APB_OK) fail("SCAN_CONFIG write at offset 3 refused");
    expect_register(ADDRESS_SCAN_CONFIG + 1, 'h0a05, "SCAN_CONFIG at offset 1");
    expect_register(ADDRESS_ID + 2, ID_VALUE, "ID at offset 2");

    // read-only and unmapped
    expect_refused(1, ADDRESS_ID);
    expect_refused(1, ADDRESS_STATUS);
    foreach (unmapped[index]) begin
      expect_refused(0, unmapped[index]);
      expect_refused(1, unmapped[index]);
    end
    expect_register(ADDRESS_ID, ID_VALUE, "ID after a refused write");
    expect_register(ADDRESS_STATUS, 0, "STATUS after a refused write");
    expect_register(ADDRESS_SCAN_CONFIG, 'h0a05, "SCAN_CONFIG after refused writes");
    apb_write(ADDRESS_SCAN_CONFIG, SCAN_CONFIG_RESET, status);

    // input open only after the first end-of-event word
    while (core_in_reset || cycle < framing.open_cycle + 20) @(posedge clk);
    @(negedge pclk);
    expect_register(ADDRESS_STATUS, 0, "STATUS before the first end-of-event word");
    open_input();
    repeat (40) @(posedge clk);
    @(negedge pclk);
    expect_register(ADDRESS_STATUS, 1, "STATUS after the first end-of-event word");

    // traffic that moves every counter
    build_event(390, 4, stubs);
    void'(push_event(stubs, WINDOW, PLACE_RANDOM, take_tag()));
    build_event(3, 0, stubs);
    void'(push_event(stubs, 10, PLACE_RANDOM, take_tag()));
    build_overflow_event(stubs);
    void'(push_event(stubs, WINDOW, PLACE_RANDOM, take_tag()));
    build_truncating_event(stubs);
    void'(push_event(stubs, WINDOW, PLACE_RANDOM, take_tag()));
    drain();
    check_counters();

    // a write of any value clears a counter
    foreach (counters[index]) begin
      apb_write(counters[index], $urandom | 1, status);
      if (status != APB_OK) fail($sformatf("write to counter %03x refused", counters[index]));
      expect_register(counters[index], 0, $sformatf("counter %03x after a write", counters[index]));
    end
    expect_register(ADDRESS_STATUS, 1, "STATUS");
    $display("registers: reset values, read-write bits, refused writes, unmapped addresses, counter clears");
  endtask

  // More than eight tracks in one event
  function automatic void build_overflow_event(ref logic [63:0] stubs [$]);
    int row;
    stubs.delete();
    for (int track = 0; track < 12; track++) begin
      row = -1;
      while (row < 0)
        row = make_track(track % 8, $urandom_range(COLUMNS - 1, 0), $urandom_range(7, 0), 'hff, 0,
                         5 * track, 5 * track + 4, stubs);
    end
    fill_noise(300, stubs);
  endfunction

  // Three tracks in one slice row
  function automatic void build_truncating_event(ref logic [63:0] stubs [$]);
    logic [63:0] trial [$];
    int row;
    int slice;
    bit placed;
    placed = 0;
    while (!placed) begin
      trial.delete();
      slice = $urandom_range(7, 0);
      row = $urandom_range(50, 10);
      placed = make_track(slice, 2, $urandom_range(7, 0), 'hff, 0, row, row, trial) == row &&
               make_track(slice, 7, $urandom_range(7, 0), 'hff, 0, row, row, trial) == row &&
               make_track(slice, 12, $urandom_range(7, 0), 'hff, 0, row, row, trial) == row;
    end
    stubs = trial;
    fill_noise(250, stubs);
  endfunction

  // Tracks whose rows are set together, each at a row step from one random row
  function automatic void place_group(track_spec_t specs [$], ref logic [63:0] stubs [$]);
    logic [63:0] trial [$];
    int row;
    bit placed;
    int attempts;
    placed = 0;
    attempts = 0;
    while (!placed && attempts < 1000) begin
      trial.delete();
      row = $urandom_range(60, 2);
      placed = 1;
      foreach (specs[index]) begin
        if (make_track(specs[index].slice, specs[index].column, specs[index].zbin, specs[index].layers, 0,
                       row + specs[index].row_step, row + specs[index].row_step, trial) < 0)
          placed = 0;
      end
      attempts++;
    end
    if (!placed) fail("bench fault: a group of tracks found no row");
    foreach (trial[index]) stubs.push_back(trial[index]);
  endfunction

  // A track of all layers in slice 3 at the first or the last row
  function automatic void place_at_row(int row, ref logic [63:0] stubs [$]);
    int placed_row;
    placed_row = -1;
    for (int attempt = 0; attempt < 1000 && placed_row < 0; attempt++)
      placed_row = make_track(3, $urandom_range(COLUMNS - 1, 0), $urandom_range(7, 0), 'hff, 0, row, row, stubs);
    if (placed_row < 0) fail($sformatf("bench fault: no track fits row %0d", row));
  endfunction

  // Few tracks and little noise, so that the scan and suppression rules show
  // in the table: plateaus along a row and a column, one cell in two
  // neighbouring slices with equal and with unequal counts, a track without
  // its seed layers, and tracks in the first and the last row.
  function automatic void build_rules_event(int noise, ref logic [63:0] stubs [$]);
    track_spec_t specs [$];
    stubs.delete();
    specs = '{'{slice: 0, column: 5, zbin: 2, layers: 'h3f, row_step: 0},
              '{slice: 0, column: 6, zbin: 2, layers: 'h3f, row_step: 0}};
    place_group(specs, stubs);
    specs = '{'{slice: 2, column: 9, zbin: 6, layers: 'h3f, row_step: 0},
              '{slice: 2, column: 9, zbin: 6, layers: 'h3f, row_step: 1}};
    place_group(specs, stubs);
    specs = '{'{slice: 4, column: 7, zbin: 0, layers: 'h7f, row_step: 0},
              '{slice: 5, column: 7, zbin: 0, layers: 'h7f, row_step: 0}};
    place_group(specs, stubs);
    specs = '{'{slice: 6, column: 8, zbin: 3, layers: 'h7f, row_step: 0},
              '{slice: 7, column: 9, zbin: 3, layers: 'hff, row_step: 0}};
    place_group(specs, stubs);
    specs = '{'{slice: 1, column: 10, zbin: 4, layers: 'hfc, row_step: 0}};
    place_group(specs, stubs);
    place_at_row(0, stubs);
    place_at_row(ROWS - 1, stubs);
    fill_noise(stubs.size() + noise, stubs);
  endfunction

  // Equal counts across rows, and at the top of the table one cell in two
  // neighbouring slices with a third track in the same row further away
  function automatic void build_tie_event(ref logic [63:0] stubs [$]);
    track_spec_t specs [$];
    int row;
    int column;
    stubs.delete();
    for (int track = 0; track < 8; track++) begin
      row = -1;
      while (row < 0)
        row = make_track((3 * track) % 8, $urandom_range(COLUMNS - 1, 0), $urandom_range(7, 0), 'h7f, 0,
                         6 * track, 6 * track + 2, stubs);
    end
    column = $urandom_range(11, 4);
    specs = '{'{slice: 2, column: column, zbin: 5, layers: 'hff, row_step: 0},
              '{slice: 3, column: column, zbin: 5, layers: 'hff, row_step: 0},
              '{slice: 6, column: column, zbin: 1, layers: 'hff, row_step: 0}};
    place_group(specs, stubs);
    fill_noise(300, stubs);
  endfunction

  // Two candidates in one slice row, in one column at the z-bins 2k and 2k + 1:
  // the later one at count 2, the threshold of these events, and the earlier
  // one at 2 or 3. The first stub of a cell has a radius code of 0 to 8 and
  // stays in the row one column back, and the others have codes from the top
  // of the range, far apart, and fall out of the row there. The cell is then
  // the first of its row, and in the next slice the votes cross about three
  // rows higher or more. The pairs of an event take consecutive rows and never
  // share a z-bin, and the event is kept only when the model shows every
  // candidate of its pairs in the table.
  function automatic bit place_cell(int column, int row, int zbin, int count, ref logic [63:0] stubs [$]);
    int layers;
    int phi;
    int fraction;
    int code;
    int stub;
    vote_t vote;
    layers = layer_set(count, 0, 0);
    stub = 0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (((layers >> layer) & 1) == 0) continue;
      if (stub == 0) code = $urandom_range(8, 0);
      else if (count == 2) code = $urandom_range(63, 40);
      else if (stub == 1) code = $urandom_range(39, 24);
      else code = $urandom_range(63, 52);
      vote = '{phi: 0, slope: slope_of(code), impact: impact_of(code), zbin: 0, layer: layer, two_strip: 0};
      fraction = stub == 0 ? $urandom_range(1023, 2 * vote.slope) : $urandom_range(1023, 0);
      phi = row * 1024 + fraction - hough_sum(vote, 0, column);
      if (phi < 0 || phi > 65535) return 0;
      stubs.push_back(stub_word(layer, code, phi, z_in_bin(zbin), 0, random_reserved()));
      stub++;
    end
    return 1;
  endfunction

  // columns[k] is the column of the pair in z-bins 2k and 2k + 1, or -1
  function automatic bit build_pair_event(int columns [ZBINS / 2], settings_t settings, ref logic [63:0] stubs [$]);
    logic [63:0] trial [$];
    int rows [ZBINS / 2];
    int first_row;
    bit placed;
    event_result result;
    for (int attempt = 0; attempt < 100; attempt++) begin
      trial.delete();
      placed = 1;
      first_row = $urandom_range(ROWS - ZBINS / 2, 0);
      foreach (columns[pair]) begin
        if (columns[pair] < 0) continue;
        rows[pair] = first_row + pair;
        if (!place_cell(columns[pair], rows[pair], 2 * pair, $urandom_range(3, 2), trial) ||
            !place_cell(columns[pair], rows[pair], 2 * pair + 1, 2, trial))
          placed = 0;
      end
      if (!placed) continue;
      result = evaluate(event_of(trial), settings);
      foreach (columns[pair]) begin
        if (columns[pair] < 0) continue;
        if (!in_table(result, 0, columns[pair], rows[pair], 2 * pair) ||
            !in_table(result, 0, columns[pair], rows[pair], 2 * pair + 1))
          placed = 0;
      end
      if (!placed) continue;
      shuffle(trial);
      stubs = trial;
      return 1;
    end
    return 0;
  endfunction

  task automatic test_overflow();
    logic [63:0] stubs [$];
    int overflows;
    int truncations;
    int ties;
    int row_ties;
    int pending [ZBINS / 2][$];
    int columns [ZBINS / 2];
    int pair_events;
    int pairs_placed;
    apb_status_t status;
    track_t entries [$];
    power_up(64, 8);
    open_input();
    build_overflow_event(stubs);
    void'(push_event(stubs, WINDOW, PLACE_RANDOM, take_tag()));
    build_truncating_event(stubs);
    void'(push_event(stubs, WINDOW, PLACE_RANDOM, take_tag()));
    build_tie_event(stubs);
    void'(push_event(stubs, WINDOW, PLACE_RANDOM, take_tag()));
    build_overflow_event(stubs);
    void'(push_event(stubs, WINDOW, PLACE_RANDOM, take_tag()));
    build_rules_event(40, stubs);
    void'(push_event(stubs, WINDOW, PLACE_RANDOM, take_tag()));
    drain();
    check_counters();

    // the stimulus must have reached what it is meant to
    overflows = 0;
    truncations = 0;
    ties = 0;
    row_ties = 0;
    foreach (completed_results[index]) begin
      overflows += completed_results[index].overflow;
      truncations += completed_results[index].truncated_rows;
      entries = completed_results[index].table_entries;
      for (int entry = 1; entry < entries.size(); entry++)
        if (entries[entry].count == entries[entry - 1].count) begin
          if (entries[entry].row != entries[entry - 1].row) ties++;
          else if (entries[entry].slice != entries[entry - 1].slice) row_ties++;
        end
    end
    if (overflows < 2 || truncations < 1 || ties < 4 || row_ties < 1)
      fail($sformatf("overflow stimulus reached %0d overflows, %0d truncated rows, %0d and %0d ties", overflows,
                     truncations, ties, row_ties));
    $display("overflow: %0d events over eight tracks, %0d truncated slice rows, %0d ties across rows, %0d in a row",
             overflows, truncations, ties, row_ties);

    // the second slot of a row at the lowest count, every column and z-bin pair of slice 0
    config_write('h002, status);
    if (status != APB_OK) fail("SCAN_CONFIG write refused");
    foreach (pending[pair]) begin
      for (int column = 0; column < COLUMNS; column++) pending[pair].push_back(column);
      pending[pair].shuffle();
    end
    pair_events = 0;
    pairs_placed = 0;
    while (pairs_placed < COLUMNS * ZBINS / 2) begin
      int dropped;
      bit placed;
      foreach (columns[pair]) columns[pair] = pending[pair].size() != 0 ? pending[pair][0] : -1;
      dropped = ZBINS / 2 - 1;
      placed = 0;
      while (!placed && dropped >= 0) begin
        placed = build_pair_event(columns, settings_of('h002), stubs);
        if (!placed) begin
          columns[dropped] = -1;
          dropped--;
        end
      end
      if (!placed || columns.sum() == -(ZBINS / 2)) begin
        fail("bench fault: a row pair found no rows");
        break;
      end
      foreach (columns[pair]) begin
        if (columns[pair] < 0) continue;
        void'(pending[pair].pop_front());
        pairs_placed++;
      end
      pair_events++;
      void'(push_event(stubs, WINDOW, PLACE_RANDOM, take_tag()));
    end
    drain();
    check_counters();
    $display("overflow: %0d events with %0d pairs of candidates in one column of a slice 0 row, the second at count 2",
             pair_events, pairs_placed);
  endtask

  // SPARSE EVENTS WITH CHOSEN FEATURES
  // Each event holds a few features placed in chosen Hough cells, and is kept
  // only when the model gives it at most eight surviving candidates, so that
  // every candidate and every candidate too many shows in the records.
  typedef enum int {FEATURE_LINE, FEATURE_EDGE, FEATURE_TIE, FEATURE_WRAP, FEATURE_ROW} feature_kind_t;

  typedef struct {
    feature_kind_t kind;
    int slice;
    int column;
    int row;
    int zbin;
    int layer;                               // FEATURE_WRAP: the layer voted out of range
    int tie_column;                          // FEATURE_TIE: the earlier cell of the tie
    int tie_row;
    int candidates;                          // FEATURE_ROW: candidates in the slice row
    int direction;                           // FEATURE_TIE: 0 left, 1 above, 2 above left, 3 above right
    bit later_higher;                        // FEATURE_TIE: the later cell is higher, not equal
  } feature_t;

  localparam int TIE_STEP_COLUMN [4] = '{-1, 0, -1, 1};
  localparam int TIE_STEP_ROW [4] = '{0, -1, -1, -1};

  int    wrap_deck [$];                      // slice * COLUMNS + column
  int    tie_deck [$];                       // (direction * COLUMNS + column) * ZBINS + zbin
  int    higher_deck [$];                    // column * ZBINS + zbin of the lower cell
  int    bundle_deck [$];                    // lower z-bin of a pair
  int    row_deck [$];
  int    zbin_deck [$];
  int    dense_features [5];                 // by feature kind
  int    dense_ties [4];
  int    dense_higher;
  bit    dense_higher_cells [COLUMNS * ZBINS];
  int    dense_bundles;
  int    dense_rows [4];
  bit    dense_wrapped [SLICES * COLUMNS];
  int    dense_thresholds [9];

  function automatic int draw(ref int deck [$], input int size);
    int order [$];
    if (deck.size() == 0) begin
      for (int index = 0; index < size; index++) order.push_back(index);
      order.shuffle();
      deck = order;
    end
    return deck.pop_front();
  endfunction

  // Slice columns without an out-of-range vote under a track come first
  function automatic int draw_wrap();
    int order [$];
    if (wrap_deck.size() == 0) begin
      foreach (dense_wrapped[index]) if (!dense_wrapped[index]) order.push_back(index);
      if (order.size() == 0) foreach (dense_wrapped[index]) order.push_back(index);
      order.shuffle();
      wrap_deck = order;
    end
    return wrap_deck.pop_front();
  endfunction

  function automatic int z_in_bin(int zbin);
    return zbin * 512 - 2048 + $urandom_range(511, 0);
  endfunction

  // A set of count layers that holds the seed layers
  function automatic int layer_set(int count, int seed_mask, int excluded);
    int layers;
    layers = seed_mask & ~excluded;
    while (popcount(layers) < count) layers |= (1 << $urandom_range(7, 0)) & ~excluded;
    return layers;
  endfunction

  // Count of a cell that passes the threshold and holds the seed layers
  function automatic int qualifying_count(settings_t settings, int most);
    int least;
    least = settings.threshold;
    if (least < popcount(settings.seed_mask)) least = popcount(settings.seed_mask);
    if (least < 1) least = 1;
    if (least > most) return -1;
    return $urandom_range(most, least);
  endfunction

  // A stub of the layer whose vote in (slice, column) lands in the row; the
  // radius code is drawn from its range, then from all codes, until the phi
  // it needs is in range
  function automatic bit aim_stub(int slice, int column, int row, int zbin, int layer, bit two_strip,
                                  int radius_low, int radius_high, ref logic [63:0] stubs [$]);
    int radius_code;
    int phi;
    int z;
    vote_t vote;
    for (int attempt = 0; attempt < 64; attempt++) begin
      radius_code = attempt < 16 ? $urandom_range(radius_high, radius_low) : $urandom_range(63, 0);
      vote = '{phi: 0, slope: slope_of(radius_code), impact: impact_of(radius_code), zbin: 0, layer: layer,
               two_strip: 0};
      phi = row * 1024 + $urandom_range(1023, 0) - hough_sum(vote, slice, column);
      if (phi >= 0 && phi <= 65535) begin
        z = two_strip ? $urandom_range(4095, 0) - 2048 : z_in_bin(zbin);
        stubs.push_back(stub_word(layer, radius_code, phi, z, two_strip, random_reserved()));
        return 1;
      end
    end
    return 0;
  endfunction

  // The stubs of a track take radius codes from separate parts of the range,
  // so that their votes part quickly around the cell and leave few chance
  // coincidences above the threshold
  function automatic bit aim_track(int slice, int column, int row, int zbin, int layers, int two_strip_layers,
                                   ref logic [63:0] stubs [$]);
    int parts [$];
    int part;
    int width;
    parts.delete();                          // cleared as in features_hold
    for (int index = 0; index < popcount(layers); index++) parts.push_back(index);
    parts.shuffle();
    width = 64 / parts.size();
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (((layers >> layer) & 1) == 0) continue;
      part = parts.pop_front();
      if (!aim_stub(slice, column, row, zbin, layer, (two_strip_layers >> layer) & 1, part * width,
                    part * width + width - 1, stubs))
        return 0;
    end
    return 1;
  endfunction

  // A stub whose sum in (slice, column) is one period of 65536 below or above
  // the range, so that the column must drop it. Returns the row that its low
  // sum bits name.
  function automatic bit wrap_stub(int slice, int column, int zbin, int layer, output int row,
                                   ref logic [63:0] stubs [$]);
    int radius_code;
    int term;
    int low;
    int high;
    int sum;
    vote_t vote;
    row = -1;
    for (int attempt = 0; attempt < 64; attempt++) begin
      radius_code = $urandom_range(63, 0);
      vote = '{phi: 0, slope: slope_of(radius_code), impact: impact_of(radius_code), zbin: 0, layer: layer,
               two_strip: 0};
      term = hough_sum(vote, slice, column);
      if ($urandom_range(1, 0) == 1) begin
        low = term > 65536 ? term : 65536;
        high = term + 65535;
      end else begin
        low = term;
        high = term + 65535 < -1 ? term + 65535 : -1;
      end
      if (low > high) continue;
      sum = low + $urandom_range(high - low, 0);
      row = (sum >>> 10) & 63;
      stubs.push_back(stub_word(layer, radius_code, sum - term, z_in_bin(zbin), 0, random_reserved()));
      return 1;
    end
    return 0;
  endfunction

  // Stubs of one radius and phi in one z-bin draw the same line through the
  // Hough array of every slice, a row step of 0.56 to 0.98 per column for
  // radius codes 0 to 9, so each slice holds one chain of equal cells
  function automatic int line_slices(int radius_code, int phi);
    vote_t vote;
    int sum;
    int slices;
    bit in_range;
    vote = '{phi: phi, slope: slope_of(radius_code), impact: impact_of(radius_code), zbin: 0, layer: 0,
             two_strip: 0};
    slices = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      in_range = 0;
      for (int column = 0; column < COLUMNS; column++) begin
        sum = hough_sum(vote, slice, column);
        if (sum >= 0 && sum < 65536) in_range = 1;
      end
      slices += in_range;
    end
    return slices;
  endfunction

  function automatic event_data event_of(logic [63:0] stubs [$]);
    event_data data;
    data = new();
    foreach (stubs[index]) data.stubs.push_back(vote_of(stubs[index]));
    return data;
  endfunction

  function automatic hough_slice slice_of(logic [63:0] stubs [$], int slice);
    hough_slice model;
    model = new(slice);
    foreach (stubs[index]) model.vote(vote_of(stubs[index]));
    return model;
  endfunction

  // The named neighbour keeps the cell from being a local maximum, and every
  // other neighbour would let it stand
  function automatic bit blocked_only_by(hough_slice model, int column, int row, int zbin, int other_column,
                                         int other_row);
    int count;
    int neighbour;
    bit earlier;
    bit blocks;
    count = model.count_at(column, row, zbin);
    for (int row_step = -1; row_step <= 1; row_step++) begin
      for (int column_step = -1; column_step <= 1; column_step++) begin
        if (row_step == 0 && column_step == 0) continue;
        neighbour = model.count_at(column + column_step, row + row_step, zbin);
        earlier = row_step < 0 || (row_step == 0 && column_step < 0);
        blocks = earlier ? count <= neighbour : count < neighbour;
        if (column + column_step == other_column && row + row_step == other_row) begin
          if (!blocks) return 0;
        end else if (blocks) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  function automatic bit in_table(event_result result, int slice, int column, int row, int zbin);
    foreach (result.table_entries[index])
      if (result.table_entries[index].slice == slice && result.table_entries[index].column == column &&
          result.table_entries[index].row == row && result.table_entries[index].zbin == zbin)
        return 1;
    return 0;
  endfunction

  function automatic bit qualified(hough_slice model, settings_t settings, int column, int row, int zbin);
    int mask;
    mask = model.hough_cell[column][row][zbin];
    return popcount(mask) >= settings.threshold && (mask & settings.seed_mask) == settings.seed_mask;
  endfunction

  // At most eight survivors, and every feature still shows what it was placed for
  function automatic bit features_hold(logic [63:0] stubs [$], feature_t features [$], settings_t settings,
                                       output int survivors);
    event_result result;
    hough_slice models [SLICES];
    feature_t feature;
    record_t record;
    bit found;
    survivors = 0;

    // The simulator was seen to keep the handles of this local array from
    // the last call, so they are cleared here
    foreach (models[slice]) models[slice] = null;
    result = evaluate(event_of(stubs), settings);
    if (result.overflow) return 0;
    survivors = result.table_entries.size();
    foreach (features[index]) begin
      feature = features[index];
      if (feature.kind == FEATURE_LINE || feature.kind == FEATURE_EDGE) continue;
      if (models[feature.slice] == null) models[feature.slice] = slice_of(stubs, feature.slice);
      case (feature.kind)
        FEATURE_TIE: begin
          if (feature.later_higher) begin
            if (!qualified(models[feature.slice], settings, feature.tie_column, feature.tie_row, feature.zbin) ||
                !blocked_only_by(models[feature.slice], feature.tie_column, feature.tie_row, feature.zbin,
                                 feature.column, feature.row) ||
                !in_table(result, feature.slice, feature.column, feature.row, feature.zbin))
              return 0;
          end else begin
            if (!qualified(models[feature.slice], settings, feature.column, feature.row, feature.zbin) ||
                !blocked_only_by(models[feature.slice], feature.column, feature.row, feature.zbin,
                                 feature.tie_column, feature.tie_row) ||
                models[feature.slice].count_at(feature.column, feature.row, feature.zbin) !=
                models[feature.slice].count_at(feature.tie_column, feature.tie_row, feature.zbin) ||
                !in_table(result, feature.slice, feature.tie_column, feature.tie_row, feature.zbin))
              return 0;
          end
        end
        FEATURE_WRAP: begin
          found = 0;
          foreach (result.records[entry]) begin
            record = result.records[entry];
            if (record.empty || record.slice != feature.slice || record.column != feature.column ||
                record.row != feature.row || record.zbin != feature.zbin)
              continue;
            if (record.layer_hit[feature.layer] || record.count == 8) return 0;
            found = 1;
          end
          if (!found) return 0;
        end
        FEATURE_ROW: begin
          models[feature.slice].scan(settings);
          if (feature.candidates == 2 && (!models[feature.slice].slot[feature.row][1].valid ||
                                          models[feature.slice].truncated[feature.row]))
            return 0;
          if (feature.candidates == 3 && !models[feature.slice].truncated[feature.row]) return 0;
        end
        default: ;
      endcase
    end
    return 1;
  endfunction

  // One more feature of a kind drawn for the settings; 0 when none could be placed
  function automatic bit add_feature(settings_t settings, int survivors, ref logic [63:0] stubs [$],
                                     ref feature_t features [$]);
    feature_t feature;
    int pick;
    int count;
    int layers;
    int pair;
    int radius_code;
    int phi;
    int two_strip_layer;
    int columns [3];
    int zbins [3];
    bit placed;
    bit clash;
    int size;

    // Below a threshold of 5 the partial alignments around a track pass it,
    // so ties and rows of tracks are placed only from 5 up
    feature = '{kind: FEATURE_LINE, default: 0};
    pick = $urandom_range(99, 0);
    if (settings.threshold <= 2) begin
      feature.kind = FEATURE_LINE;
    end else if (settings.threshold <= 4) begin
      if (pick < 30) feature.kind = FEATURE_LINE;
      else if (pick < 50) feature.kind = FEATURE_EDGE;
      else feature.kind = FEATURE_WRAP;
    end else begin
      if (pick < 5) feature.kind = FEATURE_LINE;
      else if (pick < 10) feature.kind = FEATURE_EDGE;
      else if (pick < 70) feature.kind = FEATURE_TIE;
      else if (pick < 85) feature.kind = FEATURE_WRAP;
      else feature.kind = FEATURE_ROW;
    end

    case (feature.kind)
      FEATURE_LINE: begin
        // phi near either end of its range often leaves the line in part of
        // the array only, so that it starts in a middle column
        count = qualifying_count(settings, 8);
        if (count < 0) return 0;
        if ($urandom_range(4, 0) == 0 && count > 1) count--;
        layers = layer_set(count, settings.seed_mask, 0);
        two_strip_layer = -1;
        if (count < 8 && $urandom_range(3, 0) == 0) begin
          two_strip_layer = $urandom_range(7, 0);
          while ((layers >> two_strip_layer) & 1) two_strip_layer = $urandom_range(7, 0);
        end
        radius_code = $urandom_range(9, 0);
        phi = -1;
        for (int attempt = 0; attempt < 20 && phi < 0; attempt++) begin
          if ($urandom_range(1, 0) == 1) phi = $urandom_range(65535, 0);
          else if ($urandom_range(1, 0) == 1) phi = $urandom_range(12000, 0);
          else phi = $urandom_range(65535, 53535);
          if (line_slices(radius_code, phi) > TABLE_SIZE - survivors) phi = -1;
        end
        if (phi < 0) return 0;
        feature.zbin = draw(zbin_deck, ZBINS);
        for (int layer = 0; layer < LAYERS; layer++)
          if ((layers >> layer) & 1)
            stubs.push_back(stub_word(layer, radius_code, phi, z_in_bin(feature.zbin), 0, random_reserved()));
        if (two_strip_layer >= 0)
          stubs.push_back(stub_word(two_strip_layer, radius_code, phi, $urandom_range(4095, 0) - 2048, 1,
                                    random_reserved()));
      end

      FEATURE_EDGE: begin
        // one layer short of the threshold, or one seed layer missing
        feature.slice = $urandom_range(SLICES - 1, 0);
        feature.column = $urandom_range(COLUMNS - 1, 0);
        feature.row = $urandom_range(ROWS - 1, 0);
        feature.zbin = $urandom_range(ZBINS - 1, 0);
        if (settings.seed_mask != 0 && $urandom_range(1, 0) == 1) begin
          pick = $urandom_range(7, 0);
          while (((settings.seed_mask >> pick) & 1) == 0) pick = $urandom_range(7, 0);
          count = settings.threshold > popcount(settings.seed_mask) ? settings.threshold : popcount(settings.seed_mask);
          if (count > 7) count = 7;
          layers = layer_set(count, settings.seed_mask, 1 << pick);
        end else begin
          if (settings.threshold < 2) return 0;
          layers = layer_set(settings.threshold - 1, settings.seed_mask, 0);
          if (popcount(layers) != settings.threshold - 1) return 0;
        end
        if (!aim_track(feature.slice, feature.column, feature.row, feature.zbin, layers, 0, stubs)) return 0;
      end

      FEATURE_TIE: begin
        // A cell and its earlier neighbour in one direction. With equal counts
        // only the earlier one is a candidate, and with the later one higher
        // only the later one.
        feature.later_higher = $urandom_range(1, 0);
        if (feature.later_higher) begin
          // every cell in turn is the lower one, with a later neighbour in any direction
          pair = draw(higher_deck, COLUMNS * ZBINS);
          feature.tie_column = pair / ZBINS;
          feature.zbin = pair % ZBINS;
          feature.direction = $urandom_range(3, 0);
          while (feature.tie_column - TIE_STEP_COLUMN[feature.direction] < 0 ||
                 feature.tie_column - TIE_STEP_COLUMN[feature.direction] >= COLUMNS)
            feature.direction = $urandom_range(3, 0);
          feature.column = feature.tie_column - TIE_STEP_COLUMN[feature.direction];
        end else begin
          pair = draw(tie_deck, 4 * COLUMNS * ZBINS);
          feature.direction = pair / (COLUMNS * ZBINS);
          feature.column = (pair / ZBINS) % COLUMNS;
          feature.zbin = pair % ZBINS;
          feature.tie_column = feature.column + TIE_STEP_COLUMN[feature.direction];
          if (feature.tie_column < 0 || feature.tie_column >= COLUMNS) return 0;
        end
        feature.slice = $urandom_range(SLICES - 1, 0);
        feature.row = $urandom_range(ROWS - 1, 1);
        feature.tie_row = feature.row + TIE_STEP_ROW[feature.direction];
        count = qualifying_count(settings, feature.later_higher ? 7 : 8);
        if (count < 0) return 0;
        layers = layer_set(count, settings.seed_mask, 0);
        if (!aim_track(feature.slice, feature.tie_column, feature.tie_row, feature.zbin, layers, 0, stubs)) return 0;
        count += feature.later_higher ? $urandom_range(8 - count, 1) : 0;
        layers = layer_set(count, settings.seed_mask, 0);
        if (!aim_track(feature.slice, feature.column, feature.row, feature.zbin, layers, 0, stubs)) return 0;
      end

      FEATURE_WRAP: begin
        // a track without one layer, and a stub of that layer that the column must drop
        pair = draw_wrap();
        feature.slice = pair / COLUMNS;
        feature.column = pair % COLUMNS;
        feature.zbin = $urandom_range(ZBINS - 1, 0);
        feature.layer = $urandom_range(7, 0);
        while ((settings.seed_mask >> feature.layer) & 1) feature.layer = $urandom_range(7, 0);
        count = qualifying_count(settings, 7);
        if (count < 0) begin
          wrap_deck.push_back(pair);
          return 0;
        end
        layers = layer_set(count, settings.seed_mask, 1 << feature.layer);
        placed = 0;
        size = stubs.size();
        for (int attempt = 0; attempt < 8 && !placed; attempt++) begin
          while (stubs.size() > size) void'(stubs.pop_back());
          placed = wrap_stub(feature.slice, feature.column, feature.zbin, feature.layer, feature.row, stubs) &&
                   aim_track(feature.slice, feature.column, feature.row, feature.zbin, layers, 0, stubs);
        end
        if (!placed) begin
          wrap_deck.push_back(pair);
          return 0;
        end
      end

      FEATURE_ROW: begin
        // two or three candidates in one slice row, the first two under one
        // column pair, so that every node of the top-two tree sees both
        pair = draw(row_deck, SLICES * COLUMNS / 2);
        feature.slice = pair / (COLUMNS / 2);
        feature.row = $urandom_range(ROWS - 1, 0);
        feature.candidates = $urandom_range(3, 2);
        columns[0] = 2 * (pair % (COLUMNS / 2)) + $urandom_range(1, 0);
        columns[1] = columns[0] ^ $urandom_range(1, 0);
        columns[2] = $urandom_range(COLUMNS - 1, 0);
        for (int index = 0; index < 3; index++) begin
          clash = 1;
          while (clash) begin
            zbins[index] = $urandom_range(ZBINS - 1, 0);
            clash = 0;
            for (int other = 0; other < index; other++)
              if (columns[index] == columns[other] && zbins[index] == zbins[other]) clash = 1;
          end
        end
        feature.column = columns[0];
        feature.zbin = zbins[0];
        for (int index = 0; index < feature.candidates; index++) begin
          count = qualifying_count(settings, 8);
          if (count < 0) return 0;
          layers = layer_set(count, settings.seed_mask, 0);
          if (!aim_track(feature.slice, columns[index], feature.row, zbins[index], layers,
                         $urandom_range(3, 0) == 0 ? 'h80 & ~settings.seed_mask : 0, stubs))
            return 0;
        end
      end
      default: ;
    endcase
    features.push_back(feature);
    return 1;
  endfunction

  function automatic int random_scan_config();
    int threshold;
    int seed_mask;
    int pick;
    pick = $urandom_range(99, 0);
    if (pick < 3) threshold = 0;
    else if (pick < 11) threshold = 1;
    else if (pick < 17) threshold = 2;
    else if (pick < 40) threshold = $urandom_range(4, 3);
    else if (pick < 85) threshold = $urandom_range(6, 5);
    else threshold = $urandom_range(8, 7);
    seed_mask = 0;
    if ($urandom_range(1, 0) == 1) repeat ($urandom_range(3, 1)) seed_mask |= 1 << $urandom_range(7, 0);
    while (popcount(seed_mask) > 6) seed_mask &= seed_mask - 1;
    return (seed_mask << 8) | threshold | (($urandom & 'hffff00f0) & ~SCAN_CONFIG_MASK);
  endfunction

  function automatic void build_sparse_event(int scan_config, ref logic [63:0] stubs [$],
                                             ref feature_t features [$]);
    settings_t settings;
    logic [63:0] trial [$];
    feature_t trial_features [$];
    int survivors;
    int trial_survivors;
    int failures;
    settings = settings_of(scan_config);
    stubs.delete();
    features.delete();
    survivors = 0;
    failures = 0;
    while (failures < 16 && survivors < TABLE_SIZE) begin
      trial = stubs;
      trial_features = features;
      if (add_feature(settings, survivors, trial, trial_features) &&
          features_hold(trial, trial_features, settings, trial_survivors)) begin
        stubs = trial;
        features = trial_features;
        survivors = trial_survivors;
      end else begin
        failures++;
      end
    end

    // a few stubs of noise where the threshold keeps them quiet
    if (settings.threshold >= 3 && $urandom_range(1, 0) == 1) begin
      trial = stubs;
      repeat ($urandom_range(24, 1)) trial.push_back(noise_stub());
      if (features_hold(trial, features, settings, trial_survivors)) stubs = trial;
    end
    shuffle(stubs);
  endfunction

  // One line repeated in two neighbouring z-bins with equal low counts, or in
  // three to eight z-bins with counts of their own, at a low threshold. Each
  // slice row where the line starts then holds a candidate in every one of
  // these z-bins of one column, and the best eight of the event are shown.
  function automatic void build_bundle_event(int scan_config, ref logic [63:0] stubs [$]);
    settings_t settings;
    int zbins [$];
    int radius_code;
    int phi;
    int count;
    int layers;
    settings = settings_of(scan_config);
    stubs.delete();
    for (int zbin = 0; zbin < ZBINS; zbin++) zbins.push_back(zbin);
    zbins.shuffle();
    count = settings.threshold + $urandom_range(1, 0);
    if ($urandom_range(3, 0) != 0) begin
      zbins.delete();
      zbins.push_back(draw(bundle_deck, ZBINS - 1));
      zbins.push_back(zbins[0] + 1);
    end else begin
      while (zbins.size() > $urandom_range(8, 3)) void'(zbins.pop_back());
    end
    radius_code = $urandom_range(9, 0);
    if ($urandom_range(1, 0) == 1) phi = $urandom_range(65535, 0);
    else if ($urandom_range(1, 0) == 1) phi = $urandom_range(12000, 0);
    else phi = $urandom_range(65535, 53535);
    foreach (zbins[index]) begin
      if (zbins.size() > 2) count = $urandom_range(8, settings.threshold);
      layers = layer_set(count, 0, 0);
      for (int layer = 0; layer < LAYERS; layer++)
        if ((layers >> layer) & 1)
          stubs.push_back(stub_word(layer, radius_code, phi, z_in_bin(zbins[index]), 0, random_reserved()));
    end
    shuffle(stubs);
  endfunction

  function automatic void tally_features(feature_t features [$], int scan_config);
    foreach (features[index]) begin
      dense_features[int'(features[index].kind)]++;
      if (features[index].kind == FEATURE_TIE) dense_ties[features[index].direction]++;
      if (features[index].kind == FEATURE_TIE && features[index].later_higher) begin
        dense_higher++;
        dense_higher_cells[features[index].tie_column * ZBINS + features[index].zbin] = 1;
      end
      if (features[index].kind == FEATURE_ROW) dense_rows[features[index].candidates]++;
      if (features[index].kind == FEATURE_WRAP)
        dense_wrapped[features[index].slice * COLUMNS + features[index].column] = 1;
    end
    dense_thresholds[scan_config & 'hf]++;
  endfunction

  // Sparse events with their own settings, events of one line in several
  // z-bins, and empty events at threshold 1, in which any count that a cell
  // does not hold would show. A core reset cuts one event in the middle.
  // Test mode opens every clock gate of the partitions, which slows the
  // simulation, so that run is shorter.
  task automatic test_dense();
    int events;
    logic [63:0] stubs [$];
    feature_t features [$];
    int scan_config;
    int wrapped;
    int tie_directions;
    int higher_cells;
    apb_status_t status;
    events = test_mode ? 150 : 300;
    power_up(64, 8);
    open_input();
    for (int index = 0; index < events; index++) begin
      if (index % 16 == 1) begin
        scan_config = $urandom_range(1, 0) | ($urandom & 'hffff00f0);
        stubs.delete();
        features.delete();
      end else if (index % 8 == 5) begin
        scan_config = $urandom_range(3, 1);
        build_bundle_event(scan_config, stubs);
        features.delete();
        dense_bundles++;
      end else begin
        scan_config = random_scan_config();
        build_sparse_event(scan_config, stubs, features);
      end
      tally_features(features, scan_config);

      // new settings only once the last end-of-event word has passed the precompute
      while (schedule.size() != 0) @(posedge clk);
      void'(push_event(stubs, WINDOW, PLACE_RANDOM, take_tag()));
      repeat (12) @(posedge clk);
      config_write(scan_config, status);
      if (status != APB_OK) fail("SCAN_CONFIG write refused");

      if (index == events / 2) begin
        repeat ($urandom_range(300, 100)) @(posedge clk);
        core_reset(CORE_RESET_MINIMUM);
        drain();
        open_input();
      end
    end
    drain();
    check_counters();

    wrapped = 0;
    foreach (dense_wrapped[index]) wrapped += dense_wrapped[index];
    tie_directions = 0;
    foreach (dense_ties[index]) tie_directions += dense_ties[index] != 0;
    $display("dense: %0d lines, %0d edge cells", dense_features[int'(FEATURE_LINE)],
             dense_features[int'(FEATURE_EDGE)]);
    higher_cells = 0;
    foreach (dense_higher_cells[index]) higher_cells += dense_higher_cells[index];
    $display("dense: %0d neighbour pairs (left %0d, above %0d, above left %0d, above right %0d)",
             dense_features[int'(FEATURE_TIE)], dense_ties[0], dense_ties[1], dense_ties[2], dense_ties[3]);
    $display("dense: %0d with the later cell higher, the lower one in %0d of %0d column z-bins", dense_higher,
             higher_cells, COLUMNS * ZBINS);
    $display("dense: %0d out-of-range votes under a track in %0d of %0d slice columns, %0d rows of two, %0d of three",
             dense_features[int'(FEATURE_WRAP)], wrapped, SLICES * COLUMNS, dense_rows[2], dense_rows[3]);
    $display("dense: %0d events of one line in several z-bins; events by threshold %p", dense_bundles,
             dense_thresholds);
    if (dense_features[int'(FEATURE_LINE)] < events / 5 || tie_directions < 4 || wrapped < (test_mode ? 40 : 100) ||
        dense_rows[2] < events / 12 || dense_rows[3] < events / 12 || events_checked < events - 4)
      fail("dense stimulus fell short of its aims");
  endtask

  // WATCHDOG
  always @(posedge clk) begin
    if (started && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_test();
    end
  end

  // MAIN
  initial begin
    int model_faults;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    next_tag = $urandom_range(4095, 0);
    // Test mode in functional operation: the reset pins bypass their synchronizers
    if ($test$plusargs("test_mode")) test_mode = 1'b1;

    model_faults = self_test();
    if (model_faults != 0) fail($sformatf("model self-test: %0d faults", model_faults));
    else $display("model self-test passed");

    started = 1'b1;
    $display("test %s, seed %0d, test_mode %0d, clk period %0.3f ns", test_name, seed, test_mode, period_ns);
    case (test_name)
      "workload": begin
        watchdog_cycles = 6000;
        test_workload();
      end
      "random": begin
        watchdog_cycles = 8000;
        test_random();
      end
      "packed": begin
        watchdog_cycles = 6000;
        test_packed();
      end
      "breach": begin
        watchdog_cycles = 8000;
        test_breach();
      end
      "core_reset": begin
        watchdog_cycles = 50000;
        test_core_reset();
      end
      "apb_reset": begin
        watchdog_cycles = 12000;
        test_apb_reset();
      end
      "both_resets": begin
        watchdog_cycles = 12000;
        test_both_resets();
      end
      "registers": begin
        watchdog_cycles = 8000;
        test_registers();
      end
      "overflow": begin
        watchdog_cycles = 16000;
        test_overflow();
      end
      "dense": begin
        watchdog_cycles = 200000;
        test_dense();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
