// Occlusion decision and reset path

module hacc_slice_occlusion (
  input  logic [14:0] fresh_winner,
  input  logic [14:0] stored_winner,
  input  logic        stored_live,
  input  logic        fresh_heavy,
  input  logic        early_reset,
  output logic        reset_path
);

  // The echo stays put when the stored position is within one of the fresh one.
  // Comparing one-hot vectors avoids encoding both positions.
  logic [14:0] fresh_near;
  logic        stayed;

  assign fresh_near = fresh_winner | (fresh_winner << 1) | (fresh_winner >> 1);
  assign stayed = |(fresh_near & stored_winner);

  assign reset_path = early_reset | (~stayed & stored_live & fresh_heavy);

endmodule
