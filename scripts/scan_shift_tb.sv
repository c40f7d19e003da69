// Scan shift bench for a routed netlist of echo_top (SCAN_TOP defined) or echo_part.
// Each chain gets its own pseudo-random stream, which must come back at its
// scan_out exactly as many cycles later as the chain has flops.

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  // bits compared on each chain once its stream has come through
  localparam int CHECKED = 256;
  localparam int MAX_LENGTH = 4096;

  // clocks at 25 MHz, traj_clk a quarter period behind
  localparam real HALF = 20.0;
  logic core_clk = 1'b0;
  logic traj_clk = 1'b0;
  always #(HALF) core_clk = !core_clk;
  initial begin
    #(HALF / 2);
    forever #(HALF) traj_clk = !traj_clk;
  end

  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  echo_top dut (
    .core_clk(core_clk),
    .traj_clk(traj_clk),
    .core_rst_n(1'b1),
    .traj_rst_n(1'b1),
    .rec_valid(1'b0),
    .rec_data(128'd0),
    .rec_ready(),
    .epoch_strobe(1'b0),
    .desc_valid(),
    .desc_data(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_start(1'b0),
    .mbist_done(),
    .mbist_fail()
  );
`else
  echo_part dut (
    .core_clk(core_clk),
    .rst_n(1'b1),
    .in_valid(1'b0),
    .in_kind(2'd0),
    .in_data(128'd0),
    .in_ready(),
    .epoch_start(1'b0),
    .lane_valid(),
    .lane_data(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_start(1'b0),
    .mbist_done(),
    .mbist_fail()
  );
`endif

  // chain table from the netlist trace: chain, clock port, length, inverted
  string clock_name[CHAINS];
  int length[CHAINS];
  bit inverted[CHAINS];
  bit listed[CHAINS];

  // stream state and what each chain has been sent and given back
  logic [31:0] state[CHAINS];
  bit sent[CHAINS][$];
  int compared[CHAINS];
  int mismatches[CHAINS];
  int first_mismatch[CHAINS];
  int first_known[CHAINS];
  int cycle[2];
  bit done[2];

  initial begin
    string file_name;
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    string chain_clock;

    if (!$value$plusargs("chains=%s", file_name)) begin
      $fatal(1, "no +chains=FILE given");
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "can't open %s", file_name);
    end
    while ($fscanf(file, "%d %s %d %d", chain, chain_clock, chain_length, chain_inverted) == 4) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1 || chain_length > MAX_LENGTH) begin
        $fatal(1, "chain table line out of range: %0d %s %0d", chain, chain_clock, chain_length);
      end
      clock_name[chain] = chain_clock;
      length[chain] = chain_length;
      inverted[chain] = chain_inverted != 0;
      listed[chain] = 1'b1;
    end
    $fclose(file);

    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h1234_5678 ^ (32'h9e37_79b9 * (c + 1));
      first_mismatch[c] = -1;
      first_known[c] = -1;
    end
  end

  function automatic int domain_of(int chain);
    if (clock_name[chain] == "core_clk") begin
      return 0;
    end
    if (clock_name[chain] == "traj_clk") begin
      return 1;
    end
    return -1;
  endfunction

  function automatic bit next_bit(int chain);
    logic [31:0] x = state[chain];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    state[chain] = x;
    return x[0];
  endfunction

  // One step of a clock domain, at its falling edge after rising edge
  // number cycle: the output is compared with the bit sent length edges
  // earlier, then the next bit is applied. Every flop starts unknown, so
  // scan_out must stay unknown until the first bit has come through.
  task automatic step(int domain);
    bit busy = 1'b0;
    cycle[domain]++;
    for (int c = 0; c < CHAINS; c++) begin
      if (!listed[c] || domain_of(c) != domain) begin
        continue;
      end
      if (first_known[c] < 0 && !$isunknown(scan_out[c])) begin
        first_known[c] = cycle[domain];
      end
      if (cycle[domain] >= length[c]) begin
        logic expected = sent[c][cycle[domain] - length[c]] ^ inverted[c];
        if (scan_out[c] !== expected) begin
          if (first_mismatch[c] < 0) begin
            first_mismatch[c] = cycle[domain];
          end
          mismatches[c]++;
        end
        compared[c]++;
      end
      if (compared[c] < CHECKED) begin
        busy = 1'b1;
      end
      sent[c].push_back(next_bit(c));
      scan_in[c] = sent[c][cycle[domain]];
    end
    done[domain] = !busy;
  endtask

  // first bit before the first rising edge
  initial begin
    #1;
    for (int c = 0; c < CHAINS; c++) begin
      sent[c].push_back(next_bit(c));
      scan_in[c] = sent[c][0];
    end
  end

  always @(negedge core_clk) begin
    step(0);
  end

  always @(negedge traj_clk) begin
    step(1);
  end

  initial begin
    int failed;
    failed = 0;
    wait (done[0] && done[1]);
    for (int c = 0; c < CHAINS; c++) begin
      if (!listed[c]) begin
        $display("FAIL  chain %0d: not in the chain table", c);
        failed++;
      end else if (domain_of(c) < 0) begin
        $display("FAIL  chain %0d: clock %s is not driven here", c, clock_name[c]);
        failed++;
      end else if (first_known[c] != length[c]) begin
        $display("FAIL  chain %0d: scan_out known from cycle %0d, not after exactly %0d cycles on %s",
                 c, first_known[c], length[c], clock_name[c]);
        failed++;
      end else if (mismatches[c] != 0 || compared[c] < CHECKED) begin
        $display("FAIL  chain %0d: %0d of %0d bits wrong after %0d cycles on %s, the first at cycle %0d",
                 c, mismatches[c], compared[c], length[c], clock_name[c], first_mismatch[c]);
        failed++;
      end else begin
        $display("PASS  chain %0d: unknown for %0d cycles, then %0d bits back as sent, on %s%s",
                 c, length[c], compared[c], clock_name[c], inverted[c] ? ", inverted" : "");
      end
    end
    if (failed != 0) begin
      $display("scan shift: %0d of %0d chains fail", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("scan shift: all %0d chains shift", CHAINS);
    end
    $finish;
  end

endmodule
