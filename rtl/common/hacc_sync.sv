// Two-flop synchronizer, with an optional synchronous clear

module hacc_sync #(
  parameter int WIDTH = 1,
  parameter bit CLEAR = 1'b0
) (
  input  logic             clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic             rst_n,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  if (CLEAR) begin : g_clear
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_stage <= '0;
        q <= '0;
      end else begin
        first_stage <= d;
        q <= first_stage;
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      first_stage <= d;
      q <= first_stage;
    end
  end

endmodule
