// Echo generator partition: twelve local channels, one replica descriptor per cycle
module echo_part #(
  parameter int W = 6
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [127:0] in_data,
  output logic         in_ready,
  input  logic         epoch_start,
  output logic         lane_valid,
  output logic [127:0] lane_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // The chains are stitched after placement. The kind travels on in_kind,
  // so the copy in the packet's top bits is not used.
  logic unused_inputs;

  assign unused_inputs = &{test_mode, scan_in, in_data[127:126]};
  assign scan_out = '0;

  // memory test: hold, pass under test and the macros' BIST accesses
  logic       mbist_hold;
  logic       mbist_clk;
  logic       mbist_pass;
  logic [1:0] mbist_strip_enable;
  logic [1:0] mbist_strip_access;
  logic       mbist_table_access;
  logic       mbist_write;
  logic       mbist_read;
  logic [8:0] mbist_address;
  logic       mbist_even;
  logic       mbist_odd;

  // stage 3: input register and queue
  logic         head_valid;
  logic [1:0]   head_kind;
  logic [125:0] head_data;
  logic         head_pop;

  echo_inq u_inq (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_kind    (in_kind),
    .in_data    (in_data[125:0]),
    .in_ready   (in_ready),
    .head_valid (head_valid),
    .head_kind  (head_kind),
    .head_data  (head_data),
    .head_pop   (head_pop),
    .mbist_hold (mbist_hold)
  );

  // stages 4 and 5: spawner
  logic        s4_replica;
  logic        s4_retire;
  logic        s4_pattern_write;
  logic [3:0]  s4_channel;
  logic [2:0]  s4_echo;
  logic [6:0]  s4_slot;
  logic [95:0] s4_payload;
  logic        table_enable;
  logic        table_write;
  logic        table_read;
  logic [7:0]  table_address;
  logic [47:0] table_data;

  echo_spawn u_spawn (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .epoch_start      (epoch_start),
    .head_valid       (head_valid),
    .head_kind        (head_kind),
    .head_data        (head_data),
    .head_pop         (head_pop),
    .s4_replica       (s4_replica),
    .s4_retire        (s4_retire),
    .s4_pattern_write (s4_pattern_write),
    .s4_channel       (s4_channel),
    .s4_echo          (s4_echo),
    .s4_slot          (s4_slot),
    .s4_payload       (s4_payload),
    .table_enable     (table_enable),
    .table_write      (table_write),
    .table_read       (table_read),
    .table_address    (table_address),
    .table_data       (table_data),
    .mbist_hold       (mbist_hold)
  );

  // stage 6: profile
  logic        s6_replica;
  logic        s6_retire;
  logic        s6_pattern_write;
  logic [3:0]  s6_channel;
  logic [2:0]  s6_echo;
  logic [6:0]  s6_slot;
  logic [95:0] s6_payload;
  logic [47:0] s6_profile;
  logic [15:0] phase_offset;

  echo_profile u_profile (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .table_enable     (table_enable),
    .table_write      (table_write),
    .table_read       (table_read),
    .table_address    (table_address),
    .table_data       (table_data),
    .s4_replica       (s4_replica),
    .s4_retire        (s4_retire),
    .s4_pattern_write (s4_pattern_write),
    .s4_channel       (s4_channel),
    .s4_echo          (s4_echo),
    .s4_slot          (s4_slot),
    .s4_payload       (s4_payload),
    .s6_replica       (s6_replica),
    .s6_retire        (s6_retire),
    .s6_pattern_write (s6_pattern_write),
    .s6_channel       (s6_channel),
    .s6_echo          (s6_echo),
    .s6_slot          (s6_slot),
    .s6_payload       (s6_payload),
    .s6_profile       (s6_profile),
    .phase_offset     (phase_offset),
    .bist_clk         (mbist_clk),
    .bist_enable      (mbist_strip_enable[0]),
    .bist_access      (mbist_table_access),
    .bist_write       (mbist_write),
    .bist_read        (mbist_read),
    .bist_address     (mbist_address[7:0]),
    .bist_even        (mbist_even),
    .bist_odd         (mbist_odd)
  );

  // stage 7: direction
  logic         pattern_read;
  logic         pattern_write;
  logic         pattern_bank;
  logic         even_strip;
  logic [8:0]   even_row;
  logic         odd_strip;
  logic [8:0]   odd_row;
  logic [63:0]  pattern_data;
  logic         s7_replica;
  logic         s7_retire;
  logic [3:0]   s7_channel;
  logic [2:0]   s7_echo;
  logic [6:0]   s7_slot;
  logic         s7_swap;
  logic [W-1:0] s7_elevation_weight;
  logic [W-1:0] s7_azimuth_weight;
  logic [31:0]  s7_code_delay;
  logic [15:0]  s7_phase;
  logic [15:0]  s7_amplitude;
  logic [11:0]  s7_excess_delay;
  logic [9:0]   s7_attenuation;
  logic [11:0]  s7_doppler;
  logic [15:0]  s7_phase_offset;

  echo_direction #(.W(W)) u_direction (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .s6_replica          (s6_replica),
    .s6_retire           (s6_retire),
    .s6_pattern_write    (s6_pattern_write),
    .s6_channel          (s6_channel),
    .s6_echo             (s6_echo),
    .s6_slot             (s6_slot),
    .s6_payload          (s6_payload),
    .s6_profile          (s6_profile),
    .phase_offset        (phase_offset),
    .pattern_read        (pattern_read),
    .pattern_write       (pattern_write),
    .pattern_bank        (pattern_bank),
    .even_strip          (even_strip),
    .even_row            (even_row),
    .odd_strip           (odd_strip),
    .odd_row             (odd_row),
    .pattern_data        (pattern_data),
    .s7_replica          (s7_replica),
    .s7_retire           (s7_retire),
    .s7_channel          (s7_channel),
    .s7_echo             (s7_echo),
    .s7_slot             (s7_slot),
    .s7_swap             (s7_swap),
    .s7_elevation_weight (s7_elevation_weight),
    .s7_azimuth_weight   (s7_azimuth_weight),
    .s7_code_delay       (s7_code_delay),
    .s7_phase            (s7_phase),
    .s7_amplitude        (s7_amplitude),
    .s7_excess_delay     (s7_excess_delay),
    .s7_attenuation      (s7_attenuation),
    .s7_doppler          (s7_doppler),
    .s7_phase_offset     (s7_phase_offset)
  );

  // stage 8: pattern read, with the replica fields alongside
  localparam int Side = 129 + 2 * W;

  logic            s8_replica;
  logic            s8_retire;
  logic [Side-1:0] s8_side;
  logic [63:0]     even_word;
  logic [63:0]     odd_word;

  echo_pattern #(.Side(Side)) u_pattern (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .pattern_read  (pattern_read),
    .pattern_write (pattern_write),
    .pattern_bank  (pattern_bank),
    .even_strip    (even_strip),
    .even_row      (even_row),
    .odd_strip     (odd_strip),
    .odd_row       (odd_row),
    .pattern_data  (pattern_data),
    .s7_replica    (s7_replica),
    .s7_retire     (s7_retire),
    .s7_side       ({s7_swap, s7_elevation_weight, s7_azimuth_weight, s7_amplitude, s7_attenuation, s7_channel, s7_echo,
                     s7_slot, s7_code_delay, s7_phase, s7_excess_delay, s7_doppler, s7_phase_offset}),
    .s8_replica    (s8_replica),
    .s8_retire     (s8_retire),
    .s8_side       (s8_side),
    .even_word     (even_word),
    .odd_word      (odd_word),
    .mbist_hold    (mbist_hold),
    .mbist_pass    (mbist_pass),
    .bist_clk      (mbist_clk),
    .bist_enable   (mbist_strip_enable),
    .bist_access   (mbist_strip_access),
    .bist_write    (mbist_write),
    .bist_read     (mbist_read),
    .bist_address  (mbist_address),
    .bist_even     (mbist_even),
    .bist_odd      (mbist_odd)
  );

  logic         s8_swap;
  logic [W-1:0] s8_elevation_weight;
  logic [W-1:0] s8_azimuth_weight;
  logic [15:0]  s8_amplitude;
  logic [9:0]   s8_attenuation;
  logic [3:0]   s8_channel;
  logic [2:0]   s8_echo;
  logic [6:0]   s8_slot;
  logic [31:0]  s8_code_delay;
  logic [15:0]  s8_phase;
  logic [11:0]  s8_excess_delay;
  logic [11:0]  s8_doppler;
  logic [15:0]  s8_phase_offset;

  assign {s8_swap, s8_elevation_weight, s8_azimuth_weight, s8_amplitude, s8_attenuation, s8_channel, s8_echo,
          s8_slot, s8_code_delay, s8_phase, s8_excess_delay, s8_doppler, s8_phase_offset} = s8_side;

  // stages 9 to 13: interpolation
  logic        s13_replica;
  logic        s13_retire;
  logic [15:0] s13_pattern_gain;
  logic [15:0] s13_pattern_phase;
  logic [15:0] s13_amplitude;
  logic [3:0]  s13_channel;
  logic [2:0]  s13_echo;
  logic [6:0]  s13_slot;
  logic [31:0] s13_code_delay;
  logic [15:0] s13_phase;
  logic [11:0] s13_excess_delay;
  logic [11:0] s13_doppler;
  logic [15:0] s13_phase_offset;

  echo_interp #(.W(W)) u_interp (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .s8_replica          (s8_replica),
    .s8_retire           (s8_retire),
    .even_word           (even_word),
    .odd_word            (odd_word),
    .s8_swap             (s8_swap),
    .s8_elevation_weight (s8_elevation_weight),
    .s8_azimuth_weight   (s8_azimuth_weight),
    .s8_amplitude        (s8_amplitude),
    .s8_attenuation      (s8_attenuation),
    .s8_channel          (s8_channel),
    .s8_echo             (s8_echo),
    .s8_slot             (s8_slot),
    .s8_code_delay       (s8_code_delay),
    .s8_phase            (s8_phase),
    .s8_excess_delay     (s8_excess_delay),
    .s8_doppler          (s8_doppler),
    .s8_phase_offset     (s8_phase_offset),
    .s13_replica         (s13_replica),
    .s13_retire          (s13_retire),
    .s13_pattern_gain    (s13_pattern_gain),
    .s13_pattern_phase   (s13_pattern_phase),
    .s13_amplitude       (s13_amplitude),
    .s13_channel         (s13_channel),
    .s13_echo            (s13_echo),
    .s13_slot            (s13_slot),
    .s13_code_delay      (s13_code_delay),
    .s13_phase           (s13_phase),
    .s13_excess_delay    (s13_excess_delay),
    .s13_doppler         (s13_doppler),
    .s13_phase_offset    (s13_phase_offset)
  );

  // memory test, comparing the strip mux's words and the profile read register
  echo_mbist u_mbist (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .mbist_start  (mbist_start),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .hold         (mbist_hold),
    .bist_clk     (mbist_clk),
    .pass         (mbist_pass),
    .strip_enable (mbist_strip_enable),
    .strip_access (mbist_strip_access),
    .table_access (mbist_table_access),
    .write        (mbist_write),
    .read         (mbist_read),
    .address      (mbist_address),
    .even_bit     (mbist_even),
    .odd_bit      (mbist_odd),
    .even_word    (even_word),
    .odd_word     (odd_word),
    .s6_profile   (s6_profile)
  );

  // stages 14 and 15: combine and lane register
  echo_combine u_combine (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .s13_replica       (s13_replica),
    .s13_retire        (s13_retire),
    .s13_pattern_gain  (s13_pattern_gain),
    .s13_pattern_phase (s13_pattern_phase),
    .s13_amplitude     (s13_amplitude),
    .s13_channel       (s13_channel),
    .s13_echo          (s13_echo),
    .s13_slot          (s13_slot),
    .s13_code_delay    (s13_code_delay),
    .s13_phase         (s13_phase),
    .s13_excess_delay  (s13_excess_delay),
    .s13_doppler       (s13_doppler),
    .s13_phase_offset  (s13_phase_offset),
    .lane_valid        (lane_valid),
    .lane_data         (lane_data)
  );

endmodule
