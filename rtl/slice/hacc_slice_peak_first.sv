// Peak finder, first half: the winner of each group of four bins

module hacc_slice_peak_first #(
  parameter int WIDTH = 10
) (
  input  logic [32*WIDTH-1:0] counts,
  output logic [8*WIDTH-1:0]  values,
  output logic [15:0]         offsets,
  output logic                saturated
);

  for (genvar quad = 0; quad < 8; quad++) begin : g_quad
    logic [3:0] winner;

    hacc_slice_argmax #(
      .COUNT (4),
      .WIDTH (WIDTH)
    ) u_argmax (
      .values (counts[4*WIDTH*quad +: 4*WIDTH]),
      .winner (winner)
    );

    always_comb begin
      values[WIDTH*quad +: WIDTH] = '0;
      offsets[2*quad +: 2] = '0;
      for (int member = 0; member < 4; member++) begin
        values[WIDTH*quad +: WIDTH] |= {WIDTH{winner[member]}} & counts[WIDTH*(4*quad+member) +: WIDTH];
        offsets[2*quad +: 2] |= {2{winner[member]}} & 2'(member);
      end
    end
  end

  always_comb begin
    saturated = 1'b0;
    for (int bin = 0; bin < 32; bin++) begin
      saturated |= &counts[WIDTH*bin +: WIDTH];
    end
  end

endmodule
