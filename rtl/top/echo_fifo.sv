// Input FIFO from the trajectory clock to the core clock, 16 words of 128 bits.
// Records go from the west port straight into flop storage on traj_clk. The Gray-coded
// pointers cross through two-flop synchronizers, and the core side reads a word only once
// the synchronized write pointer shows it. The output register holds the oldest word and is
// cycle 0 of the latency count.

module echo_fifo (
  input  logic         traj_clk,
  input  logic         write_rst_n,
  input  logic         write_open,
  input  logic         rec_valid,
  input  logic [127:0] rec_data,
  output logic         rec_ready,
  input  logic         core_clk,
  input  logic         rst_n,
  output logic         head_valid,
  output logic [127:0] head_data,
  input  logic         head_take,
  output logic         head_load,
  input  logic         scan_en
);

  logic [127:0] storage [16];

  logic       write;
  logic [3:0] write_address;
  logic [4:0] write_bin_next;
  logic [4:0] write_gray;
  logic [4:0] write_gray_next;
  logic [4:0] write_gray_sync;
  logic       full_next;

  logic       read;
  logic       advance;
  logic       empty;
  logic [3:0] read_address;
  logic [4:0] read_bin_next;
  logic [4:0] read_gray;
  logic [4:0] read_gray_next;
  logic [4:0] read_gray_sync;

  // The top bit of a binary pointer equals that of its Gray code, so only the Gray
  // pointer holds it.

  // write side
  assign write = rec_valid & rec_ready;
  assign write_bin_next = {write_gray[4], write_address} + {4'd0, write};
  assign write_gray_next = write_bin_next ^ (write_bin_next >> 1);
  assign full_next = write_gray_next == {~read_gray_sync[4:3], read_gray_sync[2:0]};

  // Each entry has its own gate, which opens only for a write to it.
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic         entry_clk;
    logic [127:0] word;

    echo_clock_gate u_gate (
      .clk         (traj_clk),
      .enable      (write && write_address == 4'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= rec_data;
    end

    assign storage[entry] = word;
  end

  // rec_ready is a register, and write_rst_n and write_open both come from traj_clk
  // flops, so the port only ever changes just after a traj_clk edge.
  always_ff @(posedge traj_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_address <= '0;
      write_gray <= '0;
      rec_ready <= 1'b0;
    end else begin
      write_address <= write_bin_next[3:0];
      write_gray <= write_gray_next;
      rec_ready <= write_open & ~full_next;
    end
  end

  echo_sync2 #(
    .WIDTH (5)
  ) u_read_pointer_sync (
    .clk (traj_clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  // read side
  echo_sync2 #(
    .WIDTH (5)
  ) u_write_pointer_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  assign empty = read_gray == write_gray_sync;
  assign advance = ~head_valid | head_take;
  assign read = advance & ~empty;
  assign read_bin_next = {read_gray[4], read_address} + {4'd0, read};
  assign read_gray_next = read_bin_next ^ (read_bin_next >> 1);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
      read_gray <= '0;
      head_valid <= 1'b0;
    end else begin
      read_address <= read_bin_next[3:0];
      read_gray <= read_gray_next;
      if (advance) begin
        head_valid <= ~empty;
      end
    end
  end

  // output register, loaded only by a read
  logic head_clk;

  echo_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data <= '0;
    end else begin
      head_data <= storage[read_address];
    end
  end

  assign head_load = read;

endmodule
