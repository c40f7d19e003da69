// Epoch timebase. The registered strobe starts an epoch on its rising edge, and the count
// starts one itself when no strobe has come by its end. The epoch length comes from
// timebase writes: a write is held as pending and becomes the length in force at the next
// epoch start, so the running epoch always ends at the length it started with.

module echo_epoch (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       epoch_strobe,
  input  logic       length_write,
  input  logic [7:0] length,
  output logic       epoch_start
);

  // epoch length 115 after reset, held as its last count
  localparam logic [7:0] RESET_LAST_COUNT = 8'd114;

  logic       strobe_sample;
  logic       strobe_last;
  logic [7:0] count;
  logic [7:0] last_count;
  logic [7:0] pending_last_count;
  logic       restart;

  // An early strobe restarts the count, and a missing one is replaced when the count ends.
  assign restart = (strobe_sample & ~strobe_last) | (count == last_count);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_sample <= 1'b0;
      strobe_last <= 1'b0;
      count <= '0;
      epoch_start <= 1'b0;
    end else begin
      strobe_sample <= epoch_strobe;
      strobe_last <= strobe_sample;
      count <= restart ? 8'd0 : count + 8'd1;
      epoch_start <= restart;
    end
  end

  // Length 0 stands for 256, which the 8-bit last count gives without a special case.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_last_count <= RESET_LAST_COUNT;
      last_count <= RESET_LAST_COUNT;
    end else begin
      if (length_write) begin
        pending_last_count <= length - 8'd1;
      end
      if (restart) begin
        last_count <= pending_last_count;
      end
    end
  end

endmodule
