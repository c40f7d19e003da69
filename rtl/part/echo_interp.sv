// Bilinear interpolation of the pattern's gain and phase, stages 9 to 13.
// Stage 9 swaps the bank words by a[0] so that the lower azimuth column comes
// first, then each step takes a difference, scales it by its weight and adds
// it, elevation in stages 9 to 11 and azimuth in stages 11 to 13. Phase
// differences are taken modulo 2^16 as signed values, so neighbours across
// the wrap interpolate the short way round. The attenuated amplitude is
// formed beside the elevation step, and attenuation 0 makes it 0.
module echo_interp #(
  parameter int W = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         s8_replica,
  input  logic         s8_retire,
  input  logic [63:0]  even_word,
  input  logic [63:0]  odd_word,
  input  logic         s8_swap,
  input  logic [W-1:0] s8_elevation_weight,
  input  logic [W-1:0] s8_azimuth_weight,
  input  logic [15:0]  s8_amplitude,
  input  logic [9:0]   s8_attenuation,
  input  logic [3:0]   s8_channel,
  input  logic [2:0]   s8_echo,
  input  logic [6:0]   s8_slot,
  input  logic [31:0]  s8_code_delay,
  input  logic [15:0]  s8_phase,
  input  logic [11:0]  s8_excess_delay,
  input  logic [11:0]  s8_doppler,
  input  logic [15:0]  s8_phase_offset,
  output logic         s13_replica,
  output logic         s13_retire,
  output logic [15:0]  s13_pattern_gain,
  output logic [15:0]  s13_pattern_phase,
  output logic [15:0]  s13_amplitude,
  output logic [3:0]   s13_channel,
  output logic [2:0]   s13_echo,
  output logic [6:0]   s13_slot,
  output logic [31:0]  s13_code_delay,
  output logic [15:0]  s13_phase,
  output logic [11:0]  s13_excess_delay,
  output logic [11:0]  s13_doppler,
  output logic [15:0]  s13_phase_offset
);

  localparam int Fields = 102;

  // floor(weight * difference / 2^W), low 16 bits
  function automatic logic [15:0] scale(input logic [W-1:0] weight, input logic [16:0] difference);
    logic signed [W+17:0] wide_weight;
    logic signed [W+17:0] wide_difference;
    logic signed [W+17:0] product;
    wide_weight = {18'd0, weight};
    wide_difference = {{(W+1){difference[16]}}, difference};
    product = wide_weight * wide_difference;
    return 16'(product >>> W);
  endfunction

  // stage valids and gated clocks
  logic [13:8] replica;
  logic [13:8] retire;
  logic [13:9] stage_clk;

  assign replica[8] = s8_replica;
  assign retire[8] = s8_retire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replica[13:9] <= '0;
      retire[13:9] <= '0;
    end else begin
      replica[13:9] <= replica[12:8];
      retire[13:9] <= retire[12:8];
    end
  end

  for (genvar stage = 9; stage <= 13; stage++) begin : g_gate
    echo_clock_gate u_gate (
      .clk         (clk),
      .enable      (replica[stage-1] || retire[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // stage 9: word swap, elevation differences, amplitude rows
  logic [63:0] lower_word;
  logic [63:0] upper_word;
  logic [Fields-1:0] s8_fields;
  logic [17:0] amplitude_sum;
  logic [17:2] amplitude_carry;

  assign lower_word = s8_swap ? odd_word : even_word;
  assign upper_word = s8_swap ? even_word : odd_word;
  assign s8_fields = {s8_channel, s8_echo, s8_slot, s8_code_delay, s8_phase, s8_excess_delay, s8_doppler, s8_phase_offset};

  echo_booth_rows u_amplitude_rows (
    .multiplicand (s8_amplitude),
    .multiplier   ({1'b0, s8_attenuation, 5'd0}),
    .sum          (amplitude_sum),
    .carry        (amplitude_carry)
  );

  logic [15:0]       s9_low_gain;
  logic [16:0]       s9_low_gain_difference;
  logic [15:0]       s9_low_phase;
  logic [15:0]       s9_low_phase_difference;
  logic [15:0]       s9_high_gain;
  logic [16:0]       s9_high_gain_difference;
  logic [15:0]       s9_high_phase;
  logic [15:0]       s9_high_phase_difference;
  logic [W-1:0]      s9_elevation_weight;
  logic [W-1:0]      s9_azimuth_weight;
  logic [17:0]       s9_amplitude_sum;
  logic [17:2]       s9_amplitude_carry;
  logic              s9_muted;
  logic [Fields-1:0] s9_fields;

  always_ff @(posedge stage_clk[9]) begin
    s9_low_gain <= lower_word[15:0];
    s9_low_gain_difference <= {lower_word[47], lower_word[47:32]} - {lower_word[15], lower_word[15:0]};
    s9_low_phase <= lower_word[31:16];
    s9_low_phase_difference <= lower_word[63:48] - lower_word[31:16];
    s9_high_gain <= upper_word[15:0];
    s9_high_gain_difference <= {upper_word[47], upper_word[47:32]} - {upper_word[15], upper_word[15:0]};
    s9_high_phase <= upper_word[31:16];
    s9_high_phase_difference <= upper_word[63:48] - upper_word[31:16];
    s9_elevation_weight <= s8_elevation_weight;
    s9_azimuth_weight <= s8_azimuth_weight;
    s9_amplitude_sum <= amplitude_sum;
    s9_amplitude_carry <= amplitude_carry;
    s9_muted <= (s8_attenuation == 10'd0);
    s9_fields <= s8_fields;
  end

  // stage 10: elevation scale, amplitude sum
  logic [15:0] amplitude;

  echo_booth_sum u_amplitude_sum (
    .sum     (s9_amplitude_sum),
    .carry   (s9_amplitude_carry),
    .product (amplitude)
  );

  logic [15:0]       s10_low_gain;
  logic [15:0]       s10_low_gain_step;
  logic [15:0]       s10_low_phase;
  logic [15:0]       s10_low_phase_step;
  logic [15:0]       s10_high_gain;
  logic [15:0]       s10_high_gain_step;
  logic [15:0]       s10_high_phase;
  logic [15:0]       s10_high_phase_step;
  logic [W-1:0]      s10_azimuth_weight;
  logic [15:0]       s10_amplitude;
  logic [Fields-1:0] s10_fields;

  always_ff @(posedge stage_clk[10]) begin
    s10_low_gain <= s9_low_gain;
    s10_low_gain_step <= scale(s9_elevation_weight, s9_low_gain_difference);
    s10_low_phase <= s9_low_phase;
    s10_low_phase_step <= scale(s9_elevation_weight, {s9_low_phase_difference[15], s9_low_phase_difference});
    s10_high_gain <= s9_high_gain;
    s10_high_gain_step <= scale(s9_elevation_weight, s9_high_gain_difference);
    s10_high_phase <= s9_high_phase;
    s10_high_phase_step <= scale(s9_elevation_weight, {s9_high_phase_difference[15], s9_high_phase_difference});
    s10_azimuth_weight <= s9_azimuth_weight;
    // At attenuation 0 the product is its correction alone, 0 to 5, so clearing
    // its three low bits makes the mute exact.
    s10_amplitude <= {amplitude[15:3], amplitude[2:0] & {3{~s9_muted}}};
    s10_fields <= s9_fields;
  end

  // stage 11: elevation sums, azimuth differences
  logic [15:0] low_gain;
  logic [15:0] high_gain;
  logic [15:0] low_phase;
  logic [15:0] high_phase;

  assign low_gain = s10_low_gain + s10_low_gain_step;
  assign high_gain = s10_high_gain + s10_high_gain_step;
  assign low_phase = s10_low_phase + s10_low_phase_step;
  assign high_phase = s10_high_phase + s10_high_phase_step;

  logic [15:0]       s11_gain;
  logic [16:0]       s11_gain_difference;
  logic [15:0]       s11_phase;
  logic [15:0]       s11_phase_difference;
  logic [W-1:0]      s11_azimuth_weight;
  logic [15:0]       s11_amplitude;
  logic [Fields-1:0] s11_fields;

  always_ff @(posedge stage_clk[11]) begin
    s11_gain <= low_gain;
    s11_gain_difference <= {high_gain[15], high_gain} - {low_gain[15], low_gain};
    s11_phase <= low_phase;
    s11_phase_difference <= high_phase - low_phase;
    s11_azimuth_weight <= s10_azimuth_weight;
    s11_amplitude <= s10_amplitude;
    s11_fields <= s10_fields;
  end

  // stage 12: azimuth scale
  logic [15:0]       s12_gain;
  logic [15:0]       s12_gain_step;
  logic [15:0]       s12_phase;
  logic [15:0]       s12_phase_step;
  logic [15:0]       s12_amplitude;
  logic [Fields-1:0] s12_fields;

  always_ff @(posedge stage_clk[12]) begin
    s12_gain <= s11_gain;
    s12_gain_step <= scale(s11_azimuth_weight, s11_gain_difference);
    s12_phase <= s11_phase;
    s12_phase_step <= scale(s11_azimuth_weight, {s11_phase_difference[15], s11_phase_difference});
    s12_amplitude <= s11_amplitude;
    s12_fields <= s11_fields;
  end

  // stage 13: azimuth sums
  logic [Fields-1:0] s13_fields;

  always_ff @(posedge stage_clk[13]) begin
    s13_pattern_gain <= s12_gain + s12_gain_step;
    s13_pattern_phase <= s12_phase + s12_phase_step;
    s13_amplitude <= s12_amplitude;
    s13_fields <= s12_fields;
  end

  assign s13_replica = replica[13];
  assign s13_retire = retire[13];
  assign {s13_channel, s13_echo, s13_slot, s13_code_delay, s13_phase, s13_excess_delay, s13_doppler, s13_phase_offset} = s13_fields;

endmodule
