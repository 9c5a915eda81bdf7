// Decay decrement of the shifted bins, split into a shifted part and a carry

module hacc_slice_decay #(
  parameter int WIDTH = 10
) (
  input  logic [32*WIDTH-1:0] counts,
  input  logic [2:0]          decay,
  input  logic [6:0]          mask,
  input  logic [6:0]          round,
  output logic [32*WIDTH-1:0] part,
  output logic [31:0]         carry
);

  // (h + r) >> k equals (h >> k) plus the carry out of the low k bits of h + r.
  // Keeping the two apart lets the merge fold them into its one adder.
  logic [31:0][7:0] low_sum;

  always_comb begin
    for (int bin = 0; bin < 32; bin++) begin
      part[WIDTH*bin +: WIDTH] = mask[0] ? counts[WIDTH*bin +: WIDTH] >> decay : '0;
      low_sum[bin] = {1'b0, counts[WIDTH*bin +: 7] & mask} + {1'b0, round};
      carry[bin] = |(low_sum[bin] & ~{1'b0, mask});
    end
  end

endmodule
