// Carry-save reduction of several operands to two rows, three rows to two per level.
module htf_carry_save #(
  parameter int OPERANDS = 3,
  parameter int WIDTH = 18
) (
  input  logic [OPERANDS-1:0][WIDTH-1:0] operand,
  output logic [1:0][WIDTH-1:0]          rows
);

  localparam int GROUPS = OPERANDS / 3;
  localparam int REDUCED = 2 * GROUPS + OPERANDS % 3;

  if (OPERANDS == 1) begin : g_single
    assign rows[0] = operand[0];
    assign rows[1] = '0;
  end else if (OPERANDS == 2) begin : g_pair
    assign rows = operand;
  end else begin : g_level
    logic [REDUCED-1:0][WIDTH-1:0] reduced;

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      assign x = operand[3*g];
      assign y = operand[3*g+1];
      assign z = operand[3*g+2];
      assign reduced[2*g] = x ^ y ^ z;
      assign reduced[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 0; r < OPERANDS % 3; r++) begin : g_pass
      assign reduced[2*GROUPS+r] = operand[3*GROUPS+r];
    end

    htf_carry_save #(
      .OPERANDS (REDUCED),
      .WIDTH    (WIDTH)
    ) u_next (
      .operand (reduced),
      .rows    (rows)
    );
  end

endmodule
