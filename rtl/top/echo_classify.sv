// Packet classifier, cycle 1

module echo_classify (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         head_valid,
  input  logic [127:0] head_data,
  output logic         head_take,
  output logic         packet_valid,
  output logic [127:0] packet_data,
  input  logic         packet_send,
  output logic         length_write
);

  localparam logic [1:0] KIND_PATTERN = 2'd1;
  localparam logic [1:0] KIND_CONTROL = 2'd3;
  localparam logic [5:0] CHANNELS = 6'd48;

  logic [1:0] kind;
  logic [5:0] channel;
  logic       malformed;
  logic       timebase;
  logic       load;

  // kind decode and range check
  assign kind = head_data[127:126];
  assign channel = head_data[125:120];
  assign malformed = (kind != KIND_PATTERN) & (channel >= CHANNELS);
  assign timebase = (kind == KIND_CONTROL) & head_data[16];

  // A malformed packet is taken from the FIFO like any other and then dropped here. A
  // timebase write is dropped too, whatever its channel, and the timebase takes its length
  // from packet_data in the next cycle.
  assign load = ~packet_valid | packet_send;
  assign head_take = head_valid & load;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
      packet_data <= '0;
      length_write <= 1'b0;
    end else begin
      if (load) begin
        packet_valid <= head_valid & ~malformed & ~timebase;
      end
      length_write <= head_take & timebase;
      if (head_take) begin
        packet_data <= head_data;
      end
    end
  end

endmodule
