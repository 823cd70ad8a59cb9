// Unit testbench for hl_lane with a small hand-made DFA table.

module lane_tb;
  import hl_pkg::*;

  localparam string CR = "\015";
  localparam string LF = "\012";
  localparam string CRLF = "\015\012";

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         run_enable = 1'b0;
  logic         flush = 1'b0;
  logic         offer_valid = 1'b0;
  logic [7:0]   offer_byte = '0;
  logic [5:0]   offer_avail = '0;
  logic         offer_restart = 1'b0;
  logic         consume_valid;
  logic [5:0]   consume_count;
  logic         swap_valid = 1'b0;
  logic [2:0]   swap_slot = '0;
  logic [7:0]   staging_ready;
  logic         fill_valid = 1'b0;
  logic [2:0]   fill_slot = '0;
  logic [8:0]   fill_flow = '0;
  logic [127:0] fill_context = '0;
  logic         writeback_valid;
  logic [8:0]   writeback_flow;
  logic [127:0] writeback_context;
  logic         token_valid;
  logic [31:0]  token;
  logic         credit_return = 1'b0;
  logic         idle;
  logic         parsed;
  logic         table_valid = 1'b0;
  logic         table_write = 1'b0;
  logic         table_select = 1'b0;
  logic [7:0]   table_row = '0;
  logic [1:0]   table_word = '0;
  logic [31:0]  table_data = '0;
  logic         table_read_valid;
  logic [31:0]  table_read_data;

  always #0.5 clk = !clk;

  hl_lane #(.LANE(0)) dut (
    .clk, .rst, .scan_en(1'b0), .run_enable, .flush,
    .offer_valid, .offer_byte, .offer_avail, .offer_restart,
    .consume_valid, .consume_count,
    .swap_valid, .swap_slot, .staging_ready,
    .fill_valid, .fill_slot, .fill_flow, .fill_context,
    .writeback_valid, .writeback_flow, .writeback_context,
    .token_valid, .token, .credit_return, .idle, .parsed,
    .table_valid, .table_write, .table_select, .table_row, .table_word, .table_data,
    .table_read_valid, .table_read_data
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR t=%0t %s", $time, message);
  endtask

  // table image
  logic [31:0] state_image [256];
  logic [15:0] entry_image [2048];
  bit          entry_used [2048];
  int          edge_count [256];
  logic [7:0]  edge_byte [256][64];
  logic [7:0]  edge_next [256][64];
  logic [7:0]  state_default [256];
  logic [12:0] state_actions [256];
  bit          state_defined [256];

  function automatic void define_state(int state, logic [7:0] default_next, logic [4:0] op, logic [7:0] arg);
    state_defined[state] = 1'b1;
    state_default[state] = default_next;
    state_actions[state] = {op, arg};
  endfunction

  function automatic void add_edge(int state, logic [7:0] value, logic [7:0] next);
    edge_byte[state][edge_count[state]] = value;
    edge_next[state][edge_count[state]] = next;
    edge_count[state]++;
  endfunction

  function automatic void add_range(int state, logic [7:0] low, logic [7:0] high, logic [7:0] next);
    for (int value = low; value <= high; value++) begin
      add_edge(state, 8'(value), next);
    end
  endfunction

  function automatic void build_tables();
    for (int row = 0; row < 256; row++) begin
      edge_count[row] = 0;
      state_defined[row] = 1'b0;
      state_image[row] = {11'd0, STATE_ERROR, 13'd0};
    end
    for (int index = 0; index < 2048; index++) begin
      entry_image[index] = 16'hffff;
      entry_used[index] = 1'b0;
    end

    // request line with a Content-Length number in place of the version
    define_state(0, STATE_ERROR, OP_NOP, 8'd0);
    add_edge(0, "G", 8'd10);
    add_edge(0, "C", 8'd1);
    add_edge(0, "M", 8'd40);
    define_state(10, STATE_ERROR, OP_NOP, 8'd0);
    add_edge(10, "E", 8'd11);
    define_state(11, STATE_ERROR, OP_NOP, 8'd0);
    add_edge(11, "T", 8'd12);
    define_state(12, STATE_ERROR, OP_METHOD, 8'd1);
    add_edge(12, " ", 8'd13);
    define_state(13, 8'd13, OP_TARGET, 8'd0);
    add_edge(13, " ", 8'd14);
    define_state(14, STATE_ERROR, OP_CONTENT_LENGTH, 8'd0);
    add_range(14, "0", "9", 8'd14);
    add_edge(14, 8'h0d, 8'd16);
    define_state(16, STATE_ERROR, OP_HEADER_END, 8'd0);
    add_edge(16, 8'h0a, 8'd0);

    // chunked body
    define_state(1, STATE_ERROR, OP_CHUNK_SIZE, 8'd0);
    add_range(1, "0", "9", 8'd1);
    add_range(1, "a", "f", 8'd1);
    add_range(1, "A", "F", 8'd1);
    add_edge(1, 8'h0a, 8'd2);
    define_state(2, STATE_ERROR, OP_NOP, 8'd0);
    add_edge(2, 8'h0d, 8'd21);
    define_state(21, STATE_ERROR, OP_NOP, 8'd0);
    add_edge(21, 8'h0a, 8'd1);
    define_state(3, STATE_ERROR, OP_MESSAGE_END, 8'd0);
    add_edge(3, 8'h0a, 8'd0);

    // one byte for each remaining op
    define_state(40, STATE_ERROR, OP_VERSION, 8'd7);
    add_edge(40, 8'h0d, 8'd41);
    define_state(41, STATE_ERROR, OP_STATUS, 8'd9);
    add_edge(41, " ", 8'd42);
    define_state(42, STATE_ERROR, OP_FIELD, 8'd5);
    add_edge(42, ":", 8'd43);
    define_state(43, STATE_ERROR, OP_TRANSFER_CHUNKED, 8'd0);
    add_edge(43, 8'h0d, 8'd44);
    define_state(44, STATE_ERROR, OP_HEADER_END, 8'd0);
    add_edge(44, 8'h0a, 8'd0);

    // first-fit row displacement
    for (int state = 0; state < 256; state++) begin
      if (state_defined[state]) begin
        int base;
        bit fits;
        base = 0;
        do begin
          fits = 1'b1;
          for (int k = 0; k < edge_count[state]; k++) begin
            if (entry_used[(base + int'(edge_byte[state][k])) % 2048]) begin
              fits = 1'b0;
            end
          end
          if (!fits) begin
            base++;
          end
        end while (!fits);
        for (int k = 0; k < edge_count[state]; k++) begin
          int index;
          index = (base + int'(edge_byte[state][k])) % 2048;
          entry_used[index] = 1'b1;
          entry_image[index] = {8'(state), edge_next[state][k]};
        end
        state_image[state] = {11'(base), state_default[state], state_actions[state]};
      end
    end
  endfunction

  // Drive from the falling edge. Verilator samples a gated-clock flop after the
  // nonblocking updates of a process that waited on the rising edge.
  task automatic table_access(bit write, bit select, logic [7:0] row, logic [1:0] word, logic [31:0] data);
    @(negedge clk);
    table_valid = 1'b1;
    table_write = write;
    table_select = select;
    table_row = row;
    table_word = word;
    table_data = data;
    @(negedge clk);
    table_valid = 1'b0;
    table_write = 1'b0;
  endtask

  task automatic load_tables();
    for (int row = 0; row < 256; row++) begin
      table_access(1'b1, 1'b0, 8'(row), 2'd0, state_image[row]);
    end
    for (int row = 0; row < 256; row++) begin
      for (int word = 0; word < 4; word++) begin
        table_access(1'b1, 1'b1, 8'(row), 2'(word),
                     {entry_image[8 * row + 2 * word + 1], entry_image[8 * row + 2 * word]});
      end
    end
  endtask

  task automatic check_readback(bit select, logic [7:0] row, logic [1:0] word, logic [31:0] expected);
    table_access(1'b0, select, row, word, 32'd0);
    @(negedge clk);
    if (!table_read_valid) begin
      fail($sformatf("readback valid missing for table %0d row %0d", select, row));
    end else if (table_read_data !== expected) begin
      fail($sformatf("readback table %0d row %0d word %0d: %h, expected %h",
                     select, row, word, table_read_data, expected));
    end
  endtask

  // segment plan per slot
  typedef struct {
    int    flow;
    string bytes;
    int    beat_size;
    bit    restart;
    int    order;
  } segment_t;

  segment_t plan [8][$];
  int       flow_order [512];

  function automatic void add_segment(int slot, int flow, string bytes, int beat_size, bit restart);
    segment_t segment;
    segment.flow = flow;
    segment.bytes = bytes;
    segment.beat_size = beat_size;
    segment.restart = restart;
    segment.order = flow_order[flow];
    flow_order[flow]++;
    plan[slot].push_back(segment);
  endfunction

  // expected results
  logic [31:0] expected_tokens [512][$];
  int          expected_parsed;
  logic [7:0]  expected_state [512];
  logic [31:0] expected_offset [512];
  logic        expected_body [512];
  logic [31:0] expected_length [512];
  bit          expected_final [512];

  function automatic void expect_token(int flow, logic [3:0] kind, logic [7:0] arg, int offset);
    expected_tokens[flow].push_back({9'(flow), kind, arg, 11'(offset)});
  endfunction

  function automatic void expect_context(int flow, logic [7:0] state, int offset, bit body, logic [31:0] length);
    expected_final[flow] = 1'b1;
    expected_state[flow] = state;
    expected_offset[flow] = 32'(offset);
    expected_body[flow] = body;
    expected_length[flow] = length;
  endfunction

  function automatic string repeat_string(string text, int count);
    string result;
    result = "";
    for (int k = 0; k < count; k++) begin
      result = {result, text};
    end
    return result;
  endfunction

  function automatic void build_plan();
    string text;

    // flow 10: body across a swap, a second header block, then an error
    text = {"GET /a 12", CRLF, "BODYBODYBODY", "GET /bb 0", CRLF, "GXT"};
    add_segment(0, 10, text.substr(0, 14), 32, 1'b1);
    expect_token(10, TOKEN_METHOD, 8'd1, 3);
    expect_token(10, TOKEN_TARGET, 8'd0, 6);
    expect_token(10, TOKEN_HEADERS_END, 8'd1, 10);
    expect_token(10, TOKEN_METHOD, 8'd1, 26);
    expect_token(10, TOKEN_TARGET, 8'd0, 30);
    expect_token(10, TOKEN_HEADERS_END, 8'd0, 33);
    expect_token(10, TOKEN_ERROR, 8'd10, 35);
    expect_context(10, STATE_ERROR, 37, 1'b0, 32'd0);

    // flow 19 takes slot 0 after flow 10 leaves it
    add_segment(0, 19, repeat_string({"GET / 5", CRLF, "hello"}, 3), 32, 1'b1);
    for (int k = 0; k < 3; k++) begin
      expect_token(19, TOKEN_METHOD, 8'd1, 3 + 14 * k);
      expect_token(19, TOKEN_TARGET, 8'd0, 5 + 14 * k);
      expect_token(19, TOKEN_HEADERS_END, 8'd1, 8 + 14 * k);
    end
    expect_context(19, STATE_START, 42, 1'b0, 32'd0);

    // flow 11: one chunk, the last chunk and the end of the message
    add_segment(1, 11, {"C1a", LF, repeat_string("x", 26), CRLF, "0", LF, LF}, 7, 1'b1);
    expect_token(11, TOKEN_CHUNK, 8'd0, 3);
    expect_token(11, TOKEN_CHUNK, 8'd1, 33);
    expect_token(11, TOKEN_MESSAGE_END, 8'd0, 34);
    expect_context(11, STATE_START, 35, 1'b0, 32'd0);

    // flow 12: the largest Content-Length, 64 body bytes of it
    add_segment(2, 12, {"GET /x 4294967295", CRLF, repeat_string("y", 64)}, 32, 1'b1);
    expect_token(12, TOKEN_METHOD, 8'd1, 3);
    expect_token(12, TOKEN_TARGET, 8'd0, 6);
    expect_token(12, TOKEN_HEADERS_END, 8'd1, 18);
    expect_context(12, STATE_START, 83, 1'b1, 32'hffff_ffbf);

    // flow 13: overflow, then a restart of the connection
    add_segment(3, 13, {"GET /x 4294967296", CRLF}, 32, 1'b1);
    add_segment(6, 13, {"GET /z 0", CRLF}, 32, 1'b1);
    expect_token(13, TOKEN_METHOD, 8'd1, 3);
    expect_token(13, TOKEN_TARGET, 8'd0, 6);
    expect_token(13, TOKEN_ERROR, 8'd14, 16);
    expect_token(13, TOKEN_METHOD, 8'd1, 3);
    expect_token(13, TOKEN_TARGET, 8'd0, 6);
    expect_token(13, TOKEN_HEADERS_END, 8'd0, 9);
    expect_context(13, STATE_START, 10, 1'b0, 32'd0);

    // rest of flow 10 in another slot
    add_segment(3, 10, text.substr(15, text.len() - 1), 5, 1'b0);

    // flow 14: body shorter than the beat, then a bad byte
    add_segment(4, 14, {"GET /y 7", CRLF, "1234567P"}, 5, 1'b1);
    expect_token(14, TOKEN_METHOD, 8'd1, 3);
    expect_token(14, TOKEN_TARGET, 8'd0, 6);
    expect_token(14, TOKEN_HEADERS_END, 8'd1, 9);
    expect_token(14, TOKEN_ERROR, 8'd0, 17);
    expect_context(14, STATE_ERROR, 18, 1'b0, 32'd0);

    // flow 15: a long run with three tokens per message
    add_segment(5, 15, repeat_string({"GET / 5", CRLF, "hello"}, 20), 32, 1'b1);
    for (int k = 0; k < 20; k++) begin
      expect_token(15, TOKEN_METHOD, 8'd1, 3 + 14 * k);
      expect_token(15, TOKEN_TARGET, 8'd0, 5 + 14 * k);
      expect_token(15, TOKEN_HEADERS_END, 8'd1, 8 + 14 * k);
    end
    expect_context(15, STATE_START, 280, 1'b0, 32'd0);

    // flow 17: version, status, field, chunked framing
    add_segment(7, 17, {"M", CR, " :", CRLF, "0", LF, LF}, 32, 1'b1);
    expect_token(17, TOKEN_VERSION, 8'd7, 1);
    expect_token(17, TOKEN_STATUS, 8'd9, 2);
    expect_token(17, TOKEN_FIELD, 8'd5, 3);
    expect_token(17, TOKEN_HEADERS_END, 8'd2, 5);
    expect_token(17, TOKEN_CHUNK, 8'd1, 7);
    expect_token(17, TOKEN_MESSAGE_END, 8'd0, 8);
    expect_context(17, STATE_START, 9, 1'b0, 32'd0);

    // flow 18: three-byte beats
    add_segment(7, 18, repeat_string({"GET / 5", CRLF, "hello"}, 10), 3, 1'b1);
    for (int k = 0; k < 10; k++) begin
      expect_token(18, TOKEN_METHOD, 8'd1, 3 + 14 * k);
      expect_token(18, TOKEN_TARGET, 8'd0, 5 + 14 * k);
      expect_token(18, TOKEN_HEADERS_END, 8'd1, 8 + 14 * k);
    end
    expect_context(18, STATE_START, 140, 1'b0, 32'd0);

    // empty flows push the last ones out to the write-back port
    for (int slot = 0; slot < 8; slot++) begin
      add_segment(slot, 100 + slot, "", 32, 1'b0);
    end

    expected_parsed = 25 + 27 + 9 + 19 + 29 + 11 + 180 + 9 + 90;
  endfunction

  // slot and flow state of the bench dispatcher
  logic [127:0] context_memory [512];
  bit           resident [512];
  int           next_order [512];
  int           plan_index [8];
  bit           active [8];
  int           pointer [8];
  segment_t     current [8];
  int           staged_index [8];
  bit           staged [8];
  logic [2:0]   phase;
  int           queue_count;
  int           max_queue_count;
  int           parsed_count;
  int           writeback_count;
  int           pop_percent;
  int           offer_percent;
  bit           running;

  initial begin
    for (int flow = 0; flow < 512; flow++) begin
      context_memory[flow] = '0;
      resident[flow] = 1'b0;
      next_order[flow] = 0;
      flow_order[flow] = 0;
      expected_final[flow] = 1'b0;
    end
    for (int slot = 0; slot < 8; slot++) begin
      plan_index[slot] = 0;
      active[slot] = 1'b0;
      staged[slot] = 1'b0;
      pointer[slot] = 0;
    end
    queue_count = 0;
    max_queue_count = 0;
    parsed_count = 0;
    writeback_count = 0;
    running = 1'b0;
  end

  function automatic bit slot_finished(int slot);
    return !active[slot] || (pointer[slot] >= current[slot].bytes.len());
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (running) begin
      int slot;
      bit filled;

      // consumes belong to the slot that was at stage 0 last cycle
      if (consume_valid) begin
        slot = int'(phase - 3'd1);
        if (!active[slot] || consume_count == 6'd0
            || pointer[slot] + int'(consume_count) > current[slot].bytes.len()) begin
          fail($sformatf("bad consume %0d for slot %0d", consume_count, slot));
        end
        pointer[slot] += int'(consume_count);
      end

      if (parsed) begin
        parsed_count++;
      end

      if (writeback_valid) begin
        if (writeback_flow >= 9'd200 && writeback_flow < 9'd300) begin
          fail($sformatf("write-back of flushed flow %0d", writeback_flow));
        end
        context_memory[writeback_flow] = writeback_context;
        resident[writeback_flow] = 1'b0;
        writeback_count++;
      end

      // tokens against the per-flow expectation
      if (token_valid) begin
        queue_count++;
        if (queue_count > max_queue_count) begin
          max_queue_count = queue_count;
        end
        if (queue_count > EVENT_FIFO_DEPTH) begin
          fail("event queue overflow");
        end
        if (expected_tokens[token[31:23]].size() == 0) begin
          fail($sformatf("unexpected token %h", token));
        end else begin
          logic [31:0] expected;
          expected = expected_tokens[token[31:23]].pop_front();
          if (token !== expected) begin
            fail($sformatf("token %h, expected %h", token, expected));
          end
        end
      end

      // event unit pops
      credit_return <= 1'b0;
      if (queue_count > 0 && $urandom_range(99) < pop_percent) begin
        queue_count--;
        credit_return <= 1'b1;
      end

      // a flush empties the slots and drops the plan
      if (flush) begin
        for (int s = 0; s < 8; s++) begin
          active[s] = 1'b0;
          staged[s] = 1'b0;
          plan_index[s] = plan[s].size();
        end
        for (int flow = 0; flow < 512; flow++) begin
          resident[flow] = 1'b0;
        end
      end

      // one prefetch per cycle
      fill_valid <= 1'b0;
      filled = 1'b0;
      for (int s = 0; s < 8; s++) begin
        if (!filled && !staged[s] && plan_index[s] < plan[s].size()) begin
          segment_t segment;
          segment = plan[s][plan_index[s]];
          if (!resident[segment.flow] && next_order[segment.flow] == segment.order) begin
            fill_valid <= 1'b1;
            fill_slot <= 3'(s);
            fill_flow <= 9'(segment.flow);
            fill_context <= context_memory[segment.flow];
            resident[segment.flow] = 1'b1;
            next_order[segment.flow]++;
            staged[s] = 1'b1;
            staged_index[s] = plan_index[s];
            plan_index[s]++;
            filled = 1'b1;
          end
        end
      end

      // swap for the slot at stage 6 next cycle
      swap_valid <= 1'b0;
      slot = int'(phase + 3'd3);
      if (staged[slot] && staging_ready[slot] && slot_finished(slot)
          && !(fill_valid && int'(fill_slot) == slot)) begin
        swap_valid <= 1'b1;
        swap_slot <= 3'(slot);
        current[slot] = plan[slot][staged_index[slot]];
        active[slot] = 1'b1;
        pointer[slot] = 0;
        staged[slot] = 1'b0;
      end

      // offer for the slot at stage 0 next cycle
      offer_valid <= 1'b0;
      slot = int'(phase + 3'd1);
      if (active[slot] && pointer[slot] < current[slot].bytes.len()
          && $urandom_range(99) < offer_percent) begin
        int beat_end;
        beat_end = (pointer[slot] / current[slot].beat_size + 1) * current[slot].beat_size;
        if (beat_end > current[slot].bytes.len()) begin
          beat_end = current[slot].bytes.len();
        end
        offer_valid <= 1'b1;
        offer_byte <= current[slot].bytes[pointer[slot]];
        offer_avail <= 6'(beat_end - pointer[slot]);
        offer_restart <= current[slot].restart && pointer[slot] == 0;
      end
    end
  end

  function automatic bit all_done();
    for (int slot = 0; slot < 8; slot++) begin
      if (plan_index[slot] < plan[slot].size() || staged[slot] || !slot_finished(slot)) begin
        return 1'b0;
      end
    end
    return queue_count == 0;
  endfunction

  initial begin
    int cycles;
    int seed;
    int parsed_after_flush;

    if (!$value$plusargs("pop_percent=%d", pop_percent)) begin
      pop_percent = 40;
    end
    if (!$value$plusargs("offer_percent=%d", offer_percent)) begin
      offer_percent = 85;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    build_tables();
    build_plan();

    // a deliberately wrong expectation, to see the bench fail
    if ($test$plusargs("break")) begin
      expected_tokens[15][4] = expected_tokens[15][4] ^ 32'h1;
    end

    repeat (5) @(negedge clk);
    rst = 1'b0;
    load_tables();
    check_readback(1'b0, 8'd12, 2'd0, state_image[12]);
    check_readback(1'b0, 8'd0, 2'd0, state_image[0]);
    for (int word = 0; word < 4; word++) begin
      int row;
      row = int'(state_image[14][31:21] + 11'h30) / 8;
      check_readback(1'b1, 8'(row), 2'(word), {entry_image[8 * row + 2 * word + 1], entry_image[8 * row + 2 * word]});
    end
    if (!idle) begin
      fail("lane not idle while stopped");
    end

    @(negedge clk);
    run_enable = 1'b1;
    running = 1'b1;
    cycles = 0;
    while (!all_done() && cycles < 100000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (20) @(posedge clk);
    if (cycles >= 100000) begin
      fail("watchdog");
    end

    if (parsed_count != expected_parsed) begin
      fail($sformatf("parsed %0d bytes, expected %0d", parsed_count, expected_parsed));
    end

    // flush in mid-traffic, then a fresh set of flows
    for (int slot = 0; slot < 8; slot++) begin
      add_segment(slot, 200 + slot, repeat_string({"GET / 5", CRLF, "hello"}, 30), 32, 1'b1);
      for (int k = 0; k < 30; k++) begin
        expect_token(200 + slot, TOKEN_METHOD, 8'd1, 3 + 14 * k);
        expect_token(200 + slot, TOKEN_TARGET, 8'd0, 5 + 14 * k);
        expect_token(200 + slot, TOKEN_HEADERS_END, 8'd1, 8 + 14 * k);
      end
    end
    repeat (300) @(posedge clk);
    @(negedge clk);
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    @(negedge clk);
    for (int flow = 200; flow < 208; flow++) begin
      expected_tokens[flow].delete();
    end
    for (int k = 0; k < 8; k++) begin
      if (token_valid) begin
        fail("token after flush");
      end
      if (staging_ready != 8'd0) begin
        fail("staging ready after flush");
      end
      @(negedge clk);
    end
    parsed_after_flush = parsed_count;
    for (int slot = 0; slot < 8; slot++) begin
      add_segment(slot, 300 + slot, repeat_string({"GET / 5", CRLF, "hello"}, 10), 16, 1'b1);
      for (int k = 0; k < 10; k++) begin
        expect_token(300 + slot, TOKEN_METHOD, 8'd1, 3 + 14 * k);
        expect_token(300 + slot, TOKEN_TARGET, 8'd0, 5 + 14 * k);
        expect_token(300 + slot, TOKEN_HEADERS_END, 8'd1, 8 + 14 * k);
      end
      expect_context(300 + slot, STATE_START, 140, 1'b0, 32'd0);
      add_segment(slot, 400 + slot, "", 32, 1'b0);
    end
    cycles = 0;
    while (!all_done() && cycles < 100000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (20) @(posedge clk);
    running = 1'b0;
    if (cycles >= 100000) begin
      fail("watchdog after flush");
    end
    if (dut.credit != 4'(EVENT_FIFO_DEPTH)) begin
      fail($sformatf("%0d credits at the end", dut.credit));
    end

    for (int flow = 0; flow < 512; flow++) begin
      if (expected_tokens[flow].size() != 0) begin
        fail($sformatf("flow %0d: %0d tokens missing", flow, expected_tokens[flow].size()));
      end
      if (expected_final[flow]) begin
        logic [127:0] final_context;
        final_context = context_memory[flow];
        if (final_context[CTX_STATE +: 8] !== expected_state[flow]
            || final_context[CTX_OFFSET +: 32] !== (expected_offset[flow] & 32'h7FF)
            || final_context[127:112] !== 16'd0
            || final_context[CTX_OFFSET + 11 +: 21] !== 21'd0
            || final_context[15:13] !== 3'd0
            || final_context[CTX_BODY] !== expected_body[flow]
            || final_context[CTX_LENGTH +: 32] !== expected_length[flow]) begin
          fail($sformatf("flow %0d context state %0d offset %0d body %0d length %h", flow,
                         final_context[CTX_STATE +: 8], final_context[CTX_OFFSET +: 32],
                         final_context[CTX_BODY], final_context[CTX_LENGTH +: 32]));
        end
      end
    end
    if (parsed_count - parsed_after_flush != 8 * 90) begin
      fail($sformatf("parsed %0d bytes after the flush, expected %0d", parsed_count - parsed_after_flush, 8 * 90));
    end
    if (writeback_count != 27) begin
      fail($sformatf("%0d write-backs, expected 27", writeback_count));
    end
    if (!idle) begin
      fail("lane not idle at the end");
    end

    $display("lane_tb: %0d cycles, parsed %0d, write-backs %0d, deepest event queue %0d",
             cycles, parsed_count, writeback_count, max_queue_count);
    if (errors == 0) begin
      $display("LANE_TB PASS");
    end else begin
      $display("LANE_TB FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
