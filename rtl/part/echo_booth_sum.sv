// Truncated Booth product, second half: carry-save sum and saturation to Q1.15
module echo_booth_sum (
  input  logic [17:0] sum,
  input  logic [17:2] carry,
  output logic [15:0] product
);

  logic signed [17:0] total;

  assign total = signed'(sum + {carry, 2'b00});

  always_comb begin
    if (total > 18'sd32767) begin
      product = 16'h7fff;
    end else if (total < -18'sd32768) begin
      product = 16'h8000;
    end else begin
      product = total[15:0];
    end
  end

endmodule
