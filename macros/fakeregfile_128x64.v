// Behavioral model of the 128x64 register file, one read and one write port.
module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  integer i;

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      for (i = 0; i < 64; i = i + 1) begin
        if (wmask_in[i])
          mem[waddr_in][i] <= wdata_in[i];
      end
    end
  end

endmodule
