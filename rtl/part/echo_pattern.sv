// Antenna pattern strips and their read registers. Each parity bank reads one
// of its two strips per cycle. Every strip has its own read register, and the
// strip mux follows the registers in stage 9, because the strip access alone
// takes nearly the whole cycle at the slow corner.
module echo_pattern #(
  parameter int Side = 1
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            pattern_read,
  input  logic            pattern_write,
  input  logic            pattern_bank,
  input  logic            even_strip,
  input  logic [8:0]      even_row,
  input  logic            odd_strip,
  input  logic [8:0]      odd_row,
  input  logic [63:0]     pattern_data,
  input  logic            s7_replica,
  input  logic            s7_retire,
  input  logic [Side-1:0] s7_side,
  output logic            s8_replica,
  output logic            s8_retire,
  output logic [Side-1:0] s8_side,
  output logic [63:0]     even_word,
  output logic [63:0]     odd_word,
  input  logic            mbist_hold,
  input  logic            mbist_pass,
  input  logic            bist_clk,
  input  logic [1:0]      bist_enable,
  input  logic [1:0]      bist_access,
  input  logic            bist_write,
  input  logic            bist_read,
  input  logic [8:0]      bist_address,
  input  logic            bist_even,
  input  logic            bist_odd
);

  // strip enables
  logic even_access;
  logic odd_access;

  assign even_access = pattern_read || (pattern_write && !pattern_bank);
  assign odd_access = pattern_read || (pattern_write && pattern_bank);

  // strips
  logic [63:0] even0_data;
  logic [63:0] even1_data;
  logic [63:0] odd0_data;
  logic [63:0] odd1_data;

  echo_sram_512x64 u_even0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (even_access && !even_strip),
    .write        (pattern_write),
    .read         (pattern_read),
    .address      (even_row),
    .write_data   (pattern_data),
    .read_data    (even0_data),
    .bist_clk     (bist_clk),
    .bist_enable  (bist_enable[0]),
    .bist_access  (bist_access[0]),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_even    (bist_even),
    .bist_odd     (bist_odd)
  );

  echo_sram_512x64 u_even1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (even_access && even_strip),
    .write        (pattern_write),
    .read         (pattern_read),
    .address      (even_row),
    .write_data   (pattern_data),
    .read_data    (even1_data),
    .bist_clk     (bist_clk),
    .bist_enable  (bist_enable[1]),
    .bist_access  (bist_access[1]),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_even    (bist_even),
    .bist_odd     (bist_odd)
  );

  echo_sram_512x64 u_odd0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (odd_access && !odd_strip),
    .write        (pattern_write),
    .read         (pattern_read),
    .address      (odd_row),
    .write_data   (pattern_data),
    .read_data    (odd0_data),
    .bist_clk     (bist_clk),
    .bist_enable  (bist_enable[0]),
    .bist_access  (bist_access[0]),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_even    (bist_even),
    .bist_odd     (bist_odd)
  );

  echo_sram_512x64 u_odd1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (odd_access && odd_strip),
    .write        (pattern_write),
    .read         (pattern_read),
    .address      (odd_row),
    .write_data   (pattern_data),
    .read_data    (odd1_data),
    .bist_clk     (bist_clk),
    .bist_enable  (bist_enable[1]),
    .bist_access  (bist_access[1]),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_even    (bist_even),
    .bist_odd     (bist_odd)
  );

  // strip selects, beside the strips' input registers
  // Once a memory test holds the partition and the last replica has read its strips, they
  // take the pass under test, so that the strip mux passes the strips that the test reads.
  logic even_select;
  logic odd_select;
  logic test_select;

  assign test_select = mbist_hold && !pattern_read;

  always_ff @(posedge clk) begin
    even_select <= test_select ? mbist_pass : even_strip;
    odd_select <= test_select ? mbist_pass : odd_strip;
  end

  // stage 8 register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s8_replica <= 1'b0;
      s8_retire <= 1'b0;
    end else begin
      s8_replica <= s7_replica;
      s8_retire <= s7_retire;
    end
  end

  // read registers, one per strip
  logic [63:0] even0_word;
  logic [63:0] even1_word;
  logic [63:0] odd0_word;
  logic [63:0] odd1_word;
  logic        s8_even_select;
  logic        s8_odd_select;

  always_ff @(posedge clk) begin
    even0_word <= even0_data;
    even1_word <= even1_data;
    odd0_word <= odd0_data;
    odd1_word <= odd1_data;
    s8_even_select <= even_select;
    s8_odd_select <= odd_select;
    s8_side <= s7_side;
  end

  // strip mux, at the start of stage 9
  assign even_word = s8_even_select ? even1_word : even0_word;
  assign odd_word = s8_odd_select ? odd1_word : odd0_word;

endmodule
