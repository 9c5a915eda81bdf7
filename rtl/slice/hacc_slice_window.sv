// Fresh counts in the three bins around the predicted bin, f[t-1] + f[t] + f[t+1], bins outside 0..31 as 0

module hacc_slice_window (
  input  logic [255:0] counts,
  input  logic [4:0]   target,
  output logic [9:0]   sum
);

  logic [271:0] padded;
  logic [23:0]  window;

  assign padded = {8'd0, counts, 8'd0};
  assign window = padded[8*target +: 24];
  assign sum = 10'(window[7:0]) + 10'(window[15:8]) + 10'(window[23:16]);

endmodule
