// Span of each epoch's descriptors across the four lanes, bound into the locked testbench.
// It groups every lane's descriptors by the epoch marks of the run's lane files, as the bench
// does, and counts the cycles from an epoch's first descriptor on any lane to its last on any
// lane. It prints figures only when every epoch of the case held exactly 384 descriptors.
`timescale 1ns / 1ps

module span_monitor #(
  parameter int LANES = 4,
  parameter int EPOCH_DESCRIPTORS = 384,
  parameter int LANE_DEPTH = 4096,
  parameter int MAX_EPOCHS = 64,
  parameter int STALL_CYCLES = 1000
) (
  input logic                 core_clk,
  input logic [LANES-1:0]     desc_valid,
  input logic [128*LANES-1:0] desc_data,
  input bit                   monitors_on,
  input bit                   program_ended,
  input int                   core_cycle
);

  localparam int FLAG_EPOCH = 128;
  localparam int FLAG_IN_FLIGHT = 129;
  localparam int FLAG_RESET = 130;
  localparam int FLAG_END = 131;

  string run_name;
  real core_period = 8.6957;

  logic [131:0] lane_file [LANE_DEPTH];
  logic [131:0] expected [LANES][LANE_DEPTH];
  int total [LANES];
  int epochs [LANES];

  int index [LANES];
  int epoch [LANES];
  int count [LANES][MAX_EPOCHS];
  int first_cycle [LANES][MAX_EPOCHS];
  int last_cycle [LANES][MAX_EPOCHS];

  int errors = 0;
  int seen = 0;
  int idle = 0;
  bit concluded = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("span error at %0.3f ns: %s", $realtime, message);
  endfunction

  // Lane files of the run

  initial begin
    if (!$value$plusargs("test=%s", run_name)) run_name = "";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.6957;
    #0.1;
    for (int l = 0; l < LANES; l++) begin
      total[l] = -1;
      epochs[l] = 0;
      index[l] = 0;
      epoch[l] = -1;
      for (int e = 0; e < MAX_EPOCHS; e++) count[l][e] = 0;
      for (int i = 0; i < LANE_DEPTH; i++) lane_file[i] = 'x;
      $readmemh($sformatf("tests/cases/%s/lane%0d.hex", run_name, l), lane_file);
      expected[l] = lane_file;

      for (int i = 0; i < LANE_DEPTH; i++) begin
        if (expected[l][i][FLAG_END] === 1'b1) begin
          total[l] = i;
          break;
        end
        if (expected[l][i][FLAG_RESET] === 1'b1 || expected[l][i][FLAG_IN_FLIGHT] === 1'b1) begin
          fail($sformatf("lane %0d line %0d: the case has a core reset, which the span does not follow", l, i));
        end
        if (expected[l][i][FLAG_EPOCH] === 1'b1) begin
          if (epochs[l] == MAX_EPOCHS) fail($sformatf("lane %0d: more than %0d epochs", l, MAX_EPOCHS));
          else epochs[l]++;
        end else if (epochs[l] == 0) begin
          fail($sformatf("lane %0d line %0d: descriptor before the first epoch mark", l, i));
        end
      end

      if (total[l] < 0) fail($sformatf("lane %0d: lane file missing or without end mark", l));
      if (epochs[l] != epochs[0]) fail($sformatf("lane %0d has %0d epochs, lane 0 has %0d", l, epochs[l], epochs[0]));
    end
    if (epochs[0] == 0) fail("the lane files mark no epoch");
  end

  // Descriptors, taken at the falling edge as the bench takes them

  function automatic void take(input int l, input logic [127:0] data);
    if (concluded) begin
      fail($sformatf("lane %0d: descriptor after the last one expected: %h", l, data));
      $display("SPAN FAIL (%0d errors)", errors);
    end else if (total[l] < 0 || index[l] >= total[l]) begin
      fail($sformatf("lane %0d: descriptor beyond the %0d expected: %h", l, total[l], data));
    end else begin
      if (expected[l][index[l]][FLAG_EPOCH]) epoch[l]++;
      if (data !== expected[l][index[l]][127:0]) begin
        fail($sformatf("lane %0d descriptor %0d: got %h expected %h", l, index[l], data,
                       expected[l][index[l]][127:0]));
      end
      if (epoch[l] >= 0 && epoch[l] < MAX_EPOCHS) begin
        if (count[l][epoch[l]] == 0) first_cycle[l][epoch[l]] = core_cycle;
        last_cycle[l][epoch[l]] = core_cycle;
        count[l][epoch[l]]++;
      end
      index[l]++;
    end
    seen++;
  endfunction

  function automatic bit lanes_done();
    for (int l = 0; l < LANES; l++) begin
      if (total[l] < 0 || index[l] < total[l]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Verdict

  function automatic string lane_list(input int values [LANES]);
    string text = "";
    for (int l = 0; l < LANES; l++) text = {text, (l == 0) ? "" : " ", $sformatf("%0d", values[l])};
    return text;
  endfunction

  function automatic void conclude(input string reason);
    int sum;
    int first;
    int last;
    int span [MAX_EPOCHS];
    int first_at [MAX_EPOCHS];
    int first_lane [MAX_EPOCHS];
    int last_lane [MAX_EPOCHS];
    int lanes [LANES];
    int worst_lanes [LANES];
    int worst;
    int worst_epoch;

    concluded = 1'b1;
    if (seen == 0) fail($sformatf("no descriptor seen (%s)", reason));
    for (int l = 0; l < LANES; l++) begin
      if (total[l] >= 0 && index[l] < total[l]) begin
        fail($sformatf("lane %0d: %0d of %0d descriptors seen (%s)", l, index[l], total[l], reason));
      end
    end

    // one epoch across the lanes
    for (int e = 0; e < epochs[0] && e < MAX_EPOCHS; e++) begin
      sum = 0;
      first = -1;
      last = -1;
      for (int l = 0; l < LANES; l++) begin
        lanes[l] = count[l][e];
        sum += count[l][e];
        if (count[l][e] > 0 && (first < 0 || first_cycle[l][e] < first)) begin
          first = first_cycle[l][e];
          first_lane[e] = l;
        end
        if (count[l][e] > 0 && last_cycle[l][e] >= last) begin
          last = last_cycle[l][e];
          last_lane[e] = l;
        end
      end
      if (sum != EPOCH_DESCRIPTORS) begin
        fail($sformatf("epoch %0d: %0d descriptors, not %0d (lanes %s)", e, sum, EPOCH_DESCRIPTORS,
                       lane_list(lanes)));
      end
      span[e] = last - first + 1;
      first_at[e] = first;
    end

    if (errors > 0) begin
      $display("SPAN FAIL (%0d errors)", errors);
      return;
    end

    // figures
    worst = 0;
    worst_epoch = 0;
    for (int l = 0; l < LANES; l++) worst_lanes[l] = 0;
    for (int e = 0; e < epochs[0]; e++) begin
      for (int l = 0; l < LANES; l++) begin
        lanes[l] = last_cycle[l][e] - first_cycle[l][e] + 1;
        if (lanes[l] > worst_lanes[l]) worst_lanes[l] = lanes[l];
      end
      $display("span epoch %0d: %0d descriptors in %0d cycles (%0.1f ns), lanes %s, from cycle %0d on lane %0d to lane %0d",
               e, EPOCH_DESCRIPTORS, span[e], span[e] * core_period, lane_list(lanes), first_at[e],
               first_lane[e], last_lane[e]);
      if (span[e] > worst) begin
        worst = span[e];
        worst_epoch = e;
      end
    end
    $display("span worst: %0d descriptors in %0d cycles (%0.1f ns) in epoch %0d, lanes %s",
             EPOCH_DESCRIPTORS, worst, worst * core_period, worst_epoch, lane_list(worst_lanes));
    $display("SPAN PASS (%0d epochs at %0.4f ns)", epochs[0], core_period);
  endfunction

  always @(negedge core_clk) begin
    if (monitors_on) begin
      idle++;
      for (int l = 0; l < LANES; l++) begin
        if (desc_valid[l] === 1'b1) begin
          take(l, desc_data[128*l +: 128]);
          idle = 0;
        end
      end
      if (!concluded && lanes_done()) conclude("every lane complete");

      // The bench waits 4,000 cycles for missing descriptors and then stops with a fatal error,
      // which skips final blocks, so a stalled run is concluded well before that.
      if (!concluded && program_ended && idle >= STALL_CYCLES) conclude("the run stalled");
    end
  end

  final begin
    if (!concluded) conclude("the run ended");
  end

endmodule

bind echo_tb span_monitor span (
  .core_clk      (core_clk),
  .desc_valid    (desc_valid),
  .desc_data     (desc_data),
  .monitors_on   (monitors_on),
  .program_ended (program_run.ended),
  .core_cycle    (core_cycle)
);
