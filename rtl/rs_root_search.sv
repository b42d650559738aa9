// Root search over all 36 positions in one cycle, with the operands of the error magnitude.
module rs_root_search
  import rs_gf_pkg::*;
#(
  parameter int LAMBDA0_COPIES = 5,
  parameter int LAMBDA1_COPIES = 6,
  parameter int LAMBDA2_COPIES = 6
) (
  input  logic                            core_clk,
  input  logic [LAMBDA0_COPIES-1:0][7:0]  lambda0_copy,
  input  logic [LAMBDA1_COPIES-1:0][7:0]  lambda1_copy,
  input  logic [LAMBDA2_COPIES-1:0][7:0]  lambda2_copy,
  input  gf_t                             lambda1_tower,
  input  logic                            degree1,
  input  logic                            degree2,
  input  logic                            invalid,
  input  logic [3:0][7:0]                 syndrome,
  output logic [35:0]                     roots_q,
  output logic                            corrected_q,
  output logic                            uncorrectable_q,
  output logic                            two_symbols_q,
  output gf_t                             inverse_q,
  output gf_t                             product0_q,
  output gf_t                             product1_q,
  output logic [3:0][7:0]                 syndrome_q
);

  // The last two lambda0 copies feed one product each. The other copies serve runs
  // of adjacent positions.
  localparam int LAMBDA0_SEARCH_COPIES = LAMBDA0_COPIES - 2;

  // ROOT EVALUATORS

  logic [35:0] roots;

  for (genvar i = 0; i < 36; i++) begin : g_position
    localparam gf_t ALPHA_MINUS_I = gf_alpha_pow(-i);
    localparam gf_t ALPHA_MINUS_2I = gf_alpha_pow(-2 * i);
    localparam int COPY0 = i * LAMBDA0_SEARCH_COPIES / 36;
    localparam int COPY1 = i * LAMBDA1_COPIES / 36;
    localparam int COPY2 = i * LAMBDA2_COPIES / 36;

    gf_t sum;

    assign sum = lambda0_copy[COPY0]
               ^ gf_mul_const(lambda1_copy[COPY1], ALPHA_MINUS_I)
               ^ gf_mul_const(lambda2_copy[COPY2], ALPHA_MINUS_2I);
    assign roots[i] = ~|sum;
  end

  // ROOT COUNT

  // A nonzero locator of degree two or less has at most two roots. Two roots differ
  // in some bit of their position number, so there are two exactly when, for some
  // bit, roots are found both with that bit set and with it clear.
  function automatic logic [35:0] position_bit_mask(input int bit_index);
    logic [35:0] mask;
    for (int i = 0; i < 36; i++) begin
      mask[i] = ((i >> bit_index) & 1) == 1;
    end
    return mask;
  endfunction

  logic [5:0] split;
  logic any_root;
  logic two_roots;

  for (genvar k = 0; k < 6; k++) begin : g_split
    localparam logic [35:0] MASK = position_bit_mask(k);
    assign split[k] = |(roots & MASK) & |(roots & ~MASK);
  end

  assign any_root = |roots;
  assign two_roots = |split;

  // MATCH

  logic corrected;
  logic uncorrectable;

  assign corrected = (degree1 & any_root) | (degree2 & two_roots);
  assign uncorrectable = invalid | (degree1 & ~any_root) | (degree2 & ~two_roots);

  // INVERSE OF LAMBDA1

  gf_t inverse;

  assign inverse = gf_tower_inv(lambda1_tower);

  // PRODUCTS

  gf_t product0;
  gf_t product1;

  assign product0 = gf_mul(lambda0_copy[LAMBDA0_COPIES-2], syndrome[0]);
  assign product1 = gf_mul(lambda0_copy[LAMBDA0_COPIES-1], syndrome[1]);

  // REGISTERS

  always_ff @(posedge core_clk) begin
    roots_q <= roots;
    corrected_q <= corrected;
    uncorrectable_q <= uncorrectable;
    two_symbols_q <= degree2;
    inverse_q <= inverse;
    product0_q <= product0;
    product1_q <= product1;
    syndrome_q <= syndrome;
  end

endmodule
