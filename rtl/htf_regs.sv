// Register file and event counters, served by the APB slave through a handshake.
module htf_regs
  import htf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,           // core domain, synchronous
  input  logic                  scan_en,

  // crossing from the APB slave in pclk
  input  logic                  request,
  input  logic [9:0]            request_address, // word address
  input  logic                  request_write,
  input  logic [11:0]           request_data,
  output logic                  acknowledge,
  output logic [31:0]           acknowledge_data,
  output logic                  acknowledge_error,
  output logic                  core_ready,

  // SCAN_CONFIG and STATUS
  output logic [COUNT_BITS-1:0] config_threshold,
  output logic [NUM_LAYERS-1:0] config_seed_mask,
  input  logic                  input_open,

  // counter increments
  input  logic                  event_inc,
  input  logic                  dropped_inc,
  input  logic                  merged_inc,
  input  logic [3:0]            truncated_rows_inc,
  input  logic                  overflow_inc,
  input  logic                  discarded_inc,
  input  logic                  track_count_inc
);

  // REGISTER MAP
  // Registers are numbered by word address, 3 is a hole
  localparam int NUM_WORDS = 11;
  localparam int ID = 0;
  localparam int SCAN_CONFIG = 1;
  localparam int STATUS = 2;
  localparam int FIRST_COUNTER = 4;
  localparam int NUM_COUNTERS = 7;

  // counters from FIRST_COUNTER on
  localparam int EVENT_COUNT = 0;
  localparam int DROPPED_STUBS = 1;
  localparam int MERGED_EVENTS = 2;
  localparam int TRUNCATED_ROWS = 3;
  localparam int TABLE_OVERFLOWS = 4;
  localparam int DISCARDED_WORDS = 5;
  localparam int TRACK_COUNT = 6;

  localparam logic [31:0] ID_VALUE = 32'h4854_4601;
  localparam logic [COUNT_BITS-1:0] THRESHOLD_RESET = 4'd6;
  localparam logic [NUM_LAYERS-1:0] SEED_MASK_RESET = 8'h03;

  // HANDSHAKE
  logic request_sync;

  htf_sync #(
    .WIDTH (1)
  ) u_sync_request (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // A transfer is served once. The decoded address and the data are
  // captured in the cycle the synchronized request is first seen, and the
  // access is made in the next.
  logic serve;
  logic access;

  assign serve = request_sync && !acknowledge && !access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
    end else begin
      access <= serve;
    end
  end

  logic [NUM_WORDS-1:0] request_select;

  always_comb begin
    request_select = '0;
    for (int word = 0; word < NUM_WORDS; word++) begin
      if (word != 3) begin
        request_select[word] = request_address == 10'(word);
      end
    end
  end

  logic [NUM_WORDS-1:0] select;          // one-hot, zero for an unmapped address
  logic                 write;
  logic [11:0]          write_data;      // {seed mask, threshold}

  always_ff @(posedge clk) begin
    if (serve) begin
      select <= request_select;
      write <= request_write;
      write_data <= request_data;
    end
  end

  // COUNTERS
  // Each counter has its own clock gate, opened by an increment or a clear
  logic [NUM_COUNTERS-1:0]       counter_clear;
  logic [NUM_COUNTERS-1:0][3:0]  counter_step;
  logic [NUM_COUNTERS-1:0][15:0] counter;

  assign counter_clear = (access && write) ? select[FIRST_COUNTER +: NUM_COUNTERS] : '0;

  assign counter_step[EVENT_COUNT] = {3'd0, event_inc};
  assign counter_step[DROPPED_STUBS] = {3'd0, dropped_inc};
  assign counter_step[MERGED_EVENTS] = {3'd0, merged_inc};
  assign counter_step[TRUNCATED_ROWS] = truncated_rows_inc;
  assign counter_step[TABLE_OVERFLOWS] = {3'd0, overflow_inc};
  assign counter_step[DISCARDED_WORDS] = {3'd0, discarded_inc};
  assign counter_step[TRACK_COUNT] = {3'd0, track_count_inc};

  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [15:0] count;

    htf_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (counter_clear[i] || counter_step[i] != 4'd0),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    // clear wins over an increment
    always_ff @(posedge counter_clk) begin
      if (!rst_n || counter_clear[i]) begin
        count <= '0;
      end else begin
        count <= count + 16'(counter_step[i]);
      end
    end

    assign counter[i] = count;
  end

  // SCAN_CONFIG
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_threshold <= THRESHOLD_RESET;
      config_seed_mask <= SEED_MASK_RESET;
    end else if (access && write && select[SCAN_CONFIG]) begin
      config_threshold <= write_data[3:0];
      config_seed_mask <= write_data[11:4];
    end
  end

  // READ DATA
  logic [NUM_WORDS-1:0][31:0] word_value;
  logic [31:0]                read_value;

  always_comb begin
    word_value = '0;
    word_value[ID] = ID_VALUE;
    word_value[SCAN_CONFIG] = {16'd0, config_seed_mask, 4'd0, config_threshold};
    word_value[STATUS] = {31'd0, input_open};
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      word_value[FIRST_COUNTER + i] = {16'd0, counter[i]};
    end

    read_value = '0;
    for (int word = 0; word < NUM_WORDS; word++) begin
      read_value = read_value | (select[word] ? word_value[word] : 32'd0);
    end
  end

  // CORE READY
  // The flag is the source of a crossing into pclk, so it must stay a flop of
  // its own; synthesis would otherwise merge it with another copy of the reset.
  (* keep *)
  always_ff @(posedge clk) begin
    core_ready <= rst_n;
  end

  // ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Read data and error change only when a transfer is served and have no
  // reset. An acknowledge still on its way to pclk when the core reset
  // starts then completes with the data it was served with.
  always_ff @(posedge clk) begin
    if (access) begin
      acknowledge_data <= read_value;
      acknowledge_error <= select == '0 || (write && (select[ID] || select[STATUS]));
    end
  end

endmodule
