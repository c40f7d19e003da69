// Probes of make bench that reach inside dut: SRAM faults, fail bits, the release edges and the west port

// Which macro of which partition an instance path names, -1 where it names none
function automatic int path_index(input string path, input string names [$]);
  for (int index = 0; index < names.size(); index++) begin
    for (int at = 0; at + names[index].len() <= path.len(); at++) begin
      if (path.substr(at, at + names[index].len() - 1) == names[index]) return index;
    end
  end
  return -1;
endfunction

// A fault in one SRAM simulation model, as the bench's fault variables of its partition give
// it. The model writes its array at the rising clock edge, so the probe repairs the array at
// the falling edge, before the next edge can read it. Each macro shape gets a probe module of
// its own, because one module bound into both was seen to reach the array of the wrong width.
`define ECHO_SRAM_FAULT(name) \
module name ( \
  input logic clk \
); \
  localparam int STUCK_AT_0 = 0; \
  localparam int STUCK_AT_1 = 1; \
  localparam int SHARED_ADDRESS = 2; \
  int part; \
  int macro; \
  int address; \
  int other; \
  logic [63:0] shadow_word; \
  logic [63:0] shadow_other; \
  initial begin \
    part = path_index($sformatf("%m"), '{"u_part0.", "u_part1.", "u_part2.", "u_part3."}); \
    macro = path_index($sformatf("%m"), '{".u_even0.", ".u_odd0.", ".u_even1.", ".u_odd1.", ".u_table."}); \
    if (part < 0 || macro < 0) echo_tb.fail($sformatf("fault probe in an unknown macro: %m")); \
  end \
  always @(negedge clk) begin \
    if (part >= 0 && echo_tb.fault_macro[part] == macro) begin \
      address = echo_tb.fault_address[part]; \
      other = echo_tb.fault_other[part]; \
      case (echo_tb.fault_kind[part]) \
        STUCK_AT_0: i_SRAM_1P_behavioral_bm_bist.memory[address][echo_tb.fault_bit[part]] = 1'b0; \
        STUCK_AT_1: i_SRAM_1P_behavioral_bm_bist.memory[address][echo_tb.fault_bit[part]] = 1'b1; \
        SHARED_ADDRESS: begin \
          if (i_SRAM_1P_behavioral_bm_bist.memory[address] !== shadow_word) begin \
            i_SRAM_1P_behavioral_bm_bist.memory[other] = i_SRAM_1P_behavioral_bm_bist.memory[address]; \
          end else if (i_SRAM_1P_behavioral_bm_bist.memory[other] !== shadow_other) begin \
            i_SRAM_1P_behavioral_bm_bist.memory[address] = i_SRAM_1P_behavioral_bm_bist.memory[other]; \
          end \
          shadow_word = i_SRAM_1P_behavioral_bm_bist.memory[address]; \
          shadow_other = i_SRAM_1P_behavioral_bm_bist.memory[other]; \
        end \
        default: ; \
      endcase \
    end \
  end \
endmodule

// both addresses of a shared pair reach one word: a write to either shows at the other
`ECHO_SRAM_FAULT(echo_strip_fault)
`ECHO_SRAM_FAULT(echo_table_fault)
`undef ECHO_SRAM_FAULT

// A_BIST_CLK is the net of A_CLK, so A_CLK clocks the array in both modes.
bind RM_IHPSG13_1P_512x64_c2_bm_bist echo_strip_fault u_fault (
  .clk (A_CLK)
);

bind RM_IHPSG13_1P_256x48_c2_bm_bist echo_table_fault u_fault (
  .clk (A_CLK)
);

// The partition's fail bits for the bench, in_ready low from edge E+1 of a test to the next
// core reset, and in_ready and epoch_start at the edges of a core reset's release
module echo_part_probe (
  input logic       core_clk,
  input logic       rst_n,
  input logic       in_ready,
  input logic       epoch_start,
  input logic [4:0] fail
);

  int part;

  initial begin
    part = path_index($sformatf("%m"), '{"u_part0.", "u_part1.", "u_part2.", "u_part3."});
    if (part < 0) echo_tb.fail($sformatf("partition probe in an unknown partition: %m"));
    echo_tb.probe_present = 1'b1;
  end

  always @(posedge core_clk) begin
    #1.0;
    if (part >= 0) echo_tb.fail_bits[part] = fail;
  end

  always @(negedge core_clk) begin
    if (echo_tb.monitors_on && rst_n === 1'b1 && echo_tb.mbist_hold_from >= 0
        && echo_tb.core_cycle >= echo_tb.mbist_hold_from && in_ready !== 1'b0) begin
      echo_tb.fail($sformatf("u_part%0d: in_ready %b %0d cycles after a test's start edge", part, in_ready,
                             echo_tb.core_cycle - echo_tb.mbist_hold_from + 1));
    end
  end

  // Release edges as the bench counts them from the ports, edge 1 being the first core_clk
  // edge after the write side's release. in_ready is low in reset and rises at edge 3. The
  // first epoch_start rises one edge after the first edge from 3 on that samples the strobe
  // high, or at edge 117 from the count, and lasts one cycle. A strobe first sampled at edge
  // 117 itself would start a second epoch at 118, so that fall is not judged.
  int start_due;
  bit start_done = 1'b1;

  always @(negedge core_clk) begin
    int edge_number;
    int strobe;
    int kind;
    edge_number = echo_tb.release_edges;
    strobe = echo_tb.release_strobe;
    if (echo_tb.monitors_on && echo_tb.core_held && in_ready !== 1'b0) begin
      echo_tb.fail($sformatf("u_part%0d: in_ready %b while the core is in reset", part, in_ready));
    end
    if (edge_number == 1) start_done = !echo_tb.release_clear;
    if (echo_tb.monitors_on && edge_number >= 1 && echo_tb.release_clear) begin
      if (edge_number <= 3 && in_ready !== (edge_number == 3)) begin
        echo_tb.fail($sformatf("u_part%0d: in_ready %b after edge %0d of a core reset's release", part, in_ready,
                               edge_number));
      end
      if (edge_number == 3 && part == 0) echo_tb.release_ready_checked++;
      if (!start_done) begin
        start_due = strobe > 0 && strobe < 116 ? strobe + 1 : 117;
        if (edge_number <= start_due && epoch_start !== (edge_number == start_due)) begin
          echo_tb.fail($sformatf("u_part%0d: epoch_start %b after edge %0d of a core reset's release, first due at edge %0d",
                                 part, epoch_start, edge_number, start_due));
        end
        if (edge_number == start_due + 1) begin
          if (strobe != start_due && epoch_start !== 1'b0) begin
            echo_tb.fail($sformatf("u_part%0d: epoch_start %b after edge %0d of a core reset's release, one cycle after the first",
                                   part, epoch_start, edge_number));
          end
          start_done = 1'b1;
          if (part == 0) begin
            if (strobe == 0 || strobe >= 117) kind = 0;
            else if (strobe == 3) kind = echo_tb.release_strobe_two ? 2 : 1;
            else kind = 3;
            echo_tb.release_checked[kind]++;
          end
        end
      end
    end
  end

endmodule

bind echo_part echo_part_probe u_probe (
  .core_clk    (core_clk),
  .rst_n       (rst_n),
  .in_ready    (in_ready),
  .epoch_start (epoch_start),
  .fail        (u_mbist.fail)
);

// Every packet that the west port takes must find the core and the FIFO's read side out of
// reset. The levels are read at the traj_clk edge itself, before the edge's own updates.
module echo_port_probe (
  input logic traj_clk,
  input logic write,
  input logic core_rst_n,
  input logic read_rst_n
);

  initial echo_tb.port_probe_present = 1'b1;

  always @(posedge traj_clk) begin
    if (echo_tb.monitors_on && write === 1'b1) begin
      echo_tb.port_probe_transfers++;
      if (core_rst_n !== 1'b1 || read_rst_n !== 1'b1) begin
        echo_tb.port_probe_failures++;
        echo_tb.fail($sformatf("probe: packet taken with core_rst_sync_n %b and u_fifo.rst_n %b", core_rst_n,
                               read_rst_n));
      end
    end
  end

endmodule

bind echo_top echo_port_probe u_port_probe (
  .traj_clk   (traj_clk),
  .write      (u_fifo.write),
  .core_rst_n (core_rst_sync_n),
  .read_rst_n (u_fifo.rst_n)
);
