// Probes of make bench that reach inside dut: SRAM faults, fail bits, in_ready and the west port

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

// The partition's fail bits for the bench, and in_ready low from edge E+1 of a test to the
// next core reset
module echo_part_probe (
  input logic       core_clk,
  input logic       rst_n,
  input logic       in_ready,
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

endmodule

bind echo_part echo_part_probe u_probe (
  .core_clk (core_clk),
  .rst_n    (rst_n),
  .in_ready (in_ready),
  .fail     (u_mbist.fail)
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
