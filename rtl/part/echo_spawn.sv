// Replica spawner and echo state. For the record at the head of the queue it
// starts one replica per cycle, visiting in ascending order the echoes that
// are enabled or still hold a slot, with the enables and profile banks sampled
// in the record's first cycle. The lowest free slot waits in a register one
// cycle ahead and the next one is found beside it, so a grant only steers a
// 2:1 choice. A configuration write takes one cycle and travels down the
// pipeline as a bubble.
module echo_spawn (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         epoch_start,
  input  logic         head_valid,
  input  logic [1:0]   head_kind,
  input  logic [125:0] head_data,
  output logic         head_pop,
  output logic         s4_replica,
  output logic         s4_retire,
  output logic         s4_pattern_write,
  output logic [3:0]   s4_channel,
  output logic [2:0]   s4_echo,
  output logic [6:0]   s4_slot,
  output logic [95:0]  s4_payload,
  output logic         table_enable,
  output logic         table_write,
  output logic         table_read,
  output logic [7:0]   table_address,
  output logic [47:0]  table_data,
  input  logic         mbist_hold
);

  localparam int Channels = 12;
  localparam int Slots = 96;

  // packet decode
  // A memory test keeps the head packet from the edge after its start, so nothing is
  // issued from then on.
  logic       head_open;
  logic       is_record;
  logic       is_pattern;
  logic       is_profile;
  logic       is_control;
  logic [3:0] channel;
  logic [2:0] write_echo;

  assign head_open = head_valid && !mbist_hold;
  assign is_record = head_open && head_kind == 2'd0;
  assign is_pattern = head_open && head_kind == 2'd1;
  assign is_profile = head_open && head_kind == 2'd2;
  assign is_control = head_open && head_kind == 2'd3;
  assign channel = head_data[125:122];
  assign write_echo = head_data[119:117];

  // echo state
  logic [7:0] active_enable   [Channels];
  logic [7:0] pending_enable  [Channels];
  logic [7:0] profile_bank    [Channels];
  logic [7:0] profile_pending [Channels];
  logic [7:0] holds_slot      [Channels];
  logic [6:0] slot_map        [Channels][8];

  // slot pool
  logic [Slots-1:0] free_mask;
  logic [Slots-1:0] returned_mask;
  logic [6:0]       next_slot;
  logic             next_slot_valid;

  // Echo 0 is visited only in a record's first cycle, from the live state,
  // and echo 7 is never passed before the record ends. So only echoes 1 to 6
  // need a remaining flag and echo 0 needs no sampled bits.
  logic       busy;
  logic [6:1] remaining;
  logic [7:1] sampled_enable;
  logic [7:1] sampled_bank;

  // Channel state is read through a one-hot select, which gives 0 for the
  // unused channel numbers 12 to 15 instead of a read past the arrays.
  logic [Channels-1:0] addressed;
  logic [7:0]          live_enable;
  logic [7:0]          live_bank;
  logic [7:0]          live_pending;
  logic [7:0]          holds;
  logic [6:0]          channel_slot [8];

  for (genvar c = 0; c < Channels; c++) begin : g_address
    assign addressed[c] = channel == 4'(c);
  end

  always_comb begin
    live_enable = '0;
    live_bank = '0;
    live_pending = '0;
    holds = '0;
    for (int c = 0; c < Channels; c++) begin
      live_enable = live_enable | (addressed[c] ? active_enable[c] : '0);
      live_bank = live_bank | (addressed[c] ? profile_bank[c] : '0);
      live_pending = live_pending | (addressed[c] ? profile_pending[c] : '0);
      holds = holds | (addressed[c] ? holds_slot[c] : '0);
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      channel_slot[k] = '0;
      for (int c = 0; c < Channels; c++) begin
        channel_slot[k] = channel_slot[k] | (addressed[c] ? slot_map[c][k] : '0);
      end
    end
  end

  // echo pick
  logic       first;
  logic [7:0] open;
  logic [7:0] enable;
  logic [7:0] bank;
  logic [7:0] candidate;
  logic [7:0] beyond;
  logic [7:0] pick;
  logic       found;
  logic [2:0] pick_echo;
  logic       pick_enable;
  logic       pick_holds;
  logic       pick_bank;
  logic [6:0] pick_slot;

  assign first = !busy;
  assign open = {1'b1, remaining, first};
  assign enable = first ? live_enable : {sampled_enable, 1'b0};
  assign bank = first ? live_bank : {sampled_bank, 1'b0};
  assign candidate = (holds | (enable & {8{next_slot_valid}})) & open;

  assign beyond[0] = 1'b0;

  for (genvar k = 1; k < 8; k++) begin : g_beyond
    assign beyond[k] = |candidate[k-1:0];
  end

  assign pick = candidate & ~beyond;
  assign found = |candidate;
  assign pick_echo = {|pick[7:4], |{pick[7:6], pick[3:2]}, |{pick[7], pick[5], pick[3], pick[1]}};
  assign pick_enable = |(pick & enable);
  assign pick_holds = |(pick & holds);
  assign pick_bank = |(pick & bank);
  assign pick_slot = channel_slot[pick_echo];

  // actions
  logic replica;
  logic retire;
  logic grant;

  assign replica = is_record && found && pick_enable;
  assign retire = is_record && found && !pick_enable;
  assign grant = replica && !pick_holds;

  // pool after this cycle
  logic [Slots-1:0] taken;
  logic [Slots-1:0] released;
  logic [Slots-1:0] joining;
  logic             second_valid;
  logic [6:0]       second_slot;
  logic             joining_valid;
  logic [6:0]       joining_slot;

  assign taken = Slots'(1) << next_slot;
  assign released = s4_retire ? Slots'(1) << s4_slot : '0;
  assign joining = returned_mask | released;

  echo_lowest #(.N(Slots)) u_second (
    .mask  (free_mask & ~taken),
    .found (second_valid),
    .index (second_slot)
  );

  echo_lowest #(.N(Slots)) u_joining (
    .mask  (joining),
    .found (joining_valid),
    .index (joining_slot)
  );

  // The epoch merge is decided last, because epoch_start arrives late from
  // the top. Both lowest candidates are ready by then.
  logic       kept_merged_valid;
  logic [6:0] kept_merged_slot;
  logic       taken_merged_valid;
  logic [6:0] taken_merged_slot;
  logic       slot_valid_next;
  logic [6:0] slot_next;

  always_comb begin
    kept_merged_valid = next_slot_valid || joining_valid;
    taken_merged_valid = second_valid || joining_valid;
    if (next_slot_valid && (!joining_valid || next_slot < joining_slot)) begin
      kept_merged_slot = next_slot;
    end else begin
      kept_merged_slot = joining_slot;
    end
    if (second_valid && (!joining_valid || second_slot < joining_slot)) begin
      taken_merged_slot = second_slot;
    end else begin
      taken_merged_slot = joining_slot;
    end
  end

  always_comb begin
    case ({grant, epoch_start})
      2'b00:   {slot_valid_next, slot_next} = {next_slot_valid, next_slot};
      2'b01:   {slot_valid_next, slot_next} = {kept_merged_valid, kept_merged_slot};
      2'b10:   {slot_valid_next, slot_next} = {second_valid, second_slot};
      default: {slot_valid_next, slot_next} = {taken_merged_valid, taken_merged_slot};
    endcase
  end

  // end of record
  logic [7:0] later_with_slot;
  logic [7:0] later_without_slot;
  logic       more;
  logic       done;

  assign later_with_slot = (holds | enable) & beyond;
  assign later_without_slot = holds & beyond;
  assign more = slot_valid_next ? |later_with_slot : |later_without_slot;
  assign done = !found || !more;
  assign head_pop = head_open && (!is_record || done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      remaining <= '1;
      sampled_enable <= '0;
      sampled_bank <= '0;
    end else begin
      busy <= is_record && !done;
      remaining <= (is_record && !done) ? remaining & beyond[6:1] : '1;
      if (first) begin
        sampled_enable <= live_enable[7:1];
        sampled_bank <= live_bank[7:1];
      end
    end
  end

  // pool update
  // The free mask and the waiting slot change only with a grant or at an epoch start, and
  // the returned mask only with a release or at an epoch start.
  logic free_clk;
  logic returned_clk;

  echo_clock_gate u_free_gate (
    .clk         (clk),
    .enable      (grant || epoch_start),
    .test_enable (scan_en),
    .gated_clk   (free_clk)
  );

  echo_clock_gate u_returned_gate (
    .clk         (clk),
    .enable      (s4_retire || epoch_start),
    .test_enable (scan_en),
    .gated_clk   (returned_clk)
  );

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      free_mask <= '1;
      next_slot <= '0;
      next_slot_valid <= 1'b1;
    end else begin
      free_mask <= (free_mask & ~(grant ? taken : '0)) | (epoch_start ? joining : '0);
      next_slot <= slot_next;
      next_slot_valid <= slot_valid_next;
    end
  end

  always_ff @(posedge returned_clk or negedge rst_n) begin
    if (!rst_n) begin
      returned_mask <= '0;
    end else begin
      returned_mask <= epoch_start ? '0 : joining;
    end
  end

  // A profile write in the epoch_start cycle goes to the copy that is
  // inactive after the flip.
  logic [7:0] flipped_bank;
  logic       write_bank;

  assign flipped_bank = live_bank ^ (epoch_start ? live_pending : '0);
  assign write_bank = !flipped_bank[write_echo];

  // Pending enables equal the active ones until a control write, so the flip
  // copies them every time and they need no pending flag.
  for (genvar c = 0; c < Channels; c++) begin : g_channel
    logic [7:0] profile_written;
    logic [7:0] granted;
    logic [7:0] retired;
    logic       state_enable;
    logic       state_clk;

    assign profile_written = (is_profile && addressed[c]) ? 8'(1) << write_echo : '0;
    assign granted = (grant && addressed[c]) ? pick : '0;
    assign retired = (retire && addressed[c]) ? pick : '0;

    // The channel's state changes only at an epoch start or with a packet for the channel.
    // The enable takes any record for it rather than the grant or retire, to keep it out
    // of the control loop.
    assign state_enable = epoch_start || (addressed[c] && (is_record || is_profile || is_control));

    echo_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (state_enable),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        active_enable[c] <= '0;
        pending_enable[c] <= '0;
        profile_bank[c] <= '0;
        profile_pending[c] <= '0;
        holds_slot[c] <= '0;
      end else begin
        if (epoch_start) begin
          active_enable[c] <= pending_enable[c];
          profile_bank[c] <= profile_bank[c] ^ profile_pending[c];
        end
        if (is_control && addressed[c]) begin
          pending_enable[c] <= head_data[7:0];
        end
        profile_pending[c] <= (epoch_start ? '0 : profile_pending[c]) | profile_written;
        holds_slot[c] <= (holds_slot[c] | granted) & ~retired;
      end
    end

    for (genvar k = 0; k < 8; k++) begin : g_echo
      logic       slot_clk;
      logic [6:0] value;

      echo_clock_gate u_gate (
        .clk         (clk),
        .enable      (granted[k]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        value <= next_slot;
      end

      assign slot_map[c][k] = value;
    end
  end

  // stage 4 register
  logic s4_profile_write;
  logic s4_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_replica <= 1'b0;
      s4_retire <= 1'b0;
      s4_pattern_write <= 1'b0;
      s4_profile_write <= 1'b0;
    end else begin
      s4_replica <= replica;
      s4_retire <= retire;
      s4_pattern_write <= is_pattern;
      s4_profile_write <= is_profile;
    end
  end

  always_ff @(posedge clk) begin
    s4_channel <= channel;
    s4_echo <= is_record ? pick_echo : write_echo;
    s4_slot <= pick_holds ? pick_slot : next_slot;
    s4_bank <= is_record ? pick_bank : write_bank;
    // a record's fields, or a write's grid index (74:64) and word (63:0)
    s4_payload[95:75] <= head_data[119:99];
    s4_payload[74:0] <= is_record ? head_data[98:24] : {head_data[125:115], head_data[63:0]};
  end

  // profile table port
  assign table_enable = s4_replica || s4_profile_write;
  assign table_write = s4_profile_write;
  assign table_read = s4_replica;
  assign table_address = {s4_bank, s4_channel, s4_echo};
  assign table_data = s4_payload[47:0];

endmodule
