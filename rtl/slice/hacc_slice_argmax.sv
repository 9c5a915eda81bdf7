// One-hot index of the largest value, lowest index on ties

module hacc_slice_argmax #(
  parameter int COUNT = 4,
  parameter int WIDTH = 10
) (
  input  logic [COUNT*WIDTH-1:0] values,
  output logic [COUNT-1:0]       winner
);

  // Every pair is compared once and in parallel, which keeps the depth at one comparator.
  logic [COUNT-1:0][COUNT-1:0] beats;

  always_comb begin
    beats = '0;
    for (int high = 1; high < COUNT; high++) begin
      for (int low = 0; low < high; low++) begin
        beats[high][low] = values[WIDTH*high +: WIDTH] > values[WIDTH*low +: WIDTH];
      end
    end
  end

  always_comb begin
    for (int candidate = 0; candidate < COUNT; candidate++) begin
      winner[candidate] = 1'b1;
      for (int other = 0; other < COUNT; other++) begin
        if (other < candidate) begin
          winner[candidate] &= beats[candidate][other];
        end else if (other > candidate) begin
          winner[candidate] &= ~beats[other][candidate];
        end
      end
    end
  end

endmodule
