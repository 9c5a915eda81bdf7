// Core reset: synchronizer and the registered copy fanned down the spine to the slices

module hacc_core_reset (
  input  logic clk,
  input  logic rst_pin_n,
  output logic core_rst_n,
  output logic slice_rst_n,
  output logic slices_live
);

  logic slice_local_n;

  hacc_sync u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_pin_n),
    .q     (core_rst_n)
  );

  // Spine register and a copy of the register each slice keeps
  always_ff @(posedge clk) begin
    slice_rst_n <= core_rst_n;
    slice_local_n <= slice_rst_n;
  end

  // A slice clears two edges after the top does. Until then its records predate the reset and are
  // not taken, so a one-cycle reset cannot let a stale record through.
  assign slices_live = slice_rst_n & slice_local_n;

endmodule
