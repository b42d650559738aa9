// Four-state reset check of the decoder tile.
`timescale 1ns/1ps
module rs_tile_xcheck;

  // RUN LENGTH
  localparam int RESET_CYCLES = 40;
  localparam int IDLE_CYCLES = 40;
  localparam int BEATS = 12;
  localparam int RUN_CYCLES = 300;

  // DUT PORTS
  logic core_clk = 1'b0;
  logic reset_n = 1'b1;
  logic [287:0] cw_data = '0;
  logic cw_valid = 1'b0;
  logic cfg_correct_en = 1'b1;
  logic event_ready = 1'b1;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'h0;
  wire [255:0] out_data;
  wire out_valid;
  wire out_uncorrectable;
  wire out_corrected;
  wire event_valid;
  wire [15:0] event_data;
  wire event_dropped;
  wire [3:0] scan_out;

  rs_tile dut (
    .core_clk          (core_clk),
    .reset_n           (reset_n),
    .cw_data           (cw_data),
    .cw_valid          (cw_valid),
    .cfg_correct_en    (cfg_correct_en),
    .out_data          (out_data),
    .out_valid         (out_valid),
    .out_uncorrectable (out_uncorrectable),
    .out_corrected     (out_corrected),
    .event_valid       (event_valid),
    .event_data        (event_data),
    .event_ready       (event_ready),
    .event_dropped     (event_dropped),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  always #0.5 core_clk = ~core_clk;

  // VERDICT
  task automatic fail(input string message);
    $display("XCHECK FAIL %s at %0.1f ns", message, $realtime);
    $fatal(1, "rs_tile_xcheck failed");
  endtask

  // RESET AND STIMULUS
  // Inputs change on the falling edge, so the edge that samples them sees no race.
  int seed = 1;
  int beats_sent = 0;
  bit armed = 1'b0;

  task automatic load_codeword(input int beat);
    cw_data = '0;
    case (beat % 3)
      1: cw_data[8 * (beat % 36) +: 8] = 8'h5a;
      2: begin
        for (int word = 0; word < 9; word++)
          cw_data[32 * word +: 32] = $random(seed);
      end
      default: ;
    endcase
  endtask

  initial begin
    #2.2;
    reset_n = 1'b0;
    @(posedge core_clk);
    armed = 1'b1;
    repeat (RESET_CYCLES) @(negedge core_clk);
    reset_n = 1'b1;

    repeat (IDLE_CYCLES) @(negedge core_clk);
    for (int beat = 0; beat < BEATS; beat++) begin
      load_codeword(beat);
      cw_valid = 1'b1;
      beats_sent++;
      @(negedge core_clk);
    end
    cw_valid = 1'b0;
    cw_data = '0;
  end

  // Backpressure on the event port exercises the partial transfers.
  always @(negedge core_clk) begin
    event_ready = ($random(seed) & 3) != 0;
  end

  // OUTPUT CHECK
  // Sampled mid-cycle from the cycle after the first reset edge on.
  int outputs_seen = 0;
  bit events_seen = 1'b0;
  bit data_known = 1'b0;

  always @(negedge core_clk) begin
    if (armed) begin
      if ((^out_valid) === 1'bx)
        fail($sformatf("out_valid is %b", out_valid));
      if ((^out_uncorrectable) === 1'bx)
        fail($sformatf("out_uncorrectable is %b", out_uncorrectable));
      if ((^out_corrected) === 1'bx)
        fail($sformatf("out_corrected is %b", out_corrected));
      if ((^event_valid) === 1'bx)
        fail($sformatf("event_valid is %b", event_valid));
      if ((^event_dropped) === 1'bx)
        fail($sformatf("event_dropped is %b", event_dropped));
      if ((^scan_out) === 1'bx)
        fail($sformatf("scan_out is %b", scan_out));

      // Data outputs count once their valid has been high.
      if (out_valid)
        data_known = 1'b1;
      if (data_known && (^out_data) === 1'bx)
        fail($sformatf("out_data is %h", out_data));
      if (event_valid && (^event_data) === 1'bx)
        fail($sformatf("event_data is %h", event_data));

      if (out_valid)
        outputs_seen++;
      if (event_valid)
        events_seen = 1'b1;
    end
  end

  // END OF RUN
  initial begin
    wait (reset_n === 1'b0);
    wait (reset_n === 1'b1);
    repeat (RUN_CYCLES) @(negedge core_clk);
    if (outputs_seen != beats_sent)
      fail($sformatf("%0d codewords left the tile, %0d were sent", outputs_seen, beats_sent));
    if (!events_seen)
      fail("no event was offered");
    $display("XCHECK PASS rs_tile_xcheck");
    $finish;
  end

endmodule
