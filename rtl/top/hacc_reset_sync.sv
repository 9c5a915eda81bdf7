// Reset synchronizer of one clock domain, bypassed in test mode

module hacc_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic synced_n;

  hacc_sync u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_pin_n),
    .q     (synced_n)
  );

  // Scan test drives the reset straight from the pin so that it can be controlled
  assign rst_n = test_mode ? rst_pin_n : synced_n;

endmodule
