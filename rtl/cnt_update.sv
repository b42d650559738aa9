// Error counter update unit of one tile, with its record assembly register.
module cnt_update (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        reserved_cycle,
  input  logic        clear,

  input  logic        event_valid,
  input  logic [15:0] event_data,
  output logic        event_ready,

  output logic        memory_read_en,
  output logic [5:0]  memory_read_addr,
  input  logic [63:0] memory_read_data,
  output logic        memory_write_en,
  output logic [5:0]  memory_write_addr,
  output logic [63:0] memory_write_data,

  input  logic        mgmt_read,
  input  logic [5:0]  mgmt_position,
  output logic [63:0] mgmt_word,

  output logic        record_full,
  output logic [60:0] record_data,
  input  logic        record_grant
);

  logic        take;
  logic        take_record;
  logic [1:0]  record_slot;                    // slot of the next record transfer, 0 outside a record

  logic        hold_valid;
  logic        hold_record;
  logic [1:0]  hold_slot;
  logic [15:0] hold_data;
  logic [5:0]  hold_position;

  logic        next_valid;
  logic [5:0]  next_position;
  logic        read_needed;
  logic        symbol_move;
  logic        record_move;

  logic        write_valid;
  logic [5:0]  write_position;
  logic [7:0]  write_magnitude;
  logic        bypass_hit;
  logic [63:0] old_word;
  logic [63:0] new_word;

  logic        bypass_clk;
  logic        bypass_valid;
  logic [5:0]  bypass_position;
  logic [63:0] bypass_word;
  logic [35:0] written;
  logic        mgmt_hit;

  // TRANSFER FRAMING
  assign take = event_valid && event_ready;
  assign take_record = record_slot != 2'd0 || event_data[15];

  always_ff @(posedge clk) begin
    if (!reset_n)
      record_slot <= 2'd0;
    else if (take && take_record)
      record_slot <= record_slot + 2'd1;
  end

  // HOLDING REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n)
      hold_valid <= 1'b0;
    else if (event_ready)
      hold_valid <= event_valid;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      hold_data <= event_data;
      hold_record <= take_record;
      hold_slot <= record_slot;
    end
  end

  assign hold_position = hold_data[13:8];

  // READ DECISION
  // The word that the bypass will hold next decides whether the memory is read.
  assign next_valid = write_valid || bypass_valid;
  assign next_position = write_valid ? write_position : bypass_position;
  assign read_needed = !(next_valid && next_position == hold_position);

  assign symbol_move = hold_valid && !hold_record && !(read_needed && reserved_cycle);
  assign record_move = hold_valid && hold_record && !record_full;
  assign event_ready = !hold_valid || symbol_move || record_move;

  // The configuration unit reads only in reserved cycles, when no update reads.
  assign memory_read_en = (symbol_move && read_needed) || mgmt_read;
  assign memory_read_addr = mgmt_read ? mgmt_position : hold_position;

  // WRITE STAGE
  always_ff @(posedge clk) begin
    if (!reset_n)
      write_valid <= 1'b0;
    else
      write_valid <= symbol_move;
  end

  always_ff @(posedge clk) begin
    if (symbol_move) begin
      write_position <= hold_position;
      write_magnitude <= hold_data[7:0];
    end
  end

  assign bypass_hit = bypass_valid && bypass_position == write_position;

  always_comb begin
    if (bypass_hit)
      old_word = bypass_word;
    else if (written[write_position])
      old_word = memory_read_data;
    else
      old_word = '0;
  end

  // SATURATING INCREMENTS
  assign new_word[15:0] = old_word[15:0] == 16'hffff ? old_word[15:0] : old_word[15:0] + 16'd1;

  for (genvar b = 0; b < 8; b++) begin : g_flip_count
    logic [5:0] flips;

    assign flips = old_word[16+6*b +: 6];
    assign new_word[16+6*b +: 6] = write_magnitude[b] && flips != 6'h3f ? flips + 6'd1 : flips;
  end

  assign memory_write_en = write_valid;
  assign memory_write_addr = write_position;
  assign memory_write_data = new_word;

  // BYPASS AND WORD-WRITTEN FLAGS
  // The bypass holds a reset register, so its gate also opens on reset and clear.
  clk_gate u_bypass_gate (
    .clk         (clk),
    .enable      (write_valid || clear || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_position <= write_position;
    bypass_word <= new_word;
  end

  always_ff @(posedge bypass_clk) begin
    if (!reset_n || clear)
      bypass_valid <= 1'b0;
    else
      bypass_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || clear)
      written <= '0;
    else if (write_valid)
      written[write_position] <= 1'b1;
  end

  // MANAGEMENT READ
  // Valid in the cycle after the reserved cycle that issued the read.
  assign mgmt_hit = bypass_valid && bypass_position == mgmt_position;

  always_comb begin
    if (mgmt_hit)
      mgmt_word = bypass_word;
    else if (written[mgmt_position])
      mgmt_word = memory_read_data;
    else
      mgmt_word = '0;
  end

  // RECORD ASSEMBLY
  always_ff @(posedge clk) begin
    if (!reset_n)
      record_full <= 1'b0;
    else if (record_grant)
      record_full <= 1'b0;
    else if (record_move && hold_slot == 2'd3)
      record_full <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (record_move) begin
      case (hold_slot)
        2'd0: record_data[60:48] <= hold_data[12:0];
        2'd1: record_data[47:32] <= hold_data;
        2'd2: record_data[15:0] <= hold_data;
        default: record_data[31:16] <= hold_data;
      endcase
    end
  end

endmodule
