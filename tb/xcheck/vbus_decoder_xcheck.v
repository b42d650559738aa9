// Four-state reset check of the decoder top level.
`timescale 1ns/1ps
module vbus_decoder_xcheck;

  // RUN LENGTH
  localparam real RESET_NS = 40.0;
  localparam int IDLE_CYCLES = 48;
  localparam int BEATS = 12;
  localparam int RUN_CYCLES = 400;

  // MANAGEMENT READ
  localparam logic [31:0] ID_REQUEST = 32'h10000000;
  localparam logic [31:0] DONE_ONE_WORD = 32'h00000001;
  localparam logic [31:0] ID_VALUE = 32'h52530100;

  // DUT PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic mgmt_clk = 1'b0;
  logic mgmt_rst_n = 1'b1;
  logic [2303:0] bond_data = '0;
  logic bond_valid = 1'b0;
  wire [2047:0] l2_data;
  wire [7:0] l2_uncorrectable;
  wire l2_valid;
  logic mgmt_req_valid = 1'b0;
  wire mgmt_req_ready;
  logic [31:0] mgmt_req_data = '0;
  wire mgmt_rsp_valid;
  logic mgmt_rsp_ready = 1'b1;
  wire [31:0] mgmt_rsp_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  vbus_decoder dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .mgmt_clk         (mgmt_clk),
    .mgmt_rst_n       (mgmt_rst_n),
    .bond_data        (bond_data),
    .bond_valid       (bond_valid),
    .l2_data          (l2_data),
    .l2_uncorrectable (l2_uncorrectable),
    .l2_valid         (l2_valid),
    .mgmt_req_valid   (mgmt_req_valid),
    .mgmt_req_ready   (mgmt_req_ready),
    .mgmt_req_data    (mgmt_req_data),
    .mgmt_rsp_valid   (mgmt_rsp_valid),
    .mgmt_rsp_ready   (mgmt_rsp_ready),
    .mgmt_rsp_data    (mgmt_rsp_data),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // CLOCKS
  // The management clock is offset so that no edge of the two clocks meets.
  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #1.0 mgmt_clk = ~mgmt_clk;
  end

  // VERDICT
  task automatic fail(input string message);
    $display("XCHECK FAIL %s at %0.1f ns", message, $realtime);
    $fatal(1, "vbus_decoder_xcheck failed");
  endtask

  // RESETS
  // Both resets fall together between edges and stay low for 40 ns.
  bit core_armed = 1'b0;
  bit mgmt_armed = 1'b0;

  initial begin
    #2.2;
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
  end

  // The core domain is in reset from the second core edge after the fall, and
  // the request port is closed from the second management edge.
  initial begin
    wait (core_rst_n === 1'b0);
    repeat (2) @(posedge core_clk);
    core_armed = 1'b1;
  end

  initial begin
    wait (mgmt_rst_n === 1'b0);
    repeat (2) @(posedge mgmt_clk);
    mgmt_armed = 1'b1;
  end

  // BEATS
  // Inputs change on the falling edge, so the edge that samples them sees no race.
  int seed = 1;
  int beats_sent = 0;

  task automatic load_beat(input int beat);
    bond_data = '0;
    case (beat % 3)
      1: begin
        for (int k = 0; k < 8; k++)
          bond_data[8 * (8 * (beat % 36) + k) +: 8] = 8'h5a;
      end
      2: begin
        for (int word = 0; word < 72; word++)
          bond_data[32 * word +: 32] = $random(seed);
      end
      default: ;
    endcase
  endtask

  initial begin
    wait (core_rst_n === 1'b0);
    wait (core_rst_n === 1'b1);
    repeat (IDLE_CYCLES) @(negedge core_clk);
    for (int beat = 0; beat < BEATS; beat++) begin
      load_beat(beat);
      bond_valid = 1'b1;
      beats_sent++;
      @(negedge core_clk);
    end
    bond_valid = 1'b0;
    bond_data = '0;
  end

  // ID READ
  // Ready sampled mid-cycle is the value at the coming edge.
  bit request_taken = 1'b0;
  int response_words = 0;
  logic [31:0] response [0:2];

  initial begin
    wait (mgmt_rst_n === 1'b0);
    wait (mgmt_rst_n === 1'b1);
    @(negedge mgmt_clk);
    mgmt_req_data = ID_REQUEST;
    mgmt_req_valid = 1'b1;
    while (!request_taken) begin
      request_taken = mgmt_req_ready === 1'b1;
      @(negedge mgmt_clk);
    end
    mgmt_req_valid = 1'b0;
    mgmt_req_data = '0;
  end

  always @(negedge mgmt_clk) begin
    if (mgmt_armed && mgmt_rsp_valid === 1'b1) begin
      if (response_words > 1)
        fail($sformatf("response word %0d %h follows the ID response", response_words, mgmt_rsp_data));
      response[response_words] = mgmt_rsp_data;
      response_words++;
    end
  end

  // OUTPUT CHECK
  // Sampled mid-cycle of each domain's clock once its reset has acted.
  int outputs_seen = 0;
  bit data_known = 1'b0;

  always @(negedge core_clk) begin
    if (core_armed) begin
      if ((^l2_valid) === 1'bx)
        fail($sformatf("l2_valid is %b", l2_valid));
      if ((^l2_uncorrectable) === 1'bx)
        fail($sformatf("l2_uncorrectable is %b", l2_uncorrectable));
      if ((^scan_out) === 1'bx)
        fail($sformatf("scan_out is %b", scan_out));

      // Data outputs count once their valid has been high.
      if (l2_valid)
        data_known = 1'b1;
      if (data_known && (^l2_data) === 1'bx)
        fail($sformatf("l2_data is %h", l2_data));

      if (l2_valid)
        outputs_seen++;
    end
  end

  always @(negedge mgmt_clk) begin
    if (mgmt_armed) begin
      if ((^mgmt_req_ready) === 1'bx)
        fail($sformatf("mgmt_req_ready is %b", mgmt_req_ready));
      if ((^mgmt_rsp_valid) === 1'bx)
        fail($sformatf("mgmt_rsp_valid is %b", mgmt_rsp_valid));
      if (mgmt_rsp_valid && (^mgmt_rsp_data) === 1'bx)
        fail($sformatf("mgmt_rsp_data is %h while mgmt_rsp_valid is high", mgmt_rsp_data));
    end
  end

  // END OF RUN
  initial begin
    wait (core_rst_n === 1'b0);
    wait (core_rst_n === 1'b1);
    repeat (RUN_CYCLES) @(negedge core_clk);
    if (outputs_seen != beats_sent)
      fail($sformatf("%0d beats reached l2_valid, %0d were sent", outputs_seen, beats_sent));
    if (!request_taken)
      fail("the ID request was never taken");
    if (response_words == 0)
      fail("the ID response never arrived");
    if (response[0] !== DONE_ONE_WORD)
      fail($sformatf("the ID response header is %h, not %h", response[0], DONE_ONE_WORD));
    if (response_words < 2)
      fail("the ID response has no data word");
    if (response[1] !== ID_VALUE)
      fail($sformatf("ID reads %h, not %h", response[1], ID_VALUE));
    $display("XCHECK PASS vbus_decoder_xcheck");
    $finish;
  end

endmodule
