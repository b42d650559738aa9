// Four-entry asynchronous FIFO with Gray-coded pointers.
module async_fifo #(
  parameter int WIDTH = 32
) (
  input  logic             write_clk,
  input  logic             write_clear,
  input  logic             write_en,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  input  logic             read_clk,
  input  logic             read_clear,
  input  logic             read_en,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty
);

  localparam int DEPTH = 4;
  localparam int POINTER = 3;                  // address bits plus one wrap bit

  logic [WIDTH-1:0]   entry [DEPTH];
  logic [POINTER-1:0] write_binary;
  logic [POINTER-1:0] write_binary_next;
  logic [POINTER-1:0] write_gray;
  logic [POINTER-1:0] write_gray_sync;         // in the read domain
  logic [POINTER-1:0] read_binary;
  logic [POINTER-1:0] read_binary_next;
  logic [POINTER-1:0] read_gray;
  logic [POINTER-1:0] read_gray_sync;          // in the write domain

  // WRITE SIDE
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_en) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_en)
      entry[write_binary[1:0]] <= write_data;
  end

  for (genvar i = 0; i < POINTER; i++) begin : g_read_pointer
    cdc_sync #(.STAGES(2)) u_sync (
      .clk      (write_clk),
      .data_in  (read_gray[i]),
      .data_out (read_gray_sync[i])
    );
  end

  assign write_full = write_gray == {~read_gray_sync[POINTER-1:POINTER-2], read_gray_sync[POINTER-3:0]};

  // READ SIDE
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_en) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  for (genvar i = 0; i < POINTER; i++) begin : g_write_pointer
    cdc_sync #(.STAGES(2)) u_sync (
      .clk      (read_clk),
      .data_in  (write_gray[i]),
      .data_out (write_gray_sync[i])
    );
  end

  assign read_empty = read_gray == write_gray_sync;
  assign read_data = entry[read_binary[1:0]];

endmodule
