// 512 x 64 single-port SRAM with the bit mask tied off. The memory test drives the
// macro's BIST port from registers that stand by its pins, on the test's gated clock, and
// A_BIST_CLK is the net of A_CLK.
module echo_sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_clk,
  input  logic        bist_enable,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic        bist_even,
  input  logic        bist_odd
);

  // BIST pin registers
  logic        pin_enable;
  logic        pin_access;
  logic        pin_write;
  logic        pin_read;
  logic [8:0]  pin_address;
  logic        pin_even;
  logic        pin_odd;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_enable <= 1'b0;
      pin_access <= 1'b0;
      pin_write <= 1'b0;
      pin_read <= 1'b0;
      pin_address <= '0;
      pin_even <= 1'b0;
      pin_odd <= 1'b0;
    end else begin
      pin_enable <= bist_enable;
      pin_access <= bist_access;
      pin_write <= bist_write;
      pin_read <= bist_read;
      pin_address <= bist_address;
      pin_even <= bist_even;
      pin_odd <= bist_odd;
    end
  end

  // A_BIST_EN rule
  // The kit's timing views give A_BIST_EN no arc, so it changes only after a cycle in
  // which neither A_MEN nor A_BIST_MEN is high. The rule holds from the first core reset
  // on, and a four-state simulation knows these signals only after it. At power-on that
  // reset comes only after two traj_clk edges, while the registers run from their power-up
  // values, so the check waits until it has seen the reset.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    assert (!reset_seen
            || !rst_n
            || $isunknown({bist_enable, pin_enable, enable, pin_access})
            || bist_enable == pin_enable
            || (!enable && !pin_access))
      else $error("%m: A_BIST_EN changes after a cycle with A_MEN or A_BIST_MEN high");
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (pin_enable),
    .A_BIST_MEN  (pin_access),
    .A_BIST_WEN  (pin_write),
    .A_BIST_REN  (pin_read),
    .A_BIST_ADDR (pin_address),
    .A_BIST_DIN  ({32{pin_odd, pin_even}}),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
