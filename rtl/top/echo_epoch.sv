// Epoch timebase, 115 core cycles per epoch

module echo_epoch (
  input  logic core_clk,
  input  logic rst_n,
  input  logic epoch_strobe,
  output logic epoch_start
);

  localparam logic [6:0] LAST_COUNT = 7'd114;

  logic       strobe_sample;
  logic       strobe_last;
  logic [6:0] count;
  logic       restart;

  // An early strobe restarts the count, and a missing one is replaced when the count ends.
  assign restart = (strobe_sample & ~strobe_last) | (count == LAST_COUNT);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_sample <= 1'b0;
      strobe_last <= 1'b0;
      count <= '0;
      epoch_start <= 1'b0;
    end else begin
      strobe_sample <= epoch_strobe;
      strobe_last <= strobe_sample;
      count <= restart ? 7'd0 : count + 7'd1;
      epoch_start <= restart;
    end
  end

endmodule
