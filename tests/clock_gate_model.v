`timescale 1ns/1ps

// The kit's Liberty gives the clock gate only as a state table. The enable latch is open while CLK
// is low. An unknown enable holds GCLK at X with no edges, because a flop model takes a change to X
// as a clock edge and would load a defined value behind an unknown gate.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @*
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = enable_latched === 1'bx ? 1'bx : CLK & enable_latched;

endmodule
