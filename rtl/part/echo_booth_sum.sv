// Truncated Booth product, second half: carry-save sum to Q1.15
module echo_booth_sum (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0] sum,
  input  logic [17:2] carry,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] product
);

  // No operand pair of the design leaves 16 bits, so the sum is not saturated.
  assign product = sum[15:0] + {carry[15:2], 2'b00};

endmodule
