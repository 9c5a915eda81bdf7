// Miter of the depth FIFO, release 1.2 (fifo_r12) against the working tree (fifo_r13), with DATA_BITS
// data bits in each. Both copies see the same inputs and scan_en is 0. The clock toggles on every step
// of the global clock, and rst_n is low in the first clock cycle. The copies start from a common,
// otherwise free state, in which ONE_HOT_START makes the read pointer one-hot. Each copy exposes its
// count, pointers and store words as ports.
module fifo_miter #(
  parameter int DATA_BITS = 8,
  parameter bit ONE_HOT_START = 1'b0
) (
  input  logic                 rst_n,
  input  logic                 record_valid,
  input  logic                 record_first,
  input  logic [DATA_BITS-1:0] record_data,
  input  logic                 depth_ready
);
  localparam int STORE_DEPTH = 19;
  localparam int WORD_BITS = DATA_BITS + 1;

  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

  // the first two steps hold the first rising edge
  reg [1:0] step = 2'd0;
  always @($global_clock) if (step != 2'd3) step <= step + 2'd1;
  always @* if (step < 2'd2) assume (!rst_n);

  reg reset_done = 1'b0;
  always @(posedge clk) reset_done <= 1'b1;

  wire scan_en = 1'b0;

  wire                             r12_valid, r12_first, r12_pop;
  wire [DATA_BITS-1:0]             r12_data;
  wire [4:0]                       r12_stored;
  wire [STORE_DEPTH-1:0]           r12_write_pointer, r12_read_pointer;
  wire [WORD_BITS*STORE_DEPTH-1:0] r12_store;

  fifo_r12 u_r12 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .record_valid(record_valid),
    .record_first(record_first), .record_data(record_data), .depth_valid(r12_valid),
    .depth_first(r12_first), .depth_data(r12_data), .depth_ready(depth_ready),
    .record_pop(r12_pop), .stored(r12_stored), .write_pointer(r12_write_pointer),
    .read_pointer(r12_read_pointer), .store(r12_store));

  wire                             r13_valid, r13_first, r13_pop;
  wire [DATA_BITS-1:0]             r13_data;
  wire [4:0]                       r13_stored;
  wire [STORE_DEPTH-1:0]           r13_write_pointer, r13_read_pointer;
  wire [WORD_BITS*STORE_DEPTH-1:0] r13_store;

  fifo_r13 u_r13 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .record_valid(record_valid),
    .record_first(record_first), .record_data(record_data), .depth_valid(r13_valid),
    .depth_first(r13_first), .depth_data(r13_data), .depth_ready(depth_ready),
    .record_pop(r13_pop), .stored(r13_stored), .write_pointer(r13_write_pointer),
    .read_pointer(r13_read_pointer), .store(r13_store));

  // The sequencer's credits never send a record into a full FIFO whose head stays. Only that
  // overflow is excluded, and only outside reset.
  always @* if (rst_n) assume (!(record_valid && r12_stored == 5'd19 && r12_valid && !depth_ready));

  // Entry positions
  function [4:0] index_of(input [STORE_DEPTH-1:0] one_hot);
    integer i;
    begin
      index_of = 5'd0;
      for (i = 0; i < STORE_DEPTH; i = i + 1) if (one_hot[i]) index_of = i;
    end
  endfunction

  wire [4:0] read_index = index_of(r12_read_pointer);
  wire [4:0] write_index = index_of(r12_write_pointer);
  wire [5:0] write_expected = {1'b0, read_index} + {1'b0, r12_stored};

  // common start state
  always @* begin
    if ($initstate) begin
      assume (r12_stored == r13_stored);
      assume (r12_write_pointer == r13_write_pointer);
      assume (r12_read_pointer == r13_read_pointer);
      if (ONE_HOT_START) assume ($onehot(r12_read_pointer));
      assume (r12_valid == r13_valid);
      assume (r12_first == r13_first);
      assume (r12_data == r13_data);
      assume (r12_pop == r13_pop);
    end
  end

  always @* begin
    // the claim: every output
    a_valid: assert (r12_valid == r13_valid);
    a_first: assert (r12_first == r13_first);
    a_data:  assert (r12_data == r13_data);
    a_pop:   assert (r12_pop == r13_pop);
    // strengthening for induction
    a_control: assert (r12_stored == r13_stored && r12_write_pointer == r13_write_pointer
                       && r12_read_pointer == r13_read_pointer);
    if (reset_done) begin
      a_count:    assert (r12_stored <= 5'd19);
      a_one_hot:  assert ($onehot(r12_read_pointer) && $onehot(r12_write_pointer));
      a_distance: assert ({1'b0, write_index}
                          == (write_expected >= 6'd19 ? write_expected - 6'd19 : write_expected));
    end
  end

  // Stored words from the read pointer on agree. The store port holds entry 0 in its top bits.
  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_entry
    wire [WORD_BITS-1:0] r12_word = r12_store[WORD_BITS*(STORE_DEPTH-1-entry) +: WORD_BITS];
    wire [WORD_BITS-1:0] r13_word = r13_store[WORD_BITS*(STORE_DEPTH-1-entry) +: WORD_BITS];
    wire [4:0]           offset = entry >= read_index ? entry - read_index
                                                      : entry + STORE_DEPTH - read_index;
    wire                 live = {1'b0, offset} < {1'b0, r12_stored};

    always @* begin
      if ($initstate) assume (r12_word == r13_word);
      if (reset_done) assert (!live || r12_word == r13_word);
    end
  end
endmodule
