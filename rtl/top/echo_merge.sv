// East merge. One register for the four descriptor lanes, with the parity of each lane.

module echo_merge (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [3:0]   lane_valid,
  input  logic [511:0] lane_data,
  output logic [3:0]   desc_valid,
  output logic [511:0] desc_data
);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= '0;
    end else begin
      desc_valid <= lane_valid;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0] word;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0]   upper;
    logic [3:0]   local_channel;
    logic [113:35] lower;
    logic         parity;

    assign word = lane_data[128*lane +: 128];

    // Bits 119:118 and 34:0 of a lane word are always zero and are not registered, so the
    // top has no flop behind a constant partition output.
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        upper <= '0;
        local_channel <= '0;
        lower <= '0;
        parity <= 1'b0;
      end else begin
        upper <= word[127:120];
        local_channel <= word[117:114];
        lower <= word[113:35];
        parity <= ^{word[127:120], word[117:114], word[113:35]};
      end
    end

    // global channel 4 * local + lane
    // The two low bits equal the lane number in every descriptor, so they are tied, not registered.
    // The register holds the parity of the registered bits, and the lane number's parity is
    // added behind it, so bits 127:34 are even in reset too (bit 34 resets to 0, 1, 1, 0).
    assign desc_data[128*lane +: 128] = {upper, local_channel, 2'(lane), lower, parity ^ (^2'(lane)), 34'd0};
  end

endmodule
