// Direct solution of the key equation for up to two errors, with the locator registered in copies.
module rs_key_equation
  import rs_gf_pkg::*;
#(
  parameter int LAMBDA0_COPIES = 5,
  parameter int LAMBDA1_COPIES = 6,
  parameter int LAMBDA2_COPIES = 6
) (
  input  logic                            core_clk,
  input  logic [2:0][3:0][7:0]            syndrome_copy,
  output logic [LAMBDA0_COPIES-1:0][7:0]  lambda0_q_copy,
  output logic [LAMBDA1_COPIES-1:0][7:0]  lambda1_q_copy,
  output logic [LAMBDA2_COPIES-1:0][7:0]  lambda2_q_copy,
  output gf_t                             lambda1_tower_q,
  output logic                            degree1_q,
  output logic                            degree2_q,
  output logic                            invalid_q,
  output logic [3:0][7:0]                 syndrome_q
);

  // PRODUCTS

  // Copies 0 and 1 feed one multiplier each per syndrome. Copy 2 takes the squares,
  // the zero tests, the degree-1 locator and the carried syndromes.
  gf_t det;
  gf_t l1;
  gf_t l2;

  always_comb begin
    det = gf_square(syndrome_copy[2][1]) ^ gf_mul(syndrome_copy[0][0], syndrome_copy[0][2]);
    l1 = gf_mul(syndrome_copy[1][0], syndrome_copy[1][3]) ^ gf_mul(syndrome_copy[1][1], syndrome_copy[1][2]);
    l2 = gf_square(syndrome_copy[2][2]) ^ gf_mul(syndrome_copy[0][1], syndrome_copy[0][3]);
  end

  // DEGREE

  logic all_zero;
  logic det_zero;
  logic degree1;
  logic degree2;
  logic invalid;

  always_comb begin
    all_zero = ~|syndrome_copy[2];
    det_zero = ~|det;
    degree1 = det_zero & ~|l1 & ~|l2 & |syndrome_copy[2][0];
    degree2 = ~det_zero;
    invalid = ~all_zero & ~degree1 & ~degree2;
  end

  // LOCATOR

  // S0 is zero when all syndromes are, so setting bit 0 gives the degree-0 locator (1, 0, 0).
  // l2 is zero at degrees 0 and 1, so lambda2 needs no select.
  gf_t lambda0;
  gf_t lambda1;
  gf_t lambda2;

  // lambda1 also goes to the inverse in tower form. Mapping both inputs of the select
  // keeps the map off the path through det_zero.
  gf_t lambda1_tower;

  always_comb begin
    lambda0 = det_zero ? {syndrome_copy[2][0][7:1], syndrome_copy[2][0][0] | all_zero} : det;
    lambda1 = det_zero ? syndrome_copy[2][1] : l1;
    lambda2 = l2;
    lambda1_tower = det_zero ? gf_to_tower(syndrome_copy[2][1]) : gf_to_tower(l1);
  end

  // REGISTERS

  // Keep holds the copies apart. It also keeps bit 7 of lambda1_tower_q, which equals
  // bit 5 of lambda1, out of the lambda1 copies.
  (* keep *)
  always_ff @(posedge core_clk) begin
    for (int c = 0; c < LAMBDA0_COPIES; c++) begin
      lambda0_q_copy[c] <= lambda0;
    end
    for (int c = 0; c < LAMBDA1_COPIES; c++) begin
      lambda1_q_copy[c] <= lambda1;
    end
    for (int c = 0; c < LAMBDA2_COPIES; c++) begin
      lambda2_q_copy[c] <= lambda2;
    end
    lambda1_tower_q <= lambda1_tower;
  end

  always_ff @(posedge core_clk) begin
    degree1_q <= degree1;
    degree2_q <= degree2;
    invalid_q <= invalid;
    syndrome_q <= syndrome_copy[2];
  end

endmodule
