// Configuration unit: requests, registers, status counts and memory reads.
module cfg_unit (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             mgmt_reset_n,         // from the management domain
  input  logic             mgmt_stopped,         // from the management domain
  output logic             core_stopped,
  output logic             fifo_clear,
  input  logic             request_empty,
  input  logic [47:0]      request_data,
  output logic             request_pop,
  input  logic             response_full,
  output logic             response_push,
  output logic [67:0]      response_data,

  output logic             reserved_cycle,
  output logic [7:0]       counter_read,
  output logic [5:0]       counter_position,
  input  logic [7:0][63:0] counter_word,
  output logic             clear_counters,

  output logic             log_read_request,
  output logic [7:0]       log_read_index,
  input  logic             log_read_issued,
  input  logic [63:0]      log_read_data,
  input  logic [8:0]       log_held,
  input  logic [15:0]      log_lost,
  output logic             clear_log,

  input  logic [7:0]       tile_valid,
  input  logic [7:0]       tile_corrected,
  input  logic [7:0]       tile_uncorrectable,
  input  logic [7:0]       tile_dropped,
  output logic             correct_en
);

  localparam logic [31:0] BLOCK_ID = 32'h52530100;

  localparam logic [3:0] OP_REGISTER_READ = 4'h1;
  localparam logic [3:0] OP_REGISTER_WRITE = 4'h2;
  localparam logic [3:0] OP_COUNTER_READ = 4'h3;
  localparam logic [3:0] OP_LOG_READ = 4'h4;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_BAD = 2'd1;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    READ_DATA,
    RESPOND
  } state_t;

  state_t      state;
  logic        link_reset_n;
  logic        mgmt_stopped_seen;
  logic        core_stop;

  logic [3:0]  phase;
  logic        clear_status;

  logic [47:0] request;
  logic [3:0]  opcode;
  logic [11:0] address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_data;                     // only bits 2:0 are defined
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  tile;
  logic [5:0]  position;
  logic [7:0]  record_index;

  logic [7:0]  corrected_seen;
  logic [7:0]  uncorrectable_seen;
  logic [7:0]  dropped_seen;
  logic [31:0] corrected_count [8];
  logic [31:0] uncorrectable_count [8];
  logic [31:0] dropped_count [8];

  logic [2:0]  count_slot;
  logic        count_address;
  logic [31:0] count_value;
  logic        register_mapped;
  logic        register_writable;
  logic [31:0] register_value;
  logic        request_bad;
  logic        immediate;
  logic        register_write;
  logic        control_write;
  logic        command_write;
  logic        counter_issued;
  logic        control_clk;

  logic        response_load;
  logic [63:0] read_word;
  logic [67:0] response_next;

  // LINK RESET AND FIFO CLEAR
  cdc_sync #(.STAGES(3)) u_mgmt_reset_sync (
    .clk      (clk),
    .data_in  (mgmt_reset_n),
    .data_out (link_reset_n)
  );

  cdc_sync #(.STAGES(2)) u_mgmt_stopped_sync (
    .clk      (clk),
    .data_in  (mgmt_stopped),
    .data_out (mgmt_stopped_seen)
  );

  assign core_stop = !reset_n || !link_reset_n;

  always_ff @(posedge clk) begin
    core_stopped <= core_stop;
  end

  // Pointers are cleared only while the other side is seen stopped as well.
  assign fifo_clear = core_stop && mgmt_stopped_seen;

  // RESERVED READ CYCLES
  always_ff @(posedge clk) begin
    if (!reset_n)
      phase <= 4'd0;
    else
      phase <= phase + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      reserved_cycle <= 1'b0;
    else
      reserved_cycle <= phase == 4'd14;
  end

  // STATUS COUNTS
  // The tile flags are registered once here so that the wires from the
  // eastern tiles get a cycle of their own.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      corrected_seen <= '0;
      uncorrectable_seen <= '0;
      dropped_seen <= '0;
    end else begin
      corrected_seen <= tile_valid & tile_corrected;
      uncorrectable_seen <= tile_valid & tile_uncorrectable;
      dropped_seen <= tile_dropped;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (!reset_n || clear_status)
        corrected_count[k] <= '0;
      else if (corrected_seen[k] && corrected_count[k] != '1)
        corrected_count[k] <= corrected_count[k] + 32'd1;
      if (!reset_n || clear_status)
        uncorrectable_count[k] <= '0;
      else if (uncorrectable_seen[k] && uncorrectable_count[k] != '1)
        uncorrectable_count[k] <= uncorrectable_count[k] + 32'd1;
      if (!reset_n || clear_status)
        dropped_count[k] <= '0;
      else if (dropped_seen[k] && dropped_count[k] != '1)
        dropped_count[k] <= dropped_count[k] + 32'd1;
    end
  end

  // REQUEST REGISTER
  assign request_pop = state == IDLE && !core_stop && !request_empty;

  always_ff @(posedge clk) begin
    if (request_pop)
      request <= request_data;
  end

  assign write_data = request[47:16];
  assign opcode = request[15:12];
  assign address = request[11:0];
  assign tile = address[10:8];
  assign position = address[5:0];
  assign record_index = address[7:0];

  // REGISTER MAP
  // Status counts sit at 0x010 + 4k, three registers to a tile.
  assign count_slot = 3'(address[5:2] - 4'd4);
  assign count_address = address[11:6] == 6'd0 && address[5:2] >= 4'd4 && address[5:2] <= 4'd11 && address[1:0] != 2'd3;

  always_comb begin
    case (address[1:0])
      2'd0: count_value = corrected_count[count_slot];
      2'd1: count_value = uncorrectable_count[count_slot];
      default: count_value = dropped_count[count_slot];
    endcase
  end

  always_comb begin
    register_mapped = 1'b1;
    register_writable = 1'b0;
    case (address)
      12'h000: register_value = BLOCK_ID;
      12'h001: begin
        register_value = {31'd0, correct_en};
        register_writable = 1'b1;
      end
      12'h002: begin
        register_value = '0;
        register_writable = 1'b1;
      end
      12'h003: register_value = {log_lost, 7'd0, log_held};
      default: begin
        register_value = count_value;
        register_mapped = count_address;
      end
    endcase
  end

  // DECODE
  always_comb begin
    case (opcode)
      OP_REGISTER_READ: request_bad = !register_mapped;
      OP_REGISTER_WRITE: request_bad = !register_mapped || !register_writable;
      OP_COUNTER_READ: request_bad = position >= 6'd36;
      OP_LOG_READ: request_bad = {1'b0, record_index} >= log_held;
      default: request_bad = 1'b1;
    endcase
  end

  assign immediate = request_bad || opcode == OP_REGISTER_READ || opcode == OP_REGISTER_WRITE;
  assign register_write = state == EXECUTE && !core_stop && !request_bad && opcode == OP_REGISTER_WRITE;
  assign control_write = register_write && address == 12'h001;
  assign command_write = register_write && address == 12'h002;

  // MEMORY READS
  // A counter read waits for a reserved cycle, a log read for a cycle without a log write.
  assign counter_issued = state == EXECUTE && !request_bad && opcode == OP_COUNTER_READ && reserved_cycle;

  for (genvar k = 0; k < 8; k++) begin : g_counter_read
    assign counter_read[k] = counter_issued && tile == 3'(k);
  end

  assign counter_position = position;
  assign log_read_request = state == EXECUTE && !request_bad && opcode == OP_LOG_READ;
  assign log_read_index = record_index;

  // STATE
  always_ff @(posedge clk) begin
    if (core_stop) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (request_pop)
            state <= EXECUTE;
        end
        EXECUTE: begin
          if (immediate)
            state <= RESPOND;
          else if (counter_issued || log_read_issued)
            state <= READ_DATA;
        end
        READ_DATA: state <= RESPOND;
        default: begin
          if (response_push)
            state <= IDLE;
        end
      endcase
    end
  end

  // CONTROL AND COMMAND
  // The reset is part of the gate enable because the reset is synchronous.
  clk_gate u_control_gate (
    .clk         (clk),
    .enable      (control_write || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!reset_n)
      correct_en <= 1'b1;
    else
      correct_en <= write_data[0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_counters <= 1'b0;
      clear_log <= 1'b0;
      clear_status <= 1'b0;
    end else begin
      clear_counters <= command_write && write_data[0];
      clear_log <= command_write && write_data[1];
      clear_status <= command_write && write_data[2];
    end
  end

  // RESPONSE
  assign read_word = opcode == OP_COUNTER_READ ? counter_word[tile] : log_read_data;

  always_comb begin
    if (state == READ_DATA)
      response_next = {STATUS_DONE, 2'd2, read_word};
    else if (request_bad)
      response_next = {STATUS_BAD, 2'd0, 64'd0};
    else if (opcode == OP_REGISTER_READ)
      response_next = {STATUS_DONE, 2'd1, 32'd0, register_value};
    else
      response_next = {STATUS_DONE, 2'd0, 64'd0};
  end

  assign response_load = (state == EXECUTE && immediate) || state == READ_DATA;

  always_ff @(posedge clk) begin
    if (response_load)
      response_data <= response_next;
  end

  assign response_push = state == RESPOND && !core_stop && !response_full;

endmodule
