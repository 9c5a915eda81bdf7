// Record spine register, e11, taking the eight slices' records and collision pulses

module hacc_record_spine #(
  parameter int SOUTH_LANE = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         slices_live,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   rec_valid,
  input  logic [7:0]   rec_first,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [255:0] rec_data,
  input  logic [7:0]   collision,

  output logic         record_valid,
  output logic         record_first,
  output logic [255:0] record_data,
  output logic         cadence
);

  // Every slice has the same latency, so the lanes always agree. Valid and first are taken from a
  // lane of the southern pair, so that no flag has to gather all eight slices in the half period
  // after their pins. Each lane's data register is gated by its own slice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= rec_valid[SOUTH_LANE] & slices_live;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic lane_clk;

    hacc_icg u_gate (
      .clk     (clk),
      .en      (rec_valid[lane]),
      .test_en (scan_en),
      .gclk    (lane_clk)
    );

    logic [31:0] lane_data;

    always_ff @(posedge lane_clk) begin
      lane_data <= rec_data[32*lane +: 32];
    end

    assign record_data[32*lane +: 32] = lane_data;

    if (lane == SOUTH_LANE) begin : g_first
      always_ff @(posedge lane_clk) begin
        record_first <= rec_first[lane];
      end
    end
  end

  // Collisions are registered beside each lane and gathered one edge later. CADENCE is a sticky
  // status bit, so the extra edge is not seen. slices_live is delayed with them.
  logic [7:0] lane_collision;
  logic       live_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_collision <= '0;
      live_seen <= 1'b0;
      cadence <= 1'b0;
    end else begin
      lane_collision <= collision;
      live_seen <= slices_live;
      cadence <= (|lane_collision) & live_seen;
    end
  end

endmodule
