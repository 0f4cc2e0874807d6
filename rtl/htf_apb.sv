// APB slave that passes each transfer to the register file by a four-phase handshake.
module htf_apb (
  input  logic        pclk,
  input  logic        rst_n,           // APB domain, synchronous

  // APB
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // crossing to the register file in clk
  output logic        request,
  output logic [9:0]  request_address,  // word address
  output logic        request_write,
  output logic [11:0] request_data,     // {seed mask, threshold}, the only bits a write keeps
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data,
  input  logic        acknowledge_error,
  input  logic        core_ready
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,     // request high
    WAIT_RELEASE  // request low, acknowledge not yet low
  } apb_state_t;

  // SYNCHRONIZERS
  logic acknowledge_sync;
  logic core_ready_sync;

  htf_sync #(
    .WIDTH (2)
  ) u_sync_acknowledge (
    .clk      (pclk),
    .async_in ({core_ready, acknowledge}),
    .sync_out ({core_ready_sync, acknowledge_sync})
  );

  // TRANSFER CONTROL
  // Outputs are registered to keep the 5 ns port budgets, so a refused
  // transfer is answered at the end of its setup phase. A transfer is open
  // from its setup phase until the access cycle with pready high.
  apb_state_t state;
  logic       transfer;

  assign transfer = psel && !(penable && pready);

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= WAIT_RELEASE;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;

      case (state)
        IDLE: begin
          if (transfer && !core_ready_sync) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
          end else if (transfer) begin
            request <= 1'b1;
            state <= WAIT_ACK;
          end
        end

        // The core reset outlasts four pclk periods, so a request dropped
        // here is low again before the core leaves reset and is never served.
        WAIT_ACK: begin
          if (!core_ready_sync) begin
            request <= 1'b0;
            pready <= 1'b1;
            pslverr <= 1'b1;
            state <= WAIT_RELEASE;
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            pready <= 1'b1;
            pslverr <= acknowledge_error;
            if (!request_write && !acknowledge_error) begin
              prdata <= acknowledge_data;
            end
            state <= WAIT_RELEASE;
          end
        end

        default: begin
          if (transfer && !core_ready_sync) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
          end
          if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Held while the request is high, sampled by the core after its synchronizer
  always_ff @(posedge pclk) begin
    if (state == IDLE && transfer) begin
      request_address <= paddr[11:2];
      request_write <= pwrite;
      request_data <= {pwdata[15:8], pwdata[3:0]};
    end
  end

endmodule
