// Simulation model of the fakeregfile_128x64 two-port register file, with the pins of its LEF.
module fakeregfile_128x64 (
  rclk,
  wclk,
  ren_in,
  wen_in,
  raddr_in,
  waddr_in,
  wdata_in,
  wmask_in,
  rdata_out
);

  input         rclk;
  input         wclk;
  input         ren_in;
  input         wen_in;
  input  [6:0]  raddr_in;
  input  [6:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;
  output [63:0] rdata_out;

  reg [63:0] mem [0:127];
  reg [63:0] rdata_out;

  // WRITE
  // Nonblocking, so a read on the same edge still sees the old word
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
