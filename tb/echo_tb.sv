// Self-checking testbench of echo_top; each run replays tests/cases/<run>/, or
// <dir>/<run>/ with +cases=<dir>
`timescale 1ns / 1ps

module echo_tb;

  localparam real TRAJ_PERIOD = 16.0;
  localparam real SHIFT_PERIOD = 40.0;
  localparam real TRAJ_START = 3.0;
  localparam int STIM_DEPTH = 8192;
  localparam int LANE_DEPTH = 8192;
  localparam real WATCHDOG_NS = 150000.0;
  localparam string CASES = "tests/cases";

  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_PKT = 4'd1;
  localparam logic [3:0] OP_SYNC = 4'd2;
  localparam logic [3:0] OP_STROBE_PERIODIC = 4'd3;
  localparam logic [3:0] OP_STROBE_ONE = 4'd4;
  localparam logic [3:0] OP_WAIT = 4'd5;
  localparam logic [3:0] OP_TRAJ_RESET = 4'd6;
  localparam logic [3:0] OP_CORE_RESET = 4'd7;
  localparam logic [3:0] OP_TABLE = 4'd8;
  localparam logic [3:0] OP_LIMITS = 4'd9;
  localparam logic [3:0] OP_STRADDLE = 4'd10;
  localparam logic [3:0] OP_TEST_MODE = 4'd11;
  localparam logic [3:0] STEP_SCAN = 4'd0;
  localparam logic [3:0] STEP_MBIST_START = 4'd1;
  localparam logic [3:0] STEP_MBIST_WAIT = 4'd2;
  localparam logic [3:0] STEP_MBIST_STOP = 4'd3;
  localparam logic [3:0] STEP_FAULT = 4'd4;
  localparam logic [3:0] STEP_FAIL_BITS = 4'd5;
  localparam logic [3:0] STEP_SHIFT = 4'd6;
  localparam logic [3:0] STEP_PROBES = 4'd7;
  localparam logic [3:0] STEP_MBIST_RESTART = 4'd8;
  localparam logic [3:0] STEP_RELEASES = 4'd9;
  localparam logic [3:0] OP_BURST = 4'd12;
  localparam logic [3:0] OP_FULL_RATE = 4'd13;
  localparam logic [3:0] OP_PHASE = 4'd14;
  localparam logic [3:0] OP_HEADER = 4'd15;
  localparam logic [31:0] PROGRAM_MAGIC = 32'h4543484f;
  localparam int EPOCHS = 4096;
  localparam int STROBE_BIAS = 8;

  // Ports

  logic core_clk = 1'b0;
  logic traj_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic traj_rst_n = 1'b1;
  logic rec_valid = 1'b0;
  logic [127:0] rec_data = '0;
  logic rec_ready;
  logic epoch_strobe = 1'b0;
  logic [3:0] desc_valid;
  logic [511:0] desc_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic mbist_start = 1'b0;
  logic mbist_done;
  logic mbist_fail;

  echo_top dut (
    .core_clk     (core_clk),
    .traj_clk     (traj_clk),
    .core_rst_n   (core_rst_n),
    .traj_rst_n   (traj_rst_n),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_ready    (rec_ready),
    .epoch_strobe (epoch_strobe),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mbist_start  (mbist_start),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  // Run selection

  string run_name;
  string cases_dir = CASES;
  real core_period = 8.6957;
  logic [159:0] stim [STIM_DEPTH];

  // Error count and verdict

  int errors = 0;
  bit finished = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (errors == 0) begin
        $display("BENCH PASS");
        $finish;
      end else begin
        $display("BENCH FAIL (%0d errors)", errors);
        $fatal(1, "testbench failed");
      end
    end
  endtask

  // a program may give its own time limit in its header
  real watchdog_ns = WATCHDOG_NS;

  initial begin
    #0.2;
    #(watchdog_ns);
    fail("watchdog: run did not end");
    finish_run();
  end

  // Clocks

  int core_cycle = 0;
  realtime core_edge_time = 0.0;

  initial begin
    #0.5;
    forever begin
      core_edge_time = $realtime;
      core_cycle++;
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  // The phase sweep stretches the low half of one traj_clk cycle to move the later edges
  // against core_clk. No other run sets traj_stretch, so they keep the exact period.
  real traj_stretch = 0.0;
  real traj_period = TRAJ_PERIOD;
  realtime traj_edge_time = 0.0;

  initial begin
    #(TRAJ_START);
    forever begin
      traj_edge_time = $realtime;
      traj_clk = 1'b1;
      #(traj_period / 2.0);
      traj_clk = 1'b0;
      #(traj_period / 2.0 + traj_stretch);
      traj_stretch = 0.0;
    end
  end

  function automatic real since_traj_edge(input realtime now);
    return now - traj_edge_time;
  endfunction

  // phase of a time after the last core_clk edge, in ns
  function automatic real core_phase(input realtime now);
    real offset;
    offset = now - core_edge_time;
    return offset - core_period * $floor(offset / core_period);
  endfunction

  // West port monitors

  bit monitors_on = 1'b0;
  bit running = 1'b0;
  logic ready_seen = 1'b0;
  int accepted = 0;
  int resets = 0;

  always @(negedge traj_clk) begin
    ready_seen = rec_ready;
    if (monitors_on && $isunknown(rec_ready)) fail("rec_ready unknown");
  end

  // rec_ready is a traj_clk register output, so it moves only at a rising edge. In test mode
  // the core reset clears it directly, so a fall at the assertion is allowed.
  realtime core_reset_time = -1.0e9;

  always @(negedge core_rst_n) core_reset_time = $realtime;

  always @(rec_ready) begin
    if (monitors_on && since_traj_edge($realtime) > 1.0
        && !(test_mode && rec_ready === 1'b0 && $realtime - core_reset_time < 0.5)) begin
      fail($sformatf("rec_ready changed %0.3f ns after a traj_clk edge", since_traj_edge($realtime)));
    end
  end

  // Core edges of a release
  // Edge 1 is the first core_clk edge after the write side's release. The counts from it
  // hold only when core_rst_n rises 1.5 ns or more from a traj_clk edge, no core_clk edge
  // lies within 1.5 ns of the write side's release and no traj_clk edge within 1.5 ns of
  // edge 2, so a release is marked clear only then. The probes of tb/echo_faults.sv check
  // in_ready and epoch_start against these counts.
  localparam real PROVISO_NS = 1.5;
  localparam int RELEASE_EDGES = 128;

  int release_edges = -1;
  bit release_clear = 1'b0;
  bit rise_clear = 1'b0;
  int release_strobe = 0;
  bit release_strobe_two = 1'b0;
  realtime core_rise_time = -1.0e9;
  real rise_traj_phase = 0.0;
  real rise_core_phase = 0.0;

  // A core reset can keep the periodic strobe away from its release up to edge 120, and
  // place a strobe of its own that is first sampled at a given edge.
  bit strobe_muted = 1'b0;
  int strobe_place = 0;

  // releases whose edges the probes checked: first epoch_start from the count at edge 117,
  // from a strobe first high at edge 3, from a strobe high at edges 2 and 3, and any other
  int release_checked [4] = '{0, 0, 0, 0};
  int release_needed [3] = '{0, 0, 0};
  int release_ready_checked = 0;
  int releases_counted = 0;
  int releases_unclear = 0;

  // distance from a time to the nearest edge of a clock of the given period
  function automatic real edge_distance(input realtime now, input realtime edge_time, input real period);
    real offset;
    offset = now - edge_time;
    offset = offset - period * $floor(offset / period);
    return offset < period - offset ? offset : period - offset;
  endfunction

  // Core reset at the ports
  // Outside test mode the core takes its reset from the write side's synchronizer, so the
  // bench counts edges: the core and the write side are reset just after the second
  // traj_clk edge that samples core_rst_n low, the write side leaves reset after the second
  // edge that samples it high, and the core after the second core_clk edge that follows.
  // rec_ready then rises after the third traj_clk edge past that core edge. In test mode the
  // port acts at once, and rec_ready rises after the first traj_clk edge of the release.
  bit core_held = 1'b0;
  bit write_held = 1'b0;
  int low_edges = 0;
  int high_edges = 0;
  int free_edges = -1;
  int open_edges = -1;
  int open_due = 0;
  int rise_edges = -1;
  bit late_release = 1'b0;
  realtime write_free_time = 0.0;
  realtime open_from = 0.0;
  realtime rise_third_time = -1.0;
  logic [1:0] traj_samples = '0;
  bit ready_low_due = 1'b0;
  bit ready_high_due = 1'b0;
  event core_struck;
  event core_freed;

  // figures of the run: packets taken at the two edges before a reset struck, and the edge
  // after the rise of core_rst_n at which a release opens the port and takes a packet
  int taken_before_strike = 0;
  int strikes = 0;
  int opened_at [8];
  int first_taken_at [8];
  int first_edge = 0;
  bit first_due = 1'b0;

  // A packet offered at the first traj_clk edge after a trajectory reset's release must be
  // taken by the fourth, since rec_ready rises within three cycles of the release.
  int traj_release_edges = -1;
  int traj_taken_at [5] = '{0, 0, 0, 0, 0};

  initial begin
    for (int i = 0; i < 8; i++) begin
      opened_at[i] = 0;
      first_taken_at[i] = 0;
    end
  end

  always @(posedge traj_clk) begin
    // a transfer at this edge, on the levels just before it
    if (monitors_on && rec_valid === 1'b1 && rec_ready === 1'b1) begin
      if (core_held || write_held) fail("packet taken at a traj_clk edge at which the core is in reset");
      if (core_rst_n === 1'b0) taken_before_strike++;
      if (first_due) first_taken_at[first_edge]++;
    end
    first_due = 1'b0;

    if (traj_release_edges >= 0) begin
      traj_release_edges++;
      if (traj_release_edges == 1 && rec_valid !== 1'b1) begin
        fail("no packet offered at the first traj_clk edge after a trajectory reset");
        traj_release_edges = -1;
      end else if (rec_valid === 1'b1 && rec_ready === 1'b1) begin
        traj_taken_at[traj_release_edges]++;
        traj_release_edges = -1;
      end else if (traj_release_edges == 4) begin
        fail("packet offered from a trajectory reset's release not taken by the fourth traj_clk edge");
        traj_release_edges = -1;
      end
    end

    if (rise_edges >= 0) begin
      rise_edges++;
      if (rise_edges == 3) rise_third_time = $realtime;
    end

    if (core_rst_n === 1'b0) begin
      high_edges = 0;
      low_edges++;
      if (!test_mode && !write_held && low_edges == 2) begin
        core_held = 1'b1;
        write_held = 1'b1;
        free_edges = -1;
        open_edges = -1;
        if (monitors_on) strikes++;
        -> core_struck;
      end
    end else begin
      low_edges = 0;
      high_edges++;
      if (!test_mode && write_held && high_edges == 2) begin
        write_held = 1'b0;
        free_edges = 0;
        write_free_time = $realtime;
        release_edges = 0;
        release_strobe = 0;
        release_strobe_two = 1'b0;
        release_clear = rise_clear && edge_distance($realtime, core_edge_time, core_period) >= PROVISO_NS;
      end
    end

    ready_high_due = 1'b0;
    if (open_edges >= 0 && $realtime > open_from) begin
      open_edges++;
      if (open_edges == open_due) begin
        open_edges = -1;
        ready_high_due = test_mode ? traj_rst_n === 1'b1 : traj_samples[1] === 1'b1;
        if (open_due == 3 && rise_edges >= 0) begin
          if (rise_edges + 1 != (late_release ? 7 : 6)) begin
            fail($sformatf("first packet after a core reset due at traj_clk edge %0d after the release, not %0d",
                           rise_edges + 1, late_release ? 7 : 6));
          end
          first_edge = rise_edges + 1 < 8 ? rise_edges + 1 : 0;
          first_due = 1'b1;
          if (monitors_on) opened_at[first_edge]++;
          rise_edges = -1;
        end
      end
    end
    ready_low_due = core_held || write_held || open_edges >= 0;
    traj_samples = {traj_samples[0], traj_rst_n};
  end

  // The core leaves reset just after its second edge, so the change waits for the other
  // processes of that edge, which still see the core in reset.
  always @(posedge core_clk) begin
    if (free_edges >= 0 && $realtime > write_free_time) begin
      free_edges++;
      if (free_edges == 2) begin
        #0.001;
        free_edges = -1;
        core_held = 1'b0;
        late_release = rise_third_time >= 0.0 && $realtime > rise_third_time;
        open_edges = 0;
        open_due = 3;
        open_from = $realtime;
        -> core_freed;
      end
    end
  end

  always @(negedge core_rst_n) begin
    if (test_mode && !write_held) begin
      core_held = 1'b1;
      write_held = 1'b1;
      free_edges = -1;
      open_edges = -1;
      if (monitors_on) strikes++;
      -> core_struck;
    end
    rise_edges = -1;
  end

  always @(posedge core_rst_n) begin
    if (test_mode) begin
      write_held = 1'b0;
      core_held = 1'b0;
      open_edges = 0;
      open_due = 1;
      open_from = $realtime;
      -> core_freed;
    end else begin
      rise_edges = 0;
      rise_third_time = -1.0;
    end
  end

  always @(negedge traj_clk) begin
    if (monitors_on) begin
      if (ready_low_due && rec_ready !== 1'b0) begin
        fail(core_held || write_held ? "rec_ready high during a core reset"
                                     : "rec_ready high before the edge at which a core reset release opens the port");
      end
      if (ready_high_due && rec_ready !== 1'b1) fail("rec_ready low after the edge at which a core reset release opens the port");
    end
  end

  always @(core_struck) begin
    #0.1;
    if (monitors_on && desc_valid !== 4'b0000) fail("desc_valid not cleared by the core reset");
  end

  always @(posedge core_rst_n) begin
    core_rise_time = $realtime;
    rise_traj_phase = since_traj_edge($realtime);
    rise_core_phase = core_phase($realtime);
    rise_clear = edge_distance($realtime, traj_edge_time, traj_period) >= PROVISO_NS;
  end

  always @(posedge core_clk) begin
    if (release_edges >= 0 && $realtime > write_free_time) begin
      release_edges++;
      if (release_edges == 2) begin
        if (edge_distance($realtime, traj_edge_time, traj_period) < PROVISO_NS) release_clear = 1'b0;
        if (monitors_on) begin
          if (release_clear) releases_counted++;
          else releases_unclear++;
        end
        release_strobe_two = epoch_strobe === 1'b1;
      end
      if (release_edges >= 3 && release_strobe == 0 && epoch_strobe === 1'b1) release_strobe = release_edges;
      if (release_edges == 120) strobe_muted = 1'b0;
      if (release_edges >= RELEASE_EDGES) release_edges = -1;
    end
  end

  always @(core_struck) release_edges = -1;

  // East port monitors

  always @(negedge core_clk) begin
    if (monitors_on) begin
      if ($isunknown(desc_valid)) fail($sformatf("desc_valid unknown: %b", desc_valid));
      if (core_held && desc_valid !== 4'b0000) fail("desc_valid high during core reset");
    end
  end

  // Memory test at the ports

  // The bench moves mbist_start half a core period after an edge, so that every edge samples
  // a settled level. A test first sampled at edge S must raise mbist_done after edge
  // S + MBIST_CYCLES, and done and fail must be low from two edges after the first edge that
  // samples the start low again. A core reset aborts the test, and a start still high at
  // the release starts nothing. After a core reset the start may rise only MBIST_SETTLE
  // traj_clk cycles after core_rst_n rises.
  localparam int MBIST_CYCLES = 20502;
  localparam int MBIST_SETTLE = 8;

  int mbist_first = -1;
  int mbist_drop = -1;
  int mbist_hold_from = -1;
  int mbist_tests = 0;
  int mbist_mismatches = 0;
  bit mbist_low_seen = 1'b1;
  bit mbist_measured = 1'b0;
  bit mbist_figure = 1'b0;
  realtime mbist_first_time = 0.0;
  bit ready_fell_in_hold = 1'b0;

  // macro fail bits that the next test and the running one must set, bit 5 * p + k for
  // macro k of u_part<p>
  logic [19:0] mbist_bits_next = '0;
  logic [19:0] mbist_bits_due = '0;

  // Set by tb/echo_faults.sv, which only make bench compiles, because it reaches inside dut.
  bit probe_present = 1'b0;
  bit port_probe_present = 1'b0;
  int port_probe_transfers = 0;
  int port_probe_failures = 0;
  bit probes_needed = 1'b0;
  logic [4:0] fail_bits [4];
  // one fault for each partition at most, macro -1 for none
  int fault_macro [4] = '{-1, -1, -1, -1};
  int fault_kind [4];
  int fault_address [4];
  int fault_other [4];
  int fault_bit [4];

  function automatic bit mbist_done_due(input int edge_number);
    return mbist_first >= 0 && edge_number >= mbist_first + MBIST_CYCLES
        && (mbist_drop < 0 || edge_number < mbist_drop + 2);
  endfunction

  always @(posedge core_clk) begin
    if (!core_held) begin
      if (mbist_start === 1'b1) begin
        if (mbist_low_seen) begin
          if (mbist_first >= 0 && core_cycle + 2 <= mbist_first + MBIST_CYCLES) begin
            fail("mbist_start rose again while a test was running");
          end else begin
            mbist_first = core_cycle;
            mbist_first_time = core_edge_time;
            mbist_drop = -1;
            mbist_measured = 1'b0;
            mbist_bits_due = mbist_bits_next;
            mbist_tests++;
            if (mbist_hold_from < 0) mbist_hold_from = core_cycle + 3;
          end
        end
        mbist_low_seen = 1'b0;
      end else begin
        mbist_low_seen = 1'b1;
        if (mbist_first >= 0 && mbist_drop < 0) mbist_drop = core_cycle;
      end
    end
  end

  always @(core_struck) begin
    if (mbist_first >= 0 && !mbist_measured) $display("memory test from edge %0d aborted by a core reset", mbist_first);
    mbist_first = -1;
    mbist_drop = -1;
    mbist_hold_from = -1;
    ready_fell_in_hold = 1'b0;
    #0.1;
    if (monitors_on && (mbist_done !== 1'b0 || mbist_fail !== 1'b0)) begin
      fail($sformatf("mbist_done %b and mbist_fail %b not cleared by the core reset", mbist_done, mbist_fail));
    end
  end

  always @(core_freed) mbist_low_seen = mbist_start !== 1'b1;

  // the controller's rule, counted from the last rise of core_rst_n
  always @(posedge mbist_start) begin
    if (core_rst_n !== 1'b1) begin
      fail("mbist_start raised while core_rst_n is low");
    end else if ($realtime - core_rise_time < MBIST_SETTLE * TRAJ_PERIOD) begin
      fail($sformatf("mbist_start raised %0.3f ns after core_rst_n rose, %0d traj_clk cycles (%0.0f ns) required",
                     $realtime - core_rise_time, MBIST_SETTLE, MBIST_SETTLE * TRAJ_PERIOD));
    end
  end

  task automatic check_fail_bits(input logic [19:0] expected, input string moment);
    for (int part = 0; part < 4; part++) begin
      if (fail_bits[part] !== expected[5*part+:5]) begin
        fail($sformatf("u_part%0d fail bits %b %s, expected %b", part, fail_bits[part], moment, expected[5*part+:5]));
      end
    end
    $display("fail bits %s: %b %b %b %b (u_part3 to u_part0)", moment, fail_bits[3], fail_bits[2], fail_bits[1],
             fail_bits[0]);
  endtask

  always @(negedge core_clk) begin
    bit due;
    int cycles;
    if (monitors_on) begin
      due = !core_held && mbist_done_due(core_cycle);
      if ($isunknown({mbist_done, mbist_fail})) begin
        fail($sformatf("mbist_done %b or mbist_fail %b unknown", mbist_done, mbist_fail));
      end else if (mbist_done !== due || mbist_fail !== (due && mbist_bits_due != 0)) begin
        mbist_mismatches++;
        if (mbist_mismatches <= 4) begin
          fail($sformatf("mbist_done %b and mbist_fail %b after edge %0d, expected %b and %b (test from edge %0d)",
                         mbist_done, mbist_fail, core_cycle, due, due && mbist_bits_due != 0, mbist_first));
        end
      end

      if (mbist_first >= 0 && !mbist_measured && mbist_done === 1'b1) begin
        mbist_measured = 1'b1;
        cycles = core_cycle - mbist_first;
        $display("memory test %0d: mbist_done after %0d cycles from edge %0d, mbist_fail %b", mbist_tests, cycles,
                 mbist_first, mbist_fail);
        // The first test's window from its start edge to the edge that raises mbist_done
        // gives the memory test's power.
        if (!mbist_figure) begin
          $display("FIGURE mbist_cycles %0d", cycles);
          $display("FIGURE mbist_start_ns %0.3f", mbist_first_time);
          $display("FIGURE mbist_done_ns %0.3f", core_edge_time);
        end
        mbist_figure = 1'b1;
        if (cycles != MBIST_CYCLES) fail($sformatf("memory test took %0d cycles, not %0d", cycles, MBIST_CYCLES));
        if (probe_present) check_fail_bits(mbist_bits_due, "at mbist_done");
        if (rec_valid === 1'b1 && rec_ready !== 1'b0) fail("rec_ready high at the end of a test while a packet is offered");
      end

      // descriptors issued up to edge E = S + 2 leave by edge E + 12, and none after
      if (mbist_hold_from >= 0 && core_cycle >= mbist_hold_from + 12 && desc_valid !== 4'b0000) begin
        fail($sformatf("desc_valid %b %0d cycles into a memory test", desc_valid, core_cycle - mbist_hold_from + 3));
      end
    end
  end

  always @(negedge traj_clk) begin
    if (monitors_on && mbist_hold_from >= 0 && core_cycle > mbist_hold_from) begin
      if (rec_ready === 1'b0) ready_fell_in_hold = 1'b1;
      else if (ready_fell_in_hold) fail("rec_ready rose during or after a memory test before a core reset");
    end
  end

  // the next edge samples the new level
  task automatic mbist_set(input bit value);
    @(posedge core_clk);
    #(core_period / 2.0);
    mbist_start = value;
  endtask

  // A test started at the earliest time after a core reset, MBIST_SETTLE traj_clk cycles after
  // core_rst_n rose, at whatever phase of core_clk that gives. The raise must still keep
  // 0.5 ns from a core_clk edge, so that edge S is the same for the bench and the design.
  int restarts = 0;

  task automatic mbist_restart();
    realtime due;
    real phase;
    due = core_rise_time + MBIST_SETTLE * TRAJ_PERIOD;
    if (core_rst_n !== 1'b1 || mbist_start !== 1'b0 || $realtime > due) begin
      fail("a restart must follow the release of a core reset with mbist_start low");
      return;
    end
    #(due - $realtime);
    phase = core_phase($realtime);
    if (phase < 0.5 || phase > core_period - 0.5) begin
      fail($sformatf("restart %0.3f ns after a core_clk edge, too close to tell edge S", phase));
    end
    mbist_start = 1'b1;
    restarts++;
    $display("memory test restart %0d: core_rst_n rose %0.3f ns after a traj_clk edge and %0.3f ns after a core_clk edge, mbist_start %0.3f ns later, %0.3f ns after a core_clk edge",
             restarts, rise_traj_phase, rise_core_phase, $realtime - core_rise_time, phase);
  endtask

  task automatic mbist_wait();
    int limit;
    limit = core_cycle + 64;
    while (mbist_first < 0 && core_cycle < limit) @(negedge core_clk);
    if (mbist_first < 0) begin
      fail("no memory test to wait for");
      return;
    end
    while (!mbist_measured && mbist_first >= 0 && core_cycle <= mbist_first + MBIST_CYCLES + 200) @(negedge core_clk);
    if (!mbist_measured) fail($sformatf("mbist_done not high %0d cycles after the test's start", MBIST_CYCLES + 200));
  endtask

  // Longest stretch of cycles with all four lanes valid

  int full_rate_min = 0;
  int full_rate_run = 0;
  int full_rate_best = 0;

  always @(negedge core_clk) begin
    if (desc_valid === 4'b1111) begin
      full_rate_run++;
      if (full_rate_run > full_rate_best) full_rate_best = full_rate_run;
    end else begin
      full_rate_run = 0;
    end
  end

  // Mute: a normal replica whose attenuation is 0 must have gain 0. The bench tells
  // such replicas on its own, from the profile writes that it sends and its epoch marks,
  // whatever the expected descriptors say. A write is pending until the first mark at least
  // MUTE_SETTLE cycles after its acceptance; a mark sooner than that may or may not take it,
  // so the pair is not judged until the next mark. A descriptor within MUTE_LAG cycles of the
  // mark that changed its pair may still carry the old profile, and one issued after the end
  // of the shortest epoch length since the last mark may carry the pending profile, because
  // the timebase starts epochs without a mark. A replica is judged muted only when every
  // profile that it may carry has attenuation 0. A core reset forgets every profile.

  localparam int MUTE_PAIRS = 48 * 8;
  localparam int MUTE_SETTLE = 48;
  localparam int MUTE_LAG = 32;
  localparam int MUTE_ISSUE = 14;
  localparam int MUTE_BURST = 256;

  int mute_now [MUTE_PAIRS];
  int mute_before [MUTE_PAIRS];
  int mute_changed [MUTE_PAIRS];
  int mute_pending [MUTE_PAIRS];
  int mute_pending_at [MUTE_PAIRS];
  int mute_last_mark = 0;
  int mute_length_min = 115;
  int mute_due = 0;
  int mute_checked = 0;
  int mute_failed = 0;
  int mute_loud = 0;
  int mute_unjudged = 0;

  function automatic void mute_forget();
    for (int pair = 0; pair < MUTE_PAIRS; pair++) begin
      mute_now[pair] = -1;
      mute_before[pair] = -1;
      mute_changed[pair] = -1000000;
      mute_pending[pair] = -1;
    end
    mute_last_mark = core_cycle;
  endfunction

  initial mute_forget();
  always @(core_struck) mute_forget();
  always @(core_freed) mute_forget();

  // a packet accepted now; a write that queues behind a burst counts from delay cycles later
  function automatic void mute_note(input logic [127:0] packet, input int delay);
    int pair;
    int length;
    if (packet[127:126] == 2'd3 && packet[16]) begin
      length = packet[15:8] == 8'd0 ? 256 : int'(packet[15:8]);
      if (length < mute_length_min) mute_length_min = length;
    end
    if (packet[127:126] != 2'd2 || packet[125:120] >= 6'd48) return;
    pair = int'(packet[125:120]) * 8 + int'(packet[119:117]);
    mute_pending[pair] = int'(packet[21:12]);
    mute_pending_at[pair] = core_cycle + delay;
  endfunction

  function automatic void mute_mark();
    mute_last_mark = core_cycle;
    for (int pair = 0; pair < MUTE_PAIRS; pair++) begin
      if (mute_pending[pair] >= 0) begin
        mute_before[pair] = mute_now[pair];
        mute_changed[pair] = core_cycle;
        if (core_cycle - mute_pending_at[pair] >= MUTE_SETTLE) begin
          mute_now[pair] = mute_pending[pair];
          mute_pending[pair] = -1;
        end else begin
          mute_now[pair] = -1;
        end
      end
    end
  endfunction

  function automatic void mute_check(input int l, input logic [127:0] word);
    int pair;
    int states [3];
    int count;
    bit known;
    bit muted;
    bit loud;
    if (word[127] !== 1'b0 || $isunknown(word[119:111]) || word[119:114] >= 6'd48) return;
    pair = int'(word[119:114]) * 8 + int'(word[113:111]);
    states[0] = mute_now[pair];
    count = 1;
    if (core_cycle - mute_changed[pair] < MUTE_LAG) begin
      states[count] = mute_before[pair];
      count++;
    end
    if (mute_pending[pair] >= 0 && core_cycle >= mute_last_mark + mute_length_min + MUTE_ISSUE) begin
      states[count] = mute_pending[pair];
      count++;
    end
    known = 1'b1;
    muted = 1'b1;
    loud = 1'b1;
    for (int i = 0; i < count; i++) begin
      if (states[i] < 0) known = 1'b0;
      else if (states[i] == 0) loud = 1'b0;
      else muted = 1'b0;
    end
    if (!known || (!muted && !loud)) begin
      mute_unjudged++;
    end else if (loud) begin
      mute_loud++;
    end else begin
      mute_checked++;
      if (word[62:47] !== 16'd0) begin
        mute_failed++;
        fail($sformatf("lane %0d: muted replica of channel %0d echo %0d has gain %h, not 0", l,
                       word[119:114], word[113:111], word[62:47]));
      end
    end
  endfunction

  // Epoch strobe: periodic, and one-shot pulses or bare marks queued by the program

  int strobe_period = 0;
  int strobe_width = 4;
  int periodic_count = 0;
  int high_left = 0;
  int marks = 0;
  int oneshot_gap [64];
  int oneshot_width [64];
  bit oneshot_drive [64];
  int oneshot_head = 0;
  int oneshot_tail = 0;
  int oneshot_count = 0;
  int straddle_at = -1;

  // time at which each mark's strobe rises, one ns after the core edge that raises it
  realtime mark_time [EPOCHS];

  task automatic raise(input int width, input bit drive);
    marks++;
    mute_mark();
    mark_time[marks % EPOCHS] = $realtime + 1.0;
    if (drive) high_left = width;
  endtask

  initial begin
    forever begin
      @(posedge core_clk);
      oneshot_count++;
      if (strobe_period != 0) begin
        periodic_count++;
        if (periodic_count >= strobe_period) begin
          periodic_count = 0;
          if (!strobe_muted) raise(strobe_width, 1'b1);
        end
      end
      if (oneshot_head != oneshot_tail && oneshot_count >= oneshot_gap[oneshot_head % 64]) begin
        raise(oneshot_width[oneshot_head % 64], oneshot_drive[oneshot_head % 64]);
        oneshot_head++;
        oneshot_count = 0;
      end

      // a strobe placed against a record's edges also restarts the periodic count
      if (core_cycle == straddle_at) begin
        raise(strobe_width, 1'b1);
        periodic_count = 0;
      end
      #1.0;

      // the edge count of a release moves at the edge itself, so it is read here
      if (strobe_place > 0 && release_edges == strobe_place - 1) begin
        raise(4, 1'b1);
        strobe_place = 0;
      end
      epoch_strobe = high_left > 0;
      if (high_left > 0) high_left--;
    end
  end

  // Expected descriptors, one checker per lane

  int refresh_limit = 0;
  int span_limit = 0;
  int latency_limit = 0;
  bit print_figures = 1'b0;
  bit print_latency_figure = 1'b0;

  // first and last descriptor cycle of every epoch over all four lanes
  int epoch_first [EPOCHS];
  int epoch_last [EPOCHS];

  initial begin
    for (int i = 0; i < EPOCHS; i++) begin
      epoch_first[i] = -1;
      epoch_last[i] = -1;
    end
  end

  // Timed records: the bench notes edge R of each one at its acceptance, and the lane
  // checker measures it at the descriptor that the model flags as its first.
  int timed_left = 0;
  bit timed_figure = 1'b0;
  int latency_worst = -1;
  int latency_count = 0;

  // The first four records of a group can take their latencies from the phase table, by the
  // phase of the group's first accepting edge. A row gives the model's exact figures where
  // they do not depend on an edge within 1 ns of a core edge, and 0 where only the bound holds.
  localparam int TABLE_DEPTH = 64;
  int table_low [TABLE_DEPTH];
  int table_high [TABLE_DEPTH];
  int table_due [TABLE_DEPTH][4];
  int table_gap [TABLE_DEPTH];
  int table_size = 0;
  int table_bound = 0;
  bit table_mode = 1'b0;
  int group_index = 0;
  int group_row = -1;
  int group_edge = 0;
  bit group_exact = 1'b0;

  // phase of the next group's first accepting edge after a stretched traj_clk cycle, in ps and ns
  int stretch_target = -1;
  real phase_goal = -1.0;

  // phase histograms of the table groups
  int groups = 0;
  int groups_exact = 0;
  int records_exact = 0;
  int records_bound = 0;
  int gap_count [32];
  int first_latency_count [64];

  initial begin
    for (int i = 0; i < 32; i++) gap_count[i] = 0;
    for (int i = 0; i < 64; i++) first_latency_count[i] = 0;
  end

  function automatic int table_row(input real phase);
    int ps;
    ps = int'(phase * 1000.0);
    for (int row = 0; row < table_size; row++) begin
      if (ps >= table_low[row] && ps <= table_high[row]) return row;
    end
    return -1;
  endfunction

  for (genvar l = 0; l < 4; l++) begin : lane
    logic [155:0] expected [LANE_DEPTH];
    int timed_edge [$];
    bit timed_counts [$];
    int timed_due [$];
    bit timed_first [$];
    int index = 0;
    int total = -1;
    int seen = 0;
    int dropped = 0;
    int first_cycle = 0;
    int last_cycle = 0;
    int max_span = 0;

    initial begin
      #0.1;
      $readmemh($sformatf("%s/%s/lane%0d.hex", cases_dir, run_name, l), expected);
      for (int i = 0; i < LANE_DEPTH; i++) begin
        if (expected[i][131] === 1'b1) begin
          total = i;
          break;
        end
      end
      if (total < 0) fail($sformatf("lane %0d: expected file missing or without end mark", l));
    end

    // outside desc_valid the lane holds its last descriptor, and the idle word during a core reset
    // The channel field reads the lane number, so lanes 1 and 2 carry a parity of one.
    localparam logic [127:0] IDLE_WORD = {12'd0, 2'(l), 79'd0, ^2'(l), 34'd0};
    logic [127:0] held = '0;
    bit held_known = 1'b0;

    always @(core_struck) begin
      held = IDLE_WORD;
      held_known = 1'b1;
    end

    always @(core_freed) held_known = 1'b0;

    always @(negedge core_clk) begin
      if (monitors_on) begin
        if (desc_valid[l] === 1'b1) begin
          held = desc_data[128*l+:128];
          held_known = 1'b1;
        end else if (held_known && desc_data[128*l+:128] !== held) begin
          fail($sformatf("lane %0d idle: desc_data %h, expected %h", l, desc_data[128*l+:128], held));
        end
      end
    end

    // Parity in every cycle of mode func, valid or not, and just after each core reset edge.
    // The four-state simulator shows the unreset lane register as unknown until the lane's
    // first descriptor, so those idle cycles are counted apart and not judged.
    int parity_cycles = 0;
    int parity_unknown = 0;
    int releases = 0;
    int stale_words = 0;
    int stale_flipped = 0;
    bit started = 1'b0;
    bit after_release = 1'b0;

    function automatic void check_parity(input string moment);
      logic [127:0] word;
      word = desc_data[128*l+:128];
      if (!monitors_on || test_mode !== 1'b0) return;
      if ($isunknown(word)) begin
        if (!started && !core_held && desc_valid[l] === 1'b0) parity_unknown++;
        else fail($sformatf("lane %0d parity unknown%s: desc_data %h", l, moment, word));
      end else if (^word[127:34] !== 1'b0) begin
        fail($sformatf("lane %0d parity odd%s: desc_data %h", l, moment, word));
      end else begin
        parity_cycles++;
      end
    endfunction

    always @(negedge core_clk) begin
      check_parity("");
      if (desc_valid[l] === 1'b1) begin
        started = 1'b1;
        after_release = 1'b0;
      end

      // the first idle cycle after a release that shows an old descriptor instead of the idle word
      if (after_release && !core_held && !$isunknown(desc_data[128*l+:128])
          && desc_data[128*l+:128] !== IDLE_WORD) begin
        stale_words++;
        if (desc_data[128*l+34] !== IDLE_WORD[34]) stale_flipped++;
        after_release = 1'b0;
      end
    end

    always @(core_struck) begin
      #0.1;
      check_parity(" as a core reset strikes");
    end

    always @(posedge core_rst_n) begin
      #0.1;
      check_parity(" at a core reset release");
    end

    always @(core_freed) begin
      if (monitors_on) releases++;
      after_release = 1'b1;
    end

    always @(negedge core_clk) begin
      if (monitors_on && desc_valid[l] === 1'b1) mute_check(l, desc_data[128*l+:128]);
    end

    function automatic void report_parity();
      $display("lane %0d parity: %0d checks, %0d unknown before the first descriptor, old descriptor after %0d of %0d releases, %0d of them with the other parity",
               l, parity_cycles, parity_unknown, stale_words, releases, stale_flipped);
    endfunction

    // due -1 takes the expected latency from the lane file, 0 holds the record to the table's bound
    function automatic void expect_record(input int record_edge, input bit counts, input int due, input bit first);
      timed_edge.push_back(record_edge);
      timed_counts.push_back(counts);
      timed_due.push_back(due);
      timed_first.push_back(first);
    endfunction

    function automatic void measure(input int due);
      int latency;
      int table_due_here;
      if (timed_edge.size() == 0) begin
        fail($sformatf("lane %0d descriptor %0d: first of a timed record that was never sent", l, index));
        return;
      end
      latency = core_cycle - timed_edge.pop_front();
      table_due_here = timed_due.pop_front();
      if (table_due_here >= 0) due = table_due_here;
      if (due != 0 && latency != due) begin
        fail($sformatf("lane %0d descriptor %0d: record took %0d cycles from edge R, expected %0d",
                       l, index, latency, due));
      end
      if (table_due_here == 0 && latency > table_bound) begin
        fail($sformatf("lane %0d descriptor %0d: record took %0d cycles from edge R, bound %0d",
                       l, index, latency, table_bound));
      end
      if (table_due_here > 0) records_exact++;
      else if (table_due_here == 0) records_bound++;
      if (timed_first.pop_front() && latency >= 0 && latency < 64) first_latency_count[latency]++;
      if (timed_counts.pop_front()) begin
        latency_count++;
        if (latency > latency_worst) latency_worst = latency;
      end
    endfunction

    function automatic void close_group();
      if (index > 0 && last_cycle - first_cycle + 1 > max_span) max_span = last_cycle - first_cycle + 1;
    endfunction

    always @(negedge core_clk) begin
      if (monitors_on && desc_valid[l] === 1'b1) begin
        if (total < 0 || index >= total) begin
          fail($sformatf("lane %0d: descriptor beyond the %0d expected: %h", l, total,
                         desc_data[128*l+:128]));
        end else if (expected[index][130]) begin
          fail($sformatf("lane %0d: descriptor %h where a core reset was due", l, desc_data[128*l+:128]));
        end else begin
          if (desc_data[128*l+:128] !== expected[index][127:0]) begin
            fail($sformatf("lane %0d descriptor %0d: got %h expected %h", l, index,
                           desc_data[128*l+:128], expected[index][127:0]));
          end
          if (expected[index][128]) begin
            close_group();
            first_cycle = core_cycle;
          end
          last_cycle = core_cycle;
          if (epoch_first[expected[index][155:144]] < 0) epoch_first[expected[index][155:144]] = core_cycle;
          epoch_last[expected[index][155:144]] = core_cycle;
          if (expected[index][132]) measure(int'(expected[index][143:136]));
          index++;
          seen++;
        end
      end
    end

    // a core reset drops the descriptors still in flight and passes the boundary
    always @(core_struck) begin
      if (running && total >= 0) begin
        while (index < total && expected[index][129]) begin
          index++;
          dropped++;
        end
        if (index < total && expected[index][130]) index++;
        else fail($sformatf("lane %0d: core reset came before descriptor %0d", l, index));
      end
    end
  end

  function automatic bit lanes_done();
    return lane[0].index >= lane[0].total && lane[1].index >= lane[1].total
        && lane[2].index >= lane[2].total && lane[3].index >= lane[3].total;
  endfunction

  // West port driver; the program starts every command at a traj_clk edge

  task automatic drive(input logic valid, input logic [127:0] data);
    #1.0;
    rec_valid = valid;
    rec_data = data;
  endtask

  // phase window of the next accepting edge, in ps after a core_clk edge
  int phase_low = -1;
  int phase_high = -1;
  int phase_strobe = -100;

  task automatic await_phase(input real low, input real high);
    real phase;
    drive(1'b0, rec_data);
    forever begin
      @(posedge traj_clk);
      phase = $realtime + TRAJ_PERIOD - core_edge_time;
      phase = phase - core_period * $floor(phase / core_period);
      if (phase >= low && phase <= high) break;
    end
  endtask

  // accept at an edge that no core_clk edge comes within 1 ns of, or in the program's window
  task automatic await_clear_edge();
    if (phase_low >= 0) await_phase(phase_low / 1000.0, phase_high / 1000.0);
    else await_phase(1.0, core_period - 1.0);
    phase_low = -1;
    phase_high = -1;
  endtask

  task automatic note_timed(input logic [127:0] packet, input int accept_cycle);
    int lane_number;
    int due;
    int gap;
    bit first;
    real phase;
    if (timed_left == 0 || packet[127:126] != 2'd0 || packet[125:120] >= 6'd48) return;
    timed_left--;
    due = -1;
    first = 1'b0;

    // a table group looks up its row at the first record's accepting edge
    if (table_mode) begin
      if (group_index == 0) begin
        phase = core_phase($realtime);
        if (phase_goal >= 0.0 && (phase > phase_goal + 0.005 || phase < phase_goal - 0.005)) begin
          fail($sformatf("first record of a group accepted %0.3f ns after a core edge, %0.3f ns wanted", phase,
                         phase_goal));
        end
        phase_goal = -1.0;
        group_row = table_row(phase);
        group_edge = accept_cycle + 3;
        group_exact = 1'b1;
        first = 1'b1;
        groups++;
      end
      due = group_row >= 0 && group_index < 4 ? table_due[group_row][group_index] : 0;
      if (group_index < 4 && due == 0) group_exact = 1'b0;
      if (group_index == 3) begin
        gap = accept_cycle + 3 - group_edge;
        if (gap >= 0 && gap < 32) gap_count[gap]++;
        if (group_row < 0 || table_gap[group_row] == 0) begin
          group_exact = 1'b0;
        end else if (gap != table_gap[group_row]) begin
          fail($sformatf("fourth record of a group %0d cycles behind the first, expected %0d", gap,
                         table_gap[group_row]));
        end
        if (group_exact) groups_exact++;
      end
      group_index++;
      if (timed_left == 0) table_mode = 1'b0;
    end

    lane_number = int'(packet[121:120]);
    case (lane_number)
      0: lane[0].expect_record(accept_cycle + 3, timed_figure, due, first);
      1: lane[1].expect_record(accept_cycle + 3, timed_figure, due, first);
      2: lane[2].expect_record(accept_cycle + 3, timed_figure, due, first);
      default: lane[3].expect_record(accept_cycle + 3, timed_figure, due, first);
    endcase
  endtask

  // Stretch the low half of this traj_clk cycle so that the next edge comes the target phase
  // after a core_clk edge. The program stands at a traj_clk edge, so the low half is still ahead.
  task automatic stretch_to(input real target);
    drive(1'b0, rec_data);
    traj_stretch = target - core_phase(traj_edge_time + TRAJ_PERIOD);
    if (traj_stretch < 0.0) traj_stretch += core_period;
    phase_goal = target;
  endtask

  int mbist_offset = -1;

  task automatic send(input logic [127:0] packet, input int idle);
    int waited;
    if (stretch_target >= 0) begin
      stretch_to(stretch_target / 1000.0);
      stretch_target = -1;
    end else if (phase_low >= 0) begin
      await_clear_edge();
    end else if (idle > 0) begin
      drive(1'b0, rec_data);
      repeat (idle) @(posedge traj_clk);
    end
    drive(1'b1, packet);
    waited = 0;
    forever begin
      @(posedge traj_clk);
      if (ready_seen === 1'b1) break;
      if (timed_left > 0 && waited == 0) fail("packet of a timed group not accepted at once");

      // the router takes nothing from a test's start to the next core reset
      if (mbist_hold_from >= 0) waited = 0;
      waited++;
      if (waited == 4000) fail("packet not accepted for 4000 traj_clk cycles");
    end
    accepted++;
    mute_note(packet, 0);
    note_timed(packet, core_cycle);

    // a strobe placed against this packet's edge R
    if (phase_strobe > -100) begin
      straddle_at = core_cycle + 3 + phase_strobe - 1;
      phase_strobe = -100;
    end

    // a memory test first sampled at edge R + offset
    if (mbist_offset >= 0) begin
      fork
        automatic int start_edge = core_cycle + 3 + mbist_offset;
        begin
          while (core_cycle < start_edge - 1) @(posedge core_clk);
          #(core_period / 2.0);
          mbist_start = 1'b1;
        end
      join_none
      mbist_offset = -1;
    end
  endtask

  // Reset pulses; rec_ready must be low from the second traj_clk edge of a core reset and
  // from the third of a trajectory reset, and stay low

  task automatic reset_pulse(input bit core, input bit quiet, input int assert_ps, input int hold,
                             input int release_ps, input bit offer, input logic [127:0] packet,
                             input bit place, input int strobe, input int window_low, input int window_high);
    realtime low_from;
    real low_traj_phase;
    real low_core_phase;
    @(posedge traj_clk);
    for (int waited = 0; (place && !release_will_clear(hold, release_ps))
                         || (window_high > 0 && !rise_in_window(hold, release_ps, window_low, window_high)); waited++) begin
      if (waited == 64) begin
        fail("no traj_clk edge in 64 gives the core reset the release asked for");
        break;
      end
      @(posedge traj_clk);
    end
    if (strobe != 0) strobe_muted = 1'b1;
    #(assert_ps / 1000.0);
    low_from = $realtime;
    low_traj_phase = since_traj_edge($realtime);
    low_core_phase = core_phase($realtime);
    if (core) begin
      core_rst_n = 1'b0;
      #0.1;
      if (test_mode && rec_ready !== 1'b0) fail("rec_ready not cleared at once by the core reset in test mode");
    end else begin
      traj_rst_n = 1'b0;
    end
    for (int edge_count = 1; edge_count <= hold; edge_count++) begin
      @(posedge traj_clk);
      if (edge_count >= (test_mode ? 1 : core ? 2 : 3) && edge_count < hold) begin
        @(negedge traj_clk);
        if (rec_ready !== 1'b0) begin
          fail($sformatf("rec_ready high %0d traj_clk cycles into a %s reset", edge_count,
                         core ? "core" : "trajectory"));
        end
      end
    end

    // a quiet engine offers its next packet from the last edge of the pulse
    if (offer && quiet) begin
      fork
        drive(1'b1, packet);
      join_none
    end
    if (strobe >= 2) strobe_place = strobe == 2 ? 3 : 2;
    #(release_ps / 1000.0);
    if (test_mode) clear_of_core_edges();
    if (core) core_rst_n = 1'b1;
    else traj_rst_n = 1'b1;
    resets++;
    if (offer && !core) traj_release_edges = 0;
    if (place || window_high > 0) begin
      $display("core reset low for %0.3f ns from %0.3f ns after a traj_clk edge, %0.3f ns after a core_clk edge",
               $realtime - low_from, low_traj_phase, low_core_phase);
    end

    // with the engine quiet the FIFO has room, so rec_ready must be back within three cycles
    if (quiet && !core) begin
      fork
        begin
          repeat (3) @(posedge traj_clk);
          @(negedge traj_clk);
          if (rec_ready !== 1'b1) fail("rec_ready still low three traj_clk cycles after the trajectory reset");
        end
      join_none
    end
  endtask

  // Whether a core reset asserted at the traj_clk edge just passed leaves a release that the
  // proviso's windows keep clear of, with the margin on top. The clocks must keep their periods.
  localparam real PLACE_MARGIN_NS = 0.1;

  function automatic bit release_will_clear(input int hold, input int release_ps);
    realtime rise;
    realtime write_release;
    realtime second;
    real offset;
    rise = traj_edge_time + hold * traj_period + release_ps / 1000.0;
    write_release = traj_edge_time + (hold + 2) * traj_period;
    offset = write_release - core_edge_time;
    offset = offset - core_period * $floor(offset / core_period);
    second = write_release + (core_period - offset) + core_period;
    return edge_distance(rise, traj_edge_time, traj_period) >= PROVISO_NS + PLACE_MARGIN_NS
        && edge_distance(write_release, core_edge_time, core_period) >= PROVISO_NS + PLACE_MARGIN_NS
        && edge_distance(second, traj_edge_time, traj_period) >= PROVISO_NS + PLACE_MARGIN_NS;
  endfunction

  // Whether core_rst_n, asserted at the traj_clk edge just passed, rises in a window of phases
  // after a core_clk edge, in ps. A window with low above high wraps across the edge.
  function automatic bit rise_in_window(input int hold, input int release_ps, input int low, input int high);
    realtime rise;
    int phase;
    rise = traj_edge_time + hold * traj_period + release_ps / 1000.0;
    phase = int'(1000.0 * core_phase(rise));
    return low <= high ? phase >= low && phase <= high : phase >= low || phase <= high;
  endfunction

  // In test mode a reset port releases flops directly, so it must not move next to a clock edge.

  task automatic clear_of_core_edges();
    real phase;
    forever begin
      phase = $realtime - core_edge_time;
      phase = phase - core_period * $floor(phase / core_period);
      if (phase > 1.0 && phase < core_period - 1.0) break;
      #1.0;
    end
  endtask

  // Scan shift of a random fill at 25 MHz on both clocks, with every clock gate open
  // The lanes then carry scan data, so the monitors rest until the core reset that ends the
  // shift. The window of the power figures starts once every chain holds the fill.
  task automatic scan_shift(input int fill, input int window, input int seed);
    real run_period;
    if (test_mode !== 1'b1) begin
      fail("a scan shift needs test_mode high");
      return;
    end
    run_period = core_period;
    monitors_on = 1'b0;
    @(negedge core_clk);
    core_period = SHIFT_PERIOD;
    traj_period = SHIFT_PERIOD;
    scan_en = 1'b1;
    scan_in = 20'($urandom(seed));
    for (int cycle = 1; cycle <= fill + window; cycle++) begin
      @(negedge core_clk);
      if (cycle == fill) $display("FIGURE shift_start_ns %0.3f", core_edge_time);
      if (cycle == fill + window) $display("FIGURE shift_end_ns %0.3f", core_edge_time);
      scan_in = 20'($urandom);
    end
    scan_en = 1'b0;
    scan_in = '0;
    core_period = run_period;
    traj_period = TRAJ_PERIOD;
    repeat (4) @(posedge traj_clk);

    #5.0;
    core_rst_n = 1'b0;
    traj_rst_n = 1'b0;
    repeat (5) @(posedge traj_clk);
    #5.0;
    clear_of_core_edges();
    core_rst_n = 1'b1;
    traj_rst_n = 1'b1;
    resets++;
    repeat (4) @(posedge traj_clk);
    monitors_on = 1'b1;
  endtask

  // Scan entry or exit: both resets are held low while test_mode changes

  task automatic switch_test_mode(input bit value);
    @(posedge traj_clk);
    #5.0;
    core_rst_n = 1'b0;
    traj_rst_n = 1'b0;
    repeat (5) @(posedge traj_clk);
    #4.0;
    test_mode = value;
    repeat (5) @(posedge traj_clk);
    #8.0;
    clear_of_core_edges();
    core_rst_n = 1'b1;
    traj_rst_n = 1'b1;
    resets++;

    // the port monitor holds rec_ready to the edge that the release gives
    wait (!write_held && !core_held && open_edges < 0);
    @(negedge traj_clk);
    if (rec_ready !== 1'b1) fail("rec_ready low once a test mode change has released both resets");
    @(posedge traj_clk);
  endtask

  // A record alone in the block with an epoch strobe placed against its edges. The record
  // reaches the FIFO output register at edge R, the strobe is first sampled at R + offset, and
  // the first descriptor must leave after edge R + first.

  task automatic straddle_probe(input logic [127:0] packet, input int offset, input int first);
    int record_edge;
    int marks_before;
    int lane_number;
    await_clear_edge();
    drive(1'b1, packet);
    @(posedge traj_clk);
    if (ready_seen !== 1'b1) fail("straddling record not accepted at once");
    accepted++;
    mute_note(packet, MUTE_BURST);
    record_edge = core_cycle + 3;
    marks_before = marks;
    straddle_at = record_edge + offset - 1;
    drive(1'b0, packet);

    lane_number = int'(packet[125:120]) % 4;
    while (core_cycle < record_edge + first - 1) @(posedge core_clk);
    @(negedge core_clk);
    if (desc_valid[lane_number] !== 1'b0) fail($sformatf("straddling record: a descriptor before edge R+%0d", first));
    @(posedge core_clk);
    @(negedge core_clk);
    if (desc_valid[lane_number] !== 1'b1) fail($sformatf("straddling record: no descriptor after edge R+%0d", first));
    if (marks != marks_before + 1) fail("straddling record: another epoch mark came meanwhile");
    straddle_at = -1;
  endtask

  // Packets at consecutive traj_clk edges into an idle block, with an epoch strobe placed
  // against the first. It reaches the FIFO output register at edge R and the strobe is first
  // sampled at R + offset. The others queue behind it in their partition, so their issue
  // edges follow from R. A record in front must send its first descriptor after edge
  // R + leading, which the program gives.

  task automatic burst_probe(input int first, input int count, input int offset, input int leading);
    int record_edge;
    int marks_before;
    int lane_number;
    logic [127:0] packet;
    await_clear_edge();
    marks_before = marks;
    record_edge = 0;
    for (int i = 0; i < count; i++) begin
      if (first + i >= STIM_DEPTH || stim[first + i][159:156] !== OP_PKT) begin
        fail($sformatf("burst: line %0d is not a packet", first + i));
        break;
      end
      drive(1'b1, stim[first + i][127:0]);
      @(posedge traj_clk);
      if (ready_seen !== 1'b1) fail($sformatf("burst: packet %0d not accepted at once", i));
      accepted++;
      mute_note(stim[first + i][127:0], MUTE_BURST);
      if (i == 0) begin
        record_edge = core_cycle + 3;
        straddle_at = record_edge + offset - 1;
      end
    end
    drive(1'b0, rec_data);

    packet = stim[first][127:0];
    if (leading != 0) begin
      lane_number = int'(packet[125:120]) % 4;
      while (core_cycle < record_edge + leading - 1) @(posedge core_clk);
      @(negedge core_clk);
      if (desc_valid[lane_number] !== 1'b0) fail($sformatf("burst: a descriptor before edge R+%0d", leading));
      @(posedge core_clk);
      @(negedge core_clk);
      if (desc_valid[lane_number] !== 1'b1) fail($sformatf("burst: no descriptor after edge R+%0d", leading));
    end
    while (core_cycle <= straddle_at) @(posedge core_clk);
    if (marks != marks_before + 1) fail("burst: another epoch mark came meanwhile");
    straddle_at = -1;
  endtask

  function automatic void report_phases();
    string line;
    line = "";
    for (int gap = 0; gap < 32; gap++) begin
      if (gap_count[gap] > 0) begin
        line = {line, line == "" ? "" : ",", $sformatf(" gap %0d cycles %0d", gap, gap_count[gap])};
      end
    end
    $display("phases:%s", line);
    line = "";
    for (int latency = 0; latency < 64; latency++) begin
      if (first_latency_count[latency] > 0) begin
        line = {line, line == "" ? "" : ",",
                $sformatf(" latency %0d cycles %0d", latency, first_latency_count[latency])};
      end
    end
    $display("phases:%s", line);
    $display("phases: %0d groups, %0d exact in the gap and all four latencies, %0d bound-checked",
             groups, groups_exact, groups - groups_exact);
    $display("phases: %0d first records exact, %0d held to the bound of %0d cycles", records_exact, records_bound,
             table_bound);
  endfunction

  // Program

  int sync_seen = 0;
  realtime sustained_start = -1.0;
  realtime sustained_end = -1.0;

  initial begin : program_run
    logic [31:0] command;
    logic [127:0] data;
    int pc;
    int target;
    int waited;
    bit ended;

    if (!$value$plusargs("test=%s", run_name)) run_name = "";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.6957;
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = CASES;
    $readmemh($sformatf("%s/%s/stim.hex", cases_dir, run_name), stim);
    if (run_name == "" || stim[0][159:156] !== OP_HEADER || stim[0][31:0] !== PROGRAM_MAGIC) begin
      fail($sformatf("no program for run '%s' (+test=NAME)", run_name));
      finish_run();
    end
    if (stim[0][63:32] != 0) watchdog_ns = 1000.0 * real'(stim[0][63:32]);

    // power-on reset of both domains
    // It falls before the first core_clk edge, so that no register is judged from a
    // random start, the RTL's A_BIST_EN assertion included.
    #0.1;
    core_rst_n = 1'b0;
    traj_rst_n = 1'b0;
    repeat (3) @(posedge traj_clk);
    @(negedge traj_clk);
    monitors_on = 1'b1;
    if (rec_ready !== 1'b0) fail("rec_ready high three traj_clk cycles into the power-on reset");
    repeat (6) @(posedge traj_clk);
    #5.0;
    core_rst_n = 1'b1;
    traj_rst_n = 1'b1;

    // A random start can leave the synchronized core reset low from time 0, and then
    // flops behind clock gates never see a reset edge in simulation. A second pulse
    // gives them one.
    repeat (2) @(posedge traj_clk);
    #5.0;
    core_rst_n = 1'b0;
    repeat (5) @(posedge traj_clk);
    #5.0;
    core_rst_n = 1'b1;
    repeat (8) @(posedge traj_clk);

    pc = 1;
    ended = 1'b0;
    running = 1'b1;
    while (!ended) begin
      if (pc >= STIM_DEPTH) begin
        fail("program runs past its end");
        break;
      end
      command = stim[pc][159:128];
      data = stim[pc][127:0];
      pc++;
      case (command[31:28])
        OP_END: ended = 1'b1;

        OP_PKT: send(data, int'(command[15:0]));

        OP_SYNC: begin
          drive(1'b0, rec_data);
          if (command[1]) begin
            target = sync_seen + 1;
          end else if (command[0]) begin
            if (marks > sync_seen) fail($sformatf("epoch %0d started before the program was ready for it",
                                                  sync_seen + 1));
            target = sync_seen + 1;
          end else begin
            target = marks + 1;
          end
          wait (marks >= target);
          sync_seen = target;
          if (command[2]) sustained_start = mark_time[target % EPOCHS];
          if (command[3]) sustained_end = mark_time[target % EPOCHS];
          @(posedge traj_clk);
        end

        OP_STROBE_PERIODIC: begin
          strobe_period = int'(data[31:0]);
          strobe_width = int'(data[63:32]);
          periodic_count = 0;
        end

        OP_STROBE_ONE: begin
          if (command[0]) oneshot_count = 0;
          oneshot_gap[oneshot_tail % 64] = int'(data[31:0]);
          oneshot_width[oneshot_tail % 64] = int'(data[63:32]);
          oneshot_drive[oneshot_tail % 64] = data[64];
          oneshot_tail++;
        end

        OP_WAIT: begin
          drive(1'b0, rec_data);
          repeat (int'(command[27:0])) @(posedge traj_clk);
        end

        OP_TRAJ_RESET, OP_CORE_RESET: begin
          if (command[0]) begin
            // with command bit 2 the next packet is offered from the pulse's last edge
            if (command[2] && (stim[pc][159:156] !== OP_PKT || stim[pc][143:128] != 0)) begin
              fail($sformatf("a reset at line %0d offers a packet, but no packet without idle cycles follows", pc));
            end
            drive(1'b0, rec_data);
            reset_pulse(command[31:28] == OP_CORE_RESET, 1'b1, int'(data[31:0]), int'(data[63:32]),
                        int'(data[95:64]), command[2], stim[pc][127:0], command[3], int'(command[5:4]),
                        int'(data[111:96]), int'(data[127:112]));
            if (!command[2]) @(posedge traj_clk);
          end else begin
            // Copies are taken at the fork, since the program moves on before the pulse starts.
            // With command bit 1 the pulse waits for the end of the memory test and the fall
            // of mbist_start, while the program keeps offering packets.
            fork
              automatic bit core = command[31:28] == OP_CORE_RESET;
              automatic bit after_test = command[1];
              automatic int assert_ps = int'(data[31:0]);
              automatic int hold = int'(data[63:32]);
              automatic int release_ps = int'(data[95:64]);
              automatic bit offer = command[2];
              automatic bit place = command[3];
              automatic int strobe = int'(command[5:4]);
              automatic int window_low = int'(data[111:96]);
              automatic int window_high = int'(data[127:112]);
              begin
                if (after_test) begin
                  mbist_wait();
                  mbist_set(1'b0);
                  repeat (8) @(posedge traj_clk);
                end
                reset_pulse(core, 1'b0, assert_ps, hold, release_ps, offer, '0, place, strobe, window_low, window_high);
              end
            join_none
          end
        end

        OP_STRADDLE: straddle_probe(data, int'(command[7:0]), int'(command[15:8]));

        OP_TEST_MODE: begin
          case (command[27:24])
            STEP_SCAN: switch_test_mode(command[0]);

            // data bits 19:0 hold the fail bits that the test must set; with command bit 0 the
            // start is first sampled at edge R of the next packet plus data bits 47:32
            STEP_MBIST_START: begin
              mbist_bits_next = data[19:0];
              if (command[0]) mbist_offset = int'(data[47:32]);
              else mbist_set(1'b1);
            end

            STEP_MBIST_WAIT: mbist_wait();

            STEP_MBIST_STOP: mbist_set(1'b0);

            STEP_FAULT: begin
              if (!probe_present) fail("a fault needs tb/echo_faults.sv, which make bench compiles");
              // partition 255 clears every fault
              for (int part = 0; part < 4; part++) begin
                if (data[7:0] == 8'd255) begin
                  fault_macro[part] = -1;
                end else if (int'(data[7:0]) == part) begin
                  fault_macro[part] = int'(data[15:8]);
                  fault_kind[part] = int'(data[23:16]);
                  fault_address[part] = int'(data[47:32]);
                  fault_other[part] = int'(data[63:48]);
                  fault_bit[part] = int'(data[71:64]);
                end
              end
            end

            STEP_SHIFT: scan_shift(int'(data[31:0]), int'(data[63:32]), int'(data[95:64]));

            STEP_MBIST_RESTART: begin
              mbist_bits_next = data[19:0];
              mbist_restart();
            end

            // releases whose edges the probes must check, by the first epoch_start
            STEP_RELEASES: begin
              for (int kind = 0; kind < 3; kind++) release_needed[kind] = int'(data[16*kind+:16]);
              if (!probe_present) fail("the release checks need tb/echo_faults.sv, which make bench compiles");
            end

            STEP_PROBES: begin
              probes_needed = 1'b1;
              if (!probe_present || !port_probe_present) fail("this run needs tb/echo_faults.sv, which make bench compiles");
            end

            STEP_FAIL_BITS: begin
              if (!probe_present) fail("the fail bits need tb/echo_faults.sv, which make bench compiles");
              else check_fail_bits(data[19:0], "checked");
            end

            default: fail($sformatf("unknown test step %h at line %0d", command, pc));
          endcase

          // scan entry and exit end at a traj_clk edge of their own
          if (command[27:24] != STEP_SCAN) @(posedge traj_clk);
        end

        OP_BURST: begin
          burst_probe(pc, int'(command[15:8]), int'(command[7:0]), int'(command[23:16]));
          pc += int'(command[15:8]);
        end

        OP_FULL_RATE: full_rate_min = int'(data[31:0]);

        OP_LIMITS: begin
          refresh_limit = int'(data[31:0]);
          span_limit = int'(data[63:32]);
          latency_limit = int'(data[95:64]);
          mute_due = int'(data[127:96]);
          print_figures = command[0];
          print_latency_figure = command[1];
        end

        OP_TABLE: begin
          if (command[0]) table_size = 0;
          if (table_size >= TABLE_DEPTH) begin
            fail("phase table full");
          end else begin
            table_low[table_size] = int'(data[15:0]);
            table_high[table_size] = int'(data[31:16]);
            for (int i = 0; i < 4; i++) table_due[table_size][i] = int'(data[32+8*i+:8]);
            table_gap[table_size] = int'(data[71:64]);
            table_bound = int'(data[79:72]);
            table_size++;
          end
        end

        OP_PHASE: begin
          timed_left = int'(command[11:4]);
          timed_figure = command[0];
          phase_strobe = data[48] ? int'(data[47:32]) - STROBE_BIAS : -100;
          table_mode = data[49];
          group_index = 0;
          if (data[50]) begin
            stretch_target = int'(data[15:0]);
          end else if (!data[49]) begin
            phase_low = int'(data[15:0]);
            phase_high = int'(data[31:16]);
          end
        end

        default: fail($sformatf("unknown command %h at line %0d", command, pc));
      endcase
    end
    drive(1'b0, rec_data);

    // every expected descriptor, then nothing more
    waited = 0;
    while (!lanes_done() && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (300) @(posedge core_clk);
    for (int l = 0; l < 4; l++) begin
      int index;
      int total;
      case (l)
        0: begin index = lane[0].index; total = lane[0].total; end
        1: begin index = lane[1].index; total = lane[1].total; end
        2: begin index = lane[2].index; total = lane[2].total; end
        default: begin index = lane[3].index; total = lane[3].total; end
      endcase
      if (index < total) fail($sformatf("lane %0d: %0d of %0d descriptors seen", l, index, total));
    end

    // refresh span per lane and epoch
    lane[0].close_group();
    lane[1].close_group();
    lane[2].close_group();
    lane[3].close_group();
    if (refresh_limit != 0) begin
      int worst;
      worst = lane[0].max_span;
      if (lane[1].max_span > worst) worst = lane[1].max_span;
      if (lane[2].max_span > worst) worst = lane[2].max_span;
      if (lane[3].max_span > worst) worst = lane[3].max_span;
      if (print_figures) $display("FIGURE refresh_cycles %0d", worst);
      else $display("refresh %0d cycles", worst);
      if (worst > refresh_limit) fail($sformatf("an epoch took %0d cycles on one lane, limit %0d", worst, refresh_limit));
    end
    if (span_limit != 0) begin
      int worst;
      int worst_epoch;
      worst = 0;
      worst_epoch = -1;
      for (int i = 0; i < EPOCHS; i++) begin
        if (epoch_first[i] >= 0 && epoch_last[i] - epoch_first[i] + 1 > worst) begin
          worst = epoch_last[i] - epoch_first[i] + 1;
          worst_epoch = i;
        end
      end
      if (print_figures) $display("FIGURE span_cycles %0d", worst);
      else $display("span %0d cycles", worst);
      $display("widest epoch %0d", worst_epoch);
      if (worst > span_limit) fail($sformatf("epoch %0d took %0d cycles over the four lanes, limit %0d",
                                             worst_epoch, worst, span_limit));
    end
    for (int l = 0; l < 4; l++) begin
      int left;
      case (l)
        0: left = lane[0].timed_edge.size();
        1: left = lane[1].timed_edge.size();
        2: left = lane[2].timed_edge.size();
        default: left = lane[3].timed_edge.size();
      endcase
      if (left != 0) fail($sformatf("lane %0d: %0d timed records never measured", l, left));
    end
    if (timed_left != 0) fail($sformatf("%0d timed records never sent", timed_left));
    if (latency_count > 0) begin
      if (print_latency_figure) $display("FIGURE latency_cycles %0d", latency_worst);
      $display("latency %0d cycles, worst of %0d records", latency_worst, latency_count);
      if (latency_limit != 0 && latency_worst > latency_limit) begin
        fail($sformatf("a record took %0d cycles, limit %0d", latency_worst, latency_limit));
      end
    end
    if (full_rate_min != 0) begin
      $display("all four lanes valid for %0d cycles in a row", full_rate_best);
      if (full_rate_best < full_rate_min) begin
        fail($sformatf("all four lanes valid for at most %0d cycles in a row, %0d required", full_rate_best,
                       full_rate_min));
      end
    end
    $display("mute: %0d replicas muted by the bench's own count, %0d of them with a gain other than 0, %0d at a nonzero attenuation, %0d not judged",
             mute_checked, mute_failed, mute_loud, mute_unjudged);
    if (mute_due != 0 && mute_checked != mute_due) begin
      fail($sformatf("the bench counted %0d muted replicas, the program has %0d", mute_checked, mute_due));
    end
    if (groups > 0) report_phases();
    if (sustained_start >= 0.0) begin
      $display("FIGURE sustained_start_ns %0.3f", sustained_start);
      if (sustained_end > sustained_start) $display("FIGURE sustained_end_ns %0.3f", sustained_end);
      else fail("the sustained epochs have no end mark");
      $display("set-up %0.2f us of a %0.2f us run, %0.1f%%", sustained_start / 1000.0, $realtime / 1000.0,
               100.0 * sustained_start / $realtime);
    end
    lane[0].report_parity();
    lane[1].report_parity();
    lane[2].report_parity();
    lane[3].report_parity();
    if (strikes > 0) begin
      $display("core resets: %0d struck, %0d packets taken at the two edges before, port open from traj_clk edge 6 after %0d releases and from 7 after %0d, first packet taken there %0d and %0d times",
               strikes, taken_before_strike, opened_at[6], opened_at[7], first_taken_at[6], first_taken_at[7]);
    end
    if (port_probe_present) begin
      $display("port probe: %0d packets taken, %0d of them while the core or the FIFO read side was in reset",
               port_probe_transfers, port_probe_failures);
    end
    if (probes_needed && port_probe_transfers == 0) fail("the port probe saw no packet");
    if (traj_taken_at[1] + traj_taken_at[2] + traj_taken_at[3] + traj_taken_at[4] > 0) begin
      $display("trajectory resets: packet offered from the release taken at edge 1 %0d, 2 %0d, 3 %0d and 4 %0d times",
               traj_taken_at[1], traj_taken_at[2], traj_taken_at[3], traj_taken_at[4]);
    end
    if (probe_present) begin
      $display("release edges: %0d releases clear of the windows, %0d not, in_ready checked at %0d, first epoch_start at edge 117 after %0d, at edge 4 after a strobe from edge 3 %0d and from edge 2 %0d, after another strobe %0d",
               releases_counted, releases_unclear, release_ready_checked, release_checked[0], release_checked[1],
               release_checked[2], release_checked[3]);
    end
    for (int kind = 0; kind < 3; kind++) begin
      if (release_checked[kind] < release_needed[kind]) begin
        fail($sformatf("%0d releases of kind %0d checked at their edges, %0d required", release_checked[kind], kind,
                       release_needed[kind]));
      end
    end
    $display("run %s: %0d packets accepted, %0d resets, descriptors %0d %0d %0d %0d, %0d dropped by resets, %0d errors",
             run_name, accepted, resets, lane[0].seen, lane[1].seen, lane[2].seen, lane[3].seen,
             lane[0].dropped + lane[1].dropped + lane[2].dropped + lane[3].dropped, errors);
    finish_run();
  end

endmodule
