// Clock gate model

`timescale 1ns/1ps

module scan_clock_gate (
  input  clock,
  input  enable,
  input  test_enable,
  output gated_clock
);

  reg enabled;

  // Latch the enable while the clock is low
  // The latch and the AND have no delay, so a gated clock edge lands with the edges of the
  // ungated tree and the flops behind the gate sample with the rest.
  always @*
    if (!clock) enabled = enable | test_enable;

  assign gated_clock = clock & enabled;

endmodule
