// Management-domain side of the link: packet framing and response delivery.
module mgmt_link (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        core_reset_n,            // from the core domain
  input  logic        core_reset_early_n,      // from the core domain, before distribution
  input  logic        core_stopped,            // from the core domain
  output logic        mgmt_stopped,
  output logic        fifo_clear,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [31:0] req_data,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [31:0] rsp_data,

  input  logic        request_full,
  output logic        request_push,
  output logic [47:0] request_data,
  input  logic        response_empty,
  input  logic [67:0] response_data,
  output logic        response_pop
);

  localparam logic [3:0] OP_REGISTER_WRITE = 4'h2;
  localparam logic [31:0] LOST_RESPONSE = 32'h80000000;

  logic        link_core_reset_n;
  logic        core_reset_early_seen_n;
  logic        core_stopped_seen;
  logic        mgmt_stop;
  logic        link_live;
  logic        core_down;
  logic        core_down_seen;

  logic        word_in;
  logic        header_with_data;
  logic        expect_data;
  logic [15:0] header;

  logic [2:0]  outstanding;
  logic [2:0]  outstanding_next;
  logic [2:0]  lost_pending;

  logic        hold_valid;
  logic        hold_valid_next;
  logic [1:0]  hold_left;                       // words after the one offered
  logic [31:0] hold_word1;
  logic [31:0] hold_word2;
  logic        word_taken;
  logic        last_taken;
  logic        hold_free;
  logic        load_lost;
  logic        hold_load;

  // CORE RESET AND FIFO CLEAR
  cdc_sync #(.STAGES(3)) u_core_reset_sync (
    .clk      (clk),
    .data_in  (core_reset_n),
    .data_out (link_core_reset_n)
  );

  cdc_sync #(.STAGES(2)) u_core_stopped_sync (
    .clk      (clk),
    .data_in  (core_stopped),
    .data_out (core_stopped_seen)
  );

  // A shorter chain on the core reset closes the request port soon after the
  // pin falls. The handshake and the lost responses wait for the full chain.
  cdc_sync #(.STAGES(2)) u_core_reset_early_sync (
    .clk      (clk),
    .data_in  (core_reset_early_n),
    .data_out (core_reset_early_seen_n)
  );

  assign core_down = !link_core_reset_n;
  assign mgmt_stop = !reset_n || core_down;
  assign link_live = !mgmt_stop && !core_stopped_seen;

  always_ff @(posedge clk) begin
    mgmt_stopped <= mgmt_stop;
  end

  // Pointers are cleared only while the other side is seen stopped as well.
  assign fifo_clear = mgmt_stop && core_stopped_seen;

  // REQUEST FRAMING
  assign req_ready = link_live && core_reset_early_seen_n && !request_full && outstanding < 3'd4;
  assign word_in = req_valid && req_ready;
  assign header_with_data = req_data[31:28] == OP_REGISTER_WRITE;
  assign request_push = word_in && (expect_data || !header_with_data);

  always_ff @(posedge clk) begin
    if (!reset_n)
      expect_data <= 1'b0;
    else if (word_in)
      expect_data <= !expect_data && header_with_data;
  end

  always_ff @(posedge clk) begin
    if (word_in && !expect_data)
      header <= {req_data[31:28], req_data[11:0]};
  end

  // The data field of a one-word request carries its header and is ignored.
  assign request_data = {req_data, expect_data ? header : {req_data[31:28], req_data[11:0]}};

  // OUTSTANDING REQUESTS
  // A request stays outstanding until the last word of its response is taken.
  assign outstanding_next = outstanding + 3'(request_push) - 3'(last_taken);

  always_ff @(posedge clk) begin
    if (!reset_n)
      outstanding <= 3'd0;
    else
      outstanding <= outstanding_next;
  end

  // LOST RESPONSES
  // At a core reset every outstanding request but the held one is answered as lost.
  always_ff @(posedge clk) begin
    if (!reset_n)
      core_down_seen <= 1'b0;
    else
      core_down_seen <= core_down;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      lost_pending <= 3'd0;
    else if (core_down && !core_down_seen)
      lost_pending <= outstanding_next - 3'(hold_valid_next);
    else if (load_lost)
      lost_pending <= lost_pending - 3'd1;
  end

  // RESPONSE HOLD REGISTER
  assign rsp_valid = hold_valid && reset_n;
  assign word_taken = rsp_valid && rsp_ready;
  assign last_taken = word_taken && hold_left == 2'd0;
  assign hold_free = !hold_valid || last_taken;
  assign load_lost = hold_free && lost_pending != 3'd0;
  assign response_pop = hold_free && lost_pending == 3'd0 && link_live && !response_empty;
  assign hold_load = load_lost || response_pop;
  assign hold_valid_next = hold_load || (hold_valid && !last_taken);

  always_ff @(posedge clk) begin
    if (!reset_n)
      hold_valid <= 1'b0;
    else
      hold_valid <= hold_valid_next;
  end

  always_ff @(posedge clk) begin
    if (load_lost) begin
      hold_left <= 2'd0;
      rsp_data <= LOST_RESPONSE;
    end else if (response_pop) begin
      hold_left <= response_data[65:64];
      rsp_data <= {response_data[67:66], 28'd0, response_data[65:64]};
      hold_word1 <= response_data[31:0];
      hold_word2 <= response_data[63:32];
    end else if (word_taken) begin
      hold_left <= hold_left - 2'd1;
      rsp_data <= hold_word1;
      hold_word1 <= hold_word2;
    end
  end

endmodule
