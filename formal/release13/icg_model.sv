// Formal model of the kit's clock gate: the enable is latched while the clock is low, and the test
// pin opens the gate as the enable does.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic open_latched;

  always_latch begin
    if (!CLK) open_latched = ENA | SE;
  end

  assign GCLK = CLK & open_latched;
endmodule
