// Echo generator top level

module echo_top (
  input  logic         core_clk,
  input  logic         traj_clk,
  // The FIFO write side samples the core reset as data on traj_clk.
  /* verilator lint_off SYNCASYNCNET */
  input  logic         core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         traj_rst_n,
  input  logic         rec_valid,
  input  logic [127:0] rec_data,
  output logic         rec_ready,
  input  logic         epoch_strobe,
  output logic [3:0]   desc_valid,
  output logic [511:0] desc_data,
  input  logic         scan_en,
  input  logic         test_mode,
  // Bits 3:0 feed the top's own chains, which are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail
);

  logic         core_rst_sync_n;
  logic         core_rst_write_sync_n;
  logic         write_rst_n;
  logic         traj_rst_sync_n;
  logic         core_released;
  logic         write_open;

  logic         head_valid;
  logic [127:0] head_data;
  logic         head_take;
  logic         head_load;
  logic         length_write;

  logic [3:0]   part_valid;
  logic [511:0] part_data;
  logic [3:0]   part_ready;
  logic         epoch_start;
  logic [3:0]   lane_valid;
  logic [511:0] lane_data;

  logic         mbist_start_sync;
  logic [3:0]   part_mbist_done;
  logic [3:0]   part_mbist_fail;

  // FIFO write side resets
  // Both resets reach the write side through plain synchronizers, so that rec_ready and
  // the write enable never change inside the pointer flops' setup window.
  echo_sync2 u_write_reset_sync (
    .clk (traj_clk),
    .d   (core_rst_n),
    .q   (core_rst_write_sync_n)
  );

  echo_sync2 u_traj_reset_sync (
    .clk (traj_clk),
    .d   (traj_rst_n),
    .q   (traj_rst_sync_n)
  );

  assign write_rst_n = test_mode ? core_rst_n : core_rst_write_sync_n;

  // core reset
  // The core takes its reset from the write side's, which clears rec_ready at the same
  // moment, so the port never takes a packet while the core is held. On release the port
  // opens only once the core's own release has come back through a synchronizer.
  echo_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (write_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  echo_sync2 u_core_release_sync (
    .clk (traj_clk),
    .d   (core_rst_sync_n),
    .q   (core_released)
  );

  assign write_open = test_mode ? traj_rst_n : traj_rst_sync_n & core_released;

  // west path
  echo_fifo u_fifo (
    .traj_clk    (traj_clk),
    .write_rst_n (write_rst_n),
    .write_open  (write_open),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_ready   (rec_ready),
    .core_clk    (core_clk),
    .rst_n       (core_rst_sync_n),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_take   (head_take),
    .head_load   (head_load),
    .scan_en     (scan_en)
  );

  // memory test start, one synchronizer for the router and all four partitions, so that
  // they all take a start at the same edge
  echo_sync2 u_mbist_start_sync (
    .clk (core_clk),
    .d   (mbist_start),
    .q   (mbist_start_sync)
  );

  echo_route u_route (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_take    (head_take),
    .head_load    (head_load),
    .scan_en      (scan_en),
    .length_write (length_write),
    .part_ready   (part_ready),
    .part_valid   (part_valid),
    .part_data    (part_data),
    .mbist_start  (mbist_start_sync)
  );

  echo_epoch u_epoch (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .epoch_strobe (epoch_strobe),
    .length_write (length_write),
    .length       (head_data[15:8]),
    .epoch_start  (epoch_start)
  );

  // partitions, north to south
  echo_part u_part0 (
    .core_clk    (core_clk),
    .rst_n       (core_rst_sync_n),
    .in_valid    (part_valid[0]),
    .in_kind     (part_data[127:126]),
    .in_data     (part_data[127:0]),
    .in_ready    (part_ready[0]),
    .epoch_start (epoch_start),
    .lane_valid  (lane_valid[0]),
    .lane_data   (lane_data[127:0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .mbist_start (mbist_start_sync),
    .mbist_done  (part_mbist_done[0]),
    .mbist_fail  (part_mbist_fail[0])
  );

  echo_part u_part1 (
    .core_clk    (core_clk),
    .rst_n       (core_rst_sync_n),
    .in_valid    (part_valid[1]),
    .in_kind     (part_data[255:254]),
    .in_data     (part_data[255:128]),
    .in_ready    (part_ready[1]),
    .epoch_start (epoch_start),
    .lane_valid  (lane_valid[1]),
    .lane_data   (lane_data[255:128]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .mbist_start (mbist_start_sync),
    .mbist_done  (part_mbist_done[1]),
    .mbist_fail  (part_mbist_fail[1])
  );

  echo_part u_part2 (
    .core_clk    (core_clk),
    .rst_n       (core_rst_sync_n),
    .in_valid    (part_valid[2]),
    .in_kind     (part_data[383:382]),
    .in_data     (part_data[383:256]),
    .in_ready    (part_ready[2]),
    .epoch_start (epoch_start),
    .lane_valid  (lane_valid[2]),
    .lane_data   (lane_data[383:256]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .mbist_start (mbist_start_sync),
    .mbist_done  (part_mbist_done[2]),
    .mbist_fail  (part_mbist_fail[2])
  );

  echo_part u_part3 (
    .core_clk    (core_clk),
    .rst_n       (core_rst_sync_n),
    .in_valid    (part_valid[3]),
    .in_kind     (part_data[511:510]),
    .in_data     (part_data[511:384]),
    .in_ready    (part_ready[3]),
    .epoch_start (epoch_start),
    .lane_valid  (lane_valid[3]),
    .lane_data   (lane_data[511:384]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16]),
    .mbist_start (mbist_start_sync),
    .mbist_done  (part_mbist_done[3]),
    .mbist_fail  (part_mbist_fail[3])
  );

  // east path
  echo_merge u_merge (
    .core_clk   (core_clk),
    .rst_n      (core_rst_sync_n),
    .lane_valid (lane_valid),
    .lane_data  (lane_data),
    .desc_valid (desc_valid),
    .desc_data  (desc_data)
  );

  // memory test result of all four partitions, straight from their registers
  assign mbist_done = &part_mbist_done;
  assign mbist_fail = |part_mbist_fail;

  // top chains, stitched after placement
  assign scan_out[3:0] = 4'b0000;

endmodule
