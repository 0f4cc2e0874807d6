module htf_fourstate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORE_RESET_CYCLES = 48;      // minimum rst_n length
  localparam int APB_RESET_CYCLES = 4;        // minimum presetn length
  localparam int CHECK_DELAY = 4;             // cycles after a reset ends before outputs are judged
  localparam int SYNC_WORD_CYCLE = 260;       // after rst_n rises, well past the input's opening
  localparam int WINDOW = 480;                // end-of-event spacing, over the 477 minimum
  localparam int NUM_EVENTS = 2;
  localparam int DRAIN_CYCLES = 700;          // last end-of-event word to the end of the run
  localparam int APB_READ_CYCLE = 400;        // after rst_n rises, during the first event
  localparam int APB_TIMEOUT = 100;           // pclk cycles
  localparam logic [31:0] SCAN_CONFIG_RESET = 32'h0000_0306;
  localparam logic [31:0] ID_VALUE = 32'h4854_4601;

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
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (9'd0),
    .scan_out        (scan_out)
  );

  // CLOCKS
  always begin
    #0.472 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  always begin
    #5 pclk = 1'b1;
    #5 pclk = 1'b0;
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
  end

  // RESULT
  string first_failure = "";
  int    failures = 0;

  task automatic fail(input string message);
    if (failures == 0) begin
      first_failure = message;
    end
    if (failures < 10) begin
      $display("%0t: %s", $realtime, message);
    end
    failures++;
  endtask

  task automatic finish(input string reason);
    if (reason != "") begin
      fail(reason);
    end
    if (failures == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL %s (%0d failures)", first_failure, failures);
    end
    $finish(0);
  endtask

  // Set by the clock-gate cell model when its enable is unknown after reset
  logic gate_check = 1'b0;
  int   unknown_gate_enable = 0;

  // CORE SIDE CHECKS
  int core_cycle = 0;         // clk cycles since rst_n rose
  int core_released = 0;
  int records = 0;
  int last_records = 0;
  int track_records = 0;
  int event_tracks [NUM_EVENTS + 1];     // by tag

  always @(negedge clk) begin
    if (core_released) begin
      core_cycle++;
    end

    if (core_released && core_cycle > CHECK_DELAY) begin
      if ($isunknown(track_out_valid)) begin
        fail($sformatf("track_out_valid unknown in cycle %0d", core_cycle));
      end else if (track_out_valid) begin
        records++;
        if ($isunknown(track_out_data)) begin
          fail($sformatf("record %0d has unknown bits: %h", records, track_out_data));
        end else begin
          $display("%0t: record %0d %h", $realtime, records, track_out_data);
          if (track_out_data[127]) begin
            last_records++;
          end
          if (!track_out_data[126]) begin
            track_records++;
            if (track_out_data[121:110] <= NUM_EVENTS) begin
              event_tracks[track_out_data[121:110]]++;
            end
          end
        end
      end
    end
  end

  // Candidate words leave each partition zero or valid, never unknown
  logic [39:0] cand_data [8];

  assign cand_data[0] = dut.u_slice0.cand_data;
  assign cand_data[1] = dut.u_slice1.cand_data;
  assign cand_data[2] = dut.u_slice2.cand_data;
  assign cand_data[3] = dut.u_slice3.cand_data;
  assign cand_data[4] = dut.u_slice4.cand_data;
  assign cand_data[5] = dut.u_slice5.cand_data;
  assign cand_data[6] = dut.u_slice6.cand_data;
  assign cand_data[7] = dut.u_slice7.cand_data;

  always @(negedge clk) begin
    if (core_released && core_cycle > CHECK_DELAY) begin
      for (int slice = 0; slice < 8; slice++) begin
        if ($isunknown(cand_data[slice])) begin
          fail($sformatf("cand_data of slice %0d unknown in cycle %0d: %h", slice, core_cycle, cand_data[slice]));
        end
      end
    end
  end

  // APB SIDE CHECKS
  int apb_cycle = 0;          // pclk cycles since presetn rose
  int apb_released = 0;

  always @(negedge pclk) begin
    if (apb_released) begin
      apb_cycle++;
    end

    if (apb_released && apb_cycle > CHECK_DELAY) begin
      if ($isunknown(pready)) begin
        fail($sformatf("pready unknown in pclk cycle %0d", apb_cycle));
      end
      if ($isunknown(pslverr)) begin
        fail($sformatf("pslverr unknown in pclk cycle %0d", apb_cycle));
      end
      if (pready === 1'b1 && $isunknown(prdata)) begin
        fail($sformatf("prdata unknown with pready in pclk cycle %0d: %h", apb_cycle, prdata));
      end
    end
  end

  // RESETS
  // Both start asserted at time zero with every flop, memory word and
  // clock-gate latch in its power-up state.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1;
    $display("%0t: rst_n released after %0d clk cycles", $realtime, CORE_RESET_CYCLES);
    repeat (CHECK_DELAY) @(negedge clk);
    gate_check = 1'b1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    apb_released = 1;
    $display("%0t: presetn released after %0d pclk cycles", $realtime, APB_RESET_CYCLES);
  end

  // STUB WORDS
  function automatic logic [63:0] end_word(input int tag);
    return {1'b1, 51'd0, 12'(tag)};
  endfunction

  function automatic logic [63:0] stub_word(input int layer, input int radius, input int phi, input int z,
                                            input bit two_strip);
    return {1'b0, 3'(layer), 6'(radius), 16'(phi), 12'(z), two_strip, 25'd0};
  endfunction

  int phi_out_of_range = 0;

  // Stub of a given layer on the track through (slice, column, row), at the
  // centre of the row: phi = a - cs * slope(r) - ss * impact(r).
  function automatic logic [63:0] track_stub(input int slice, input int column, input int row, input int layer,
                                             input int z, input bit two_strip);
    int radius;
    int radius_cm;
    int slope;
    int impact;
    int phi;
    radius = 3 + 7 * layer;
    radius_cm = 24 + 2 * radius;
    slope = 12 * radius_cm;
    impact = (51200 + radius_cm / 2) / radius_cm;
    phi = 1024 * row + 512 - (2 * column - 15) * slope - (2 * slice - 7) * impact;
    if (phi < 0 || phi > 65535) begin
      phi_out_of_range++;
    end
    return stub_word(layer, radius, phi, z, two_strip);
  endfunction

  task automatic send(input logic [63:0] word);
    @(negedge clk);
    stub_in_valid = 1'b1;
    stub_in_data = word;
    @(negedge clk);
    stub_in_valid = 1'b0;
    stub_in_data = '0;
  endtask

  task automatic wait_core_cycle(input int cycle);
    while (core_cycle < cycle) begin
      @(negedge clk);
    end
  endtask

  // A full track of eight layers, 2S modules on the outer three
  task automatic send_track(input int slice, input int column, input int row, input int z);
    for (int layer = 0; layer < 8; layer++) begin
      send(track_stub(slice, column, row, layer, z, layer >= 5));
    end
  endtask

  // EVENTS
  // The input discards everything up to its first end-of-event word, so
  // the first word is one. Each event then brings tracks and a few stray stubs.
  initial begin
    wait (core_released);
    wait_core_cycle(SYNC_WORD_CYCLE);
    send(end_word(0));

    wait_core_cycle(SYNC_WORD_CYCLE + 40);
    send_track(4, 9, 30, 0);
    send(stub_word(2, 20, 12345, -700, 1'b0));
    send(stub_word(6, 40, 40000, 300, 1'b1));
    wait_core_cycle(SYNC_WORD_CYCLE + WINDOW);
    send(end_word(1));

    wait_core_cycle(SYNC_WORD_CYCLE + WINDOW + 40);
    send_track(2, 4, 40, 600);
    send_track(6, 12, 20, -1500);
    send(stub_word(0, 7, 3000, 1000, 1'b0));
    wait_core_cycle(SYNC_WORD_CYCLE + 2 * WINDOW);
    send(end_word(2));

    wait_core_cycle(SYNC_WORD_CYCLE + 2 * WINDOW + DRAIN_CYCLES);
    if (records == 0) begin
      finish("no record left the design");
    end else if (last_records < NUM_EVENTS) begin
      finish($sformatf("%0d of %0d events completed", last_records, NUM_EVENTS));
    end
    // Every event holds a full track, so an event without one points to
    // unknown Hough cells that an if statement read as false.
    for (int tag = 1; tag <= NUM_EVENTS; tag++) begin
      if (event_tracks[tag] == 0) begin
        fail($sformatf("event %0d reported no track", tag));
      end
    end
    read_all_registers();
    $display("records %0d, with a track %0d, events completed %0d", records, track_records, last_records);
    if (phi_out_of_range != 0) begin
      fail($sformatf("%0d track stubs outside the phi range", phi_out_of_range));
    end
    if (unknown_gate_enable != 0) begin
      fail($sformatf("clock-gate enable unknown after reset %0d times", unknown_gate_enable));
    end
    finish("");
  end

  // APB READS
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error,
                          output bit done);
    @(negedge pclk);
    paddr = address;
    pwrite = 1'b0;
    psel = 1'b1;
    @(negedge pclk);
    penable = 1'b1;
    for (int cycle = 0; cycle < APB_TIMEOUT && pready !== 1'b1; cycle++) begin
      @(negedge pclk);
    end
    done = pready === 1'b1;
    data = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // One read of SCAN_CONFIG while the first event comes in
  initial begin
    logic [31:0] data;
    logic        error;
    bit          done;
    wait (core_released);
    wait_core_cycle(APB_READ_CYCLE);
    apb_read(12'h004, data, error, done);
    if (!done) begin
      fail("SCAN_CONFIG read got no pready");
    end else if (error !== 1'b0) begin
      fail($sformatf("SCAN_CONFIG read refused, pslverr %b", error));
    end else if (data !== SCAN_CONFIG_RESET) begin
      fail($sformatf("SCAN_CONFIG read %h, reset value %h", data, SCAN_CONFIG_RESET));
    end else begin
      $display("%0t: SCAN_CONFIG read %h", $realtime, data);
    end
  end

  // Every register after the events, to show the counters behind their
  // clock gates left reset with known values
  task automatic read_all_registers();
    logic [31:0] data;
    logic        error;
    bit          done;
    for (int address = 'h000; address <= 'h028; address += 4) begin
      if (address != 'h00c) begin
        apb_read(12'(address), data, error, done);
        if (!done) begin
          fail($sformatf("read of %h got no pready", address));
        end else if (error !== 1'b0) begin
          fail($sformatf("read of %h refused, pslverr %b", address, error));
        end else if ($isunknown(data)) begin
          fail($sformatf("read of %h returned %h", address, data));
        end else if (address == 'h000 && data != ID_VALUE) begin
          fail($sformatf("ID read %h", data));
        end else if (address == 'h004 && data != SCAN_CONFIG_RESET) begin
          fail($sformatf("SCAN_CONFIG read %h, reset value %h", data, SCAN_CONFIG_RESET));
        end
        $display("%0t: register %h read %h", $realtime, address, data);
      end
    end
  endtask

  // WATCHDOG
  initial begin
    #4000;
    finish("timeout");
  end

endmodule
