// Truncated radix-4 Booth product, first half: the eight rows of
// multiplicand * multiplier / 2^15, each floored on its own, plus the
// carry estimate floor(21 * ones(multiplicand) / 64), reduced to carry-save
// form. The rows take their multiple from a true two's complement -x and -2x,
// because a row's floor must see the whole negated value and not a one's
// complement with its +1 dropped below column 15.
module echo_booth_rows (
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  output logic [17:0] sum,
  output logic [17:2] carry
);

  function automatic logic [35:0] compress(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c);
    logic [17:0] bit_sum;
    logic [16:0] bit_carry;
    bit_sum = a ^ b ^ c;
    bit_carry = (a[16:0] & b[16:0]) | (a[16:0] & c[16:0]) | (b[16:0] & c[16:0]);
    return {bit_carry, 1'b0, bit_sum};
  endfunction

  // multiples
  logic signed [17:0] single;
  logic signed [17:0] double;
  logic signed [17:0] single_negated;
  logic signed [17:0] double_negated;

  assign single = {{2{multiplicand[15]}}, multiplicand};
  assign double = single <<< 1;
  assign single_negated = -single;
  assign double_negated = single_negated <<< 1;

  // Booth rows
  logic [16:0] digits;
  logic [17:0] row [8];

  assign digits = {multiplier, 1'b0};

  for (genvar i = 0; i < 8; i++) begin : g_row
    logic signed [17:0] multiple;

    always_comb begin
      case (digits[2*i+2 -: 3])
        3'b001, 3'b010: multiple = single;
        3'b011:         multiple = double;
        3'b100:         multiple = double_negated;
        3'b101, 3'b110: multiple = single_negated;
        default:        multiple = '0;
      endcase
    end

    assign row[i] = multiple >>> (15 - 2 * i);
  end

  // carry estimate
  logic [4:0]  ones;
  logic [17:0] estimate;

  always_comb begin
    ones = '0;
    for (int i = 0; i < 16; i++) begin
      ones = ones + 5'(multiplicand[i]);
    end
  end

  assign estimate = 18'((9'(ones) * 9'd21) >> 6);

  // 9:2 reduction
  logic [17:0] level1 [6];
  logic [17:0] level2 [4];
  logic [17:0] level3 [2];

  assign {level1[1], level1[0]} = compress(row[0], row[1], row[2]);
  assign {level1[3], level1[2]} = compress(row[3], row[4], row[5]);
  assign {level1[5], level1[4]} = compress(row[6], row[7], estimate);
  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  logic [17:0] last_carry;

  // The two low carry bits are always 0, because every input carry has bit 0 clear.
  assign {last_carry, sum} = compress(level3[0], level3[1], level2[3]);
  assign carry = last_carry[17:2];

  logic unused_carry;

  assign unused_carry = &last_carry[1:0];

endmodule
