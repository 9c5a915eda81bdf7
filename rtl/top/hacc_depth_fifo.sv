// Depth FIFO at the south edge. The head register drives depth_* and is loaded straight from the record
// spine while the store is empty, so with depth_ready held high every record leaves at e12. Under
// back-pressure records wait in the store and the head refills from it in order. The sequencer's credits
// keep the store from overflowing.

module hacc_depth_fifo #(
  parameter int RECORD_DEPTH = 20
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         record_valid,
  input  logic         record_first,
  input  logic [255:0] record_data,

  output logic         depth_valid,
  output logic         depth_first,
  output logic [255:0] depth_data,
  input  logic         depth_ready,

  output logic         record_pop
);

  // The head is one of the RECORD_DEPTH entries
  localparam int STORE_DEPTH = RECORD_DEPTH - 1;
  localparam int COUNT_BITS = $clog2(STORE_DEPTH + 1);

  // One-hot pointers, so that the store read is a shallow AND-OR
  logic [256:0]           store [STORE_DEPTH];
  logic [256:0]           store_head;
  logic [STORE_DEPTH-1:0] write_pointer;
  logic [STORE_DEPTH-1:0] read_pointer;
  logic [COUNT_BITS-1:0]  stored;
  logic                   store_empty;
  logic                   head_free;
  logic                   head_load;

  assign store_empty = (stored == '0);
  assign head_free = ~depth_valid | depth_ready;
  assign head_load = head_free & (~store_empty | record_valid);

  // Next state with the head freed and with the head held. depth_ready comes late in the cycle, so it
  // only selects between the two.
  logic [STORE_DEPTH-1:0] read_pointer_next;
  logic [STORE_DEPTH-1:0] write_pointer_next;
  logic [COUNT_BITS-1:0]  stored_freed;
  logic [COUNT_BITS-1:0]  stored_held;

  assign read_pointer_next = store_empty ? read_pointer : {read_pointer[STORE_DEPTH-2:0], read_pointer[STORE_DEPTH-1]};
  assign write_pointer_next = record_valid ? {write_pointer[STORE_DEPTH-2:0], write_pointer[STORE_DEPTH-1]} : write_pointer;
  assign stored_freed = store_empty ? '0 : (record_valid ? stored : stored - 1'b1);
  assign stored_held = stored + COUNT_BITS'(record_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= STORE_DEPTH'(1);
      read_pointer <= STORE_DEPTH'(1);
      stored <= '0;
      depth_valid <= 1'b0;
      depth_first <= 1'b0;
      record_pop <= 1'b0;
    end else begin
      if (head_free) begin
        read_pointer <= read_pointer_next;
        write_pointer <= store_empty ? write_pointer : write_pointer_next;
        stored <= stored_freed;
        depth_valid <= ~store_empty | record_valid;
        depth_first <= store_empty ? record_first & record_valid : store_head[256];
      end else begin
        write_pointer <= write_pointer_next;
        stored <= stored_held;
      end
      record_pop <= depth_valid & depth_ready;
    end
  end

  // Store words. Every record is written at the write pointer, also one that goes straight to the
  // head, so that depth_ready stays off the entries' clock gate enables. The pointer then stays, and
  // the entry is free for the next record.
  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_store
    logic entry_clk;
    logic [256:0] word;

    hacc_icg u_gate (
      .clk     (clk),
      .en      (record_valid & write_pointer[entry]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {record_first, record_data};
    end

    assign store[entry] = word;
  end

  always_comb begin
    store_head = '0;
    for (int entry = 0; entry < STORE_DEPTH; entry++) begin
      store_head = store_head | ({257{read_pointer[entry]}} & store[entry]);
    end
  end

  // Head data; depth_first sits with depth_valid so that it is low in reset
  logic head_clk;

  hacc_icg u_head_gate (
    .clk     (clk),
    .en      (head_load),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (store_empty) begin
      depth_data <= record_data;
    end else begin
      depth_data <= store_head[255:0];
    end
  end

endmodule
