// Self-checking testbench of echo_top; each run replays tests/cases/<run>/
`timescale 1ns / 1ps

module echo_tb;

  localparam real TRAJ_PERIOD = 16.0;
  localparam real TRAJ_START = 3.0;
  localparam int STIM_DEPTH = 4096;
  localparam int LANE_DEPTH = 4096;
  localparam real WATCHDOG_NS = 150000.0;

  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_PKT = 4'd1;
  localparam logic [3:0] OP_SYNC = 4'd2;
  localparam logic [3:0] OP_STROBE_PERIODIC = 4'd3;
  localparam logic [3:0] OP_STROBE_ONE = 4'd4;
  localparam logic [3:0] OP_WAIT = 4'd5;
  localparam logic [3:0] OP_TRAJ_RESET = 4'd6;
  localparam logic [3:0] OP_CORE_RESET = 4'd7;
  localparam logic [3:0] OP_LATENCY = 4'd8;
  localparam logic [3:0] OP_SPAN = 4'd9;
  localparam logic [3:0] OP_STRADDLE = 4'd10;
  localparam logic [3:0] OP_TEST_MODE = 4'd11;
  localparam logic [3:0] OP_HEADER = 4'd15;
  localparam logic [31:0] PROGRAM_MAGIC = 32'h4543484f;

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
    .scan_out     (scan_out)
  );

  // Run selection

  string run_name;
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

  initial begin
    #(WATCHDOG_NS);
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

  initial begin
    #(TRAJ_START);
    forever begin
      traj_clk = 1'b1;
      #(TRAJ_PERIOD / 2.0);
      traj_clk = 1'b0;
      #(TRAJ_PERIOD / 2.0);
    end
  end

  function automatic real since_traj_edge(input realtime now);
    real offset;
    offset = now - TRAJ_START;
    return offset - TRAJ_PERIOD * $floor(offset / TRAJ_PERIOD);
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

  // East port monitors

  always @(negedge core_clk) begin
    if (monitors_on) begin
      if ($isunknown(desc_valid)) fail($sformatf("desc_valid unknown: %b", desc_valid));
      if (!core_rst_n && desc_valid !== 4'b0000) fail("desc_valid high during core reset");
    end
  end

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

  task automatic raise(input int width, input bit drive);
    marks++;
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
          raise(strobe_width, 1'b1);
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
      epoch_strobe = high_left > 0;
      if (high_left > 0) high_left--;
    end
  end

  // Expected descriptors, one checker per lane

  int span_limit = 0;
  bit span_figure = 1'b0;

  for (genvar l = 0; l < 4; l++) begin : lane
    logic [131:0] expected [LANE_DEPTH];
    int index = 0;
    int total = -1;
    int seen = 0;
    int dropped = 0;
    int first_cycle = 0;
    int last_cycle = 0;
    int max_span = 0;

    initial begin
      #0.1;
      $readmemh($sformatf("tests/cases/%s/lane%0d.hex", run_name, l), expected);
      for (int i = 0; i < LANE_DEPTH; i++) begin
        if (expected[i][131] === 1'b1) begin
          total = i;
          break;
        end
      end
      if (total < 0) fail($sformatf("lane %0d: expected file missing or without end mark", l));
    end

    // outside desc_valid the lane holds its last descriptor, and the idle word during a core reset
    logic [127:0] held = '0;
    bit held_known = 1'b0;

    always @(negedge core_rst_n) begin
      held = '0;
      held[119:114] = 6'(l);
      held_known = 1'b1;
    end

    always @(posedge core_rst_n) held_known = 1'b0;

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
          index++;
          seen++;
        end
      end
    end

    // a core reset drops the descriptors still in flight and passes the boundary
    always @(negedge core_rst_n) begin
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

  task automatic send(input logic [127:0] packet, input int idle);
    int waited;
    if (idle > 0) begin
      drive(1'b0, rec_data);
      repeat (idle) @(posedge traj_clk);
    end
    drive(1'b1, packet);
    waited = 0;
    forever begin
      @(posedge traj_clk);
      if (ready_seen === 1'b1) break;
      waited++;
      if (waited == 4000) fail("packet not accepted for 4000 traj_clk cycles");
    end
    accepted++;
  endtask

  // Reset pulses; rec_ready must fall within three traj_clk cycles and stay low

  task automatic reset_pulse(input bit core, input bit quiet, input int assert_ps, input int hold,
                             input int release_ps);
    @(posedge traj_clk);
    #(assert_ps / 1000.0);
    if (core) begin
      core_rst_n = 1'b0;
      #0.1;
      if (desc_valid !== 4'b0000) fail("desc_valid not cleared by the core reset");
      if (test_mode && rec_ready !== 1'b0) fail("rec_ready not cleared at once by the core reset in test mode");
    end else begin
      traj_rst_n = 1'b0;
    end
    for (int edge_count = 1; edge_count <= hold; edge_count++) begin
      @(posedge traj_clk);
      if (edge_count >= (test_mode ? 1 : 3) && edge_count < hold) begin
        @(negedge traj_clk);
        if (rec_ready !== 1'b0) begin
          fail($sformatf("rec_ready high %0d traj_clk cycles into a %s reset", edge_count,
                         core ? "core" : "trajectory"));
        end
      end
    end
    #(release_ps / 1000.0);
    if (test_mode) clear_of_core_edges();
    if (core) core_rst_n = 1'b1;
    else traj_rst_n = 1'b1;
    resets++;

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

  // Latency from the FIFO output register to the first descriptor

  task automatic latency_probe(input logic [127:0] packet);
    real phase;
    int cycles;
    drive(1'b0, rec_data);

    // accept at an edge that no core_clk edge comes within 1 ns of
    forever begin
      @(posedge traj_clk);
      phase = $realtime + TRAJ_PERIOD - core_edge_time;
      phase = phase - core_period * $floor(phase / core_period);
      if (phase > 1.0 && phase < core_period - 1.0) break;
    end
    drive(1'b1, packet);
    @(posedge traj_clk);
    if (ready_seen !== 1'b1) fail("latency record not accepted at once");
    accepted++;
    drive(1'b0, packet);

    repeat (2) @(posedge core_clk);
    cycles = 0;
    forever begin
      @(posedge core_clk);
      @(negedge core_clk);
      if (desc_valid !== 4'b0000) break;
      cycles++;
      if (cycles > 100) break;
    end
    $display("FIGURE latency_cycles %0d", cycles);
    if (cycles > 21) fail($sformatf("latency %0d cycles exceeds the bound of 21", cycles));
  endtask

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

  // Scan entry or exit: both resets are held low while test_mode changes

  task automatic switch_test_mode(input bit value);
    @(posedge traj_clk);
    #5.0;
    core_rst_n = 1'b0;
    traj_rst_n = 1'b0;
    #0.1;
    if (desc_valid !== 4'b0000) fail("desc_valid not cleared by the core reset");
    repeat (5) @(posedge traj_clk);
    #4.0;
    test_mode = value;
    repeat (5) @(posedge traj_clk);
    #8.0;
    clear_of_core_edges();
    core_rst_n = 1'b1;
    traj_rst_n = 1'b1;
    resets++;
    repeat (4) @(posedge traj_clk);
    @(negedge traj_clk);
    if (rec_ready !== 1'b1) fail("rec_ready still low four traj_clk cycles after a test mode change");
    @(posedge traj_clk);
  endtask

  // A record alone in the block with an epoch strobe placed against its edges. The record
  // reaches the FIFO output register at edge R, the strobe is first sampled at R + offset, and
  // the first descriptor must leave after edge R + 16.

  task automatic straddle_probe(input logic [127:0] packet, input int offset);
    real phase;
    int record_edge;
    int marks_before;
    int lane_number;
    drive(1'b0, rec_data);

    forever begin
      @(posedge traj_clk);
      phase = $realtime + TRAJ_PERIOD - core_edge_time;
      phase = phase - core_period * $floor(phase / core_period);
      if (phase > 1.0 && phase < core_period - 1.0) break;
    end
    drive(1'b1, packet);
    @(posedge traj_clk);
    if (ready_seen !== 1'b1) fail("straddling record not accepted at once");
    accepted++;
    record_edge = core_cycle + 3;
    marks_before = marks;
    straddle_at = record_edge + offset - 1;
    drive(1'b0, packet);

    lane_number = int'(packet[125:120]) % 4;
    while (core_cycle < record_edge + 15) @(posedge core_clk);
    @(negedge core_clk);
    if (desc_valid[lane_number] !== 1'b0) fail("straddling record: a descriptor before edge R+16");
    @(posedge core_clk);
    @(negedge core_clk);
    if (desc_valid[lane_number] !== 1'b1) fail("straddling record: no descriptor after edge R+16");
    if (marks != marks_before + 1) fail("straddling record: another epoch mark came meanwhile");
    straddle_at = -1;
  endtask

  // Program

  int sync_seen = 0;

  initial begin : program_run
    logic [31:0] command;
    logic [127:0] data;
    int pc;
    int target;
    int waited;
    bit ended;

    if (!$value$plusargs("test=%s", run_name)) run_name = "";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.6957;
    $readmemh($sformatf("tests/cases/%s/stim.hex", run_name), stim);
    if (run_name == "" || stim[0][159:156] !== OP_HEADER || stim[0][31:0] !== PROGRAM_MAGIC) begin
      fail($sformatf("no program for run '%s' (+test=NAME)", run_name));
      finish_run();
    end

    // power-on reset of both domains
    #1.0;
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
            drive(1'b0, rec_data);
            reset_pulse(command[31:28] == OP_CORE_RESET, 1'b1, int'(data[31:0]), int'(data[63:32]),
                        int'(data[95:64]));
            @(posedge traj_clk);
          end else begin
            // copies taken at the fork, since the program moves on before the pulse starts
            fork
              automatic bit core = command[31:28] == OP_CORE_RESET;
              automatic int assert_ps = int'(data[31:0]);
              automatic int hold = int'(data[63:32]);
              automatic int release_ps = int'(data[95:64]);
              reset_pulse(core, 1'b0, assert_ps, hold, release_ps);
            join_none
          end
        end

        OP_LATENCY: latency_probe(data);

        OP_STRADDLE: straddle_probe(data, int'(command[7:0]));

        OP_TEST_MODE: switch_test_mode(command[0]);

        OP_SPAN: begin
          span_limit = int'(data[31:0]);
          span_figure = command[0];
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
    if (span_limit != 0) begin
      int worst;
      worst = lane[0].max_span;
      if (lane[1].max_span > worst) worst = lane[1].max_span;
      if (lane[2].max_span > worst) worst = lane[2].max_span;
      if (lane[3].max_span > worst) worst = lane[3].max_span;
      if (span_figure) $display("FIGURE refresh_cycles %0d", worst);
      else $display("lane span %0d cycles", worst);
      if (worst > span_limit) fail($sformatf("an epoch took %0d cycles on one lane, limit %0d", worst, span_limit));
    end
    $display("run %s: %0d packets accepted, %0d resets, descriptors %0d %0d %0d %0d, %0d dropped by resets, %0d errors",
             run_name, accepted, resets, lane[0].seen, lane[1].seen, lane[2].seen, lane[3].seen,
             lane[0].dropped + lane[1].dropped + lane[2].dropped + lane[3].dropped, errors);
    finish_run();
  end

endmodule
