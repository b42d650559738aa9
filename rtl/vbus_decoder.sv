// Top level of the vertical-bus Reed-Solomon decoder and bond-error monitor.
module vbus_decoder (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          mgmt_clk,
  input  logic          mgmt_rst_n,
  input  logic [2303:0] bond_data,
  input  logic          bond_valid,
  output logic [2047:0] l2_data,
  output logic [7:0]    l2_uncorrectable,
  output logic          l2_valid,
  input  logic          mgmt_req_valid,
  output logic          mgmt_req_ready,
  input  logic [31:0]   mgmt_req_data,
  output logic          mgmt_rsp_valid,
  input  logic          mgmt_rsp_ready,
  output logic [31:0]   mgmt_rsp_data,
  input  logic          scan_en,
  input  logic          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]    scan_in,               // chains 4 to 8 are stitched at scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]    scan_out
);

  logic                core_reset_sync_n;
  (* keep *)
  logic [7:0]          tile_reset_n;
  (* keep *)
  logic [7:0]          counter_reset_n;
  (* keep *)
  logic                feeder_reset_n;
  (* keep *)
  logic                log_reset_n;
  (* keep *)
  logic                cfg_reset_n;
  logic                mgmt_reset_n;

  logic [2303:0]       beat_data;
  logic                beat_valid;
  logic [287:0]        tile_cw_data [8];
  logic [255:0]        tile_out_data [8];
  logic [7:0]          tile_out_valid;
  logic [7:0]          tile_out_uncorrectable;
  logic [7:0]          tile_out_corrected;
  logic [7:0]          tile_event_valid;
  logic [15:0]         tile_event_data [8];
  logic [7:0]          tile_event_ready;
  logic [7:0]          tile_event_dropped;
  logic [3:0]          tile_scan [8];
  logic                correct_en;

  logic                reserved_cycle;
  logic                clear_counters;
  logic [7:0]          counter_read;
  logic [5:0]          counter_position;
  logic [7:0][63:0]    counter_word;
  logic [7:0]          record_full;
  logic [7:0][60:0]    record_data;
  logic [7:0]          record_grant;

  logic                clear_log;
  logic                log_read_request;
  logic [7:0]          log_read_index;
  logic                log_read_issued;
  logic [63:0]         log_read_data;
  logic [8:0]          log_held;
  logic [15:0]         log_lost;

  logic                core_stopped;
  logic                core_fifo_clear;
  logic                mgmt_stopped;
  logic                mgmt_fifo_clear;
  logic                request_full;
  logic                request_push;
  logic [47:0]         request_write_data;
  logic                request_empty;
  logic                request_pop;
  logic [47:0]         request_read_data;
  logic                response_full;
  logic                response_push;
  logic [67:0]         response_write_data;
  logic                response_empty;
  logic                response_pop;
  logic [67:0]         response_read_data;

  // RESETS
  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_sync_n)
  );

  // One more stage so that the tiles and the top's core logic leave reset at
  // the same edge. It is copied per tile and per group to limit its fan-out.
  // Each copy has a block of its own, so that synthesis with kept flops keeps
  // the copies apart.
  for (genvar k = 0; k < 8; k++) begin : g_reset_copy
    always_ff @(posedge core_clk) begin
      tile_reset_n[k] <= core_reset_sync_n;
    end

    always_ff @(posedge core_clk) begin
      counter_reset_n[k] <= core_reset_sync_n;
    end
  end

  always_ff @(posedge core_clk) begin
    feeder_reset_n <= core_reset_sync_n;
  end

  always_ff @(posedge core_clk) begin
    log_reset_n <= core_reset_sync_n;
  end

  always_ff @(posedge core_clk) begin
    cfg_reset_n <= core_reset_sync_n;
  end

  reset_sync u_mgmt_reset_sync (
    .clk         (mgmt_clk),
    .reset_in_n  (mgmt_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (mgmt_reset_n)
  );

  // FEEDER
  vbus_feeder u_feeder (
    .clk        (core_clk),
    .reset_n    (feeder_reset_n),
    .bond_data  (bond_data),
    .bond_valid (bond_valid),
    .beat_data  (beat_data),
    .beat_valid (beat_valid)
  );

  // DEINTERLEAVE
  // Symbol s of codeword k travels on lane 8s + k.
  for (genvar k = 0; k < 8; k++) begin : g_codeword
    for (genvar s = 0; s < 36; s++) begin : g_symbol
      assign tile_cw_data[k][8*s +: 8] = beat_data[8*(8*s+k) +: 8];
    end
  end

  // TILES
  rs_tile u_tile_0 (
    .core_clk          (core_clk),
    .reset_n           (tile_reset_n[0]),
    .cw_data           (tile_cw_data[0]),
    .cw_valid          (beat_valid),
    .cfg_correct_en    (correct_en),
    .out_data          (tile_out_data[0]),
    .out_valid         (tile_out_valid[0]),
    .out_uncorrectable (tile_out_uncorrectable[0]),
    .out_corrected     (tile_out_corrected[0]),
    .event_valid       (tile_event_valid[0]),
    .event_data        (tile_event_data[0]),
    .event_ready       (tile_event_ready[0]),
    .event_dropped     (tile_event_dropped[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (tile_scan[0])
  );

  rs_tile u_tile_1 (
    .core_clk          (core_clk),
    .reset_n           (tile_reset_n[1]),
    .cw_data           (tile_cw_data[1]),
    .cw_valid          (beat_valid),
    .cfg_correct_en    (correct_en),
    .out_data          (tile_out_data[1]),
    .out_valid         (tile_out_valid[1]),
    .out_uncorrectable (tile_out_uncorrectable[1]),
    .out_corrected     (tile_out_corrected[1]),
    .event_valid       (tile_event_valid[1]),
    .event_data        (tile_event_data[1]),
    .event_ready       (tile_event_ready[1]),
    .event_dropped     (tile_event_dropped[1]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan[0]),
    .scan_out          (tile_scan[1])
  );

  rs_tile u_tile_2 (
    .core_clk          (core_clk),
    .reset_n           (tile_reset_n[2]),
    .cw_data           (tile_cw_data[2]),
    .cw_valid          (beat_valid),
    .cfg_correct_en    (correct_en),
    .out_data          (tile_out_data[2]),
    .out_valid         (tile_out_valid[2]),
    .out_uncorrectable (tile_out_uncorrectable[2]),
    .out_corrected     (tile_out_corrected[2]),
    .event_valid       (tile_event_valid[2]),
    .event_data        (tile_event_data[2]),
    .event_ready       (tile_event_ready[2]),
    .event_dropped     (tile_event_dropped[2]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan[1]),
    .scan_out          (tile_scan[2])
  );

  rs_tile u_tile_3 (
    .core_clk          (core_clk),
    .reset_n           (tile_reset_n[3]),
    .cw_data           (tile_cw_data[3]),
    .cw_valid          (beat_valid),
    .cfg_correct_en    (correct_en),
    .out_data          (tile_out_data[3]),
    .out_valid         (tile_out_valid[3]),
    .out_uncorrectable (tile_out_uncorrectable[3]),
    .out_corrected     (tile_out_corrected[3]),
    .event_valid       (tile_event_valid[3]),
    .event_data        (tile_event_data[3]),
    .event_ready       (tile_event_ready[3]),
    .event_dropped     (tile_event_dropped[3]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan[2]),
    .scan_out          (tile_scan[3])
  );

  rs_tile u_tile_4 (
    .core_clk          (core_clk),
    .reset_n           (tile_reset_n[4]),
    .cw_data           (tile_cw_data[4]),
    .cw_valid          (beat_valid),
    .cfg_correct_en    (correct_en),
    .out_data          (tile_out_data[4]),
    .out_valid         (tile_out_valid[4]),
    .out_uncorrectable (tile_out_uncorrectable[4]),
    .out_corrected     (tile_out_corrected[4]),
    .event_valid       (tile_event_valid[4]),
    .event_data        (tile_event_data[4]),
    .event_ready       (tile_event_ready[4]),
    .event_dropped     (tile_event_dropped[4]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan[3]),
    .scan_out          (tile_scan[4])
  );

  rs_tile u_tile_5 (
    .core_clk          (core_clk),
    .reset_n           (tile_reset_n[5]),
    .cw_data           (tile_cw_data[5]),
    .cw_valid          (beat_valid),
    .cfg_correct_en    (correct_en),
    .out_data          (tile_out_data[5]),
    .out_valid         (tile_out_valid[5]),
    .out_uncorrectable (tile_out_uncorrectable[5]),
    .out_corrected     (tile_out_corrected[5]),
    .event_valid       (tile_event_valid[5]),
    .event_data        (tile_event_data[5]),
    .event_ready       (tile_event_ready[5]),
    .event_dropped     (tile_event_dropped[5]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan[4]),
    .scan_out          (tile_scan[5])
  );

  rs_tile u_tile_6 (
    .core_clk          (core_clk),
    .reset_n           (tile_reset_n[6]),
    .cw_data           (tile_cw_data[6]),
    .cw_valid          (beat_valid),
    .cfg_correct_en    (correct_en),
    .out_data          (tile_out_data[6]),
    .out_valid         (tile_out_valid[6]),
    .out_uncorrectable (tile_out_uncorrectable[6]),
    .out_corrected     (tile_out_corrected[6]),
    .event_valid       (tile_event_valid[6]),
    .event_data        (tile_event_data[6]),
    .event_ready       (tile_event_ready[6]),
    .event_dropped     (tile_event_dropped[6]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan[5]),
    .scan_out          (tile_scan[6])
  );

  rs_tile u_tile_7 (
    .core_clk          (core_clk),
    .reset_n           (tile_reset_n[7]),
    .cw_data           (tile_cw_data[7]),
    .cw_valid          (beat_valid),
    .cfg_correct_en    (correct_en),
    .out_data          (tile_out_data[7]),
    .out_valid         (tile_out_valid[7]),
    .out_uncorrectable (tile_out_uncorrectable[7]),
    .out_corrected     (tile_out_corrected[7]),
    .event_valid       (tile_event_valid[7]),
    .event_data        (tile_event_data[7]),
    .event_ready       (tile_event_ready[7]),
    .event_dropped     (tile_event_dropped[7]),
    .scan_en           (scan_en),
    .scan_in           (tile_scan[6]),
    .scan_out          (tile_scan[7])
  );

  // L2 OUTPUTS
  for (genvar k = 0; k < 8; k++) begin : g_l2
    assign l2_data[256*k +: 256] = tile_out_data[k];
  end

  assign l2_uncorrectable = tile_out_uncorrectable;
  assign l2_valid = tile_out_valid[0];

  // ERROR COUNTERS
  for (genvar k = 0; k < 8; k++) begin : g_counter
    logic        read_en;
    logic [5:0]  read_addr;
    logic [63:0] read_data;
    logic        write_en;
    logic [5:0]  write_addr;
    logic [63:0] write_data;
    logic        slice_valid;
    logic [15:0] slice_data;
    logic        slice_ready;

    // The tile and its update unit stand up to 800 um apart.
    event_slice u_slice (
      .clk       (core_clk),
      .reset_n   (counter_reset_n[k]),
      .in_valid  (tile_event_valid[k]),
      .in_data   (tile_event_data[k]),
      .in_ready  (tile_event_ready[k]),
      .out_valid (slice_valid),
      .out_data  (slice_data),
      .out_ready (slice_ready)
    );

    cnt_update u_update (
      .clk               (core_clk),
      .reset_n           (counter_reset_n[k]),
      .scan_en           (scan_en),
      .reserved_cycle    (reserved_cycle),
      .clear             (clear_counters),
      .event_valid       (slice_valid),
      .event_data        (slice_data),
      .event_ready       (slice_ready),
      .memory_read_en    (read_en),
      .memory_read_addr  (read_addr),
      .memory_read_data  (read_data),
      .memory_write_en   (write_en),
      .memory_write_addr (write_addr),
      .memory_write_data (write_data),
      .mgmt_read         (counter_read[k]),
      .mgmt_position     (counter_position),
      .mgmt_word         (counter_word[k]),
      .record_full       (record_full[k]),
      .record_data       (record_data[k]),
      .record_grant      (record_grant[k])
    );

    cnt_ram u_cnt_ram (
      .clk        (core_clk),
      .read_en    (read_en),
      .read_addr  (read_addr),
      .read_data  (read_data),
      .write_en   (write_en),
      .write_addr (write_addr),
      .write_data (write_data)
    );
  end

  // EVENT LOG
  log_writer u_log_writer (
    .clk          (core_clk),
    .reset_n      (log_reset_n),
    .clear        (clear_log),
    .record_full  (record_full),
    .record_data  (record_data),
    .record_grant (record_grant),
    .read_request (log_read_request),
    .read_index   (log_read_index),
    .read_issued  (log_read_issued),
    .read_data    (log_read_data),
    .held         (log_held),
    .lost         (log_lost)
  );

  // CONFIGURATION UNIT
  cfg_unit u_cfg_unit (
    .clk                (core_clk),
    .reset_n            (cfg_reset_n),
    .scan_en            (scan_en),
    .mgmt_reset_n       (mgmt_reset_n),
    .mgmt_stopped       (mgmt_stopped),
    .core_stopped       (core_stopped),
    .fifo_clear         (core_fifo_clear),
    .request_empty      (request_empty),
    .request_data       (request_read_data),
    .request_pop        (request_pop),
    .response_full      (response_full),
    .response_push      (response_push),
    .response_data      (response_write_data),
    .reserved_cycle     (reserved_cycle),
    .counter_read       (counter_read),
    .counter_position   (counter_position),
    .counter_word       (counter_word),
    .clear_counters     (clear_counters),
    .log_read_request   (log_read_request),
    .log_read_index     (log_read_index),
    .log_read_issued    (log_read_issued),
    .log_read_data      (log_read_data),
    .log_held           (log_held),
    .log_lost           (log_lost),
    .clear_log          (clear_log),
    .tile_valid         (tile_out_valid),
    .tile_corrected     (tile_out_corrected),
    .tile_uncorrectable (tile_out_uncorrectable),
    .tile_dropped       (tile_event_dropped),
    .correct_en         (correct_en)
  );

  // LINK FIFOS
  async_fifo #(.WIDTH(48)) u_request_fifo (
    .write_clk   (mgmt_clk),
    .write_clear (mgmt_fifo_clear),
    .write_en    (request_push),
    .write_data  (request_write_data),
    .write_full  (request_full),
    .read_clk    (core_clk),
    .read_clear  (core_fifo_clear),
    .read_en     (request_pop),
    .read_data   (request_read_data),
    .read_empty  (request_empty)
  );

  async_fifo #(.WIDTH(68)) u_response_fifo (
    .write_clk   (core_clk),
    .write_clear (core_fifo_clear),
    .write_en    (response_push),
    .write_data  (response_write_data),
    .write_full  (response_full),
    .read_clk    (mgmt_clk),
    .read_clear  (mgmt_fifo_clear),
    .read_en     (response_pop),
    .read_data   (response_read_data),
    .read_empty  (response_empty)
  );

  // MANAGEMENT LINK
  mgmt_link u_mgmt_link (
    .clk                (mgmt_clk),
    .reset_n            (mgmt_reset_n),
    .core_reset_n       (cfg_reset_n),
    .core_reset_early_n (core_reset_sync_n),
    .core_stopped       (core_stopped),
    .mgmt_stopped       (mgmt_stopped),
    .fifo_clear         (mgmt_fifo_clear),
    .req_valid          (mgmt_req_valid),
    .req_ready          (mgmt_req_ready),
    .req_data           (mgmt_req_data),
    .rsp_valid          (mgmt_rsp_valid),
    .rsp_ready          (mgmt_rsp_ready),
    .rsp_data           (mgmt_rsp_data),
    .request_full       (request_full),
    .request_push       (request_push),
    .request_data       (request_write_data),
    .response_empty     (response_empty),
    .response_data      (response_read_data),
    .response_pop       (response_pop)
  );

  // SCAN
  // Chains 0 to 3 leave through tile 7. The top's own chains are stitched
  // after synthesis, so their outputs stay low until then.
  assign scan_out[3:0] = tile_scan[7];
  assign scan_out[8:4] = '0;

endmodule
