// Macro-bin and half-offset sums in echo position order

module hacc_slice_sums #(
  parameter int WIDTH = 10
) (
  input  logic [32*WIDTH-1:0]     counts,
  output logic [15*(WIDTH+2)-1:0] sums
);

  localparam int SUM_WIDTH = WIDTH + 2;

  // Position p sums bins 2p to 2p+3. Even positions are the macro bins and odd positions
  // the half-offset sums.
  always_comb begin
    for (int position = 0; position < 15; position++) begin
      sums[SUM_WIDTH*position +: SUM_WIDTH] =
          SUM_WIDTH'(counts[WIDTH*(2*position) +: WIDTH])
        + SUM_WIDTH'(counts[WIDTH*(2*position+1) +: WIDTH])
        + SUM_WIDTH'(counts[WIDTH*(2*position+2) +: WIDTH])
        + SUM_WIDTH'(counts[WIDTH*(2*position+3) +: WIDTH]);
    end
  end

endmodule
