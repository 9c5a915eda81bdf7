// Decayed history plus fresh counts, saturating at the bin width

module hacc_slice_merge #(
  parameter int WIDTH = 10
) (
  input  logic [32*WIDTH-1:0] history,
  input  logic [32*WIDTH-1:0] part,
  input  logic [31:0]         carry,
  input  logic [255:0]        fresh,
  output logic [32*WIDTH-1:0] merged
);

  logic [31:0][WIDTH:0] total;

  always_comb begin
    for (int bin = 0; bin < 32; bin++) begin
      total[bin] = {1'b0, history[WIDTH*bin +: WIDTH]}
                 - {1'b0, part[WIDTH*bin +: WIDTH]}
                 - (WIDTH+1)'(carry[bin])
                 + (WIDTH+1)'(fresh[8*bin +: 8]);
      merged[WIDTH*bin +: WIDTH] = total[bin][WIDTH-1:0] | {WIDTH{total[bin][WIDTH]}};
    end
  end

endmodule
