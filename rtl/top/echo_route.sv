// Router, cycle 2. The packet waits in the classifier until every partition it goes to has
// in_ready high, and then spends exactly one cycle in the broadcast register, which drives
// all four partitions. A record or a profile or control write goes to partition channel mod 4,
// and a pattern write goes to all four in one transfer.

module echo_route (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         packet_valid,
  input  logic [127:0] packet_data,
  output logic         packet_send,
  input  logic [3:0]   part_ready,
  output logic [3:0]   part_valid,
  output logic [127:0] part_data,
  output logic [1:0]   part_kind
);

  localparam logic [1:0] KIND_PATTERN = 2'd1;

  logic [3:0] target;

  // partition select
  always_comb begin
    if (packet_data[127:126] == KIND_PATTERN) begin
      target = 4'b1111;
    end else begin
      target = 4'b0001 << packet_data[121:120];
    end
  end

  // The decision uses in_ready of this cycle and the packet reaches the partition in the
  // next one, which is the one packet that a falling in_ready still has room for.
  assign packet_send = packet_valid & ((target & ~part_ready) == 4'b0000);

  // broadcast register
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= '0;
      part_data <= '0;
    end else begin
      part_valid <= packet_send ? target : 4'b0000;
      part_data <= packet_data;
    end
  end

  assign part_kind = part_data[127:126];

endmodule
