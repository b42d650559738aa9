// Integrated clock gate of the ASAP7 kit, which its Liberty describes only by a state table.
module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latched;

  // Transparent while the clock is low. Blocking assignment, so the gated
  // edge comes in the same step as the clock edge.
  always @*
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
