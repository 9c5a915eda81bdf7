// Block shift of the 32 stored bins with zero fill

module hacc_slice_shift #(
  parameter int WIDTH = 10
) (
  input  logic [32*WIDTH-1:0] counts,
  input  logic [5:0]          shift,
  output logic [32*WIDTH-1:0] shifted
);

  // The bins sit between 32 zero bins on each side and move left by shift + 32.
  // One unsigned six-level shifter then covers -32..31, and the result is the top third.
  logic [5:0]          amount;
  logic [96*WIDTH-1:0] field;

  assign amount = {~shift[5], shift[4:0]};

  always_comb begin
    field = {{32*WIDTH{1'b0}}, counts, {32*WIDTH{1'b0}}};
    for (int level = 0; level < 6; level++) begin
      if (amount[level]) begin
        field = field << (WIDTH << level);
      end
    end
  end

  assign shifted = field[96*WIDTH-1 -: 32*WIDTH];

endmodule
