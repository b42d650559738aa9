// Self-checking testbench of the decoder tile.
module rs_tile_tb;

  // LIMITS
  localparam int MAX_LINES = 8192;
  localparam int DRAIN_CYCLES = 160;
  localparam int QUEUE_DEPTH = 24;
  localparam int LATENCY = 5;
  localparam int WATCHDOG_CYCLES = MAX_LINES + DRAIN_CYCLES + 1000;

  // DUT PORTS
  logic core_clk = 1'b1;
  logic reset_n = 1'b0;
  logic [287:0] cw_data = '0;
  logic cw_valid = 1'b0;
  logic cfg_correct_en = 1'b1;
  logic event_ready = 1'b0;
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

  // RUN STATE
  real period_ns = 1.0;
  string test_name = "";
  string case_dir = "";
  string case_root = "tests/cases";
  int errors = 0;
  int max_reports = 40;
  bit trace = 1'b0;
  int checks = 0;
  int cycle = 0;
  bit finished = 1'b0;

  task automatic fail(input string message);
    if (finished)
      return;
    errors++;
    if (errors <= max_reports)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // The time step still completes after $finish, so the caller is held here to
  // keep the verdict on the last line.
  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
    wait (!finished);
  endtask

  // VECTORS
  logic [291:0] in_lines [0:MAX_LINES-1];
  logic [279:0] out_lines [0:MAX_LINES-1];
  logic [31:0] length_lines [0:1];
  int lines = 0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string names [3];
    names[0] = "length.hex";
    names[1] = "in.hex";
    names[2] = "out.hex";
    foreach (names[i]) begin
      if (!file_exists({case_dir, "/", names[i]})) begin
        fail({"missing vector file ", case_dir, "/", names[i]});
        finish_run();
      end
    end
    length_lines[0] = 32'h0;
    $readmemh({case_dir, "/length.hex"}, length_lines, 0, 0);
    lines = int'(length_lines[0]);
    if (lines < 8 || lines > MAX_LINES) begin
      fail($sformatf("case length %0d is outside 8 to %0d", lines, MAX_LINES));
      finish_run();
    end
    $readmemh({case_dir, "/in.hex"}, in_lines, 0, lines - 1);
    $readmemh({case_dir, "/out.hex"}, out_lines, 0, lines - 1);
  endtask

  // GALOIS FIELD
  logic [7:0] gf_exp [0:509];
  int gf_log [0:255];

  function automatic void gf_build();
    int value;
    value = 1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = value[7:0];
      gf_log[value] = i;
      value = value << 1;
      if (value[8])
        value = value ^ 32'h11d;
    end
    for (int i = 255; i < 510; i++)
      gf_exp[i] = gf_exp[i - 255];
    gf_log[0] = 0;
  endfunction

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    if (a == 8'h00 || b == 8'h00)
      return 8'h00;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic logic [7:0] gf_div(input logic [7:0] a, input logic [7:0] b);
    if (a == 8'h00 || b == 8'h00)
      return 8'h00;
    return gf_exp[gf_log[a] + 255 - gf_log[b]];
  endfunction

  function automatic logic [7:0] gf_alpha(input int power);
    return gf_exp[((power % 255) + 255) % 255];
  endfunction

  // REFERENCE DECODING
  typedef struct packed {
    logic [3:0][7:0] syndrome;
    logic corrected;
    logic uncorrectable;
    logic [1:0] roots;
    logic [1:0][5:0] position;
    logic [1:0][7:0] magnitude;
    logic [255:0] fixed;
  } decode_t;

  function automatic decode_t decode(input logic [287:0] word);
    decode_t result;
    logic [7:0] s [4];
    logic [7:0] det;
    logic [7:0] l1;
    logic [7:0] l2;
    logic [7:0] lambda [3];
    logic [7:0] a_term;
    logic [7:0] b_term;
    logic [7:0] value;
    int degree;
    int found;

    result = '0;
    for (int j = 0; j < 4; j++) begin
      s[j] = 8'h00;
      for (int i = 0; i < 36; i++)
        s[j] = s[j] ^ gf_mul(word[8*i +: 8], gf_alpha(j * i));
      result.syndrome[j] = s[j];
    end

    det = gf_mul(s[1], s[1]) ^ gf_mul(s[0], s[2]);
    l1 = gf_mul(s[0], s[3]) ^ gf_mul(s[1], s[2]);
    l2 = gf_mul(s[2], s[2]) ^ gf_mul(s[1], s[3]);
    if (s[0] == 0 && s[1] == 0 && s[2] == 0 && s[3] == 0) begin
      degree = 0;
      lambda[0] = 8'h01;
      lambda[1] = 8'h00;
      lambda[2] = 8'h00;
    end else if (det != 0) begin
      degree = 2;
      lambda[0] = det;
      lambda[1] = l1;
      lambda[2] = l2;
    end else if (l1 == 0 && l2 == 0 && s[0] != 0) begin
      degree = 1;
      lambda[0] = s[0];
      lambda[1] = s[1];
      lambda[2] = 8'h00;
    end else begin
      degree = -1;
      lambda[0] = 8'h00;
      lambda[1] = 8'h00;
      lambda[2] = 8'h00;
    end

    found = 0;
    if (degree >= 0) begin
      for (int i = 0; i < 36; i++) begin
        value = lambda[0] ^ gf_mul(lambda[1], gf_alpha(-i)) ^ gf_mul(lambda[2], gf_alpha(-2 * i));
        if (value == 0) begin
          if (found < 2)
            result.position[found] = 6'(i);
          found++;
        end
      end
    end

    result.fixed = word[287:32];
    result.corrected = (degree > 0) && (found == degree);
    result.uncorrectable = (degree < 0) || (found != degree);
    if (result.corrected) begin
      result.roots = 2'(found);
      a_term = gf_div(gf_mul(lambda[0], s[0]), lambda[1]);
      b_term = gf_div(gf_mul(lambda[0], s[1]), lambda[1]) ^ s[0];
      for (int k = 0; k < found; k++) begin
        result.magnitude[k] = gf_mul(a_term, gf_alpha(int'(result.position[k]))) ^ b_term;
        if (result.position[k] >= 4)
          result.fixed[8*(result.position[k] - 4) +: 8] = result.fixed[8*(result.position[k] - 4) +: 8] ^ result.magnitude[k];
      end
    end
    return result;
  endfunction

  // SCOREBOARD
  typedef struct packed {
    int capture;
    logic [287:0] word;
  } flight_t;

  flight_t in_flight [$];
  logic [16:0] transfers [$];   // bit 16 marks the last transfer of an entry
  int occupancy = 0;
  int beat_index = 0;
  bit drop_due = 1'b0;
  bit data_known = 1'b0;
  logic [255:0] last_data = '0;
  bit last_uncorrectable = 1'b0;
  bit last_corrected = 1'b0;
  bit hold_armed = 1'b0;
  logic [15:0] hold_data = '0;
  bit vector_data_armed = 1'b0;
  int compare_start = -1;
  int codewords = 0;
  int events_written = 0;
  int events_dropped = 0;
  int transfers_taken = 0;
  int latency_min = 1 << 30;
  int latency_max = -1;

  function automatic bit line_cfg(input int line);
    if (line >= lines)
      return in_lines[lines - 1][291];
    return in_lines[line][291];
  endfunction

  function automatic void push_event(input decode_t result);
    int index;
    index = beat_index;
    if (result.uncorrectable) begin
      transfers.push_back({1'b0, 1'b1, 2'b00, 13'(index >> 16)});
      transfers.push_back({1'b0, 16'(index)});
      transfers.push_back({1'b0, result.syndrome[1], result.syndrome[0]});
      transfers.push_back({1'b1, result.syndrome[3], result.syndrome[2]});
    end else begin
      for (int k = 0; k < int'(result.roots); k++)
        transfers.push_back({k == int'(result.roots) - 1, 1'b0, k == int'(result.roots) - 1, result.position[k], result.magnitude[k]});
    end
  endfunction

  // OUTPUT CHECKS
  task automatic check_vectors(input int line);
    logic [279:0] expected;
    expected = out_lines[line];
    checks++;
    if (expected[258])
      vector_data_armed = 1'b1;
    if (out_valid !== expected[258])
      fail($sformatf("out_valid %0b, vector %0b", out_valid, expected[258]));
    if (out_uncorrectable !== expected[257])
      fail($sformatf("out_uncorrectable %0b, vector %0b", out_uncorrectable, expected[257]));
    if (out_corrected !== expected[256])
      fail($sformatf("out_corrected %0b, vector %0b", out_corrected, expected[256]));
    if (event_valid !== expected[260])
      fail($sformatf("event_valid %0b, vector %0b", event_valid, expected[260]));
    if (event_dropped !== expected[259])
      fail($sformatf("event_dropped %0b, vector %0b", event_dropped, expected[259]));
    if (expected[260] && event_data !== expected[276:261])
      fail($sformatf("event_data %04h, vector %04h", event_data, expected[276:261]));
    if (vector_data_armed && out_data !== expected[255:0])
      fail($sformatf("out_data %064h, vector %064h", out_data, expected[255:0]));
  endtask

  task automatic check_outputs();
    flight_t head;
    decode_t result;
    logic [255:0] unchanged;
    logic [255:0] with_cfg;
    bit cfg_steady;
    bit cfg_value;
    int latency;

    if (out_valid) begin
      if (in_flight.size() == 0) begin
        fail("out_valid with no codeword in the tile");
      end else begin
        head = in_flight.pop_front();
        latency = cycle - head.capture;
        latency_min = (latency < latency_min) ? latency : latency_min;
        latency_max = (latency > latency_max) ? latency : latency_max;
        if (latency != LATENCY)
          fail($sformatf("codeword captured at E%0d left after %0d cycles", head.capture, latency));
        result = decode(head.word);
        unchanged = head.word[287:32];
        cfg_value = line_cfg(head.capture + 4);
        cfg_steady = 1'b1;
        for (int line = head.capture + 1; line <= head.capture + 5; line++)
          if (line_cfg(line) != cfg_value)
            cfg_steady = 1'b0;
        with_cfg = (result.corrected && cfg_value) ? result.fixed : unchanged;
        if (out_uncorrectable !== result.uncorrectable)
          fail($sformatf("out_uncorrectable %0b, decoding of the codeword captured at E%0d gives %0b", out_uncorrectable, head.capture, result.uncorrectable));
        if (out_corrected !== result.corrected)
          fail($sformatf("out_corrected %0b, decoding of the codeword captured at E%0d gives %0b", out_corrected, head.capture, result.corrected));
        if (cfg_steady && out_data !== with_cfg)
          fail($sformatf("out_data of the codeword captured at E%0d differs from its decoding", head.capture));
        if (!cfg_steady && out_data !== result.fixed && out_data !== unchanged)
          fail($sformatf("out_data of the codeword captured at E%0d matches neither setting of cfg_correct_en", head.capture));
        codewords++;
        if (result.corrected || result.uncorrectable) begin
          if (occupancy >= QUEUE_DEPTH) begin
            drop_due = 1'b1;
            events_dropped++;
          end else begin
            push_event(result);
            occupancy++;
            events_written++;
          end
        end
        beat_index = (beat_index + 1) % (1 << 29);
      end
      data_known = 1'b1;
      last_data = out_data;
      last_uncorrectable = out_uncorrectable;
      last_corrected = out_corrected;
    end else begin
      if (data_known && out_data !== last_data)
        fail("out_data changed while out_valid is low");
      if (out_uncorrectable !== last_uncorrectable)
        fail("out_uncorrectable changed while out_valid is low");
      if (out_corrected !== last_corrected)
        fail("out_corrected changed while out_valid is low");
    end
  endtask

  task automatic check_events(input bit dropped_expected);
    if (event_dropped !== dropped_expected)
      fail($sformatf("event_dropped %0b, queue model gives %0b", event_dropped, dropped_expected));
    if (event_valid !== (occupancy > 0))
      fail($sformatf("event_valid %0b with %0d entries in the queue", event_valid, occupancy));
    if (hold_armed && (!event_valid || event_data !== hold_data))
      fail($sformatf("event transfer %04h withdrawn or changed before it was taken", hold_data));
    if (event_valid && transfers.size() > 0 && event_data !== transfers[0][15:0])
      fail($sformatf("event_data %04h, expected transfer %04h", event_data, transfers[0][15:0]));
    if (event_valid && transfers.size() == 0)
      fail("event_valid with no expected transfer");
  endtask

  // STATE AT EACH EDGE
  task automatic edge_update(input bit reset_low, input bit valid_in, input logic [287:0] word_in, input bit ready_in);
    logic [16:0] head;
    if (reset_low) begin
      in_flight.delete();
      transfers.delete();
      occupancy = 0;
      beat_index = 0;
      drop_due = 1'b0;
      last_uncorrectable = 1'b0;
      last_corrected = 1'b0;
      hold_armed = 1'b0;
      return;
    end
    hold_armed = event_valid && !ready_in;
    hold_data = event_data;
    if (event_valid && ready_in && transfers.size() > 0) begin
      head = transfers.pop_front();
      transfers_taken++;
      if (head[16])
        occupancy--;
    end
    if (valid_in)
      in_flight.push_back('{capture: cycle, word: word_in});
  endtask

  // CLOCK
  initial begin : clock_process
    wait (period_ns > 0.0 && test_name != "");
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // WATCHDOG
  initial begin : watchdog
    wait (test_name != "");
    #(period_ns * WATCHDOG_CYCLES);
    if (!finished) begin
      fail("watchdog: the run did not end in time");
      finish_run();
    end
  end

  // MAIN SEQUENCE
  initial begin : main_sequence
    string test;
    logic [291:0] line_value;
    bit reset_seen;
    bit dropped_expected;
    real period_arg;
    int reports_arg;

    gf_build();
    if ($test$plusargs("trace"))
      trace = 1'b1;
    if ($value$plusargs("reports=%d", reports_arg))
      max_reports = reports_arg;
    if ($value$plusargs("period_ns=%f", period_arg))
      period_ns = period_arg;
    if (!$value$plusargs("test=%s", test)) begin
      test_name = "none";
      fail("no +test= given");
      finish_run();
    end
    if (test != "classes" && test != "backpressure" && test != "reset" && test != "correct_off" && test != "sustained") begin
      test_name = test;
      fail({"unknown test ", test});
      finish_run();
    end
    if ($value$plusargs("cases=%s", case_root))
      $display("vectors from %s", case_root);
    case_dir = {case_root, "/tile/", test};
    load_case();
    test_name = test;

    reset_seen = 1'b0;
    for (int line = 0; line < lines + DRAIN_CYCLES; line++) begin
      @(negedge core_clk);
      cycle = line;
      if (line < lines) begin
        line_value = in_lines[line];
        cfg_correct_en = line_value[291];
        reset_n = line_value[290];
        event_ready = line_value[289];
        cw_valid = line_value[288];
        cw_data = line_value[287:0];
      end else begin
        reset_n = 1'b1;
        event_ready = 1'b1;
        cw_valid = 1'b0;
      end

      @(posedge core_clk);
      if (trace)
        $display("cycle %0d: out_valid %0b flags %0b%0b, event_valid %0b data %04h ready %0b dropped %0b, queue %0d, transfers %0d",
                 line, out_valid, out_uncorrectable, out_corrected, event_valid, event_data, event_ready, event_dropped, occupancy, transfers.size());
      if (compare_start >= 0 && line >= compare_start) begin
        if (line < lines)
          check_vectors(line);
        dropped_expected = drop_due;
        drop_due = 1'b0;
        check_events(dropped_expected);
        check_outputs();
      end
      if (!reset_n && !reset_seen) begin
        reset_seen = 1'b1;
        compare_start = line + 1;
      end
      edge_update(!reset_n, cw_valid, cw_data, event_ready);
      if (errors > 200) begin
        $display("stopping after 200 errors");
        finish_run();
      end
    end

    if (compare_start < 0)
      fail("the case never asserts reset_n");
    if (in_flight.size() != 0)
      fail($sformatf("%0d codewords never left the tile", in_flight.size()));
    if (occupancy != 0 || transfers.size() != 0)
      fail($sformatf("%0d queue entries (%0d transfers) never left the tile", occupancy, transfers.size()));
    if (codewords == 0)
      fail("no codeword left the tile");
    $display("run %s: %0d lines, %0d codewords, latency %0d to %0d, %0d events written, %0d dropped, %0d transfers, %0d vector lines compared",
             test_name, lines, codewords, latency_min, latency_max, events_written, events_dropped, transfers_taken, checks);
    finish_run();
  end

endmodule
