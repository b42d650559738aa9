// Event staging and formatting, and the event queue behind the 16-bit transfer port.
module rs_event_queue
  import rs_gf_pkg::*;
(
  input  logic            core_clk,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic            codeword_valid,   // codeword in its T5 cycle
  input  logic            corrected,
  input  logic            uncorrectable,
  input  logic            two_symbols,
  input  logic [35:0]     roots,
  input  gf_t             magnitude_a,
  input  gf_t             magnitude_b,
  input  logic [3:0][7:0] syndrome,
  input  logic            out_valid,
  output logic            event_valid,
  output logic [15:0]     event_data,
  input  logic            event_ready,
  output logic            event_dropped
);

  localparam int EVENT_DEPTH = 24;
  localparam int POINTER_BITS = $clog2(EVENT_DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(EVENT_DEPTH - 1);

  // Bit i of mask k is bit k of the position number i.
  function automatic logic [6*36-1:0] position_masks();
    logic [6*36-1:0] masks;
    logic [5:0] position;
    for (int i = 0; i < 36; i++) begin
      position = 6'(i);
      for (int k = 0; k < 6; k++) begin
        masks[36 * k + i] = position[k];
      end
    end
    return masks;
  endfunction

  // Bit i of mask k is bit k of alpha^i.
  function automatic logic [8*36-1:0] power_masks();
    logic [8*36-1:0] masks;
    gf_t power;
    power = 8'h01;
    for (int i = 0; i < 36; i++) begin
      for (int k = 0; k < 8; k++) begin
        masks[36 * k + i] = power[k];
      end
      power = gf_xtime(power);
    end
    return masks;
  endfunction

  localparam logic [6*36-1:0] POSITION_MASKS = position_masks();
  localparam logic [8*36-1:0] POWER_MASKS = power_masks();

  // LOWEST AND HIGHEST ROOT

  // A corrected codeword has one or two roots, so these are its symbols in transfer order.
  logic [35:0] lowest_root;
  logic [35:0] highest_root;

  assign lowest_root[0] = roots[0];
  assign highest_root[35] = roots[35];

  for (genvar i = 1; i < 36; i++) begin : g_lowest
    assign lowest_root[i] = roots[i] & ~|roots[i-1:0];
  end

  for (genvar i = 0; i < 35; i++) begin : g_highest
    assign highest_root[i] = roots[i] & ~|roots[35:i+1];
  end

  logic [5:0] low_position;
  logic [5:0] high_position;
  gf_t low_power;
  gf_t high_power;

  for (genvar k = 0; k < 6; k++) begin : g_position_bit
    assign low_position[k] = |(lowest_root & POSITION_MASKS[36 * k +: 36]);
    assign high_position[k] = |(highest_root & POSITION_MASKS[36 * k +: 36]);
  end

  for (genvar k = 0; k < 8; k++) begin : g_power_bit
    assign low_power[k] = |(lowest_root & POWER_MASKS[36 * k +: 36]);
    assign high_power[k] = |(highest_root & POWER_MASKS[36 * k +: 36]);
  end

  // STAGING

  logic stage_valid_q;
  logic stage_uncorrectable_q;
  logic stage_two_q;
  logic [5:0] low_position_q;
  logic [5:0] high_position_q;
  gf_t low_power_q;
  gf_t high_power_q;
  gf_t magnitude_a_q;
  gf_t magnitude_b_q;
  logic [3:0][7:0] syndrome_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= codeword_valid & (corrected | uncorrectable);
    end
  end

  always_ff @(posedge core_clk) begin
    stage_uncorrectable_q <= uncorrectable;
    stage_two_q <= two_symbols;
    low_position_q <= low_position;
    high_position_q <= high_position;
    low_power_q <= low_power;
    high_power_q <= high_power;
    magnitude_a_q <= magnitude_a;
    magnitude_b_q <= magnitude_b;
    syndrome_q <= syndrome;
  end

  // BEAT INDEX

  // The count of codewords before the one on the outputs is that codeword's index.
  logic [28:0] beat_index_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      beat_index_q <= '0;
    end else begin
      beat_index_q <= beat_index_q + 29'(out_valid);
    end
  end

  // FORMATTING

  // The magnitudes are formed again as A alpha^s + B from the staged alpha^s. Two
  // multipliers cost less than selecting from the 36 magnitudes of the previous stage.
  // An entry holds the four transfers of a record, or the one or two of a correction.
  gf_t low_magnitude;
  gf_t high_magnitude;
  logic [63:0] new_entry;

  assign low_magnitude = gf_mul(magnitude_a_q, low_power_q) ^ magnitude_b_q;
  assign high_magnitude = gf_mul(magnitude_a_q, high_power_q) ^ magnitude_b_q;

  always_comb begin
    if (stage_uncorrectable_q) begin
      new_entry[15:0] = {3'b100, beat_index_q[28:16]};
      new_entry[31:16] = beat_index_q[15:0];
    end else begin
      new_entry[15:0] = {1'b0, ~stage_two_q, low_position_q, low_magnitude};
      new_entry[31:16] = {2'b01, high_position_q, high_magnitude};
    end
    new_entry[63:32] = syndrome_q;
  end

  // QUEUE CONTROL

  logic [POINTER_BITS-1:0] head_q;
  logic [POINTER_BITS-1:0] tail_q;
  logic [POINTER_BITS:0] count_q;
  logic [1:0] word_q;

  logic full;
  logic push;
  logic [63:0] head_entry;
  logic [1:0] last_word;
  logic take;
  logic last_transfer;
  logic pop;
  logic [POINTER_BITS:0] count_next;
  logic [1:0] word_next;
  logic [POINTER_BITS-1:0] head_next;
  logic [POINTER_BITS-1:0] tail_next;

  logic [EVENT_DEPTH-1:0][63:0] entry_word;

  always_comb begin
    full = count_q == (POINTER_BITS + 1)'(EVENT_DEPTH);
    push = stage_valid_q & ~full;
    head_entry = entry_word[head_q];
    last_word = head_entry[15] ? 2'd3 : {1'b0, ~head_entry[14]};
    take = event_valid & event_ready;
    last_transfer = word_q == last_word;
    pop = take & last_transfer;
    count_next = count_q + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    head_next = head_q;
    if (pop) begin
      head_next = head_q == LAST_ENTRY ? '0 : head_q + 1'b1;
    end
    tail_next = tail_q;
    if (push) begin
      tail_next = tail_q == LAST_ENTRY ? '0 : tail_q + 1'b1;
    end
    word_next = word_q;
    if (take) begin
      word_next = last_transfer ? 2'd0 : word_q + 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      word_q <= '0;
      event_valid <= 1'b0;
      event_dropped <= 1'b0;
    end else begin
      head_q <= head_next;
      tail_q <= tail_next;
      count_q <= count_next;
      word_q <= word_next;
      event_valid <= count_next != '0;
      event_dropped <= stage_valid_q & full;
    end
  end

  // ENTRIES

  for (genvar k = 0; k < EVENT_DEPTH; k++) begin : g_entry
    logic write_enable;
    logic entry_clk;
    logic [63:0] entry_q;

    assign write_enable = push & (tail_q == POINTER_BITS'(k));

    clk_gate u_gate (
      .clk         (core_clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= new_entry;
    end

    assign entry_word[k] = entry_q;
  end

  // TRANSFER PORT

  assign event_data = head_entry[16 * word_q +: 16];

endmodule
