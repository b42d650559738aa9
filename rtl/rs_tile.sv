// Decoder tile for one RS(36,32) codeword per cycle, with its error-event queue.
module rs_tile
  import rs_gf_pkg::*;
(
  input  logic         core_clk,
  input  logic         reset_n,
  input  logic [287:0] cw_data,
  input  logic         cw_valid,
  input  logic         cfg_correct_en,
  output logic [255:0] out_data,
  output logic         out_valid,
  output logic         out_uncorrectable,
  output logic         out_corrected,
  output logic         event_valid,
  output logic [15:0]  event_data,
  input  logic         event_ready,
  output logic         event_dropped,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Copy counts keep every syndrome and locator register at 24 sink pins or fewer.
  localparam int SYNDROME_COPIES = 3;
  localparam int LAMBDA0_COPIES = 5;   // three for the root search, one for each product
  localparam int LAMBDA1_COPIES = 6;
  localparam int LAMBDA2_COPIES = 6;

  // T1 INPUT REGISTER

  logic input_clk;
  logic [287:0] codeword_q;

  clk_gate u_input_gate (
    .clk         (core_clk),
    .enable      (cw_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    codeword_q <= cw_data;
  end

  // STAGE VALID

  logic [3:0] stage_valid_q;   // codeword in the T1 to T4 registers

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[2:0], cw_valid};
    end
  end

  // T2 SYNDROMES

  logic [SYNDROME_COPIES-1:0][3:0][7:0] syndrome_t2;

  rs_syndrome #(
    .COPIES (SYNDROME_COPIES)
  ) u_syndrome (
    .core_clk        (core_clk),
    .codeword        (codeword_q),
    .syndrome_q_copy (syndrome_t2)
  );

  // T3 KEY EQUATION

  logic [LAMBDA0_COPIES-1:0][7:0] lambda0_t3;
  logic [LAMBDA1_COPIES-1:0][7:0] lambda1_t3;
  logic [LAMBDA2_COPIES-1:0][7:0] lambda2_t3;
  gf_t lambda1_tower_t3;
  logic degree1_t3;
  logic degree2_t3;
  logic invalid_t3;
  logic [3:0][7:0] syndrome_t3;

  rs_key_equation #(
    .LAMBDA0_COPIES (LAMBDA0_COPIES),
    .LAMBDA1_COPIES (LAMBDA1_COPIES),
    .LAMBDA2_COPIES (LAMBDA2_COPIES)
  ) u_key_equation (
    .core_clk       (core_clk),
    .syndrome_copy  (syndrome_t2),
    .lambda0_q_copy (lambda0_t3),
    .lambda1_q_copy (lambda1_t3),
    .lambda2_q_copy (lambda2_t3),
    .lambda1_tower_q (lambda1_tower_t3),
    .degree1_q      (degree1_t3),
    .degree2_q      (degree2_t3),
    .invalid_q      (invalid_t3),
    .syndrome_q     (syndrome_t3)
  );

  // T4 ROOT SEARCH

  logic [35:0] roots_t4;
  logic corrected_t4;
  logic uncorrectable_t4;
  logic two_symbols_t4;
  gf_t inverse_t4;
  gf_t product0_t4;
  gf_t product1_t4;
  logic [3:0][7:0] syndrome_t4;

  rs_root_search #(
    .LAMBDA0_COPIES (LAMBDA0_COPIES),
    .LAMBDA1_COPIES (LAMBDA1_COPIES),
    .LAMBDA2_COPIES (LAMBDA2_COPIES)
  ) u_root_search (
    .core_clk        (core_clk),
    .lambda0_copy    (lambda0_t3),
    .lambda1_copy    (lambda1_t3),
    .lambda2_copy    (lambda2_t3),
    .lambda1_tower   (lambda1_tower_t3),
    .degree1         (degree1_t3),
    .degree2         (degree2_t3),
    .invalid         (invalid_t3),
    .syndrome        (syndrome_t3),
    .roots_q         (roots_t4),
    .corrected_q     (corrected_t4),
    .uncorrectable_q (uncorrectable_t4),
    .two_symbols_q   (two_symbols_t4),
    .inverse_q       (inverse_t4),
    .product0_q      (product0_t4),
    .product1_q      (product1_t4),
    .syndrome_q      (syndrome_t4)
  );

  // T5 MAGNITUDE AND CORRECTION

  gf_t magnitude_a;
  gf_t magnitude_b;
  logic [31:0][7:0] correction;

  rs_magnitude u_magnitude (
    .inverse     (inverse_t4),
    .product0    (product0_t4),
    .product1    (product1_t4),
    .syndrome0   (syndrome_t4[0]),
    .data_roots  (roots_t4[35:4]),
    .magnitude_a (magnitude_a),
    .magnitude_b (magnitude_b),
    .correction  (correction)
  );

  rs_correct u_correct (
    .core_clk          (core_clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .stage_valid       (stage_valid_q),
    .data              (codeword_q[287:32]),
    .correction        (correction),
    .correct_enable    (cfg_correct_en & corrected_t4),
    .corrected         (corrected_t4),
    .uncorrectable     (uncorrectable_t4),
    .out_data          (out_data),
    .out_valid         (out_valid),
    .out_uncorrectable (out_uncorrectable),
    .out_corrected     (out_corrected)
  );

  // T6 EVENT QUEUE

  rs_event_queue u_event_queue (
    .core_clk       (core_clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .codeword_valid (stage_valid_q[3]),
    .corrected      (corrected_t4),
    .uncorrectable  (uncorrectable_t4),
    .two_symbols    (two_symbols_t4),
    .roots          (roots_t4),
    .magnitude_a    (magnitude_a),
    .magnitude_b    (magnitude_b),
    .syndrome       (syndrome_t4),
    .out_valid      (out_valid),
    .event_valid    (event_valid),
    .event_data     (event_data),
    .event_ready    (event_ready),
    .event_dropped  (event_dropped)
  );

  // SCAN

  assign scan_out = '0;

endmodule
