// Replica combine and descriptor register. Stage 14 forms the Booth rows of
// the gain product in carry-save form and the code delay and phase sums, and
// stage 15 finishes the product and loads the lane register. A retire
// descriptor keeps its slot, channel and echo and clears every other field.
module echo_combine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         s13_replica,
  input  logic         s13_retire,
  input  logic [15:0]  s13_pattern_gain,
  input  logic [15:0]  s13_pattern_phase,
  input  logic [15:0]  s13_amplitude,
  input  logic [3:0]   s13_channel,
  input  logic [2:0]   s13_echo,
  input  logic [6:0]   s13_slot,
  input  logic [31:0]  s13_code_delay,
  input  logic [15:0]  s13_phase,
  input  logic [11:0]  s13_excess_delay,
  input  logic [11:0]  s13_doppler,
  input  logic [15:0]  s13_phase_offset,
  output logic         lane_valid,
  output logic [127:0] lane_data
);

  // stage valids and gated clocks
  logic s14_valid;
  logic s14_retire;
  logic s14_clk;
  logic lane_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s14_valid <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      s14_valid <= s13_replica || s13_retire;
      lane_valid <= s14_valid;
    end
  end

  echo_clock_gate u_gate14 (
    .clk         (clk),
    .enable      (s13_replica || s13_retire),
    .test_enable (scan_en),
    .gated_clk   (s14_clk)
  );

  echo_clock_gate u_gate15 (
    .clk         (clk),
    .enable      (s14_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // stage 14: gain rows, code delay and phase sums
  logic [17:0] gain_sum;
  logic [17:2] gain_carry;

  echo_booth_rows u_gain_rows (
    .multiplicand (s13_amplitude),
    .multiplier   (s13_pattern_gain),
    .sum          (gain_sum),
    .carry        (gain_carry)
  );

  logic [17:0] s14_gain_sum;
  logic [17:2] s14_gain_carry;
  logic [31:0] s14_code_delay;
  logic [15:0] s14_phase;
  logic [11:0] s14_doppler;
  logic [3:0]  s14_channel;
  logic [2:0]  s14_echo;
  logic [6:0]  s14_slot;

  always_ff @(posedge s14_clk) begin
    s14_retire <= s13_retire;
    s14_gain_sum <= gain_sum;
    s14_gain_carry <= gain_carry;
    s14_code_delay <= s13_code_delay + {16'd0, s13_excess_delay, 4'd0};
    s14_phase <= s13_phase + s13_pattern_phase + s13_phase_offset;
    s14_doppler <= s13_doppler;
    s14_channel <= s13_channel;
    s14_echo <= s13_echo;
    s14_slot <= s13_slot;
  end

  // stage 15: gain sum and descriptor
  logic [15:0] gain;

  echo_booth_sum u_gain_sum (
    .sum     (s14_gain_sum),
    .carry   (s14_gain_carry),
    .product (gain)
  );

  logic        lane_retire;
  logic [6:0]  lane_slot;
  logic [3:0]  lane_channel;
  logic [2:0]  lane_echo;
  logic [31:0] lane_code_delay;
  logic [15:0] lane_phase;
  logic [15:0] lane_gain;
  logic [11:0] lane_doppler;

  always_ff @(posedge lane_clk) begin
    lane_retire <= s14_retire;
    lane_slot <= s14_slot;
    lane_channel <= s14_channel;
    lane_echo <= s14_echo;
    lane_code_delay <= s14_retire ? '0 : s14_code_delay;
    lane_phase <= s14_retire ? '0 : s14_phase;
    lane_gain <= s14_retire ? '0 : gain;
    lane_doppler <= s14_retire ? '0 : s14_doppler;
  end

  assign lane_data = {lane_retire, lane_slot, 2'b00, lane_channel, lane_echo, lane_code_delay, lane_phase, lane_gain, lane_doppler, 35'd0};

endmodule
