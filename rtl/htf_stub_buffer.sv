// Stub buffer of three events in three pairs of 256x64 SRAMs, even stubs in the first of a pair.
module htf_stub_buffer
  import htf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [1:0]  write_pair,
  input  logic [8:0]  write_index,
  input  logic [51:0] write_word,
  input  logic        read_enable,
  input  logic [1:0]  read_pair,
  input  logic [7:0]  read_address,
  output logic [63:0] read_even,
  output logic [63:0] read_odd
);

  localparam int NUM_MEMORIES = 2 * NUM_PAIRS;

  // Stored word: [63:61] zero, [60:52] stub index, [51:0] vote word.

  // WRITE REGISTER
  // One register stage drives the macro pins, so writes land one cycle
  // after the station.
  logic [NUM_MEMORIES-1:0] write_select;
  logic [7:0]              write_address;
  logic [63:0]             write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= '0;
    end else begin
      for (int m = 0; m < NUM_MEMORIES; m++) begin
        write_select[m] <= write_valid
                           && write_pair == 2'(m / 2)
                           && write_index[0] == 1'(m % 2);
      end
    end
  end

  always_ff @(posedge clk) begin
    write_address <= write_index[8:1];
    write_data <= {3'b0, write_index, write_word};
  end

  // MEMORIES
  // Reads and writes of one event never share a pair: the readback reads the
  // pair of a closed event, and stubs go to the next event's pair.
  logic [NUM_MEMORIES-1:0][63:0] read_data;
  logic [1:0]                    read_pair_held;

  for (genvar m = 0; m < NUM_MEMORIES; m++) begin : g_memory
    logic read_select;

    assign read_select = read_enable && read_pair == 2'(m / 2);

    htf_sram_256x64 u_sram (
      .clk          (clk),
      .chip_enable  (write_select[m] | read_select),
      .write_enable (write_select[m]),
      .address      (write_select[m] ? write_address : read_address),
      .write_data   (write_data),
      .read_data    (read_data[m])
    );
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pair_held <= '0;
    end else if (read_enable) begin
      read_pair_held <= read_pair;
    end
  end

  always_comb begin
    read_even = '0;
    read_odd = '0;
    for (int p = 0; p < NUM_PAIRS; p++) begin
      if (read_pair_held == 2'(p)) begin
        read_even = read_data[2*p];
        read_odd = read_data[2*p+1];
      end
    end
  end

endmodule
