// Input register and four-entry packet queue. The input register always
// holds the head packet, so the spawner reads it straight from flops. A
// packet from the port goes into the input register when the queue is empty
// and the register is free or being popped, and into the queue otherwise.
// in_ready is registered and stays high while the register and the queue
// hold three packets or fewer, so a router that sends in the cycle in which
// in_ready falls, or one cycle later, still finds room. A memory test holds
// in_ready low from the edge after its start.
module echo_inq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [125:0] in_data,
  output logic         in_ready,
  output logic         head_valid,
  output logic [1:0]   head_kind,
  output logic [125:0] head_data,
  input  logic         head_pop,
  input  logic         mbist_hold
);

  // queue pointers
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [2:0] count;
  logic       empty;
  logic       keep;
  logic       push;
  logic       pull;
  logic [2:0] count_next;
  logic [2:0] held_next;

  assign empty = count == 3'd0;
  assign keep = head_valid && !head_pop;
  assign push = in_valid && (keep || !empty);
  assign pull = !keep && !empty;
  assign count_next = count + 3'(push) - 3'(pull);
  assign held_next = count_next + 3'(keep || !empty || in_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      in_ready <= 1'b0;
    end else begin
      read_pointer <= read_pointer + 2'(pull);
      write_pointer <= write_pointer + 2'(push);
      count <= count_next;
      in_ready <= (held_next <= 3'd3) && !mbist_hold;
    end
  end

  // Every packet is written at the write pointer, also one that goes to the
  // input register. That entry is free then, and the gate enable does not
  // wait for the spawner's pop.
  logic [127:0] entry [4];

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] value;

    echo_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && write_pointer == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {in_kind, in_data};
    end

    assign entry[i] = value;
  end

  // input register
  logic [127:0] head_packet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= keep || !empty || in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!keep) begin
      head_packet <= empty ? {in_kind, in_data} : entry[read_pointer];
    end
  end

  assign {head_kind, head_data} = head_packet;

endmodule
