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
  logic [1:0][3:0][7:0] syndrome_q;   // one copy for each half of the entries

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
    syndrome_q <= {2{syndrome}};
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
  logic [31:0] new_entry;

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
  end

  // QUEUE CONTROL

  localparam int HEAD_COPIES = 4;   // one for each word of the head entry

  logic [POINTER_BITS-1:0] head_q;
  (* keep *)
  logic [HEAD_COPIES-1:0][POINTER_BITS-1:0] head_copy_q;
  logic [POINTER_BITS-1:0] tail_q;
  logic [POINTER_BITS:0] count_q;
  logic [1:0] word_q;

  logic full;
  logic push;
  logic [POINTER_BITS-1:0] tail_next;

  always_comb begin
    full = count_q == (POINTER_BITS + 1)'(EVENT_DEPTH);
    push = stage_valid_q & ~full;
    tail_next = tail_q;
    if (push) begin
      tail_next = tail_q == LAST_ENTRY ? '0 : tail_q + 1'b1;
    end
  end

  // HEAD SELECTION

  // Each word of the head entry has a copy of the head pointer of its own, so that no
  // register drives the selection of every entry bit. The entry behind the head is
  // decoded from head_q directly, which keeps the increment off that path. Indexed
  // selects on the copies synthesized to about 1,300 more cells than AND-OR.
  logic [3:0][EVENT_DEPTH-1:0][15:0] entry_word;   // word, entry
  logic [3:0][15:0] head_entry;
  logic [15:0] step_first;
  logic [POINTER_BITS-1:0] head_step;
  logic [1:0] last_word;
  logic last_transfer;

  for (genvar w = 0; w < 4; w++) begin : g_head_word
    always_comb begin
      head_entry[w] = '0;
      for (int k = 0; k < EVENT_DEPTH; k++) begin
        head_entry[w] = head_entry[w] | (entry_word[w][k] & {16{head_copy_q[w] == POINTER_BITS'(k)}});
      end
    end
  end

  always_comb begin
    step_first = '0;
    for (int k = 0; k < EVENT_DEPTH; k++) begin
      step_first = step_first | (entry_word[0][k] & {16{head_q == POINTER_BITS'((k + EVENT_DEPTH - 1) % EVENT_DEPTH)}});
    end
  end

  always_comb begin
    head_step = head_q == LAST_ENTRY ? '0 : head_q + 1'b1;
    last_word = head_entry[0][15] ? 2'd3 : {1'b0, ~head_entry[0][14]};
    last_transfer = word_q == last_word;
  end

  // NEXT STATE

  // event_ready arrives late, so every next value is formed from registers alone for
  // a taken and for a held transfer, and take selects between them last. The
  // candidates are kept to stop synthesis from merging event_ready into their logic.
  (* keep *)
  logic [POINTER_BITS-1:0] head_taken;
  (* keep *)
  logic [1:0] word_taken;
  (* keep *)
  logic [POINTER_BITS:0] count_held;
  (* keep *)
  logic [POINTER_BITS:0] count_taken;
  (* keep *)
  logic valid_held;
  (* keep *)
  logic valid_taken;
  (* keep *)
  logic [15:0] data_held;
  (* keep *)
  logic [15:0] data_taken;

  logic take;
  logic [POINTER_BITS-1:0] head_next;
  logic [1:0] word_next;
  logic [POINTER_BITS:0] count_next;
  logic valid_next;
  logic [15:0] data_next;

  // A push into an empty queue, or into one whose only entry leaves at this edge,
  // writes the next head, so new_entry then goes straight to the port register.
  always_comb begin
    count_held = count_q + (POINTER_BITS + 1)'(push);
    valid_held = count_held != '0;
    data_held = event_valid ? event_data : new_entry[15:0];
    if (last_transfer) begin
      head_taken = head_step;
      word_taken = 2'd0;
      count_taken = count_held - 1'b1;
      data_taken = count_q == (POINTER_BITS + 1)'(1) ? new_entry[15:0] : step_first;
    end else begin
      head_taken = head_q;
      word_taken = word_q + 2'd1;
      count_taken = count_held;
      data_taken = head_entry[word_taken];
    end
    valid_taken = count_taken != '0;

    take = event_valid & event_ready;
    if (take) begin
      head_next = head_taken;
      word_next = word_taken;
      count_next = count_taken;
      valid_next = valid_taken;
      data_next = data_taken;
    end else begin
      head_next = head_q;
      word_next = word_q;
      count_next = count_held;
      valid_next = valid_held;
      data_next = data_held;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      head_q <= '0;
      head_copy_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      word_q <= '0;
      event_valid <= 1'b0;
      event_dropped <= 1'b0;
    end else begin
      head_q <= head_next;
      head_copy_q <= {HEAD_COPIES{head_next}};
      tail_q <= tail_next;
      count_q <= count_next;
      word_q <= word_next;
      event_valid <= valid_next;
      event_dropped <= stage_valid_q & full;
    end
  end

  // TRANSFER PORT

  always_ff @(posedge core_clk) begin
    event_data <= data_next;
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
      entry_q <= {syndrome_q[2 * k / EVENT_DEPTH], new_entry};
    end

    for (genvar w = 0; w < 4; w++) begin : g_word
      assign entry_word[w][k] = entry_q[16 * w +: 16];
    end
  end

endmodule
