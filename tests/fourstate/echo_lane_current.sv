// Four-state runs only: a lane whose current flag is set equals the FIFO output register

module echo_lane_current (
  input logic         core_clk,
  input logic         rst_n,
  input logic [3:0]   current,
  input logic [511:0] part_data,
  input logic [127:0] head_data
);

  always @(posedge core_clk) begin
    if (rst_n === 1'b1) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (current[lane] !== 1'b0 && part_data[128*lane +: 128] !== head_data) begin
          $error("lane %0d: current flag %b, lane register %h, FIFO output register %h at %0t",
                 lane, current[lane], part_data[128*lane +: 128], head_data, $realtime);
        end
      end
    end
  end

endmodule

bind echo_route echo_lane_current u_lane_current (
  .core_clk  (core_clk),
  .rst_n     (rst_n),
  .current   ({g_lane[3].current, g_lane[2].current, g_lane[1].current, g_lane[0].current}),
  .part_data (part_data),
  .head_data (head_data)
);
