// Counter memory of one tile on a 128x64 register file.
module cnt_ram (
  input  logic        clk,
  input  logic        read_en,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_en,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data
);

  // Only words 0 to 35 are used, so the top address bit is tied low.
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_en),
    .raddr_in  ({1'b0, read_addr}),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_en),
    .waddr_in  ({1'b0, write_addr}),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
