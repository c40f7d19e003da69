// Probes of make bench that reach inside dut: SRAM faults, fail bits and in_ready

// Which macro of which partition an instance path names, -1 where it names none
function automatic int path_index(input string path, input string names [$]);
  for (int index = 0; index < names.size(); index++) begin
    for (int at = 0; at + names[index].len() <= path.len(); at++) begin
      if (path.substr(at, at + names[index].len() - 1) == names[index]) return index;
    end
  end
  return -1;
endfunction

// A fault in one SRAM simulation model, as the bench's fault variables give it. The model
// writes its array at the rising clock edge, so the probe repairs the array at the falling
// edge, before the next edge can read it.
module echo_sram_fault (
  input logic clk
);

  localparam int STUCK_AT_0 = 0;
  localparam int STUCK_AT_1 = 1;
  localparam int SHARED_ADDRESS = 2;

  int part;
  int macro;
  logic [63:0] shadow_word;
  logic [63:0] shadow_other;

  initial begin
    part = path_index($sformatf("%m"), '{"u_part0.", "u_part1.", "u_part2.", "u_part3."});
    macro = path_index($sformatf("%m"), '{".u_even0.", ".u_odd0.", ".u_even1.", ".u_odd1.", ".u_table."});
    if (part < 0 || macro < 0) echo_tb.fail($sformatf("fault probe in an unknown macro: %m"));
  end

  always @(negedge clk) begin
    if (echo_tb.fault_part == part && echo_tb.fault_macro == macro) begin
      case (echo_tb.fault_kind)
        STUCK_AT_0: SRAM_1P_behavioral_bm_bist.memory[echo_tb.fault_address][echo_tb.fault_bit] = 1'b0;
        STUCK_AT_1: SRAM_1P_behavioral_bm_bist.memory[echo_tb.fault_address][echo_tb.fault_bit] = 1'b1;

        // both addresses reach one word: a write to either shows at the other
        SHARED_ADDRESS: begin
          if (SRAM_1P_behavioral_bm_bist.memory[echo_tb.fault_address] !== shadow_word) begin
            SRAM_1P_behavioral_bm_bist.memory[echo_tb.fault_other] = SRAM_1P_behavioral_bm_bist.memory[echo_tb.fault_address];
          end else if (SRAM_1P_behavioral_bm_bist.memory[echo_tb.fault_other] !== shadow_other) begin
            SRAM_1P_behavioral_bm_bist.memory[echo_tb.fault_address] = SRAM_1P_behavioral_bm_bist.memory[echo_tb.fault_other];
          end
          shadow_word = SRAM_1P_behavioral_bm_bist.memory[echo_tb.fault_address];
          shadow_other = SRAM_1P_behavioral_bm_bist.memory[echo_tb.fault_other];
        end

        default: ;
      endcase
    end
  end

endmodule

bind SRAM_1P_behavioral_bm_bist echo_sram_fault u_fault (
  .clk (CLK_MUX)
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
