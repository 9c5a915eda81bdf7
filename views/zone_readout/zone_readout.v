// Readout macro, ports only, read as a black box

/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */
module zone_readout (
  input          clk,
  input          burst_req,
  input  [8:0]   pixel_addr,
  output         readout_valid,
  output [2047:0] readout_data
);
endmodule
/* verilator lint_on UNDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
