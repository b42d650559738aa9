// Syndromes S0 to S3 of the received word, registered in copies to share out their load.
module rs_syndrome
  import rs_gf_pkg::*;
#(
  parameter int COPIES = 3
) (
  input  logic                        core_clk,
  input  logic [287:0]                codeword,
  output logic [COPIES-1:0][3:0][7:0] syndrome_q_copy
);

  // Bit 8s+b of mask k is bit k of alpha^(power*s + b), the weight of input bit b of symbol s.
  function automatic logic [8*288-1:0] syndrome_masks(input int power);
    logic [8*288-1:0] masks;
    gf_t column;
    for (int s = 0; s < 36; s++) begin
      column = gf_alpha_pow(power * s);
      for (int b = 0; b < 8; b++) begin
        for (int k = 0; k < 8; k++) begin
          masks[288 * k + 8 * s + b] = column[k];
        end
        column = gf_xtime(column);
      end
    end
    return masks;
  endfunction

  // SYNDROME TREES

  logic [3:0][7:0] syndrome;

  for (genvar j = 0; j < 4; j++) begin : g_power
    localparam logic [8*288-1:0] MASKS = syndrome_masks(j);

    for (genvar k = 0; k < 8; k++) begin : g_bit
      assign syndrome[j][k] = ^(codeword & MASKS[288 * k +: 288]);
    end
  end

  // COPIES

  (* keep *)
  always_ff @(posedge core_clk) begin
    for (int c = 0; c < COPIES; c++) begin
      syndrome_q_copy[c] <= syndrome;
    end
  end

endmodule
