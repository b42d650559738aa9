// Bond-side input registers in front of the tiles.
module vbus_feeder (
  input  logic          clk,
  input  logic          reset_n,
  input  logic [2303:0] bond_data,
  input  logic          bond_valid,
  output logic [2303:0] beat_data,
  output logic          beat_valid
);

  always_ff @(posedge clk) begin
    beat_data <= bond_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= bond_valid;
  end

endmodule
