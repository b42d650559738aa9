// Error magnitudes at the data positions, gated by the roots.
module rs_magnitude
  import rs_gf_pkg::*;
(
  input  gf_t              inverse,
  input  gf_t              product0,
  input  gf_t              product1,
  input  gf_t              syndrome0,
  input  logic [31:0]      data_roots,   // roots at positions 4 to 35
  output gf_t              magnitude_a,
  output gf_t              magnitude_b,
  output logic [31:0][7:0] correction
);

  // A AND B

  assign magnitude_a = gf_mul(product0, inverse);
  assign magnitude_b = gf_mul(product1, inverse) ^ syndrome0;

  // MAGNITUDES

  // Check bytes leave the tile only through the event path, which forms its own magnitudes.
  for (genvar d = 0; d < 32; d++) begin : g_data
    localparam gf_t POWER = gf_alpha_pow(d + 4);

    gf_t magnitude;

    assign magnitude = gf_mul_const(magnitude_a, POWER) ^ magnitude_b;
    assign correction[d] = magnitude & {8{data_roots[d]}};
  end

endmodule
