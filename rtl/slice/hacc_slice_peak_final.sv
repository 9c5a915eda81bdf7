// Peak finder, second half: the winner of the eight group winners

module hacc_slice_peak_final #(
  parameter int WIDTH = 10
) (
  input  logic [8*WIDTH-1:0] values,
  input  logic [15:0]        offsets,
  output logic [4:0]         index,
  output logic [WIDTH-1:0]   count
);

  logic [7:0] winner;

  hacc_slice_argmax #(
    .COUNT (8),
    .WIDTH (WIDTH)
  ) u_argmax (
    .values (values),
    .winner (winner)
  );

  always_comb begin
    index = '0;
    count = '0;
    for (int quad = 0; quad < 8; quad++) begin
      index |= {5{winner[quad]}} & {3'(quad), offsets[2*quad +: 2]};
      count |= {WIDTH{winner[quad]}} & values[WIDTH*quad +: WIDTH];
    end
  end

endmodule
