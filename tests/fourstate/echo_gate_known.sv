// Four-state runs only: every clock gate's enable is known at each clock edge once the bench's power-on reset has acted

module echo_gate_known (
  input logic clk,
  input logic enable
);

  always @(posedge clk) begin
    if (echo_tb.monitors_on && $isunknown(enable)) begin
      $error("clock gate %m: enable unknown at %0t", $realtime);
    end
  end

endmodule

bind echo_clock_gate echo_gate_known u_known (
  .clk    (clk),
  .enable (enable)
);
