module gate_lockstep_driver;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 64;          // over the 48-cycle minimum of rst_n
  localparam int OPEN_CYCLES = 260;          // after rst_n rises, past the input's opening
  localparam int WINDOW = 477;               // end-of-event spacing, the minimum, so the load is sustained
  localparam int MAX_STUBS = 384;
  localparam int LAYERS = 8;
  localparam int COLUMNS = 16;
  localparam int ROWS = 64;
  localparam int TRACKS = 4;                 // planted per event, each in a random slice
  localparam int DRAIN_CYCLES = 1200;        // last end-of-event word to the end of the run
  localparam int RESET_GRACE = 5;            // clk edges until the reset reaches the track output

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         stub_in_valid = 1'b0;
  logic [63:0]  stub_in_data = '0;
  logic         track_out_valid;
  logic [127:0] track_out_data;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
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
    .paddr           (12'h000),
    .psel            (1'b0),
    .penable         (1'b0),
    .pwrite          (1'b0),
    .pwdata          (32'h0),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (9'h000),
    .scan_out        (scan_out)
  );

  // CLOCKS
  always #0.4715 clk = !clk;
  always #5.0 pclk = !pclk;

  int cycle = 0;
  int records = 0;
  int stubs_sent = 0;
  int events_sent = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (track_out_valid && cycle >= RESET_GRACE) begin
      records <= records + 1;
      $display("R %0d %h", cycle, track_out_data);
    end
  end

  // STUB WORDS
  function automatic logic [63:0] stub_word(int layer, int radius_code, int phi, int z, bit two_strip);
    logic [63:0] word;
    word = {$urandom, $urandom};
    word[63] = 1'b0;
    word[62:60] = 3'(layer);
    word[59:54] = 6'(radius_code);
    word[53:38] = 16'(phi);
    word[37:26] = 12'(z);
    word[25] = two_strip;
    return word;
  endfunction

  // Hough sum without phi: cs * slope + ss * impact
  function automatic int terms(int radius_code, int slice, int column);
    int radius;
    radius = 24 + 2 * radius_code;
    return (2 * column - (COLUMNS - 1)) * 12 * radius + (2 * slice - 7) * ((51200 + radius / 2) / radius);
  endfunction

  // One stub per layer on a line through one Hough cell, or none when
  // the cell's row puts a layer's phi out of range.
  task automatic plant_track(ref logic [63:0] stubs [$]);
    int slice;
    int column;
    int row;
    int zbin;
    int radius_code;
    int phi;
    logic [63:0] track [$];
    slice = $urandom_range(7, 0);
    column = $urandom_range(COLUMNS - 1, 0);
    row = $urandom_range(ROWS - 1, 0);
    zbin = $urandom_range(7, 0);
    for (int layer = 0; layer < LAYERS; layer++) begin
      radius_code = 8 * layer + $urandom_range(7, 0);
      phi = row * 1024 + $urandom_range(1023, 0) - terms(radius_code, slice, column);
      if (phi < 0 || phi > 65535) return;
      track.push_back(stub_word(layer, radius_code, phi, zbin * 512 - 2048 + $urandom_range(511, 0),
                                $urandom_range(7, 0) == 0));
    end
    foreach (track[index]) stubs.push_back(track[index]);
  endtask

  task automatic send_end(int tag);
    logic [63:0] word;
    word = {$urandom, $urandom};
    word[63] = 1'b1;
    word[11:0] = 12'(tag);
    @(negedge clk);
    stub_in_valid = 1'b1;
    stub_in_data = word;
  endtask

  // MAIN
  // Every window holds planted tracks and random stubs up to a random
  // count, spread over its cycles, and ends on its 477th cycle.
  initial begin
    int seed;
    int events;
    int count;
    int slot;
    logic [63:0] stubs [$];
    seed = 1;
    events = 200;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("events=%d", events));
    void'($urandom(seed));
    $display("DRIVER seed %0d, %0d events", seed, events);

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (OPEN_CYCLES) @(negedge clk);
    send_end(0);

    for (int event_index = 1; event_index <= events; event_index++) begin
      stubs.delete();
      repeat (TRACKS) plant_track(stubs);
      count = $urandom_range(9, 0) < 3 ? MAX_STUBS : $urandom_range(MAX_STUBS, stubs.size());
      while (stubs.size() < count) begin
        stubs.insert($urandom_range(stubs.size(), 0),
                     stub_word($urandom_range(7, 0), $urandom_range(63, 0), $urandom_range(65535, 0),
                               $urandom_range(4095, 0) - 2048, $urandom_range(3, 0) == 0));
      end
      slot = 0;
      for (int position = 1; position < WINDOW; position++) begin
        @(negedge clk);
        if (slot < stubs.size() && $urandom_range(WINDOW - position, 1) <= stubs.size() - slot) begin
          stub_in_valid = 1'b1;
          stub_in_data = stubs[slot];
          slot++;
        end else begin
          stub_in_valid = 1'b0;
          stub_in_data = '0;
        end
      end
      stubs_sent += slot;
      send_end(event_index);
      events_sent++;
    end
    @(negedge clk);
    stub_in_valid = 1'b0;
    stub_in_data = '0;

    repeat (DRAIN_CYCLES) @(negedge clk);
    $display("DRIVER END %0d events, %0d stubs, %0d records in %0d cycles", events_sent, stubs_sent, records, cycle);
    $finish;
  end

endmodule
