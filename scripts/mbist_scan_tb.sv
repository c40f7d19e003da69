// Memory test fail bits through scan, on the routed partition netlist
`timescale 1ns/1ps

// Stuck cell in one SRAM model, chosen by plusargs. It overwrites the cell just
// after every clock edge, so a write never reaches it and every read returns it.
module mbist_stuck_cell #(
  parameter int DATA = 64,
  parameter int ADDRESS = 9
) (
  input logic clock
);

  string path;
  string target;
  int address;
  int position;
  int value;
  bit active;

  initial begin
    path = $sformatf("%m");
    active = 1'b0;
    foreach (mbist_scan_tb.fault_names[k]) begin
      target = mbist_scan_tb.fault_names[k];
      for (int i = 0; i + target.len() <= path.len(); i++) begin
        if (path.substr(i, i + target.len() - 1) == target) begin
          active = 1'b1;
          address = mbist_scan_tb.fault_address[k];
          position = mbist_scan_tb.fault_bit[k];
          value = mbist_scan_tb.fault_value[k];
        end
      end
    end
    if (active) begin
      $display("INFO  stuck-at-%0d at address %0d bit %0d of %s", value, address, position, path);
    end
  end

  always @(posedge clock) begin
    if (active) begin
      #1;
      SRAM_1P_behavioral_bm_bist.memory[address][position] = value[0];
    end
  end

endmodule

bind SRAM_1P_behavioral_bm_bist mbist_stuck_cell #(.DATA(P_DATA_WIDTH), .ADDRESS(P_ADDR_WIDTH)) u_stuck (.clock(CLK_MUX));

module mbist_scan_tb;

  localparam int CHAINS = 4;
  localparam int BITS = 5;
  localparam int TEST_CYCLES = 20500;

  // faults: a stuck-at-1 in u_odd1 (fail bit 3) and a stuck-at-0 in the profile table (fail bit 4)
  string fault_names[2] = '{"u_pattern.u_odd1.", "u_profile.u_table."};
  int fault_address[2] = '{37, 200};
  int fault_bit[2] = '{5, 40};
  int fault_value[2] = '{1, 0};
  bit expected[BITS] = '{0, 0, 0, 1, 1};

  localparam real HALF = 5.0;
  logic core_clk = 1'b0;
  always #(HALF) core_clk = !core_clk;

  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic mbist_start = 1'b0;
  wire mbist_done;
  wire mbist_fail;
  wire [CHAINS-1:0] scan_out;

  echo_part dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .in_valid(1'b0),
    .in_kind(2'd0),
    .in_data(128'd0),
    .in_ready(),
    .epoch_start(1'b0),
    .lane_valid(),
    .lane_data(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({CHAINS{1'b0}}),
    .scan_out(scan_out),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // fail bit table from the scan report: chain and shift clocks to scan_out of each bit
  int bit_chain[BITS];
  int bit_shift[BITS];
  bit bit_listed[BITS];

  initial begin
    string file_name;
    string line;
    string level;
    string flop;
    int file;
    int chain;
    int own_chain;
    int position;
    int length;
    int shift;
    int index;

    if (!$value$plusargs("report=%s", file_name)) begin
      $fatal(1, "no +report=FILE given");
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "can't open %s", file_name);
    end
    void'($fgets(line, file));
    while ($fscanf(file, "%s %s %d %d %d %d %d", level, flop, chain, own_chain, position, length, shift) == 7) begin
      index = -1;
      for (int i = 0; i + 5 < flop.len(); i++) begin
        if (flop.substr(i, i + 4) == "fail[") begin
          index = flop.substr(i + 5, i + 5).atoi();
        end
      end
      if (index < 0 || index >= BITS || own_chain < 0 || own_chain >= CHAINS || shift < 0) begin
        $fatal(1, "report line out of range: %s %s %0d %0d", level, flop, own_chain, shift);
      end
      bit_chain[index] = own_chain;
      bit_shift[index] = shift;
      bit_listed[index] = 1'b1;
    end
    $fclose(file);
  end

  int failed = 0;

  task automatic check(input bit condition, input string item, input string detail);
    if (condition) begin
      $display("PASS  %s: %s", item, detail);
    end else begin
      $display("FAIL  %s: %s", item, detail);
      failed++;
    end
  endtask

  initial begin
    int cycles;
    int longest;
    bit seen[BITS];

    // reset, then a failing test
    repeat (5) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
    repeat (5) @(negedge core_clk);
    mbist_start = 1'b1;
    cycles = 0;
    while (mbist_done !== 1'b1 && cycles < TEST_CYCLES + 100) begin
      @(negedge core_clk);
      cycles++;
    end
    check(mbist_done === 1'b1, "test", $sformatf("mbist_done after %0d cycles", cycles));
    check(mbist_fail === 1'b1, "result", $sformatf("mbist_fail %b", mbist_fail));

    // scan entry: the reset low while test_mode rises, then released for the shift
    rst_n = 1'b0;
    @(negedge core_clk);
    test_mode = 1'b1;
    @(negedge core_clk);
    rst_n = 1'b1;
    scan_en = 1'b1;
    longest = 0;
    for (int k = 0; k < BITS; k++) begin
      check(bit_listed[k], $sformatf("fail bit %0d", k), "in the scan report");
      if (bit_shift[k] > longest) begin
        longest = bit_shift[k];
      end
    end
    for (int clock = 0; clock <= longest; clock++) begin
      for (int k = 0; k < BITS; k++) begin
        if (bit_listed[k] && bit_shift[k] == clock) begin
          seen[k] = scan_out[bit_chain[k]] === expected[k];
          check(seen[k], $sformatf("fail bit %0d", k),
                $sformatf("%b on scan_out[%0d] after %0d shift clocks, %0d expected", scan_out[bit_chain[k]],
                          bit_chain[k], clock, expected[k]));
        end
      end
      @(negedge core_clk);
    end

    if (failed != 0) begin
      $display("mbist scan: %0d items fail", failed);
      $error("mbist scan failed");
    end else begin
      $display("mbist scan: the failing macros' bits come out of their chains after the scan entry");
    end
    $finish;
  end

endmodule
