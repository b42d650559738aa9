// Self-checking testbench of the vertical-bus decoder top level.
module vbus_decoder_tb;

  // LIMITS
  localparam int MAX_LINES = 4096;
  localparam int MAX_FINAL = 1024;
  localparam int IDLE_CYCLES = 2000;
  localparam int LATENCY = 6;
  localparam int COUNTER_WORDS = 288;
  localparam int STATUS_BASE = 288;
  localparam int LOG_STATUS_LINE = 312;
  localparam int LOG_BASE = 313;
  localparam logic [31:0] ID_VALUE = 32'h5253_0100;
  localparam real MGMT_PERIOD = 2.0;
  localparam real RESET_NS = 32.0;

  localparam string TESTS [12] = '{"workload", "clean", "fault_reads", "reset_core", "reset_mgmt", "reset_both",
                                   "after_reset", "log", "overflow", "unaligned", "clear", "regs"};

  // response status
  localparam int DONE = 0;
  localparam int BAD = 1;
  localparam int LOST = 2;
  localparam int DONE_OR_BAD = 3;

  // value checks
  localparam int CHECK_NONE = 0;
  localparam int CHECK_EXACT = 1;
  localparam int CHECK_COUNTER = 2;
  localparam int CHECK_STATUS = 3;
  localparam int CHECK_LOG_STATUS = 4;
  localparam int CHECK_LOG = 5;
  localparam int CHECK_AFTER_CLEAR = 6;
  localparam int CHECK_FINAL_CLEARED = 7;
  localparam int CHECK_STATUS_AFTER_CLEAR = 8;
  localparam int CHECK_FINAL_STATUS_CLEARED = 9;

  // response ready behaviour
  localparam int READY_RANDOM = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_LOW = 2;
  localparam int READY_HEADER_ONLY = 3;

  // DUT PORTS
  logic core_clk = 1'b1;
  logic mgmt_clk = 1'b0;
  logic core_rst_n = 1'b1;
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
  logic mgmt_rsp_ready = 1'b0;
  wire [31:0] mgmt_rsp_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = 9'h000;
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

  // RUN STATE
  real core_period = 1.0;
  real mgmt_phase = 0.371;
  string test_name = "";
  string case_name = "";
  string case_root = "tests/cases";
  bit setup_done = 1'b0;
  bit finished = 1'b0;
  int errors = 0;
  int max_reports = 40;
  bit trace = 1'b0;
  int core_cycle = 0;
  logic [31:0] seed = 32'h1f2e_3d4c;

  task automatic fail(input string message);
    if (finished)
      return;
    errors++;
    if (errors <= max_reports)
      $display("ERROR %0t ps, core cycle %0d: %s", $time, core_cycle, message);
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

  function automatic int random_below(input int limit);
    if (limit <= 1)
      return 0;
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return int'(seed % 32'(limit));
  endfunction

  // VECTORS
  logic [2307:0] bond_lines [0:MAX_LINES-1];
  logic [2059:0] l2_lines [0:MAX_LINES-1];
  logic [63:0] final_lines [0:MAX_FINAL-1];
  logic [31:0] length_lines [0:1];
  int lines = 0;
  int final_count = 0;
  int final_held = 0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string folder;
    string names [4];
    folder = {case_root, "/top/", case_name};
    names[0] = "length.hex";
    names[1] = "bond.hex";
    names[2] = "l2.hex";
    names[3] = "final.hex";
    foreach (names[i]) begin
      if (!file_exists({folder, "/", names[i]})) begin
        fail({"missing vector file ", folder, "/", names[i]});
        finish_run();
      end
    end
    length_lines[0] = 32'h0;
    length_lines[1] = 32'h0;
    $readmemh({folder, "/length.hex"}, length_lines, 0, 1);
    lines = int'(length_lines[0]);
    final_count = int'(length_lines[1]);
    if (lines < 64 || lines > MAX_LINES || final_count < LOG_BASE || final_count > MAX_FINAL) begin
      fail($sformatf("case %s has %0d lines and %0d final lines", case_name, lines, final_count));
      finish_run();
    end
    $readmemh({folder, "/bond.hex"}, bond_lines, 0, lines - 1);
    $readmemh({folder, "/l2.hex"}, l2_lines, 0, lines - 1);
    $readmemh({folder, "/final.hex"}, final_lines, 0, final_count - 1);
    final_held = int'(final_lines[LOG_STATUS_LINE][8:0]);
    if (final_count != LOG_BASE + final_held) begin
      fail($sformatf("final.hex has %0d lines for %0d held records", final_count, final_held));
      finish_run();
    end
  endtask

  // CORE RESET EPISODES
  // Times come from the pin as the core driver will move it, and edges from the
  // rule of the Resets section: a low run over lines i to r-1 holds the core
  // domain in reset at edges E(i+1) to E(r+2).
  localparam int MAX_EPISODES = 8;
  int episodes = 0;
  real episode_fall [MAX_EPISODES];
  real episode_rise [MAX_EPISODES];
  bit episode_lost_seen [MAX_EPISODES];
  bit core_reset_edge [0:MAX_LINES-1];
  int compare_start = 0;
  real final_epoch_time = 0.0;
  int mid_reset_line = -1;
  int first_fall_line = -1;
  int mid_release_line = -1;

  function automatic real line_middle(input int line);
    return (real'(line) + 0.5) * core_period;
  endfunction

  task automatic find_episodes();
    bit level;
    int fall_line;
    level = 1'b1;
    fall_line = 0;
    for (int line = 0; line < MAX_LINES; line++)
      core_reset_edge[line] = 1'b0;
    for (int line = 0; line < lines; line++) begin
      if (bond_lines[line][2305] != level) begin
        level = bond_lines[line][2305];
        if (!level) begin
          fall_line = line;
          if (first_fall_line < 0)
            first_fall_line = line;
          if (episodes < MAX_EPISODES)
            episode_fall[episodes] = line_middle(line);
        end else begin
          if (episodes < MAX_EPISODES) begin
            episode_rise[episodes] = line_middle(line);
            episode_lost_seen[episodes] = 1'b0;
          end
          episodes++;
          for (int edge_line = fall_line + 1; edge_line <= line + 2 && edge_line < MAX_LINES; edge_line++)
            core_reset_edge[edge_line] = 1'b1;
          final_epoch_time = line_middle(line);
          if (fall_line > 0) begin
            mid_reset_line = fall_line;
            mid_release_line = line;
          end
        end
      end
    end
    if (!level || episodes == 0 || episodes > MAX_EPISODES || bond_lines[0][2305]) begin
      fail("the case must start in core reset and end out of it");
      finish_run();
    end
    compare_start = first_fall_line + 2;
  endtask

  // CORE DRIVER AND L2 CHECKS
  typedef struct packed {
    logic [2303:0] data;
    logic [2047:0] expected_data;
    logic [7:0] expected_uncorrectable;
  } inject_t;

  inject_t inject_queue [$];
  inject_t injected [int];
  int taken_beats [$];
  int beats_seen = 0;
  int first_beat_cycle = -1;
  int last_beat_cycle = -1;
  int latency_min = 1 << 30;
  int latency_max = -1;
  bit l2_data_armed = 1'b0;
  bit idle_done = 1'b0;
  real core_rise_time = 0.0;
  bit release_due = 1'b0;

  task automatic check_l2(input int cycle);
    logic [2059:0] expected;
    logic [7:0] differing;
    int taken;
    int latency;
    if (cycle < compare_start)
      return;
    if (cycle < lines) begin
      expected = l2_lines[cycle];
      if (expected[2056])
        l2_data_armed = 1'b1;
      if (l2_valid !== expected[2056] || l2_uncorrectable !== expected[2055:2048] || (l2_data_armed && l2_data !== expected[2047:0])) begin
        differing = 8'h00;
        for (int k = 0; k < 8; k++)
          differing[k] = l2_data_armed && l2_data[256*k +: 256] !== expected[256*k +: 256];
        fail($sformatf("l2_valid %0b (vector %0b), l2_uncorrectable %02h (vector %02h), l2_data differs in codewords %08b",
                       l2_valid, expected[2056], l2_uncorrectable, expected[2055:2048], differing));
      end
    end
    if (case_name == "clean" && l2_uncorrectable != 8'h00)
      fail($sformatf("l2_uncorrectable %02h in the clean case", l2_uncorrectable));

    if (l2_valid) begin
      if (taken_beats.size() == 0) begin
        fail("l2_valid with no beat in flight");
      end else begin
        taken = taken_beats.pop_front();
        latency = cycle - taken;
        if (injected.exists(taken)) begin
          if (l2_data !== injected[taken].expected_data || l2_uncorrectable !== injected[taken].expected_uncorrectable)
            fail($sformatf("injected beat taken at E%0d: l2_uncorrectable %02h (expected %02h), l2_data %s",
                           taken, l2_uncorrectable, injected[taken].expected_uncorrectable,
                           l2_data === injected[taken].expected_data ? "as expected" : "differs"));
          injected.delete(taken);
        end
        latency_min = (latency < latency_min) ? latency : latency_min;
        latency_max = (latency > latency_max) ? latency : latency_max;
        if (latency != LATENCY)
          fail($sformatf("beat taken at E%0d reached l2_valid after %0d cycles", taken, latency));
      end
      beats_seen++;
      if (first_beat_cycle < 0)
        first_beat_cycle = cycle;
      last_beat_cycle = cycle;
    end
    while (taken_beats.size() > 0 && cycle - taken_beats[0] >= LATENCY) begin
      fail($sformatf("beat taken at E%0d never reached l2_valid", taken_beats[0]));
      void'(taken_beats.pop_front());
    end
  endtask

  initial begin : core_driver
    logic [2307:0] line_value;
    bit pin;
    wait (setup_done);
    for (int cycle = 0; ; cycle++) begin
      @(negedge core_clk);
      core_cycle = cycle;
      if (cycle < lines) begin
        line_value = bond_lines[cycle];
        pin = line_value[2305];
        bond_valid = line_value[2304];
        bond_data = line_value[2303:0];
      end else if (inject_queue.size() > 0) begin
        pin = 1'b1;
        injected[cycle] = inject_queue.pop_front();
        bond_valid = 1'b1;
        bond_data = injected[cycle].data;
      end else begin
        pin = 1'b1;
        bond_valid = 1'b0;
        bond_data = '0;
      end
      if (pin != core_rst_n) begin
        core_rst_n = pin;
        if (pin) begin
          core_rise_time = $realtime;
          release_due = 1'b1;
        end
      end

      @(posedge core_clk);
      check_l2(cycle);
      if (cycle < compare_start || (cycle < lines && core_reset_edge[cycle]))
        taken_beats.delete();
      else if (bond_valid)
        taken_beats.push_back(cycle);
      if (cycle == lines + IDLE_CYCLES - 1)
        idle_done = 1'b1;
      if (errors > 2000) begin
        $display("stopping after 2000 errors");
        finish_run();
      end
    end
  end

  // CLOCKS
  initial begin : core_clock
    wait (setup_done);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin : mgmt_clock
    wait (setup_done);
    #(mgmt_phase);
    forever begin
      mgmt_clk = ~mgmt_clk;
      #(MGMT_PERIOD / 2.0);
    end
  end

  // MANAGEMENT REQUESTS AND EXPECTED RESPONSES
  typedef struct {
    int id;
    logic [31:0] header;
    int status;
    int words;
    int check;
    logic [63:0] value;
    int slot;
    int held_floor;
    bit any_epoch;
    bit must_lost;
    real bound;
    real taken;
  } expect_t;

  typedef struct packed {
    logic [31:0] word;
    int id;
    logic first;
    logic last;
  } request_word_t;

  request_word_t request_words [$];
  request_word_t packet_taken [$];
  expect_t templates [int];
  expect_t pending [$];
  int next_id = 0;

  // results by request id: 1 answered, 2 wiped by a management reset
  int result_state [int];
  int result_status [int];
  logic [63:0] result_value [int];
  real result_taken [int];
  real result_offer [int];

  // live bounds
  logic [63:0] last_counter [0:COUNTER_WORDS-1];
  logic [31:0] last_status [0:23];
  logic [31:0] last_log_status = '0;
  int live_held = 0;
  bit control_written = 1'b0;

  // clear run
  real clear_taken = 0.0;
  real clear_offer = 0.0;
  logic [63:0] before_clear [0:COUNTER_WORDS-1];
  real before_clear_taken [0:COUNTER_WORDS-1];
  bit status_cleared = 1'b0;
  real status_clear_taken = 0.0;
  real status_clear_offer = 0.0;
  logic [31:0] before_status_clear [0:23];
  real before_status_taken [0:23];

  function automatic expect_t new_expect(input logic [31:0] header, input int status, input int words);
    expect_t e;
    e.id = next_id;
    e.header = header;
    e.status = status;
    e.words = words;
    e.check = CHECK_NONE;
    e.value = '0;
    e.slot = 0;
    e.held_floor = live_held;
    e.any_epoch = 1'b0;
    e.must_lost = 1'b0;
    e.bound = 0.0;
    e.taken = 0.0;
    return e;
  endfunction

  function automatic int submit(input expect_t e, input bit two_words, input logic [31:0] data);
    int id;
    id = next_id;
    next_id++;
    e.id = id;
    templates[id] = e;
    result_state[id] = 0;
    request_words.push_back('{word: e.header, id: (two_words ? -1 : id), first: 1'b1, last: !two_words});
    if (two_words)
      request_words.push_back('{word: data, id: id, first: 1'b0, last: 1'b1});
    return id;
  endfunction

  // Register map of the interface specification, section Registers.
  function automatic bit register_mapped(input int address);
    if (address >= 0 && address <= 3)
      return 1'b1;
    if (address >= 16 && address < 48 && (address % 4) != 3)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic int status_slot(input int address);
    return STATUS_BASE + 3 * ((address - 16) / 4) + ((address - 16) % 4);
  endfunction

  function automatic int read_register(input int address, input int check, input logic [63:0] value, input logic [31:0] ignored);
    expect_t e;
    e = new_expect(32'h1000_0000 | ignored | 32'(address & 12'hfff), DONE, 1);
    if (!register_mapped(address)) begin
      e.status = BAD;
      e.words = 0;
      e.any_epoch = 1'b1;
    end else begin
      e.check = check;
      e.value = value;
      if (address >= 16)
        e.slot = status_slot(address);
      if (check == CHECK_EXACT && (address == 0 || address == 2 || (address == 1 && !control_written)))
        e.any_epoch = 1'b1;
    end
    return submit(e, 1'b0, 32'h0);
  endfunction

  function automatic int write_register(input int address, input logic [31:0] data);
    expect_t e;
    e = new_expect(32'h2000_0000 | 32'(address & 12'hfff), DONE, 0);
    if (address != 1 && address != 2)
      e.status = BAD;
    e.any_epoch = 1'b1;
    return submit(e, 1'b1, data);
  endfunction

  function automatic int read_counter(input int tile, input int position, input int check, input logic [31:0] ignored);
    expect_t e;
    e = new_expect(32'h3000_0000 | ignored | 32'((tile & 7) << 8) | 32'(position & 63), DONE, 2);
    if (position >= 36) begin
      e.status = BAD;
      e.words = 0;
      e.any_epoch = 1'b1;
    end else begin
      e.check = check;
      e.slot = 36 * tile + position;
      e.value = final_lines[e.slot];
    end
    return submit(e, 1'b0, 32'h0);
  endfunction

  function automatic int read_log(input int index, input int check);
    expect_t e;
    e = new_expect(32'h4000_0000 | 32'(index & 255), DONE, 2);
    e.check = check;
    e.slot = index;
    if (check == CHECK_EXACT) begin
      if (index < final_held)
        e.value = final_lines[LOG_BASE + index];
      else begin
        e.status = BAD;
        e.words = 0;
      end
    end else begin
      e.status = DONE_OR_BAD;
    end
    return submit(e, 1'b0, 32'h0);
  endfunction

  function automatic int bad_opcode(input logic [3:0] opcode, input logic [27:0] rest);
    expect_t e;
    e = new_expect({opcode, rest}, BAD, 0);
    e.any_epoch = 1'b1;
    return submit(e, 1'b0, 32'h0);
  endfunction

  // A lone header word, left half-received on purpose.
  task automatic header_only(input logic [31:0] word);
    request_words.push_back('{word: word, id: -1, first: 1'b1, last: 1'b1});
  endtask

  // RESPONSE CHECKS
  function automatic int episode_of(input real taken);
    for (int k = 0; k < episodes; k++)
      if (taken < episode_rise[k])
        return k;
    return -1;
  endfunction

  function automatic bit counter_within(input logic [63:0] value, input logic [63:0] limit);
    if (value[15:0] > limit[15:0])
      return 1'b0;
    for (int b = 0; b < 8; b++)
      if (value[16 + 6*b +: 6] > limit[16 + 6*b +: 6])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit flips_consistent(input logic [63:0] value);
    for (int b = 0; b < 8; b++)
      if (32'(value[16 + 6*b +: 6]) > 32'(value[15:0]))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string describe(input expect_t e);
    return $sformatf("request %0d (header %08h, taken at %0.3f ns)", e.id, e.header, e.taken);
  endfunction

  task automatic check_value(input expect_t e, input logic [63:0] value, input real offer);
    int count;
    real limit;
    case (e.check)
      CHECK_EXACT: begin
        if (value !== e.value)
          fail($sformatf("%s returned %016h, expected %016h", describe(e), value, e.value));
      end
      CHECK_COUNTER: begin
        if (!counter_within(value, e.value))
          fail($sformatf("%s: counter %016h exceeds its final value %016h", describe(e), value, e.value));
        if (!counter_within(last_counter[e.slot], value))
          fail($sformatf("%s: counter %016h fell below an earlier read %016h", describe(e), value, last_counter[e.slot]));
        if (!flips_consistent(value))
          fail($sformatf("%s: counter %016h has a flip count above its symbol count", describe(e), value));
        last_counter[e.slot] = value;
      end
      CHECK_STATUS: begin
        if (value[31:0] > e.value[31:0])
          fail($sformatf("%s: count %0d exceeds its final value %0d", describe(e), value[31:0], e.value[31:0]));
        if (value[31:0] < last_status[e.slot - STATUS_BASE])
          fail($sformatf("%s: count %0d fell below an earlier read %0d", describe(e), value[31:0], last_status[e.slot - STATUS_BASE]));
        last_status[e.slot - STATUS_BASE] = value[31:0];
      end
      CHECK_LOG_STATUS: begin
        if (value[8:0] > e.value[8:0] || value[31:16] > e.value[31:16])
          fail($sformatf("%s: LOG_STATUS %08h exceeds its final value %08h", describe(e), value[31:0], e.value[31:0]));
        if (value[8:0] < last_log_status[8:0] || value[31:16] < last_log_status[31:16])
          fail($sformatf("%s: LOG_STATUS %08h fell below an earlier read %08h", describe(e), value[31:0], last_log_status));
        last_log_status = value[31:0];
        if (int'(value[8:0]) > live_held)
          live_held = int'(value[8:0]);
      end
      CHECK_LOG: begin
        if (e.slot >= final_held)
          fail($sformatf("%s: record %0d was read, but only %0d are held at the end", describe(e), e.slot, final_held));
        else if (value !== final_lines[LOG_BASE + e.slot])
          fail($sformatf("%s: record %0d is %016h, expected %016h", describe(e), e.slot, value, final_lines[LOG_BASE + e.slot]));
      end
      CHECK_AFTER_CLEAR: begin
        // At most one update a cycle, all after the clear was requested.
        limit = (offer - clear_taken) / core_period + 1.0;
        count = int'(value[15:0]);
        if (real'(count) > limit)
          fail($sformatf("%s: %0d symbols counted within %0.1f cycles of the clear", describe(e), count, limit));
        if (!counter_within(value, e.value))
          fail($sformatf("%s: counter %016h exceeds the uncleared final value %016h", describe(e), value, e.value));
        if (!counter_within(last_counter[e.slot], value))
          fail($sformatf("%s: counter %016h fell below an earlier read since the clear %016h", describe(e), value, last_counter[e.slot]));
        if (!flips_consistent(value))
          fail($sformatf("%s: counter %016h has a flip count above its symbol count", describe(e), value));
        last_counter[e.slot] = value;
      end
      CHECK_FINAL_CLEARED: begin
        check_final_cleared(e, value);
      end
      CHECK_STATUS_AFTER_CLEAR: begin
        limit = (offer - status_clear_taken) / core_period + 1.0;
        if (real'(value[31:0]) > limit)
          fail($sformatf("%s: count %0d within %0.1f cycles of the status clear", describe(e), value[31:0], limit));
        if (value[31:0] < last_status[e.slot - STATUS_BASE])
          fail($sformatf("%s: count %0d fell below an earlier read since the clear %0d", describe(e), value[31:0], last_status[e.slot - STATUS_BASE]));
        last_status[e.slot - STATUS_BASE] = value[31:0];
      end
      CHECK_FINAL_STATUS_CLEARED: begin
        count = int'(e.value[31:0]) - int'(before_status_clear[e.slot - STATUS_BASE]);
        limit = real'(count) - (status_clear_offer - before_status_taken[e.slot - STATUS_BASE]) / core_period - 1.0;
        if (int'(value[31:0]) > count || real'(value[31:0]) < limit)
          fail($sformatf("%s: count %0d after the status clear, expected %0.1f to %0d", describe(e), value[31:0], limit, count));
      end
      default: begin
      end
    endcase
  endtask

  // Symbols counted after a clear at E(x): the final count without the clear
  // less every update up to E(x). Updates up to E(x) are at least the read made
  // before the clear and at most that read plus one a cycle until the clear's
  // response was offered.
  task automatic check_final_cleared(input expect_t e, input logic [63:0] value);
    int upper;
    int lower;
    int count;
    count = int'(value[15:0]);
    upper = int'(e.value[15:0]) - int'(before_clear[e.slot][15:0]);
    lower = upper - int'((clear_offer - before_clear_taken[e.slot]) / core_period) - 1;
    if (e.value == 64'h0) begin
      if (value != 64'h0)
        fail($sformatf("%s: counter %016h, expected 0", describe(e), value));
    end else begin
      if (count > upper || count < lower)
        fail($sformatf("%s: %0d symbols after the clear, expected %0d to %0d", describe(e), count, lower, upper));
      if (!counter_within(value, e.value))
        fail($sformatf("%s: counter %016h exceeds the uncleared final value %016h", describe(e), value, e.value));
      if (!flips_consistent(value))
        fail($sformatf("%s: counter %016h has a flip count above its symbol count", describe(e), value));
    end
  endtask

  task automatic check_response(input expect_t e, input int status, input int count, input logic [63:0] value, input real offer);
    int episode;
    bit current;
    episode = episode_of(e.taken);
    if (trace)
      $display("%0.3f ns: response to %s: status %0d, %0d words, %016h, offered at %0.3f ns", $realtime, describe(e), status, count, value, offer);
    if (status == LOST) begin
      if (count != 0)
        fail($sformatf("%s: lost response with %0d data words", describe(e), count));
      if (episode < 0 || offer < episode_fall[episode])
        fail($sformatf("%s: lost response without a core reset while it was outstanding", describe(e)));
      else
        episode_lost_seen[episode] = 1'b1;
    end else begin
      if (e.must_lost)
        fail($sformatf("%s was outstanding at the core reset, but got status %0d", describe(e), status));
      if (episode >= 0 && e.taken >= episode_fall[episode])
        fail($sformatf("%s was taken during a core reset, but got status %0d", describe(e), status));
      if (episode >= 0 && episode_lost_seen[episode] && offer > episode_fall[episode])
        fail($sformatf("%s answered after an earlier request got a lost response", describe(e)));
      if (status == 3)
        fail($sformatf("%s: reserved status 3", describe(e)));
      else if (e.status == DONE_OR_BAD ? status != DONE && status != BAD : status != e.status)
        fail($sformatf("%s: status %0d, expected %0d", describe(e), status, e.status));
      else if (status == DONE && count != e.words)
        fail($sformatf("%s: %0d data words, expected %0d", describe(e), count, e.words));
      else if (status == BAD && count != 0)
        fail($sformatf("%s: bad request with %0d data words", describe(e), count));
      else if (status == BAD && e.status == DONE_OR_BAD && e.slot < e.held_floor)
        fail($sformatf("%s: record %0d refused although %0d were held before the request", describe(e), e.slot, e.held_floor));
      else if (status == DONE) begin
        current = e.any_epoch || (e.taken > final_epoch_time);
        if (current)
          check_value(e, value, offer);
      end
    end
    if (e.bound > 0.0 && offer - e.taken > e.bound)
      fail($sformatf("%s: response offered after %0.3f ns, bound %0.3f ns", describe(e), offer - e.taken, e.bound));
    if (e.bound > 0.0 && e.header[31:28] == 4'h3 && offer - e.taken > counter_latency_max)
      counter_latency_max = offer - e.taken;
    if (e.bound > 0.0 && e.header[31:28] == 4'h4 && offer - e.taken > log_latency_max)
      log_latency_max = offer - e.taken;
    result_state[e.id] = 1;
    result_status[e.id] = status;
    result_value[e.id] = value;
    result_taken[e.id] = e.taken;
    result_offer[e.id] = offer;
  endtask

  // MANAGEMENT LINK DRIVER AND MONITOR
  int ready_mode = READY_RANDOM;
  bit header_taken_in_mode = 1'b0;
  int ready_burst = 0;
  int mgmt_low_edges = 0;
  int core_low_edges = 0;
  bit offering = 1'b0;
  bit rsp_hold_armed = 1'b0;
  logic [31:0] rsp_hold_data = '0;
  int words_remaining = 0;
  bit header_offered = 1'b0;
  real header_offer_time = 0.0;
  expect_t current_expect;
  bit current_known = 1'b0;
  int current_status = 0;
  int current_count = 0;
  logic [63:0] current_value = '0;
  int current_index = 0;
  real mgmt_rise_time = 0.0;
  real release_deadline = 0.0;
  bit release_watch = 1'b0;
  bit release_blocked = 1'b0;
  int responses = 0;
  int lost_responses = 0;
  int requests_taken = 0;
  int wiped_requests = 0;
  int ready_rises_checked = 0;
  bit link_armed = 1'b0;

  task automatic wipe_management();
    foreach (pending[i]) begin
      result_state[pending[i].id] = 2;
      wiped_requests++;
    end
    pending.delete();
    if (current_known)
      result_state[current_expect.id] = 2;
    current_known = 1'b0;
    words_remaining = 0;
    header_offered = 1'b0;
    rsp_hold_armed = 1'b0;
    // A packet cut by the reset is offered again from its first word.
    if (packet_taken.size() > 0 && request_words.size() > 0 && !request_words[0].first) begin
      for (int i = packet_taken.size() - 1; i >= 0; i--)
        request_words.push_front(packet_taken[i]);
    end
    packet_taken.delete();
  endtask

  task automatic take_response_word(input logic [31:0] word);
    if (words_remaining == 0) begin
      responses++;
      if (word[29:2] != 0)
        fail($sformatf("response header %08h has bits 29:2 set", word));
      current_status = int'(word[31:30]);
      current_count = int'(word[1:0]);
      current_value = '0;
      current_index = 0;
      if (current_status == LOST)
        lost_responses++;
      if (pending.size() == 0) begin
        fail($sformatf("response header %08h with no request outstanding", word));
        current_known = 1'b0;
      end else begin
        current_expect = pending.pop_front();
        current_known = 1'b1;
      end
      words_remaining = current_count;
      if (ready_mode == READY_HEADER_ONLY)
        header_taken_in_mode = 1'b1;
    end else begin
      current_value[32*current_index +: 32] = word;
      current_index++;
      words_remaining--;
    end
    if (words_remaining == 0) begin
      if (current_known)
        check_response(current_expect, current_status, current_count, current_value, header_offer_time);
      current_known = 1'b0;
      header_offered = 1'b0;
    end
  endtask

  task automatic take_request_word(input real now);
    request_word_t word;
    expect_t e;
    word = request_words.pop_front();
    requests_taken++;
    if (pending.size() >= 4)
      fail($sformatf("request word %08h taken with %0d requests outstanding", word.word, pending.size()));
    if (trace)
      $display("%0.3f ns: request word %08h taken (id %0d)", now, word.word, word.id);
    if (word.first)
      packet_taken.delete();
    packet_taken.push_back(word);
    if (word.last) begin
      packet_taken.delete();
      if (word.id >= 0) begin
        e = templates[word.id];
        e.taken = now;
        templates.delete(word.id);
        pending.push_back(e);
      end
    end
  endtask

  task automatic drive_response_ready();
    bit ready;
    case (ready_mode)
      READY_HIGH: ready = 1'b1;
      READY_LOW: ready = 1'b0;
      READY_HEADER_ONLY: ready = !header_taken_in_mode;
      default: begin
        if (ready_burst > 0) begin
          ready_burst--;
          ready = 1'b0;
        end else if (random_below(64) == 0) begin
          ready_burst = 4 + random_below(24);
          ready = 1'b0;
        end else begin
          ready = random_below(4) != 0;
        end
      end
    endcase
    mgmt_rsp_ready = ready;
  endtask

  task automatic sample_management_edge();
    real now;
    bit request_taken;
    now = $realtime;
    mgmt_low_edges = mgmt_rst_n ? 0 : mgmt_low_edges + 1;
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;

    // Management reset: the domain may still act at the first edge after the
    // pin falls, and is in reset from the second.
    if (mgmt_low_edges == 2) begin
      wipe_management();
      link_armed = 1'b1;
    end
    if (!link_armed)
      return;
    if (mgmt_low_edges >= 3) begin
      if (mgmt_rsp_valid)
        fail("mgmt_rsp_valid high during the management reset");
      if (mgmt_req_ready)
        fail("mgmt_req_ready high during the management reset");
    end
    // Ready is cleared at the second mgmt edge after core_rst_n falls, so a
    // word can still be taken at the first two, and gets a lost response.
    if (core_low_edges >= 3 && mgmt_req_ready)
      fail("mgmt_req_ready high after the second mgmt edge since core_rst_n fell");

    // Response held until taken
    if (rsp_hold_armed && mgmt_low_edges == 0) begin
      if (!mgmt_rsp_valid)
        fail($sformatf("response word %08h withdrawn before it was taken", rsp_hold_data));
      else if (mgmt_rsp_data !== rsp_hold_data)
        fail($sformatf("response word %08h changed to %08h before it was taken", rsp_hold_data, mgmt_rsp_data));
    end
    rsp_hold_armed = mgmt_rsp_valid && !mgmt_rsp_ready && mgmt_low_edges == 0;
    rsp_hold_data = mgmt_rsp_data;

    if (mgmt_low_edges < 2) begin
      if (mgmt_rsp_valid && words_remaining == 0 && !header_offered) begin
        header_offered = 1'b1;
        header_offer_time = now;
      end
      if (mgmt_rsp_valid && mgmt_rsp_ready)
        take_response_word(mgmt_rsp_data);
      request_taken = offering && mgmt_req_ready;
      if (request_taken)
        take_request_word(now);
    end

    // Link open again after a reset
    if (release_due && mgmt_rst_n && core_rst_n) begin
      release_due = 1'b0;
      release_watch = 1'b1;
      release_blocked = 1'b0;
      release_deadline = ((mgmt_rise_time + 4.0 * MGMT_PERIOD > core_rise_time + 5.0 * core_period) ?
                          mgmt_rise_time + 4.0 * MGMT_PERIOD : core_rise_time + 5.0 * core_period) + 16.0 * MGMT_PERIOD;
    end
    if (release_watch) begin
      if (pending.size() >= 4)
        release_blocked = 1'b1;
      if (mgmt_req_ready) begin
        release_watch = 1'b0;
        ready_rises_checked++;
      end else if (now > release_deadline) begin
        release_watch = 1'b0;
        if (!release_blocked && mgmt_rst_n && core_rst_n)
          fail($sformatf("mgmt_req_ready still low 16 mgmt cycles after the release (deadline %0.3f ns)", release_deadline));
      end
    end
  endtask

  initial begin : management_link
    wait (setup_done);
    forever begin
      @(negedge mgmt_clk);
      if (link_armed && request_words.size() > 0) begin
        mgmt_req_valid = 1'b1;
        mgmt_req_data = request_words[0].word;
        offering = 1'b1;
      end else begin
        mgmt_req_valid = 1'b0;
        offering = 1'b0;
      end
      if (link_armed)
        drive_response_ready();

      @(posedge mgmt_clk);
      sample_management_edge();
    end
  end

  // SEQUENCING
  task automatic wait_mgmt_cycles(input int count);
    repeat (count) @(posedge mgmt_clk);
  endtask

  task automatic wait_result(input int id);
    while (result_state[id] == 0)
      @(posedge mgmt_clk);
  endtask

  task automatic wait_link_idle();
    while (request_words.size() > 0 || pending.size() > 0 || words_remaining > 0 || templates.num() > 0)
      @(posedge mgmt_clk);
  endtask

  task automatic wait_core_cycle(input int cycle);
    while (core_cycle < cycle)
      @(posedge core_clk);
  endtask

  task automatic wait_time(input real when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  task automatic mgmt_reset_pulse(input real length);
    mgmt_rst_n = 1'b0;
    #(length);
    mgmt_rst_n = 1'b1;
    mgmt_rise_time = $realtime;
    release_due = 1'b1;
  endtask

  function automatic int in_flight();
    return request_words.size() + pending.size() + templates.num();
  endfunction

  // Words that the final state shows in use, read more often than the rest.
  int active_words [$];

  function automatic void find_active_words();
    active_words.delete();
    for (int slot = 0; slot < COUNTER_WORDS; slot++)
      if (final_lines[slot] != 64'h0)
        active_words.push_back(slot);
  endfunction

  function automatic int pick_counter_slot();
    if (active_words.size() > 0 && random_below(3) != 0)
      return active_words[random_below(active_words.size())];
    return random_below(COUNTER_WORDS);
  endfunction

  function automatic int random_read();
    int choice;
    int slot;
    int address;
    int index;
    choice = random_below(100);
    if (choice < 45) begin
      slot = pick_counter_slot();
      return read_counter(slot / 36, slot % 36, CHECK_COUNTER, 32'h0);
    end else if (choice < 65) begin
      slot = random_below(24);
      address = 16 + 4 * (slot / 3) + (slot % 3);
      return read_register(address, CHECK_STATUS, final_lines[STATUS_BASE + slot], 32'h0);
    end else if (choice < 75) begin
      return read_register(3, CHECK_LOG_STATUS, final_lines[LOG_STATUS_LINE], 32'h0);
    end else if (choice < 90) begin
      if (live_held > 0 && random_below(4) != 0)
        index = random_below(live_held);
      else
        index = random_below(256);
      return read_log(index, CHECK_LOG);
    end else if (choice < 95) begin
      return read_register(0, CHECK_EXACT, 64'(ID_VALUE), 32'h0);
    end else if (choice < 98) begin
      return read_register(1, CHECK_EXACT, 64'h1, 32'h0);
    end
    return bad_opcode(4'(5 + random_below(11)), 28'(random_below(1 << 20)));
  endfunction

  // Random reads with up to six in flight, until the given core cycle.
  task automatic traffic_reads(input int until_cycle);
    while (core_cycle < until_cycle) begin
      if (in_flight() < 6)
        void'(random_read());
      wait_mgmt_cycles(random_below(12));
    end
  endtask

  // CROSSING LATENCY
  real register_latency = 0.0;
  real counter_latency_max = 0.0;
  real log_latency_max = 0.0;

  task automatic calibrate_link();
    int id;
    for (int i = 0; i < 8; i++) begin
      id = read_register(0, CHECK_EXACT, 64'(ID_VALUE), 32'h0);
      wait_result(id);
      if (result_state[id] == 1 && result_offer[id] - result_taken[id] > register_latency)
        register_latency = result_offer[id] - result_taken[id];
      wait_mgmt_cycles(1 + random_below(5));
    end
    $display("register read latency %0.3f ns on the idle link", register_latency);
  endtask

  // One request at a time, so that each response time is the request's own.
  // A counter read waits at most 16 cycles for a reserved cycle and a log read
  // at most 256 for a cycle with no log write, on top of what a register read takes;
  // two more core cycles cover the memory read and one mgmt cycle the phase of
  // the return crossing.
  task automatic bounded_reads(input int until_cycle, input int log_share);
    int id;
    int slot;
    while (core_cycle < until_cycle) begin
      if (random_below(100) < log_share) begin
        id = read_log(live_held > 0 ? random_below(live_held) : 0, CHECK_LOG);
        templates[id].bound = register_latency + 258.0 * core_period + MGMT_PERIOD;
      end else if (random_below(8) == 0) begin
        id = read_register(3, CHECK_LOG_STATUS, final_lines[LOG_STATUS_LINE], 32'h0);
      end else begin
        slot = pick_counter_slot();
        id = read_counter(slot / 36, slot % 36, CHECK_COUNTER, 32'h0);
        templates[id].bound = register_latency + 18.0 * core_period + MGMT_PERIOD;
      end
      wait_result(id);
      wait_mgmt_cycles(random_below(6));
    end
  endtask

  // FINAL STATE
  int final_ids [$];

  task automatic final_reads(input bit cleared_counters);
    int id;
    final_ids.delete();
    for (int slot = 0; slot < COUNTER_WORDS; slot++) begin
      id = read_counter(slot / 36, slot % 36, cleared_counters ? CHECK_FINAL_CLEARED : CHECK_EXACT, 32'h0);
      final_ids.push_back(id);
    end
    for (int slot = 0; slot < 24; slot++) begin
      id = read_register(16 + 4 * (slot / 3) + (slot % 3), status_cleared ? CHECK_FINAL_STATUS_CLEARED : CHECK_EXACT,
                         final_lines[STATUS_BASE + slot], 32'h0);
      final_ids.push_back(id);
    end
    id = read_register(3, CHECK_EXACT, final_lines[LOG_STATUS_LINE], 32'h0);
    final_ids.push_back(id);
    for (int index = 0; index < final_held; index++) begin
      id = read_log(index, CHECK_EXACT);
      final_ids.push_back(id);
    end
    if (final_held < 256)
      void'(read_log(final_held, CHECK_EXACT));
    void'(read_register(0, CHECK_EXACT, 64'(ID_VALUE), 32'h0));
    if (!control_written)
      void'(read_register(1, CHECK_EXACT, 64'h1, 32'h0));
    wait_link_idle();
    foreach (final_ids[i])
      if (result_state[final_ids[i]] != 1 || result_status[final_ids[i]] != DONE)
        fail($sformatf("final read %0d got no done response", i));
  endtask

  function automatic logic [63:0] final_value(input int line);
    return result_value[final_ids[line]];
  endfunction

  // TESTS
  task automatic test_workload();
    traffic_reads(lines);
  endtask

  task automatic test_after_reset();
    int id;
    void'(read_register(0, CHECK_EXACT, 64'(ID_VALUE), 32'h0));
    void'(read_register(3, CHECK_EXACT, 64'h0, 32'h0));
    void'(read_register(2, CHECK_EXACT, 64'h0, 32'h0));
    for (int slot = 0; slot < 24; slot++)
      void'(read_register(16 + 4 * (slot / 3) + (slot % 3), CHECK_EXACT, 64'h0, 32'h0));
    for (int slot = 0; slot < COUNTER_WORDS; slot++) begin
      id = read_counter(slot / 36, slot % 36, CHECK_EXACT, 32'h0);
      templates[id].value = 64'h0;
    end
    void'(read_log(0, CHECK_EXACT));
    void'(read_log(255, CHECK_EXACT));
    wait_link_idle();
    traffic_reads(lines);
  endtask

  task automatic test_bounded(input int log_share);
    calibrate_link();
    bounded_reads(lines, log_share);
    $display("bounded reads: counter reads up to %0.3f ns (bound %0.3f ns), log reads up to %0.3f ns (bound %0.3f ns)",
             counter_latency_max, register_latency + 18.0 * core_period + MGMT_PERIOD,
             log_latency_max, register_latency + 258.0 * core_period + MGMT_PERIOD);
  endtask

  // At the core reset, A (a register read) has its response held mid-packet
  // and C (a counter read taken 2 to 4 ns before the fall) is outstanding.
  // Write W1 completes at the first mgmt edge after the fall, and write W2 has
  // only its header taken, at the second. W2's data word waits through the
  // reset and is taken in the first cycle with mgmt_req_ready high.
  task automatic test_reset_core();
    real fall;
    real first_edge;
    int request_a;
    int request_c;
    int write_1;
    int write_2;
    int after_id;
    bit c_marked;
    fall = line_middle(mid_reset_line);
    traffic_reads(mid_reset_line - 160);
    wait_link_idle();
    wait_time(fall - 80.0);
    ready_mode = READY_HEADER_ONLY;
    header_taken_in_mode = 1'b0;
    request_a = read_register(0, CHECK_EXACT, 64'(ID_VALUE), 32'h0);

    // one word a mgmt edge, C two edges before the first edge after the fall
    first_edge = mgmt_phase + MGMT_PERIOD * real'(int'($floor((fall - mgmt_phase) / MGMT_PERIOD)) + 1);
    wait_time(first_edge - 3.0 * MGMT_PERIOD + 0.1);
    request_c = read_counter(1, 0, CHECK_COUNTER, 32'h0);
    write_1 = write_register(2, 32'h0000_0000);
    write_2 = write_register(2, 32'h0000_0000);
    after_id = read_register(0, CHECK_EXACT, 64'(ID_VALUE), 32'h0);
    wait_time(fall + 3.0);
    ready_mode = READY_RANDOM;
    c_marked = 1'b0;
    foreach (pending[i])
      if (pending[i].id == request_c && pending[i].taken >= fall - 6.0) begin
        pending[i].must_lost = 1'b1;
        c_marked = 1'b1;
      end
    if (!c_marked)
      $display("request C was not outstanding at the core reset, so its loss is not checked");

    wait_result(after_id);
    if (result_state[request_a] != 1 || result_status[request_a] != DONE)
      fail("the response held at the core reset did not complete");
    if (c_marked && (result_state[request_c] != 1 || result_status[request_c] != LOST))
      fail("the request taken just before the core reset did not get a lost response");
    if (result_state[write_1] != 1 || result_taken[write_1] < fall || result_status[write_1] != LOST)
      fail("write W1 did not complete at the first edge after the fall with a lost response");
    if (result_state[write_2] != 1 || result_status[write_2] != DONE)
      fail("the write whose header was taken at the core reset did not complete");
    traffic_reads(lines);
  endtask

  // Each pulse meets the link in another state, and a register read held
  // during the reset must be the first request taken afterwards.
  task automatic mgmt_pulse_with_request(input real delay);
    int id;
    wait_time($realtime + delay);
    fork
      mgmt_reset_pulse(RESET_NS);
    join_none
    wait_mgmt_cycles(3);
    ready_mode = READY_RANDOM;
    id = read_register(0, CHECK_EXACT, 64'(ID_VALUE), 32'h0);
    wait_result(id);
    if (result_state[id] != 1)
      fail("the request held during the management reset got no response");
  endtask

  task automatic test_reset_mgmt();
    int id;
    int spacing;
    spacing = (lines - 200) / 6;
    // request carried out in the core domain
    traffic_reads(spacing);
    wait_link_idle();
    id = read_counter(3, 5, CHECK_COUNTER, 32'h0);
    while (templates.exists(id))
      @(posedge mgmt_clk);
    mgmt_pulse_with_request(3.0);
    if (result_state[id] != 2)
      fail("a request outstanding at the management reset was answered");

    // response cut after its header
    traffic_reads(2 * spacing);
    wait_link_idle();
    ready_mode = READY_HEADER_ONLY;
    header_taken_in_mode = 1'b0;
    id = read_counter(5, 7, CHECK_COUNTER, 32'h0);
    while (!header_taken_in_mode)
      @(posedge mgmt_clk);
    mgmt_pulse_with_request(1.3);

    // write header taken, data word not sent
    traffic_reads(3 * spacing);
    wait_link_idle();
    header_only(32'h2000_0001);
    while (request_words.size() > 0)
      @(posedge mgmt_clk);
    mgmt_pulse_with_request(0.7);

    // response offered and not taken
    traffic_reads(4 * spacing);
    wait_link_idle();
    ready_mode = READY_LOW;
    id = read_register(0, CHECK_EXACT, 64'(ID_VALUE), 32'h0);
    while (!header_offered)
      @(posedge mgmt_clk);
    wait_mgmt_cycles(2);
    mgmt_pulse_with_request(0.2);
    if (result_state[id] != 2)
      fail("a response offered at the management reset was still delivered");

    // four outstanding and a fifth request waiting for ready
    traffic_reads(5 * spacing);
    wait_link_idle();
    ready_mode = READY_LOW;
    for (int i = 0; i < 5; i++)
      void'(read_counter(i, 2 * i, CHECK_COUNTER, 32'h0));
    wait_mgmt_cycles(40);
    if (request_words.size() == 0)
      fail("the link took a fifth request with four outstanding");
    mgmt_pulse_with_request(0.9);

    traffic_reads(lines);
  endtask

  task automatic test_reset_both();
    real fall;
    real rise;
    int id;
    fall = line_middle(mid_reset_line);
    rise = line_middle(mid_release_line);
    traffic_reads(mid_reset_line - 160);
    wait_link_idle();
    wait_time(fall - 60.0);
    ready_mode = READY_HEADER_ONLY;
    header_taken_in_mode = 1'b0;
    void'(read_register(0, CHECK_EXACT, 64'(ID_VALUE), 32'h0));
    void'(read_counter(2, 4, CHECK_COUNTER, 32'h0));
    void'(read_counter(6, 1, CHECK_COUNTER, 32'h0));
    wait_time(fall - 6.3);
    fork
      mgmt_reset_pulse(rise - fall + 14.6);
    join_none
    wait_mgmt_cycles(3);
    ready_mode = READY_RANDOM;
    id = read_register(0, CHECK_EXACT, 64'(ID_VALUE), 32'h0);
    wait_result(id);
    if (result_state[id] != 1)
      fail("the request held through both resets got no response");
    traffic_reads(lines);
  endtask

  task automatic test_regs();
    int id;
    // identifier, also with ignored bits set
    void'(read_register(0, CHECK_EXACT, 64'(ID_VALUE), 32'h0));
    void'(read_register(0, CHECK_EXACT, 64'(ID_VALUE), 32'h0ABC_D000));

    // CONTROL, which only the clean case lets change during traffic
    control_written = 1'b1;
    void'(read_register(1, CHECK_EXACT, 64'h1, 32'h0));
    void'(write_register(1, 32'h0000_0000));
    void'(read_register(1, CHECK_EXACT, 64'h0, 32'h0));
    void'(write_register(1, 32'hffff_ffff));
    void'(read_register(1, CHECK_EXACT, 64'h1, 32'h0));
    void'(write_register(1, 32'hffff_fffe));
    void'(read_register(1, CHECK_EXACT, 64'h0, 32'h0));
    void'(write_register(1, 32'h0000_0001));
    void'(read_register(1, CHECK_EXACT, 64'h1, 32'h0));
    void'(read_register(1, CHECK_EXACT, 64'h1, 32'h0FF0_0000));

    // COMMAND and LOG_STATUS
    void'(read_register(2, CHECK_EXACT, 64'h0, 32'h0));
    void'(write_register(2, 32'h0000_0000));
    void'(write_register(2, 32'h0000_0007));
    void'(read_register(2, CHECK_EXACT, 64'h0, 32'h0));
    void'(read_register(3, CHECK_EXACT, 64'h0, 32'h0));

    // unknown opcodes, each followed by a good request
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode >= 1 && opcode <= 4)
        continue;
      void'(bad_opcode(4'(opcode), 28'h000_0001));
      void'(read_register(0, CHECK_EXACT, 64'(ID_VALUE), 32'h0));
    end

    // unmapped addresses
    for (int address = 4; address < 16; address++)
      void'(read_register(address, CHECK_NONE, 64'h0, 32'h0));
    for (int k = 0; k < 8; k++)
      void'(read_register(19 + 4 * k, CHECK_NONE, 64'h0, 32'h0));
    void'(read_register(48, CHECK_NONE, 64'h0, 32'h0));
    void'(read_register(32'h100, CHECK_NONE, 64'h0, 32'h0));
    void'(read_register(32'h801, CHECK_NONE, 64'h0, 32'h0));
    void'(read_register(32'hfff, CHECK_NONE, 64'h0, 32'h0));

    // writes to read-only and unmapped registers
    void'(write_register(0, 32'h1234_5678));
    void'(write_register(3, 32'hffff_ffff));
    for (int k = 0; k < 8; k++)
      void'(write_register(16 + 4 * k + random_below(3), 32'hffff_ffff));
    void'(write_register(4, 32'h0000_0001));
    void'(write_register(32'hfff, 32'h0000_0001));
    void'(read_register(0, CHECK_EXACT, 64'(ID_VALUE), 32'h0));
    void'(read_register(1, CHECK_EXACT, 64'h1, 32'h0));
    for (int slot = 0; slot < 24; slot++)
      void'(read_register(16 + 4 * (slot / 3) + (slot % 3), CHECK_EXACT, 64'h0, 32'h0));

    // counter positions and ignored bits
    for (int position = 36; position < 64; position += 9)
      void'(read_counter(7, position, CHECK_NONE, 32'h0));
    void'(read_counter(7, 63, CHECK_NONE, 32'h0));
    void'(read_counter(7, 35, CHECK_EXACT, 32'h0));
    void'(read_counter(0, 0, CHECK_EXACT, 32'h0FFF_F8C0));
    void'(read_counter(4, 36, CHECK_NONE, 32'h0FFF_F8C0));

    // log index not below held, which is 0 here
    void'(read_log(0, CHECK_EXACT));
    void'(read_log(128, CHECK_EXACT));
    void'(read_log(255, CHECK_EXACT));
    id = bad_opcode(4'h0, 28'h0);
    wait_result(id);
    traffic_reads(lines);
  endtask

  task automatic test_clear();
    int id;
    int slot;
    int ids [$];
    calibrate_link();
    wait_core_cycle(lines / 3);
    wait_link_idle();
    // words read just before the clear
    ids.delete();
    foreach (active_words[i]) begin
      slot = active_words[i];
      id = read_counter(slot / 36, slot % 36, CHECK_COUNTER, 32'h0);
      ids.push_back(id);
    end
    wait_link_idle();
    foreach (active_words[i]) begin
      slot = active_words[i];
      if (result_state[ids[i]] != 1 || result_status[ids[i]] != DONE)
        fail($sformatf("counter word %0d was not read before the clear", slot));
      before_clear[slot] = result_value[ids[i]];
      before_clear_taken[slot] = result_taken[ids[i]];
    end

    id = write_register(2, 32'h0000_0001);
    wait_result(id);
    clear_taken = result_taken[id];
    clear_offer = result_offer[id];
    for (int i = 0; i < COUNTER_WORDS; i++)
      last_counter[i] = 64'h0;
    $display("counters cleared between %0.3f and %0.3f ns", clear_taken, clear_offer);

    // words read right after the clear
    foreach (active_words[i]) begin
      slot = active_words[i];
      id = read_counter(slot / 36, slot % 36, CHECK_AFTER_CLEAR, 32'h0);
      wait_result(id);
      if (result_state[id] == 1 && result_value[id][15:0] >= before_clear[slot][15:0] && before_clear[slot][15:0] > 16'd64)
        fail($sformatf("counter word %0d read %016h after the clear, %016h before it", slot, result_value[id], before_clear[slot]));
    end
    for (int i = 0; i < 16; i++) begin
      slot = random_below(COUNTER_WORDS);
      id = read_counter(slot / 36, slot % 36, CHECK_AFTER_CLEAR, 32'h0);
    end
    wait_link_idle();
    while (core_cycle < 2 * lines / 3) begin
      slot = pick_counter_slot();
      id = read_counter(slot / 36, slot % 36, CHECK_AFTER_CLEAR, 32'h0);
      wait_result(id);
      wait_mgmt_cycles(random_below(20));
    end

    // status counts, cleared on their own
    ids.delete();
    for (int s = 0; s < 24; s++) begin
      id = read_register(16 + 4 * (s / 3) + (s % 3), CHECK_STATUS, final_lines[STATUS_BASE + s], 32'h0);
      ids.push_back(id);
    end
    wait_link_idle();
    for (int s = 0; s < 24; s++) begin
      before_status_clear[s] = result_value[ids[s]][31:0];
      before_status_taken[s] = result_taken[ids[s]];
    end
    id = write_register(2, 32'h0000_0004);
    wait_result(id);
    status_clear_taken = result_taken[id];
    status_clear_offer = result_offer[id];
    status_cleared = 1'b1;
    for (int s = 0; s < 24; s++)
      last_status[s] = 32'h0;
    $display("status counts cleared between %0.3f and %0.3f ns", status_clear_taken, status_clear_offer);
    while (core_cycle < lines) begin
      for (int s = 0; s < 24; s++)
        void'(read_register(16 + 4 * (s / 3) + (s % 3), CHECK_STATUS_AFTER_CLEAR, final_lines[STATUS_BASE + s], 32'h0));
      slot = pick_counter_slot();
      id = read_counter(slot / 36, slot % 36, CHECK_AFTER_CLEAR, 32'h0);
      wait_result(id);
      wait_mgmt_cycles(random_below(20));
    end
  endtask

  // CONTROL reaches the tiles: on the idle design one beat of the case is sent
  // again with a single flipped data bit, once with correction off and once
  // with it on, and once with a flipped check byte.
  task automatic control_effect();
    int line;
    int data_bit;
    int check_bit;
    int id;
    logic [2303:0] raw;
    logic [2047:0] clean_data;
    line = -1;
    for (int candidate = lines - LATENCY - 1; candidate > compare_start; candidate--)
      if (bond_lines[candidate][2304] && bond_lines[candidate][2305] && l2_lines[candidate + LATENCY][2056] && l2_lines[candidate + LATENCY][2055:2048] == 8'h00) begin
        line = candidate;
        break;
      end
    if (line < 0) begin
      fail("no clean beat found for the CONTROL test");
      return;
    end
    raw = bond_lines[line][2303:0];
    clean_data = l2_lines[line + LATENCY][2047:0];
    // data byte 10 of codeword 3 is lane 8 * 14 + 3; check byte 1 of codeword 6 is lane 14
    data_bit = 8 * (8 * 14 + 3) + 5;
    check_bit = 8 * 14 + 2;

    id = write_register(1, 32'h0000_0000);
    wait_result(id);
    repeat (20) @(posedge core_clk);
    inject_queue.push_back('{data: raw ^ (2304'h1 << data_bit), expected_data: clean_data ^ (2048'h1 << (256 * 3 + 8 * 10 + 5)), expected_uncorrectable: 8'h00});
    inject_queue.push_back('{data: raw ^ (2304'h1 << check_bit), expected_data: clean_data, expected_uncorrectable: 8'h00});
    repeat (20) @(posedge core_clk);
    id = write_register(1, 32'h0000_0001);
    wait_result(id);
    repeat (20) @(posedge core_clk);
    inject_queue.push_back('{data: raw ^ (2304'h1 << data_bit), expected_data: clean_data, expected_uncorrectable: 8'h00});
    inject_queue.push_back('{data: raw, expected_data: clean_data, expected_uncorrectable: 8'h00});
    repeat (20) @(posedge core_clk);
    if (injected.num() != 0 || inject_queue.size() != 0)
      fail("injected beats did not all reach l2_valid");
  endtask

  // Clears of the log and the status counts on the idle design, after the
  // final state was read.
  task automatic clear_log_and_status();
    int id;
    int slot;
    logic [63:0] kept [$];
    kept.delete();
    foreach (active_words[i])
      kept.push_back(final_value(active_words[i]));
    id = write_register(2, 32'h0000_0006);
    wait_result(id);
    for (int s = 0; s < 24; s++)
      void'(read_register(16 + 4 * (s / 3) + (s % 3), CHECK_EXACT, 64'h0, 32'h0));
    void'(read_register(3, CHECK_EXACT, 64'h0, 32'h0));
    final_held = 0;
    void'(read_log(0, CHECK_EXACT));
    foreach (active_words[i]) begin
      slot = active_words[i];
      id = read_counter(slot / 36, slot % 36, CHECK_EXACT, 32'h0);
      templates[id].value = kept[i];
    end
    wait_link_idle();
    id = write_register(2, 32'h0000_0001);
    wait_result(id);
    foreach (active_words[i]) begin
      slot = active_words[i];
      id = read_counter(slot / 36, slot % 36, CHECK_EXACT, 32'h0);
      templates[id].value = 64'h0;
    end
    wait_link_idle();
  endtask

  // END OF RUN CHECKS
  task automatic check_final_properties();
    int dropping;
    real share;
    logic [31:0] value;
    if (test_name == "clean" || test_name == "after_reset" || test_name == "regs") begin
      for (int line = 0; line < LOG_BASE; line++)
        if (final_value(line) != 64'h0)
          fail($sformatf("final line %0d reads %016h in the clean case", line, final_value(line)));
    end
    if (test_name == "log") begin
      value = final_value(LOG_STATUS_LINE)[31:0];
      if (value[8:0] != 9'd256 || value[31:16] == 16'h0)
        fail($sformatf("LOG_STATUS %08h: the log case must hold 256 records and lose some", value));
    end
    if (test_name == "overflow") begin
      for (int k = 0; k < 8; k++)
        if (final_value(STATUS_BASE + 3 * k + 2) == 64'h0)
          fail($sformatf("DROPPED_%0d is 0 in the overflow case", k));
    end
    if (test_name == "unaligned") begin
      dropping = 0;
      for (int k = 0; k < 8; k++)
        if (final_value(STATUS_BASE + 3 * k + 2) != 64'h0) begin
          dropping++;
          // About 17 of 32 codewords are dropped once the queue is full.
          share = real'(final_value(STATUS_BASE + 3 * k + 2)) / real'(final_value(STATUS_BASE + 3 * k));
          $display("tile %0d drops %0.3f of its corrected codewords", k, share);
          if (share < 0.3 || share > 0.7)
            fail($sformatf("tile %0d drops %0.3f of its corrected codewords in the unaligned case", k, share));
        end
      if (dropping != 1)
        fail($sformatf("%0d tiles drop events in the unaligned case, expected exactly one", dropping));
    end
    if (test_name == "fault_reads") begin
      for (int k = 0; k < 8; k++)
        if (final_value(STATUS_BASE + 3 * k + 2) != 64'h0 || final_value(STATUS_BASE + 3 * k) == 64'h0)
          fail($sformatf("tile %0d in the steady fault: CORRECTED %0d, DROPPED %0d", k,
                         final_value(STATUS_BASE + 3 * k), final_value(STATUS_BASE + 3 * k + 2)));
    end
  endtask

  // WATCHDOG
  initial begin : watchdog
    wait (setup_done);
    #(core_period * real'(lines + IDLE_CYCLES) + 40000.0);
    if (!finished) begin
      fail($sformatf("watchdog: the run did not end in time (%0d requests in flight)", in_flight()));
      finish_run();
    end
  end

  initial begin : response_watchdog
    wait (setup_done);
    forever begin
      #(1000.0);
      if (pending.size() > 0 && $realtime - pending[0].taken > 4000.0) begin
        fail($sformatf("%s has had no response for 4 us", describe(pending[0])));
        finish_run();
      end
    end
  end

  // MAIN SEQUENCE
  initial begin : main_sequence
    string test;
    real period_arg;
    int reports_arg;
    int id;
    if ($value$plusargs("cases=%s", case_root))
      $display("vectors from %s", case_root);
    if ($test$plusargs("trace"))
      trace = 1'b1;
    if ($value$plusargs("reports=%d", reports_arg))
      max_reports = reports_arg;
    if ($value$plusargs("period_ns=%f", period_arg))
      core_period = period_arg;
    if (!$value$plusargs("test=%s", test)) begin
      fail("no +test= given");
      finish_run();
    end
    test_name = test;
    case (test)
      "workload", "reset_mgmt":
        case_name = "workload";
      "clean", "after_reset", "regs":
        case_name = "clean";
      "fault_reads", "clear":
        case_name = "fault";
      "reset_core", "reset_both":
        case_name = "reset_core";
      "log", "overflow", "unaligned":
        case_name = test;
      default: begin
        fail({"unknown test ", test});
        finish_run();
      end
    endcase

    // Each run puts mgmt_clk at its own phase to core_clk, never on a core edge.
    foreach (TESTS[i])
      if (TESTS[i] == test)
        mgmt_phase = 0.071 + 0.0787 * real'(i);
    seed = seed ^ 32'(int'(mgmt_phase * 1000.0));
    load_case();
    find_episodes();
    find_active_words();
    if ((test == "reset_core" || test == "reset_both") && mid_reset_line < 200) begin
      fail("the reset_core case has no core reset in mid-traffic");
      finish_run();
    end
    for (int i = 0; i < COUNTER_WORDS; i++)
      last_counter[i] = 64'h0;
    for (int i = 0; i < 24; i++)
      last_status[i] = 32'h0;
    setup_done = 1'b1;

    // Both resets from the start. The first request waits through them and is
    // taken in the first cycle with mgmt_req_ready high.
    #(0.3);
    mgmt_rst_n = 1'b0;
    while (!link_armed)
      @(posedge mgmt_clk);
    if (test == "after_reset")
      id = read_register(1, CHECK_EXACT, 64'h1, 32'h0);
    else
      id = read_register(0, CHECK_EXACT, 64'(ID_VALUE), 32'h0);
    wait_time(36.3);
    mgmt_rst_n = 1'b1;
    mgmt_rise_time = $realtime;
    release_due = 1'b1;
    wait_result(id);

    case (test)
      "workload": test_workload();
      "clean": test_workload();
      "fault_reads": test_bounded(0);
      "reset_core": test_reset_core();
      "reset_mgmt": test_reset_mgmt();
      "reset_both": test_reset_both();
      "after_reset": test_after_reset();
      "log": test_bounded(40);
      "overflow": test_workload();
      "unaligned": test_bounded(0);
      "clear": test_clear();
      "regs": test_regs();
      default: ;
    endcase

    ready_mode = READY_RANDOM;
    wait_link_idle();
    while (!idle_done)
      @(posedge core_clk);
    final_reads(test == "clear");
    check_final_properties();
    if (test == "clear")
      clear_log_and_status();
    if (test == "regs")
      control_effect();

    if (test == "workload") begin
      $display("FIGURE beats_per_cycle %0.4f", real'(beats_seen) / real'(last_beat_cycle - first_beat_cycle + 1));
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end
    if (beats_seen == 0)
      fail("no beat reached l2_valid");
    if (ready_rises_checked == 0)
      fail("mgmt_req_ready never rose after a reset");
    $display("run %s: %0d lines, %0d beats, latency %0d to %0d, %0d requests and %0d responses (%0d lost, %0d wiped)",
             test_name, lines, beats_seen, latency_min, latency_max, next_id, responses, lost_responses, wiped_requests);
    finish_run();
  end

endmodule
