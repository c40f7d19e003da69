// Formal only: no memory test starts while the top's mbist_start is held low

module echo_mbist_idle (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         test_mode,
  input logic         head_valid,
  input logic [127:0] head_data,
  input logic         head_load,
  input logic [3:0]   part_ready,
  input logic [63:0]  even_word,
  input logic [63:0]  odd_word,
  input logic [47:0]  s6_profile
);

  // start level and core reset, as in echo_top
  logic core_rst_sync_n;
  logic mbist_start_sync;

  echo_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  echo_sync2 u_mbist_start_sync (
    .clk (core_clk),
    .d   (1'b0),
    .q   (mbist_start_sync)
  );

  // router
  logic         head_take;
  logic         length_write;
  logic [3:0]   part_valid;
  logic [511:0] part_data;

  echo_route u_route (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_take    (head_take),
    .head_load    (head_load),
    .scan_en      (1'b0),
    .length_write (length_write),
    .part_ready   (part_ready),
    .part_valid   (part_valid),
    .part_data    (part_data),
    .mbist_start  (mbist_start_sync)
  );

  // One controller stands for the four partitions, which take the same level and reset.
  logic       mbist_done;
  logic       mbist_fail;
  logic       hold;
  logic       bist_clk;
  logic       pass;
  logic [1:0] strip_enable;
  logic [1:0] strip_access;
  logic       table_access;
  logic       write;
  logic       read;
  logic [8:0] address;
  logic       even_bit;
  logic       odd_bit;

  echo_mbist u_mbist (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (1'b0),
    .mbist_start  (mbist_start_sync),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .hold         (hold),
    .bist_clk     (bist_clk),
    .pass         (pass),
    .strip_enable (strip_enable),
    .strip_access (strip_access),
    .table_access (table_access),
    .write        (write),
    .read         (read),
    .address      (address),
    .even_bit     (even_bit),
    .odd_bit      (odd_bit),
    .even_word    (even_word),
    .odd_word     (odd_word),
    .s6_profile   (s6_profile)
  );

  // The core reset is low from power-up until the first core_clk edge. The synchronizer
  // has no reset, so it may show its power-up value for two more edges.
  logic powered = 1'b0;

  always_ff @(posedge core_clk) begin
    powered <= 1'b1;
  end

  always_comb begin
    if (!powered) begin
      assume (!core_rst_n);
    end
  end

  // idle state
  always_comb begin
    if (powered) begin
      router_idle: assert (!u_route.mbist_hold);
      partition_idle: assert (!u_mbist.hold && !u_mbist.active && !mbist_done && !mbist_fail);
    end
  end

endmodule
