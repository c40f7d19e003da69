// Memory built-in self-test of the partition's five SRAMs. A rising edge of the
// synchronized mbist_start holds the partition's traffic and, once the pipeline has
// drained, runs March C- through the macros' BIST ports: the first pass over u_even0,
// u_odd0 and u_table, the second over u_even1 and u_odd1, each with a solid and then a
// checkerboard background. An access leaves the sequencer two edges before the macro
// samples it, and its read is compared two edges after that with the value that travels
// beside it, which sets the macro's fail bit. Only the start, hold, mbist_done and
// mbist_fail registers run on the ungated clock, every other one behind the test's gate.
module echo_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic        hold,
  output logic        bist_clk,
  output logic        pass,
  output logic [1:0]  strip_enable,
  output logic [1:0]  strip_access,
  output logic        table_access,
  output logic        write,
  output logic        read,
  output logic [8:0]  address,
  output logic        even_bit,
  output logic        odd_bit,
  input  logic [63:0] even_word,
  input  logic [63:0] odd_word,
  input  logic [47:0] s6_profile
);

  // Elements 0 to 5 are those of March C-. The wait holds the count from 497 to 511, so the
  // first access leaves the sequencer 15 edges after the start edge and its A_BIST_EN
  // rises at the 16th. The close is the cycle after a pass, whose A_BIST_EN still stands.
  localparam logic [2:0] ELEMENT_CLOSE = 3'd6;
  localparam logic [2:0] ELEMENT_WAIT = 3'd7;
  localparam logic [8:0] WAIT_COUNT = 9'd497;

  // start edge
  logic start_last;
  logic start_edge;
  logic start;
  logic running;
  logic finished;

  // sequencer
  logic       active;
  logic       background;
  logic [2:0] element;
  logic       second;
  logic [8:0] count;
  logic       start_held;  // the level has stayed high since the start

  // expected values, one register per edge from the sequencer to the compare
  logic [3:1] compare_first;
  logic [3:1] compare_second;
  logic [3:1] compare_table;
  logic [3:1] expect_even;
  logic [3:1] expect_odd;

  // fail bits: 0 u_even0, 1 u_odd0, 2 u_even1, 3 u_odd1, 4 u_table
  logic [4:0] fail;

  // A level that is already high when a core reset ends starts nothing, and a rising
  // edge while a test runs is ignored. A read is still in the expected values for two
  // edges after the sequencer has stopped, and every read of u_table is one of the first
  // pass. mbist_done rises only if the level stayed high through the test.
  assign start_edge = mbist_start && !start_last;
  assign running = active || |compare_first || |compare_second;
  assign start = start_edge && !running;
  assign finished = mbist_start && start_last && start_held && !running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_last <= 1'b1;
      hold <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      start_last <= mbist_start;
      hold <= hold || start_edge;
      mbist_done <= finished;
      mbist_fail <= finished && |fail;
    end
  end

  echo_clock_gate u_gate (
    .clk         (clk),
    .enable      (start_edge || running),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // sequencer decode
  logic single;
  logic last;
  logic step;
  logic access;
  logic write_operation;
  logic value;

  assign single = element == 3'd0 || element == 3'd5;
  assign last = count == 9'd511;
  assign step = element == ELEMENT_WAIT || (element != ELEMENT_CLOSE && (single || second));
  assign access = active && element < ELEMENT_CLOSE;
  assign write_operation = element == 3'd0 || second;

  always_comb begin
    case (element)
      3'd1, 3'd3: value = second;   // r0, w1
      3'd2, 3'd4: value = !second;  // r1, w0
      default:    value = 1'b0;     // w0, and r0
    endcase
  end

  // accesses, registered once more at each macro's pins
  // The descending elements 3 to 5 run through the inverted count.
  assign strip_enable = {active && pass, active && !pass && element != ELEMENT_WAIT};
  assign strip_access = {access && pass, access && !pass};
  assign table_access = access && !pass && !address[8];
  assign write = access && write_operation;
  assign read = access && !write_operation;
  assign address = count ^ {9{element >= 3'd3}};
  assign even_bit = value ^ (background && address[0]);
  assign odd_bit = value ^ (background && !address[0]);

  // sequencer state
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      start_held <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (element == ELEMENT_CLOSE && pass) begin
        active <= 1'b0;
      end
      start_held <= start || (start_held && mbist_start);
    end
  end

  always_ff @(posedge bist_clk) begin
    if (start) begin
      pass <= 1'b0;
      background <= 1'b0;
      element <= ELEMENT_WAIT;
      second <= 1'b0;
      count <= WAIT_COUNT;
    end else begin
      if (step) begin
        count <= count + 9'd1;
      end
      case (element)
        ELEMENT_WAIT: begin
          if (last) begin
            element <= 3'd0;
          end
        end
        ELEMENT_CLOSE: begin
          if (!pass) begin
            pass <= 1'b1;
            element <= 3'd0;
          end
        end
        default: begin
          second <= !single && !second;
          if (last && (single || second)) begin
            if (element != 3'd5) begin
              element <= element + 3'd1;
            end else if (!background) begin
              background <= 1'b1;
              element <= 3'd0;
            end else begin
              background <= 1'b0;
              element <= ELEMENT_CLOSE;
            end
          end
        end
      endcase
    end
  end

  // expected values
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_first <= '0;
      compare_second <= '0;
      compare_table <= '0;
    end else begin
      compare_first <= {compare_first[2:1], read && !pass};
      compare_second <= {compare_second[2:1], read && pass};
      compare_table <= {compare_table[2:1], read && table_access};
    end
  end

  always_ff @(posedge bist_clk) begin
    expect_even <= {expect_even[2:1], even_bit};
    expect_odd <= {expect_odd[2:1], odd_bit};
  end

  // compare, with the strip mux's words and the profile read register
  // A read should return one value on all its even bits and one on all its odd bits, so
  // each half of a word is compared through the AND or the OR of its bits.
  function automatic logic differs(input logic [63:0] word, input int pairs, input logic even, input logic odd);
    logic even_all;
    logic even_any;
    logic odd_all;
    logic odd_any;
    even_all = 1'b1;
    even_any = 1'b0;
    odd_all = 1'b1;
    odd_any = 1'b0;
    for (int i = 0; i < pairs; i++) begin
      even_all = even_all && word[2 * i];
      even_any = even_any || word[2 * i];
      odd_all = odd_all && word[2 * i + 1];
      odd_any = odd_any || word[2 * i + 1];
    end
    return (even ? !even_all : even_any) || (odd ? !odd_all : odd_any);
  endfunction

  logic even_differs;
  logic odd_differs;
  logic table_differs;

  assign even_differs = differs(even_word, 32, expect_even[3], expect_odd[3]);
  assign odd_differs = differs(odd_word, 32, expect_even[3], expect_odd[3]);
  assign table_differs = differs({16'd0, s6_profile}, 24, expect_even[3], expect_odd[3]);

  // The fail bits have no reset, so a failing test can be unloaded through scan after a
  // core reset.
  always_ff @(posedge bist_clk) begin
    if (start) begin
      fail <= '0;
    end else begin
      fail <= fail | {compare_table[3] && table_differs,
                      compare_second[3] && odd_differs,
                      compare_second[3] && even_differs,
                      compare_first[3] && odd_differs,
                      compare_first[3] && even_differs};
    end
  end

endmodule
