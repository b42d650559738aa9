// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [1:0] sync_stage;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n)
      sync_stage <= 2'b00;
    else
      sync_stage <= {sync_stage[0], 1'b1};
  end

  // Scan shift takes the reset straight from the pin.
  assign reset_out_n = test_mode ? reset_in_n : sync_stage[1];

endmodule
