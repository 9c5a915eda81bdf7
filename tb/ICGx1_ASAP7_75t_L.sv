// Clock-gate cell for simulations outside sign-off: enable latched while CLK is low
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enabled;

  // A nonblocking latch update keeps flip-flops on GCLK from seeing an enable that changes on the same edge.
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule
