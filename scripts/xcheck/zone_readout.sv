// Readout macro stand-in for the X check: no reset, data two cycles after capture, X while idle
module zone_readout (
  input  logic          clk,
  input  logic          burst_req,
  input  logic [8:0]    pixel_addr,
  output logic          readout_valid,
  output logic [2047:0] readout_data
);

  logic       captured_req;
  logic [8:0] captured_addr;
  logic       held_req;
  logic [8:0] held_addr;

  always_ff @(posedge clk) begin
    captured_req <= burst_req;
    captured_addr <= pixel_addr;
    held_req <= captured_req;
    held_addr <= captured_addr;
    readout_valid <= held_req;
    if (held_req === 1'b1)
      readout_data <= {256{held_addr[7:0]}};
    else
      readout_data <= 'x;
  end

endmodule
