// Formal only: the router's lane gates against the copy whose lane gates open whenever a lane is free

module echo_lane_compare (
  input logic         core_clk,
  input logic         traj_clk,
  input logic         write_rst_n,
  input logic         write_open,
  input logic         rec_valid,
  input logic [127:0] rec_data,
  input logic         rst_n,
  input logic [3:0]   part_ready
);

  logic         rec_ready;
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_take;
  logic         head_load;
  logic         length_write;
  logic [3:0]   part_valid;
  logic [511:0] part_data;

  logic         paired_head_take;
  logic         paired_length_write;
  logic [3:0]   paired_part_valid;
  logic [511:0] paired_part_data;

  // The two tops differ only in the router, so every other register holds the same
  // value in both for as long as the routers' outputs agree. One FIFO therefore feeds
  // both routers, and the partitions' in_ready and the resets are left free.
  echo_fifo u_fifo (
    .traj_clk    (traj_clk),
    .write_rst_n (write_rst_n),
    .write_open  (write_open),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_ready   (rec_ready),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_take   (head_take),
    .head_load   (head_load),
    .scan_en     (1'b0)
  );

  echo_route u_revision (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_take    (head_take),
    .head_load    (head_load),
    .scan_en      (1'b0),
    .length_write (length_write),
    .part_ready   (part_ready),
    .part_valid   (part_valid),
    .part_data    (part_data)
  );

  echo_route_paired u_paired (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_take    (paired_head_take),
    .head_load    (head_load),
    .scan_en      (1'b0),
    .length_write (paired_length_write),
    .part_ready   (part_ready),
    .part_valid   (paired_part_valid),
    .part_data    (paired_part_data)
  );

  // power-on reset
  logic powered = 1'b0;

  always_ff @(posedge core_clk) begin
    powered <= 1'b1;
  end

  always_comb begin
    if (!powered) begin
      assume (!rst_n);
    end
  end

  // router outputs
  always_comb begin
    head_take_equal: assert (paired_head_take == head_take);
    length_write_equal: assert (paired_length_write == length_write);
    lane_valid_equal: assert (paired_part_valid == part_valid);
    lane_data_equal: assert (paired_part_data == part_data);
  end

  // Induction needs the hold control paired register for register, and the rule of
  // the current flags. Without either, it fails at every depth up to 20.
  always_comb begin
    held_equal: assert (u_paired.held == u_revision.held);
    pass_equal: assert (u_paired.pass == u_revision.pass);
    age_equal: assert (u_paired.age == u_revision.age);
    idle_equal: assert (u_paired.idle == u_revision.idle);
    release_wait_equal: assert (u_paired.release_wait == u_revision.release_wait);
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_comb begin
      if (u_revision.g_lane[lane].current) begin
        lane_current: assert (part_data[128*lane +: 128] == head_data);
      end
    end
  end

endmodule
