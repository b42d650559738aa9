// Data delay line, correction and output register of the tile.
module rs_correct (
  input  logic             core_clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [3:0]       stage_valid,   // codeword in the T1 to T4 registers
  input  logic [255:0]     data,
  input  logic [31:0][7:0] correction,
  input  logic             correct_enable,
  input  logic             corrected,
  input  logic             uncorrectable,
  output logic [255:0]     out_data,
  output logic             out_valid,
  output logic             out_uncorrectable,
  output logic             out_corrected
);

  // DELAY LINE

  logic [3:0][255:0] delay;

  assign delay[0] = data;

  for (genvar n = 0; n < 3; n++) begin : g_stage
    logic stage_clk;
    logic [255:0] stage_q;

    clk_gate u_gate (
      .clk         (core_clk),
      .enable      (stage_valid[n]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_q <= delay[n];
    end

    assign delay[n + 1] = stage_q;
  end

  // OUTPUT REGISTER

  // A codeword in the tile at a reset edge is lost, so out_data keeps the last one.
  logic output_enable;
  logic output_clk;

  assign output_enable = stage_valid[3] & reset_n;

  clk_gate u_output_gate (
    .clk         (core_clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= delay[3] ^ (correction & {256{correct_enable}});
  end

  // FLAGS

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_uncorrectable <= 1'b0;
      out_corrected <= 1'b0;
    end else begin
      out_valid <= stage_valid[3];
      if (stage_valid[3]) begin
        out_uncorrectable <= uncorrectable;
        out_corrected <= corrected;
      end
    end
  end

endmodule
