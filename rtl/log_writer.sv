// Round-robin writer of uncorrectable records into the event log.
module log_writer (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             clear,

  input  logic [7:0]       record_full,
  input  logic [7:0][60:0] record_data,
  output logic [7:0]       record_grant,

  input  logic             read_request,
  input  logic [7:0]       read_index,
  output logic             read_issued,
  output logic [63:0]      read_data,

  output logic [8:0]       held,
  output logic [15:0]      lost
);

  logic [2:0]  last_grant;
  logic [2:0]  candidate;
  logic [2:0]  grant_tile;
  logic        grant_any;
  logic        log_full;
  logic        log_write;
  logic [7:0]  memory_addr;
  logic [63:0] memory_data;

  // ARBITER
  // Search from the far end so that the tile nearest after the last grant wins.
  always_comb begin
    grant_any = 1'b0;
    grant_tile = 3'd0;
    for (int step = 8; step >= 1; step--) begin
      candidate = last_grant + 3'(step);
      if (record_full[candidate]) begin
        grant_any = 1'b1;
        grant_tile = candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      last_grant <= 3'd7;
    else if (grant_any)
      last_grant <= grant_tile;
  end

  always_comb begin
    record_grant = '0;
    record_grant[grant_tile] = grant_any;
  end

  // HELD AND LOST
  assign log_full = held[8];
  assign log_write = grant_any && !log_full;

  always_ff @(posedge clk) begin
    if (!reset_n || clear)
      held <= '0;
    else if (log_write)
      held <= held + 9'd1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || clear)
      lost <= '0;
    else if (grant_any && log_full && lost != 16'hffff)
      lost <= lost + 16'd1;
  end

  // MEMORY PORT
  // A management read takes the port only in a cycle without a log write.
  assign read_issued = read_request && !log_write;
  assign memory_addr = log_write ? held[7:0] : read_index;
  assign memory_data = {grant_tile, record_data[grant_tile]};

  log_ram u_log_ram (
    .clk        (clk),
    .enable     (log_write || read_issued),
    .write_en   (log_write),
    .addr       (memory_addr),
    .write_data (memory_data),
    .read_data  (read_data)
  );

endmodule
