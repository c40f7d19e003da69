// Router with one register per lane, loaded from the FIFO output register. A direct-path
// record waits in its lane register, with the partition's valid low, until the held records
// are released together, so that all four partitions start an ascending stream in the same
// cycle. Configuration packets are never held. After a release that leaves lanes empty, a
// record for such a lane goes straight through, until a record for a released lane starts
// holding again. From the edge after a memory test starts, the router takes no packet and
// releases no record until the next core reset.

module echo_route (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         head_valid,
  input  logic [127:0] head_data,
  output logic         head_take,
  input  logic         head_load,
  input  logic         scan_en,
  output logic         length_write,
  input  logic [3:0]   part_ready,
  output logic [3:0]   part_valid,
  output logic [511:0] part_data,
  input  logic         mbist_start
);

  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_PATTERN = 2'd1;
  localparam logic [1:0] KIND_CONTROL = 2'd3;
  localparam logic [5:0] CHANNELS = 6'd48;
  localparam logic [2:0] HOLD_CAP = 3'd6;

  logic [1:0] kind;
  logic       malformed;
  logic       timebase;
  logic       record;
  logic       configuration;
  logic [3:0] target;

  logic [3:0] held;
  logic [3:0] pass;
  logic [2:0] age;
  logic [1:0] idle;

  logic [3:0] hold_load;
  logic [3:0] pass_load;
  logic [3:0] load;
  logic [3:0] release_lanes;
  logic       record_free;
  logic       record_hold;
  logic       release_early;
  logic       release_if_ready;
  logic       release_if_busy;
  logic       target_ready;
  logic       release_select;
  logic       group_ready;
  logic       release_group;
  logic       release_wait;

  logic       mbist_start_last;
  logic       mbist_hold;

  // memory test start, at the same edge as in the partitions, which see the same level
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start_last <= 1'b1;
      mbist_hold <= 1'b0;
    end else begin
      mbist_start_last <= mbist_start;
      mbist_hold <= mbist_hold | (mbist_start & ~mbist_start_last);
    end
  end

  // kind decode and range check
  assign kind = head_data[127:126];
  assign malformed = (kind != KIND_PATTERN) & (head_data[125:120] >= CHANNELS);
  assign timebase = (kind == KIND_CONTROL) & head_data[16];
  assign record = head_valid & ~malformed & (kind == KIND_RECORD);
  assign configuration = head_valid & ~malformed & ~timebase & (kind != KIND_RECORD);

  // partition select, none for a dropped packet or a timebase write
  always_comb begin
    if (!head_valid || malformed || timebase) begin
      target = 4'b0000;
    end else if (kind == KIND_PATTERN) begin
      target = 4'b1111;
    end else begin
      target = 4'b0001 << head_data[121:120];
    end
  end

  // A packet leaves the FIFO output register once its lanes hold no record and their
  // partitions are ready. The partition takes it in the next cycle, which is the one packet
  // that a falling in_ready still has room for.
  assign head_take = head_valid & ~mbist_hold & ((target & held) == 4'b0000) & ((target & ~part_ready) == 4'b0000);
  assign length_write = head_take & timebase;

  // A record for a lane left empty by the last release goes straight through.
  assign hold_load = (head_take & record) ? target & ~pass : 4'b0000;
  assign pass_load = (head_take & record) ? target & pass : 4'b0000;
  assign release_lanes = held | hold_load;

  // release conditions
  // A record taken in this cycle joins the group, so the fourth record of a group goes with
  // the other three. The idle count holds the cycles before this one with no packet taken.
  // in_ready comes late from the far end of the column, so the decision is formed for both
  // values of the target partition's in_ready and selected by it last.
  assign record_free = record & ((target & held) == 4'b0000);
  assign record_hold = record_free & ((target & pass) == 4'b0000);
  assign release_early = release_wait
                       | (age == HOLD_CAP)
                       | configuration
                       | (record & ((target & held) != 4'b0000));
  assign release_if_ready = ((held | (record_hold ? target : 4'b0000)) != 4'b0000)
                          & (release_early
                             | ((held | (record_hold ? target : 4'b0000)) == 4'b1111)
                             | (~(record_free | (head_valid & (target == 4'b0000))) & (idle == 2'd2)));
  assign release_if_busy = (held != 4'b0000)
                         & (release_early
                            | (held == 4'b1111)
                            | (~(head_valid & (target == 4'b0000)) & (idle == 2'd2)));
  assign target_ready = (target & part_ready) != 4'b0000;
  assign release_select = target_ready ? release_if_ready : release_if_busy;
  assign group_ready = (held & ~part_ready) == 4'b0000;
  assign release_group = ~mbist_hold & group_ready & release_select;

  // hold control
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      pass <= '0;
      age <= '0;
      idle <= '0;
      release_wait <= 1'b0;
    end else begin
      // A release that is due waits only for in_ready, even if its condition ends meanwhile.
      release_wait <= release_select & ~group_ready;
      if (release_group) begin
        held <= 4'b0000;
        pass <= ~release_lanes;
        age <= 3'd0;
      end else begin
        held <= release_lanes;
        if (hold_load != 4'b0000) begin
          pass <= 4'b0000;
        end else begin
          pass <= pass & ~pass_load;
        end
        if (held != 4'b0000) begin
          age <= age + 3'(age != HOLD_CAP);
        end else if (hold_load != 4'b0000) begin
          age <= 3'd1;
        end
      end
      if (head_take) begin
        idle <= 2'd0;
      end else if (idle != 2'd2) begin
        idle <= idle + 2'd1;
      end
    end
  end

  // lane registers
  // The valid goes high for one cycle, with the packet taken in the cycle before or with the
  // record that was released. A register that holds no record follows the FIFO output
  // register, so its load enable is the registered held flag alone and the decode stays off
  // the long wire. The partition reads in_data only with in_valid high.
  // A lane register that already equals the FIFO output register is not clocked. The
  // current flag says so, and it clears whenever the FIFO output register loads.
  assign load = head_take ? target : 4'b0000;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [127:0] data;
    logic         current;
    logic         data_clk;

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        part_valid[lane] <= 1'b0;
        current <= 1'b1;
      end else begin
        part_valid[lane] <= (load[lane] & ~hold_load[lane]) | (release_group & release_lanes[lane]);
        current <= ~head_load & (current | ~held[lane]);
      end
    end

    echo_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (~held[lane] & ~current),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= head_data;
      end
    end

    assign part_data[128*lane +: 128] = data;
  end

endmodule
