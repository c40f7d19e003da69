// Arrival direction, grid index and weights. Both pattern bank addresses are
// formed here and captured by the strips' own input registers, the even bank
// at (a + a[0]) mod 64 and the odd bank at a | 1. A pattern write takes the
// same path with its own grid index, which lands it in bank a[0].
module echo_direction #(
  parameter int W = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s6_replica,
  input  logic         s6_retire,
  input  logic         s6_pattern_write,
  input  logic [3:0]   s6_channel,
  input  logic [2:0]   s6_echo,
  input  logic [6:0]   s6_slot,
  input  logic [95:0]  s6_payload,
  input  logic [47:0]  s6_profile,
  input  logic [15:0]  phase_offset,
  output logic         pattern_read,
  output logic         pattern_write,
  output logic         pattern_bank,
  output logic         even_strip,
  output logic [8:0]   even_row,
  output logic         odd_strip,
  output logic [8:0]   odd_row,
  output logic [63:0]  pattern_data,
  output logic         s7_replica,
  output logic         s7_retire,
  output logic [3:0]   s7_channel,
  output logic [2:0]   s7_echo,
  output logic [6:0]   s7_slot,
  output logic         s7_swap,
  output logic [W-1:0] s7_elevation_weight,
  output logic [W-1:0] s7_azimuth_weight,
  output logic [31:0]  s7_code_delay,
  output logic [15:0]  s7_phase,
  output logic [15:0]  s7_amplitude,
  output logic [11:0]  s7_excess_delay,
  output logic [9:0]   s7_attenuation,
  output logic [11:0]  s7_doppler,
  output logic [15:0]  s7_phase_offset
);

  // record and profile fields
  logic [31:0] code_delay;
  logic [15:0] phase;
  logic [15:0] amplitude;
  logic [15:0] azimuth;
  logic [15:0] elevation;
  logic [11:0] excess_delay;
  logic [9:0]  attenuation;
  logic [11:0] doppler;
  logic [7:0]  azimuth_offset;
  logic [5:0]  elevation_offset;

  assign {code_delay, phase, amplitude, azimuth, elevation} = s6_payload;
  assign {elevation_offset, azimuth_offset, doppler, attenuation, excess_delay} = s6_profile;

  // arrival direction
  logic [15:0]        direction_azimuth;
  logic signed [17:0] elevation_sum;
  logic [15:0]        direction_elevation;

  assign direction_azimuth = {azimuth[15:8] + azimuth_offset, azimuth[7:0]};
  assign elevation_sum = {2'b00, elevation} + {{2{elevation_offset[5]}}, elevation_offset, 10'd0};

  always_comb begin
    if (elevation_sum[17]) begin
      direction_elevation = 16'h0000;
    end else if (elevation_sum[16]) begin
      direction_elevation = 16'hffff;
    end else begin
      direction_elevation = elevation_sum[15:0];
    end
  end

  // grid index and weights
  logic [5:0]   grid_azimuth;
  logic [4:0]   grid_elevation;
  logic [W-1:0] azimuth_weight;
  logic [W-1:0] elevation_weight;

  assign grid_azimuth = s6_pattern_write ? s6_payload[74:69] : direction_azimuth[15:10];
  assign grid_elevation = s6_pattern_write ? s6_payload[68:64] : direction_elevation[15:11];
  assign azimuth_weight = direction_azimuth[9 -: W];
  assign elevation_weight = direction_elevation[15:11] == 5'd31 ? '0 : direction_elevation[10 -: W];

  // The bits below the weights depend on W and are dropped.
  logic unused_fraction;

  assign unused_fraction = &{direction_azimuth, direction_elevation};

  // bank addresses
  logic [5:1] even_azimuth;
  logic [5:1] odd_azimuth;

  assign even_azimuth = grid_azimuth[5:1] + 5'(grid_azimuth[0]);
  assign odd_azimuth = grid_azimuth[5:1];
  assign even_strip = even_azimuth[5];
  assign even_row = {even_azimuth[4:1], grid_elevation};
  assign odd_strip = odd_azimuth[5];
  assign odd_row = {odd_azimuth[4:1], grid_elevation};
  assign pattern_read = s6_replica;
  assign pattern_write = s6_pattern_write;
  assign pattern_bank = grid_azimuth[0];
  assign pattern_data = s6_payload[63:0];

  // stage 7 register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_replica <= 1'b0;
      s7_retire <= 1'b0;
    end else begin
      s7_replica <= s6_replica;
      s7_retire <= s6_retire;
    end
  end

  always_ff @(posedge clk) begin
    s7_channel <= s6_channel;
    s7_echo <= s6_echo;
    s7_slot <= s6_slot;
    s7_swap <= grid_azimuth[0];
    s7_elevation_weight <= elevation_weight;
    s7_azimuth_weight <= azimuth_weight;
    s7_code_delay <= code_delay;
    s7_phase <= phase;
    s7_amplitude <= amplitude;
    s7_excess_delay <= excess_delay;
    s7_attenuation <= attenuation;
    s7_doppler <= doppler;
    s7_phase_offset <= phase_offset;
  end

endmodule
