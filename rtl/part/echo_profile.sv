// Echo profile table, profile register and the Doppler phase accumulators.
// The accumulator of the stage 6 pair is read and written back in stage 7,
// where the profile register gives the step. A normal replica passes on the
// value before its own step, and a retire clears it.
module echo_profile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        table_enable,
  input  logic        table_write,
  input  logic        table_read,
  input  logic [7:0]  table_address,
  input  logic [47:0] table_data,
  input  logic        s4_replica,
  input  logic        s4_retire,
  input  logic        s4_pattern_write,
  input  logic [3:0]  s4_channel,
  input  logic [2:0]  s4_echo,
  input  logic [6:0]  s4_slot,
  input  logic [95:0] s4_payload,
  output logic        s6_replica,
  output logic        s6_retire,
  output logic        s6_pattern_write,
  output logic [3:0]  s6_channel,
  output logic [2:0]  s6_echo,
  output logic [6:0]  s6_slot,
  output logic [95:0] s6_payload,
  output logic [47:0] s6_profile,
  output logic [15:0] phase_offset,
  input  logic        bist_clk,
  input  logic        bist_enable,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic        bist_even,
  input  logic        bist_odd
);

  localparam int Channels = 12;

  // profile SRAM, stage 5
  logic [47:0] table_read_data;

  echo_sram_256x48 u_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (table_enable),
    .write        (table_write),
    .read         (table_read),
    .address      (table_address),
    .write_data   (table_data),
    .read_data    (table_read_data),
    .bist_clk     (bist_clk),
    .bist_enable  (bist_enable),
    .bist_access  (bist_access),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_even    (bist_even),
    .bist_odd     (bist_odd)
  );

  // stage 5 and 6 registers
  logic        s5_replica;
  logic        s5_retire;
  logic        s5_pattern_write;
  logic [3:0]  s5_channel;
  logic [2:0]  s5_echo;
  logic [6:0]  s5_slot;
  logic [95:0] s5_payload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_replica <= 1'b0;
      s5_retire <= 1'b0;
      s5_pattern_write <= 1'b0;
      s6_replica <= 1'b0;
      s6_retire <= 1'b0;
      s6_pattern_write <= 1'b0;
    end else begin
      s5_replica <= s4_replica;
      s5_retire <= s4_retire;
      s5_pattern_write <= s4_pattern_write;
      s6_replica <= s5_replica;
      s6_retire <= s5_retire;
      s6_pattern_write <= s5_pattern_write;
    end
  end

  always_ff @(posedge clk) begin
    s5_channel <= s4_channel;
    s5_echo <= s4_echo;
    s5_slot <= s4_slot;
    s5_payload <= s4_payload;
    s6_channel <= s5_channel;
    s6_echo <= s5_echo;
    s6_slot <= s5_slot;
    s6_payload <= s5_payload;
    s6_profile <= table_read_data;
  end

  // Doppler accumulators, stage 7
  logic [19:0] accumulator [Channels][8];
  logic [19:0] channel_accumulator [8];
  logic [19:0] current;
  logic [19:0] advanced;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      channel_accumulator[k] = '0;
      for (int c = 0; c < Channels; c++) begin
        channel_accumulator[k] = channel_accumulator[k] | (s6_channel == 4'(c) ? accumulator[c][k] : '0);
      end
    end
  end

  assign current = channel_accumulator[s6_echo];
  assign advanced = s6_retire ? '0 : current + {{8{s6_profile[33]}}, s6_profile[33:22]};
  assign phase_offset = current[19:4];

  // Each channel's accumulators see the sum only while the channel is in stage 7, because
  // a gated flop still draws power for every toggle of its data input.
  for (genvar c = 0; c < Channels; c++) begin : g_channel
    logic [19:0] channel_advanced;

    assign channel_advanced = s6_channel == 4'(c) ? advanced : '0;

    for (genvar k = 0; k < 8; k++) begin : g_echo
      logic        accumulator_clk;
      logic [19:0] value;

      echo_clock_gate u_gate (
        .clk         (clk),
        .enable      ((s6_replica || s6_retire) && s6_channel == 4'(c) && s6_echo == 3'(k)),
        .test_enable (scan_en),
        .gated_clk   (accumulator_clk)
      );

      always_ff @(posedge accumulator_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= channel_advanced;
        end
      end

      assign accumulator[c][k] = value;
    end
  end

endmodule
