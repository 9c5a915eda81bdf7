// SRAM model: a write replaces the word, and read data is undefined after a cycle without chip enable
`timescale 1ns/1ps
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
  logic [127:0] mem [256];

  always @(posedge clk) begin
    if (ce_in && ($isunknown(we_in) || $isunknown(addr_in))) begin
      for (int index = 0; index < 256; index++)
        mem[index] <= {128{1'bx}};
      rd_out <= {128{1'bx}};
    end else if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
