// Register slice on a tile's event port: two entries, with the ready to the
// tile taken from a register, so that neither the ready nor the transfer
// crosses the row from the tile to its update unit in the same cycle as the
// logic that decides it. A transfer that the update unit cannot take goes to
// the second entry, and the tile sees ready low while that entry is full, so
// the slice passes one transfer a cycle.
module event_slice (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        in_ready,

  output logic        out_valid,
  output logic [15:0] out_data,
  input  logic        out_ready
);

  logic        skid_valid;
  logic [15:0] skid_data;
  logic        out_load;

  assign in_ready = !skid_valid;
  assign out_load = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= skid_valid || in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load)
      out_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge clk) begin
    if (!out_load && !skid_valid)
      skid_data <= in_data;
  end

endmodule
