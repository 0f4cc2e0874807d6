// Column memory of two 64-row banks on one fakeregfile_128x64 macro.
module htf_column_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [6:0]  write_address,  // bank, row
  input  logic [63:0] write_mask,
  input  logic        write_data,     // value of every masked bit
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic write_clk;
  logic read_clk;

  // MACRO CLOCK GATES
  // Each port is clocked only in the cycles that use it
  htf_clock_gate u_write_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  htf_clock_gate u_read_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  // MACRO
  fakeregfile_128x64 u_ram (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  ({64{write_data}}),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule
