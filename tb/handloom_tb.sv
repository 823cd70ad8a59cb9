// Self-checking top-level testbench of handloom
module handloom_tb;

  // engine facts
  localparam logic [23:0] ID_PREFIX = 24'h484C_01;
  localparam int MIN_LANES = 3;
  localparam int MAX_LANES = 5;
  localparam int EGRESS_WORDS = 4;
  localparam int FLOWS = 512;
  localparam int WALK_LAST_EDGE = 259;
  localparam int POOL_SPARE_BEATS = 16;
  localparam int SLOTS_PER_LANE = 8;
  localparam int SKID_ENTRIES = 2;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 4;
  localparam real RING_PERIOD_NS = 5.0;

  // edges of a reset, counted from the first edge of the domain's clock that sees its pin low
  localparam int CORE_PORTS_LOW_EDGE = 3;
  localparam int CORE_IN_RESET_EDGE = 4;
  localparam int RING_PORTS_LOW_EDGE = 3;

  // the node takes words from this ring_clk edge after ring_rst_n rises
  localparam int RING_FIRST_WORD_EDGE = 4;

  // register map
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_REFUSED = 16'h0003;
  localparam logic [15:0] ADDRESS_PARSED_BYTES = 16'h0004;
  localparam logic [15:0] ADDRESS_CYCLES = 16'h0005;
  localparam logic [15:0] ADDRESS_SNAPSHOT = 16'h0006;
  localparam logic [15:0] ADDRESS_SNAP_PARSED_BYTES = 16'h0007;
  localparam logic [15:0] ADDRESS_STATE_TABLE = 16'h1000;
  localparam logic [15:0] ADDRESS_TRANSITION_TABLE = 16'h2000;

  // STATUS register bits
  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_CLEARING = 1;
  localparam int STATUS_TABLES_DIRTY = 2;
  localparam int STATUS_LANES_IDLE = 3;
  localparam int STATUS_ALL_SLOTS_USED = 4;

  // ring frames
  localparam logic [3:0] OP_READ = 4'd0;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_RESPONSE = 4'd2;
  localparam logic [2:0] RESPONSE_OK = 3'd0;
  localparam logic [2:0] RESPONSE_BUSY = 3'd1;
  localparam logic [2:0] RESPONSE_REFUSED = 3'd2;
  localparam logic [2:0] RESPONSE_BAD_ADDRESS = 3'd3;
  localparam logic [2:0] RESPONSE_BAD_FRAME = 3'd4;
  localparam int RING_TIMEOUT = 400;

  // token kinds that end a message
  localparam logic [3:0] KIND_HEADERS_END = 4'd6;
  localparam logic [3:0] KIND_MESSAGE_END = 4'd8;
  localparam logic [3:0] KIND_ERROR = 4'd9;

  // vector storage
  localparam int MAX_BEATS = 8192;
  localparam int MAX_TOKENS = 16384;
  localparam string CASES = "tests/cases";
  localparam logic [127:0] TABLE_MARKER = 128'h5EC7_1A6B_E4C3_0F9D_2D71_B8A0_6C15_F3E9;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ingress_tvalid = 1'b0;
  logic         ingress_tready;
  logic [255:0] ingress_tdata = '0;
  logic [31:0]  ingress_tkeep = '0;
  logic         ingress_tlast = 1'b0;
  logic [8:0]   ingress_tid = '0;
  logic         ingress_tuser = 1'b0;
  logic         egress_tvalid;
  logic         egress_tready = 1'b0;
  logic [127:0] egress_tdata;
  logic [15:0]  egress_tkeep;
  logic         egress_tlast;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_start = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_start;
  logic [31:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  handloom
`ifdef HANDLOOM_LANES
    #(.LANES(`HANDLOOM_LANES))
`endif
    dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ingress_tvalid (ingress_tvalid),
    .ingress_tready (ingress_tready),
    .ingress_tdata  (ingress_tdata),
    .ingress_tkeep  (ingress_tkeep),
    .ingress_tlast  (ingress_tlast),
    .ingress_tid    (ingress_tid),
    .ingress_tuser  (ingress_tuser),
    .egress_tvalid  (egress_tvalid),
    .egress_tready  (egress_tready),
    .egress_tdata   (egress_tdata),
    .egress_tkeep   (egress_tkeep),
    .egress_tlast   (egress_tlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_start  (ring_in_start),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_start (ring_out_start),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.943;
  real core_high_ns = 0.471;
  real core_low_ns = 0.472;
  real watchdog_ns = 400000.0;

  // engine identity, from the ID register
  logic [31:0] id_value = '0;
  int lane_count = EGRESS_WORDS;

  // reporting

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL %s [%s, %0.3f ns, core cycle %0d, ring cycle %0d]",
             message, test_name, $realtime, core_cycle, ring_cycle);
    if (error_count >= 25) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", error_count, test_name);
    $finish;
  endtask

  // clocks and cycle counters

  longint core_cycle = 0;
  longint ring_cycle = 0;

  always @(posedge clk) core_cycle++;
  always @(posedge ring_clk) ring_cycle++;

  task automatic run_core_clock(real offset_ns);
    #(offset_ns);
    forever begin
      clk = 1'b1;
      #(core_high_ns);
      clk = 1'b0;
      #(core_low_ns);
    end
  endtask

  task automatic run_ring_clock(real offset_ns);
    #(offset_ns);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic ring_wait(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // reset tracking
  // Outputs are judged only after a reset has acted, because gate-level runs start
  // from random flop states.

  bit core_armed = 1'b0;
  bit ring_armed = 1'b0;
  int core_reset_edges = 0;
  int ring_reset_edges = 0;
  longint core_release_cycle = 0;
  longint ring_release_cycle = 0;

  always @(posedge clk) if (!rst_n) core_reset_edges++;
  always @(posedge ring_clk) if (!ring_rst_n) ring_reset_edges++;

  // Core outputs must stay quiet from the edge that clears the port registers until the clear
  // walk can have ended
  function automatic bit core_quiet();
    if (!rst_n)
      return core_reset_edges >= CORE_PORTS_LOW_EDGE;
    return core_cycle - core_release_cycle <= WALK_LAST_EDGE;
  endfunction

  task automatic assert_core_reset();
    core_reset_edges = 0;
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    core_release_cycle = core_cycle;
    if (core_reset_edges == 0)
      fail("core reset released before any clk edge saw it");
    core_armed = 1'b1;
  endtask

  task automatic assert_ring_reset();
    ring_reset_edges = 0;
    ring_rst_n = 1'b0;
  endtask

  task automatic release_ring_reset();
    ring_rst_n = 1'b1;
    ring_release_cycle = ring_cycle;
    ring_armed = 1'b1;
  endtask

  // Pulse rst_n low for a whole number of core periods from the current instant
  task automatic pulse_core_reset(int cycles);
    assert_core_reset();
    #(cycles * period_ns);
    release_core_reset();
  endtask

  task automatic pulse_ring_reset(int cycles);
    assert_ring_reset();
    #(cycles * RING_PERIOD_NS);
    release_ring_reset();
  endtask

  // A random instant in the next clock period, kept 2% of a period away from either edge
  function automatic int random_phase_permille();
    int phase = $urandom_range(20, 460);
    return $urandom_range(1) ? phase : phase + 500;
  endfunction

  task automatic core_random_phase();
    @(negedge clk);
    #(random_phase_permille() * period_ns / 1000.0);
  endtask

  task automatic ring_random_phase();
    @(negedge ring_clk);
    #(random_phase_permille() * RING_PERIOD_NS / 1000.0);
  endtask

  // Returns at the ring_clk edge before the first one at which the node can take a word
  task automatic ring_wait_node_ready();
    while (ring_cycle - ring_release_cycle < RING_FIRST_WORD_EDGE - 1)
      @(posedge ring_clk);
  endtask

  // clear walk end
  // The synchronizer releases the core reset at the third clk edge after rst_n rises and
  // the walk takes the next 256 cycles, so edge 259 is the last one inside it. A read's
  // request rises at the ring_clk edge after the one that takes its header, and the loader
  // decides at the third clk edge after that. The release is placed so that the decision
  // falls on the given edge, with the clk edge after the request kept 100 ps clear of it.

  realtime core_edge_ns = 0.0;
  realtime ring_edge_ns = 0.0;

  always @(posedge clk) core_edge_ns = $realtime;
  always @(posedge ring_clk) ring_edge_ns = $realtime;

  task automatic check_walk_end(int decision_edge, bit in_reset, string label);
    real period = core_high_ns + core_low_ns;
    real header_edge;
    real request_edge;
    real first_clk_edge;
    real release_time;
    real margin;
    logic [31:0] header;
    logic [127:0] data;
    bit responded;
    logic [2:0] expected;

    header_edge = ring_edge_ns
                  + RING_PERIOD_NS * $ceil((decision_edge + 12) * period / RING_PERIOD_NS);
    forever begin
      request_edge = header_edge + RING_PERIOD_NS;
      first_clk_edge = core_edge_ns + period * ($floor((request_edge - core_edge_ns) / period) + 1.0);
      margin = first_clk_edge - request_edge;
      if (margin >= 0.1 && margin <= period - 0.1)
        break;
      header_edge += RING_PERIOD_NS;
    end
    release_time = first_clk_edge + 2.0 * period - (decision_edge - 0.5) * period;

    if (!in_reset) begin
      #(release_time - CORE_RESET_CYCLES * period - $realtime);
      assert_core_reset();
    end
    #(release_time - $realtime);
    release_core_reset();

    // the job server drives the header at the ring_clk fall before header_edge
    #(header_edge - 0.75 * RING_PERIOD_NS - $realtime);
    ring_flush_rx();
    ring_tx_words.delete();
    ring_tx_words.push_back({1'b1, ring_header(4'd0, OP_READ, 8'd1, ADDRESS_ID)});
    ring_send();
    if (ring_edge_ns < header_edge - 0.001 || ring_edge_ns > header_edge + 0.001)
      fail($sformatf("%s: header taken at %0.3f ns, planned for %0.3f ns", label, ring_edge_ns,
                     header_edge));
    ring_receive(header, data, responded, RING_TIMEOUT);

    expected = (decision_edge <= WALK_LAST_EDGE) ? RESPONSE_BUSY : RESPONSE_OK;
    if (!responded)
      fail($sformatf("%s: no response to a read decided at clk edge %0d", label, decision_edge));
    else if (header[2:0] != expected || (expected == RESPONSE_OK && data[31:0] != id_value))
      fail($sformatf("%s: read decided at clk edge %0d after rst_n rose answered %s %08h, expected %s",
                     label, decision_edge, status_text(header[2:0]), data[31:0],
                     status_text(expected)));
    else
      note($sformatf("%s: read decided at clk edge %0d answered %s", label, decision_edge,
                     status_text(expected)));
  endtask

  // output timing
  // Every output comes from a flop of its own domain, so it may change only at an edge of that
  // domain's clock, in reset or not.

  logic [146:0] core_outputs_seen = '0;
  logic [33:0] ring_outputs_seen = '0;

  function automatic string changed_core_outputs();
    string names [$];
    string text = "";
    if (ingress_tready != core_outputs_seen[146])
      names.push_back($sformatf("ingress_tready to %0b", ingress_tready));
    if (egress_tvalid != core_outputs_seen[145])
      names.push_back($sformatf("egress_tvalid to %0b", egress_tvalid));
    if (egress_tlast != core_outputs_seen[144])
      names.push_back("egress_tlast");
    if (egress_tkeep != core_outputs_seen[143:128])
      names.push_back("egress_tkeep");
    if (egress_tdata != core_outputs_seen[127:0])
      names.push_back("egress_tdata");
    foreach (names[i])
      text = (i == 0) ? names[i] : {text, ", ", names[i]};
    return text;
  endfunction

  always @(ingress_tready or egress_tvalid or egress_tlast or egress_tkeep or egress_tdata) begin
    if (core_armed && $realtime != core_edge_ns)
      fail($sformatf("%s changed between clk edges, %0.3f ns after the edge at %0.3f ns (rst_n %0b)",
                     changed_core_outputs(), $realtime - core_edge_ns, core_edge_ns,
                     rst_n));
    core_outputs_seen = {ingress_tready, egress_tvalid, egress_tlast, egress_tkeep, egress_tdata};
  end

  always @(ring_out_valid or ring_out_start or ring_out_data) begin
    if (ring_armed && $realtime != ring_edge_ns)
      fail({$sformatf("ring_out changed from %0b/%0b/%08h to %0b/%0b/%08h between ring_clk edges, ",
                      ring_outputs_seen[33], ring_outputs_seen[32], ring_outputs_seen[31:0],
                      ring_out_valid, ring_out_start, ring_out_data),
            $sformatf("%0.3f ns after the edge at %0.3f ns (ring_rst_n %0b, rst_n %0b)",
                      $realtime - ring_edge_ns, ring_edge_ns, ring_rst_n, rst_n)});
    ring_outputs_seen = {ring_out_valid, ring_out_start, ring_out_data};
  end

  // vectors

  logic [303:0] beats [MAX_BEATS];
  int beat_order [MAX_BEATS];
  logic [31:0]  token_image [MAX_TOKENS];
  logic [31:0]  state_image [256];
  logic [127:0] transition_image [256];
  int beat_count = 0;
  int set_repeats = 1;
  longint set_bytes = 0;

  function automatic int keep_count(logic [31:0] keep);
    int count = 0;
    while (count < 32 && keep[count])
      count++;
    return count;
  endfunction

  task automatic load_beats(string set);
    string path = {CASES, "/", set, "/beats.hex"};
    for (int i = 0; i < MAX_BEATS; i++)
      beats[i] = '0;
    $readmemh(path, beats);
    beat_count = 0;
    set_bytes = 0;
    while (beat_count < MAX_BEATS && beats[beat_count] != '0) begin
      set_bytes += keep_count(beats[beat_count][287:256]);
      beat_count++;
    end
    if (beat_count == 0 || beat_count == MAX_BEATS) begin
      fail($sformatf("%s missing or holds %0d beats (bench limit %0d)", path, beat_count,
                     MAX_BEATS - 1));
      finish_run();
    end
    for (int i = 0; i < beat_count; i++)
      beat_order[i] = i;
  endtask

  // Expected tokens are per flow, so beats of different flows may be offered in any
  // order that keeps each flow's own order. Mode 1 interleaves flows at random, mode 2
  // takes one beat of every waiting flow per round.
  task automatic reorder_beats(int mode);
    int flow_beats [FLOWS][$];
    int flows_waiting [$];
    int position = 0;
    for (int i = 0; i < beat_count; i++) begin
      int flow = int'(beats[i][300:292]);
      if (flow_beats[flow].size() == 0)
        flows_waiting.push_back(flow);
      flow_beats[flow].push_back(i);
    end
    while (flows_waiting.size() != 0) begin
      if (mode == 1) begin
        int pick = $urandom_range(flows_waiting.size() - 1);
        int flow = flows_waiting[pick];
        beat_order[position++] = flow_beats[flow].pop_front();
        if (flow_beats[flow].size() == 0)
          flows_waiting.delete(pick);
      end else begin
        int round [$] = flows_waiting;
        flows_waiting.delete();
        foreach (round[k]) begin
          beat_order[position++] = flow_beats[round[k]].pop_front();
          if (flow_beats[round[k]].size() != 0)
            flows_waiting.push_back(round[k]);
        end
      end
    end
  endtask

  // Load a set's expected tokens into the per-flow queues, once for every pass of the set
  task automatic load_tokens(string set, bit into_old);
    string path = {CASES, "/", set, "/tokens.hex"};
    int count = 0;
    for (int i = 0; i < MAX_TOKENS; i++)
      token_image[i] = '0;
    $readmemh(path, token_image);
    while (count < MAX_TOKENS && token_image[count] != '0)
      count++;
    if (count == 0 || count == MAX_TOKENS) begin
      fail($sformatf("%s missing or holds %0d tokens (bench limit %0d)", path, count,
                     MAX_TOKENS - 1));
      finish_run();
    end
    for (int pass = 0; pass < set_repeats; pass++)
      for (int i = 0; i < count; i++) begin
        if (into_old)
          old_queue[token_image[i][31:23]].push_back(token_image[i]);
        else begin
          expect_queue[token_image[i][31:23]].push_back(token_image[i]);
          expected_left++;
        end
      end
    note($sformatf("set %s: %0d beats, %0d bytes, %0d tokens, %0d passes", set, beat_count,
                   set_bytes, count, set_repeats));
  endtask

  task automatic load_table_images(string folder);
    string state_path = {CASES, "/", folder, "/state_table.hex"};
    string transition_path = {CASES, "/", folder, "/transition_table.hex"};
    int missing = 0;

    // Rows start as a marker so that a missing or short file shows
    for (int row = 0; row < 256; row++) begin
      state_image[row] = TABLE_MARKER[31:0];
      transition_image[row] = TABLE_MARKER;
    end
    $readmemh(state_path, state_image);
    $readmemh(transition_path, transition_image);
    for (int row = 0; row < 256; row++)
      if (state_image[row] == TABLE_MARKER[31:0] || transition_image[row] == TABLE_MARKER)
        missing++;
    if (missing != 0) begin
      fail($sformatf("%s tables missing or short (%0d rows not read)", folder, missing));
      finish_run();
    end
  endtask

  // egress checker
  // Tokens are compared per flow in order. In the table-change run, tokens made before
  // the flush are matched against the old set first. The first token that is not the
  // old flow's next one switches the checker to the new set for good.

  logic [31:0] expect_queue [FLOWS][$];
  logic [31:0] old_queue [FLOWS][$];
  int flow_received [FLOWS];
  logic [EGRESS_WORDS-1:0] flow_lanes [FLOWS];
  int old_matched = 0;
  bit old_phase = 1'b0;
  int expected_left = 0;
  int tokens_received = 0;
  int stray_tokens = 0;
  longint last_token_cycle = 0;
  int egress_ready_percent = 100;
  bit egress_pending = 1'b0;
  logic [144:0] egress_pending_payload = '0;

  function automatic string token_text(logic [31:0] token);
    return $sformatf("%08h (flow %0d kind %0d arg %0d offset %0d)",
                     token, token[31:23], token[22:19], token[18:11], token[10:0]);
  endfunction

  function automatic void clear_expectations();
    for (int flow = 0; flow < FLOWS; flow++) begin
      expect_queue[flow].delete();
      old_queue[flow].delete();
      flow_received[flow] = 0;
      flow_lanes[flow] = '0;
    end
    expected_left = 0;
    old_phase = 1'b0;
  endfunction

  function automatic void check_token(logic [31:0] token, int lane);
    int flow = int'(token[31:23]);
    tokens_received++;
    last_token_cycle = core_cycle;

    if (old_phase) begin
      if (old_queue[flow].size() != 0 && old_queue[flow][0] == token) begin
        void'(old_queue[flow].pop_front());
        old_matched++;
        return;
      end
      old_phase = 1'b0;
    end

    if (expect_queue[flow].size() == 0) begin
      stray_tokens++;
      fail($sformatf("unexpected token %s in lane word %0d, flow had %0d tokens already",
                     token_text(token), lane, flow_received[flow]));
      return;
    end
    if (expect_queue[flow][0] != token)
      fail($sformatf("flow %0d token %0d: expected %s, got %s in lane word %0d",
                     flow, flow_received[flow], token_text(expect_queue[flow][0]),
                     token_text(token), lane));
    void'(expect_queue[flow].pop_front());
    flow_received[flow]++;
    flow_lanes[flow][lane] = 1'b1;
    expected_left--;
  endfunction

  function automatic void take_egress_beat();
    bit message_end = 1'b0;
    if (egress_tkeep == '0)
      fail("egress beat with no token");
    for (int lane = 0; lane < EGRESS_WORDS; lane++) begin
      logic [3:0] keep = egress_tkeep[4*lane +: 4];
      logic [31:0] token = egress_tdata[32*lane +: 32];
      if (keep != 4'h0 && keep != 4'hF)
        fail($sformatf("egress_tkeep %04h is not whole tokens", egress_tkeep));
      if (keep != 4'h0 && lane >= lane_count)
        fail($sformatf("egress_tkeep %04h marks word %0d, but the engine has %0d lanes",
                       egress_tkeep, lane, lane_count));
      if (keep == 4'hF) begin
        if ((token[22:19] == KIND_HEADERS_END && token[18:11] == 8'd0) ||
            token[22:19] == KIND_MESSAGE_END || token[22:19] == KIND_ERROR)
          message_end = 1'b1;
        check_token(token, lane);
      end
    end
    if (egress_tlast != message_end)
      fail($sformatf("egress_tlast %0b with tokens %032h keep %04h", egress_tlast,
                     egress_tdata, egress_tkeep));
  endfunction

  always @(negedge clk) begin
    if (!core_armed) begin
      egress_tready = 1'b0;
      egress_pending = 1'b0;
    end else if (core_quiet()) begin
      if (egress_tvalid)
        fail("egress_tvalid high during core reset or clearing");
      if (ingress_tready)
        fail("ingress_tready high during core reset or clearing");
      egress_pending = 1'b0;
      egress_tready = ($urandom_range(99) < egress_ready_percent);
    end else if (!rst_n) begin
      // edge before the first reset edge
      egress_pending = 1'b0;
      if (egress_tvalid && egress_tready)
        take_egress_beat();
    end else begin
      // AXI4-Stream: a beat offered stays unchanged until taken
      if (egress_pending) begin
        if (!egress_tvalid)
          fail("egress_tvalid dropped before the beat was taken");
        else if ({egress_tlast, egress_tkeep, egress_tdata} != egress_pending_payload)
          fail("egress beat changed before it was taken");
      end
      egress_tready = ($urandom_range(99) < egress_ready_percent);
      if (egress_tvalid && egress_tready)
        take_egress_beat();
      egress_pending = egress_tvalid && !egress_tready;
      egress_pending_payload = {egress_tlast, egress_tkeep, egress_tdata};
    end
  end

  // Wait for every expected token, then watch for strays
  task automatic wait_tokens(int stall_limit);
    last_token_cycle = core_cycle;
    while (expected_left > 0) begin
      @(negedge clk);
      if (core_cycle - last_token_cycle > stall_limit && !ingress_active) begin
        int shown = 0;
        fail($sformatf("no token for %0d cycles with %0d tokens still expected", stall_limit,
                       expected_left));
        for (int flow = 0; flow < FLOWS && shown < 8; flow++)
          if (expect_queue[flow].size() != 0) begin
            $display("  flow %0d: received %0d, next expected %s, %0d missing", flow,
                     flow_received[flow], token_text(expect_queue[flow][0]),
                     expect_queue[flow].size());
            shown++;
          end
        return;
      end
    end
    core_wait(400);
  endtask

  // ingress driver

  int ingress_next = 0;
  int ingress_last = 0;
  int ingress_gap_percent = 0;
  bit ingress_active = 1'b0;
  bit ingress_pause = 1'b0;
  longint ingress_first_cycle = -1;
  int ingress_held_cycles = 0;

  task automatic present_beat(int position);
    int index = beat_order[position % beat_count];
    ingress_tvalid = 1'b1;
    ingress_tdata = beats[index][255:0];
    ingress_tkeep = beats[index][287:256];
    ingress_tlast = beats[index][288];
    ingress_tuser = beats[index][289];
    ingress_tid = beats[index][300:292];
  endtask

  // A beat stays offered until it is taken. The driver gives up only when rst_n falls,
  // because the source is reset too.
  task automatic ingress_run();
    bit taken = 1'b0;
    ingress_active = 1'b1;
    forever begin
      @(negedge clk);
      if (ingress_tvalid && taken) begin
        if (ingress_first_cycle < 0)
          ingress_first_cycle = core_cycle;
        ingress_next++;
        ingress_tvalid = 1'b0;
      end
      if (!rst_n) begin
        ingress_tvalid = 1'b0;
        break;
      end
      if (!ingress_tvalid) begin
        if (ingress_next >= ingress_last || ingress_pause)
          break;
        if ($urandom_range(99) >= ingress_gap_percent)
          present_beat(ingress_next);
      end
      taken = ingress_tvalid && ingress_tready;
      if (ingress_tvalid && !ingress_tready)
        ingress_held_cycles++;
    end
    ingress_active = 1'b0;
  endtask

  task automatic start_ingress(int gap_percent);
    ingress_next = 0;
    ingress_last = beat_count * set_repeats;
    ingress_gap_percent = gap_percent;
    ingress_pause = 1'b0;
    ingress_active = 1'b1;
    ingress_first_cycle = -1;
    ingress_held_cycles = 0;
    fork
      ingress_run();
    join_none
  endtask

  task automatic wait_ingress(int stall_limit);
    int previous = ingress_next;
    longint moved = core_cycle;
    while (ingress_active) begin
      @(negedge clk);
      if (ingress_next != previous) begin
        previous = ingress_next;
        moved = core_cycle;
      end else if (core_cycle - moved > stall_limit) begin
        fail($sformatf("ingress stalled for %0d cycles at beat %0d of %0d (flow %0d)",
                       stall_limit, ingress_next, ingress_last,
                       beats[beat_order[ingress_next % beat_count]][300:292]));
        finish_run();
      end
    end
  endtask

  // ring monitor and master

  logic [32:0] ring_rx_queue [$];
  longint ring_rx_cycles [$];
  logic [32:0] ring_tx_words [$];
  longint ring_tx_cycles [$];

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      if (!ring_rst_n && ring_reset_edges >= RING_PORTS_LOW_EDGE) begin
        if (ring_out_valid || ring_out_start || ring_out_data != '0)
          fail("ring_out active during ring reset");
      end else if (ring_out_valid) begin
        ring_rx_queue.push_back({ring_out_start, ring_out_data});
        ring_rx_cycles.push_back(ring_cycle);
      end else if (ring_out_start || ring_out_data != '0) begin
        fail($sformatf("idle ring_out not zero (start %0b data %08h)", ring_out_start,
                       ring_out_data));
      end
    end
  end

  function automatic logic [31:0] ring_header(logic [3:0] hop, logic [3:0] op, logic [7:0] count,
                                              logic [15:0] address);
    return {hop, op, count, address};
  endfunction

  function automatic void ring_flush_rx();
    ring_rx_queue.delete();
    ring_rx_cycles.delete();
  endfunction

  function automatic string status_text(logic [2:0] status);
    case (status)
      RESPONSE_OK: return "OK";
      RESPONSE_BUSY: return "BUSY";
      RESPONSE_REFUSED: return "REFUSED";
      RESPONSE_BAD_ADDRESS: return "BAD_ADDRESS";
      RESPONSE_BAD_FRAME: return "BAD_FRAME";
      default: return $sformatf("status %0d", status);
    endcase
  endfunction

  task automatic ring_next_word(output logic [32:0] word, output bit present, input int timeout);
    int waited = 0;
    present = 1'b0;
    word = '0;
    while (ring_rx_queue.size() == 0) begin
      if (waited >= timeout)
        return;
      @(posedge ring_clk);
      waited++;
    end
    word = ring_rx_queue.pop_front();
    void'(ring_rx_cycles.pop_front());
    present = 1'b1;
  endtask

  // Ring master jobs
  // Every frame goes through one process. Verilator inlines each task at every call
  // site, so keeping the frame code here keeps the build small.

  typedef enum int {JOB_SEND, JOB_RECEIVE, JOB_ACCESS, JOB_READ_WHEN_READY} ring_job_t;

  bit ring_job_busy = 1'b0;
  ring_job_t ring_job_kind = JOB_SEND;
  bit job_write = 1'b0;
  logic [15:0] job_address = '0;
  int job_count = 0;
  logic [127:0] job_data = '0;
  int job_timeout = RING_TIMEOUT;
  int job_expected_status = -1;
  bit job_check_value = 1'b0;
  logic [31:0] job_value = '0;
  logic [31:0] job_mask = '0;
  logic [31:0] result_header = '0;
  logic [127:0] result_data = '0;
  logic [2:0] result_status = '0;
  bit result_received = 1'b0;
  longint send_core_cycle = 0;

  task automatic server_send();
    ring_tx_cycles.delete();
    foreach (ring_tx_words[i]) begin
      @(negedge ring_clk);
      if (i == 0)
        send_core_cycle = core_cycle;
      ring_in_valid = 1'b1;
      ring_in_start = ring_tx_words[i][32];
      ring_in_data = ring_tx_words[i][31:0];
      ring_tx_cycles.push_back(ring_cycle);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic server_receive();
    logic [32:0] word;
    bit present;
    int count;
    result_header = '0;
    result_data = '0;
    result_received = 1'b0;
    ring_next_word(word, present, job_timeout);
    if (!present)
      return;
    if (!word[32])
      fail($sformatf("response word %08h without start", word[31:0]));
    result_header = word[31:0];
    count = int'(result_header[23:16]);
    for (int i = 0; i < count; i++) begin
      ring_next_word(word, present, 20);
      if (!present) begin
        fail($sformatf("response %08h ended after %0d of %0d data words", result_header, i, count));
        return;
      end
      if (word[32]) begin
        fail($sformatf("response %08h cut by a new start after %0d words", result_header, i));
        return;
      end
      if (i < 4)
        result_data[32*i +: 32] = word[31:0];
    end
    result_received = 1'b1;
  endtask

  task automatic server_access();
    string label = $sformatf("read of %04h count %0d", job_address, job_count);
    if (job_write)
      label = $sformatf("write of %04h count %0d", job_address, job_count);
    ring_tx_words.delete();
    ring_tx_words.push_back({1'b1, ring_header(4'd0, job_write ? OP_WRITE : OP_READ, 8'(job_count),
                                               job_address)});
    if (job_write)
      for (int i = 0; i < job_count; i++)
        ring_tx_words.push_back({1'b0, job_data[32*i +: 32]});
    server_send();
    server_receive();
    result_status = 3'd7;
    if (!result_received) begin
      fail($sformatf("no response to %s within %0d ring cycles", label, job_timeout));
      return;
    end
    result_status = result_header[2:0];
    if (result_header[31:28] != 4'd0 || result_header[27:24] != OP_RESPONSE ||
        result_header[15:3] != '0 || result_header[2:0] > RESPONSE_BAD_FRAME)
      fail($sformatf("malformed response header %08h to %s", result_header, label));
    if (int'(result_header[23:16]) != (job_write ? 0 : job_count))
      fail($sformatf("response %08h to %s carries the wrong count", result_header, label));
    if (!job_write && result_status != RESPONSE_OK && result_data != '0)
      fail($sformatf("%s answered %s with data %032h", label, status_text(result_status),
                     result_data));
    if (job_expected_status >= 0 && int'(result_status) != job_expected_status)
      fail($sformatf("%s answered %s, expected %s", label, status_text(result_status),
                     status_text(3'(job_expected_status))));
    else if (job_check_value && (result_data[31:0] & job_mask) != (job_value & job_mask))
      fail($sformatf("register %04h reads %08h, expected %08h under mask %08h", job_address,
                     result_data[31:0], job_value, job_mask));
  endtask

  // Retry a read while the core answers BUSY
  task automatic server_read_when_ready();
    for (int attempt = 0; attempt < 200; attempt++) begin
      server_access();
      if (!result_received)
        return;
      if (result_status != RESPONSE_BUSY) begin
        if (result_status != RESPONSE_OK)
          fail($sformatf("read of %04h answered %s", job_address, status_text(result_status)));
        return;
      end
    end
    fail($sformatf("read of %04h still BUSY after 200 attempts", job_address));
    result_data = '0;
  endtask

  initial begin
    forever begin
      wait (ring_job_busy);
      case (ring_job_kind)
        JOB_SEND: server_send();
        JOB_RECEIVE: server_receive();
        JOB_ACCESS: server_access();
        JOB_READ_WHEN_READY: server_read_when_ready();
        default: ;
      endcase
      ring_job_busy = 1'b0;
    end
  end

  task automatic ring_run_job(ring_job_t kind);
    ring_job_kind = kind;
    ring_job_busy = 1'b1;
    wait (!ring_job_busy);
    job_expected_status = -1;
    job_check_value = 1'b0;
    job_timeout = RING_TIMEOUT;
  endtask

  // Send ring_tx_words back to back, then one idle word time
  task automatic ring_send();
    ring_run_job(JOB_SEND);
  endtask

  task automatic ring_receive(output logic [31:0] header, output logic [127:0] data,
                              output bit received, input int timeout);
    job_timeout = timeout;
    ring_run_job(JOB_RECEIVE);
    header = result_header;
    data = result_data;
    received = result_received;
  endtask

  // One register access: frame out, response back, header checked
  task automatic ring_access(input bit write, input logic [15:0] address, input int count,
                             input logic [127:0] write_data, output logic [2:0] status,
                             output logic [127:0] read_data, output bit responded,
                             input int timeout = RING_TIMEOUT);
    job_write = write;
    job_address = address;
    job_count = count;
    job_data = write_data;
    job_timeout = timeout;
    ring_run_job(JOB_ACCESS);
    status = result_status;
    read_data = result_data;
    responded = result_received;
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] value,
                           input logic [2:0] expected = RESPONSE_OK);
    job_write = 1'b0;
    job_address = address;
    job_count = 1;
    job_expected_status = int'(expected);
    ring_run_job(JOB_ACCESS);
    value = result_data[31:0];
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] value,
                            input logic [2:0] expected = RESPONSE_OK);
    job_write = 1'b1;
    job_address = address;
    job_count = 1;
    job_data = {96'd0, value};
    job_expected_status = int'(expected);
    ring_run_job(JOB_ACCESS);
  endtask

  task automatic ring_expect(input logic [15:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    job_write = 1'b0;
    job_address = address;
    job_count = 1;
    job_expected_status = int'(RESPONSE_OK);
    job_check_value = 1'b1;
    job_value = expected;
    job_mask = mask;
    ring_run_job(JOB_ACCESS);
  endtask

  // Read while the core may be clearing: BUSY is retried, anything else returned
  task automatic ring_read_when_ready(input logic [15:0] address, output logic [31:0] value);
    job_write = 1'b0;
    job_address = address;
    job_count = 1;
    ring_run_job(JOB_READ_WHEN_READY);
    value = result_data[31:0];
  endtask

  // common sequences

  // Both resets are low from time zero and released after the given lengths
  task automatic bring_up(int core_cycles, int ring_cycles);
    fork
      begin
        #(core_cycles * period_ns);
        release_core_reset();
      end
      begin
        #(ring_cycles * RING_PERIOD_NS);
        release_ring_reset();
      end
    join
    ring_wait_node_ready();
    check_id();
  endtask

  // The first ID read sets the lane count, later ones must match it
  task automatic check_id();
    logic [31:0] value;
    ring_read_when_ready(ADDRESS_ID, value);
    if (id_value != '0) begin
      if (value != id_value)
        fail($sformatf("ID reads %08h, expected %08h", value, id_value));
      return;
    end
    if (value[31:8] != ID_PREFIX || value[7:0] < MIN_LANES || value[7:0] > MAX_LANES) begin
      fail($sformatf("ID reads %08h, expected %06h followed by a lane count of %0d to %0d", value,
                     ID_PREFIX, MIN_LANES, MAX_LANES));
      finish_run();
    end
    id_value = value;
    lane_count = int'(value[7:0]);
    note($sformatf("ID %08h, %0d lanes", id_value, lane_count));
  endtask

  task automatic load_tables(string folder);
    logic [2:0] status;
    logic [127:0] data;
    bit responded;
    load_table_images(folder);
    for (int row = 0; row < 256; row += 4) begin
      ring_access(1'b1, ADDRESS_STATE_TABLE + 16'(row), 4,
                  {state_image[row + 3], state_image[row + 2], state_image[row + 1],
                   state_image[row]},
                  status, data, responded);
      if (responded && status != RESPONSE_OK)
        fail($sformatf("state table write at row %0d answered %s", row, status_text(status)));
    end
    for (int row = 0; row < 256; row++) begin
      ring_access(1'b1, ADDRESS_TRANSITION_TABLE + 16'(4 * row), 4, transition_image[row],
                  status, data, responded);
      if (responded && status != RESPONSE_OK)
        fail($sformatf("transition table write at row %0d answered %s", row, status_text(status)));
    end
    note($sformatf("tables %s loaded", folder));
  endtask

  // Compare one lane's table rows with the image (stride 1 reads every row)
  task automatic read_back_tables(int lane, int state_stride, int transition_stride);
    logic [2:0] status;
    logic [127:0] data;
    bit responded;
    int mismatches = 0;
    ring_write(ADDRESS_CONTROL, 32'(lane) << 4);
    for (int row = 0; row < 256; row += 4 * state_stride) begin
      ring_access(1'b0, ADDRESS_STATE_TABLE + 16'(row), 4, '0, status, data, responded);
      if (responded && status != RESPONSE_OK)
        fail($sformatf("lane %0d state table read at row %0d answered %s", lane, row,
                       status_text(status)));
      else if (data != {state_image[row + 3], state_image[row + 2], state_image[row + 1],
                        state_image[row]} && mismatches < 4) begin
        mismatches++;
        fail($sformatf("lane %0d state table rows %0d..%0d read %032h", lane, row, row + 3, data));
      end
    end
    for (int row = 0; row < 256; row += transition_stride) begin
      int pick = (transition_stride == 1) ? row : (row + lane) % 256;
      ring_access(1'b0, ADDRESS_TRANSITION_TABLE + 16'(4 * pick), 4, '0, status, data, responded);
      if (responded && status != RESPONSE_OK)
        fail($sformatf("lane %0d transition table read at row %0d answered %s", lane, pick,
                       status_text(status)));
      else if (data != transition_image[pick] && mismatches < 4) begin
        mismatches++;
        fail($sformatf("lane %0d transition table row %0d read %032h, expected %032h", lane, pick,
                       data, transition_image[pick]));
      end
    end
    ring_write(ADDRESS_CONTROL, 32'd0);
  endtask

  // Set run_enable and wait for the clear walk that a table change starts
  task automatic start_engine();
    logic [31:0] status_value;
    ring_write(ADDRESS_CONTROL, 32'd1);
    ring_read_when_ready(ADDRESS_STATUS, status_value);
    if (!status_value[STATUS_RUNNING] || status_value[STATUS_CLEARING] ||
        status_value[STATUS_TABLES_DIRTY])
      fail($sformatf("STATUS %08h after start", status_value));
  endtask

  task automatic stop_engine();
    logic [31:0] status_value;
    ring_write(ADDRESS_CONTROL, 32'd0);
    for (int attempt = 0; attempt < 20; attempt++) begin
      ring_read(ADDRESS_STATUS, status_value);
      if (status_value[STATUS_LANES_IDLE])
        return;
    end
    fail($sformatf("lanes not idle after stop, STATUS %08h", status_value));
  endtask

  task automatic standard_start();
    bring_up(16, 8);
    load_tables("tables");
    start_engine();
  endtask

  task automatic run_set(string set, int ready_percent, int gap_percent, int order_mode = 0,
                         int repeats = 1);
    clear_expectations();
    load_beats(set);
    set_repeats = repeats;
    load_tokens(set, 1'b0);
    void'($value$plusargs("order=%d", order_mode));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("gap=%d", gap_percent));
    if (order_mode != 0)
      reorder_beats(order_mode);
    egress_ready_percent = ready_percent;
    start_ingress(gap_percent);
    wait_ingress(20000);
    wait_tokens(20000);
    set_repeats = 1;
    note($sformatf("set %s done: %0d tokens, %0d flows in several lanes, ingress held %0d cycles",
                   set, tokens_received, flows_on_several_lanes(), ingress_held_cycles));
  endtask

  function automatic int flows_on_several_lanes();
    int count = 0;
    for (int flow = 0; flow < FLOWS; flow++)
      if (!$onehot0(flow_lanes[flow]))
        count++;
    return count;
  endfunction

  // runs

  // throughput
  bit rate_flow [FLOWS];
  int rate_end_cycles = 0;

  // Shuffled rounds of the workload set's first flows, each round in a new random order.
  // Every pass starts each flow again with ingress_tuser, so the set may be sent several times.
  task automatic load_rate_set(int flows, int passes);
    int flow_beats [FLOWS][$];
    int chosen [$];
    int position = 0;
    clear_expectations();
    load_beats("workload");
    set_repeats = passes;
    load_tokens("workload", 1'b0);
    set_repeats = 1;
    for (int flow = 0; flow < FLOWS; flow++)
      rate_flow[flow] = 1'b0;
    for (int i = 0; i < beat_count; i++) begin
      int flow = int'(beats[i][300:292]);
      if (flow_beats[flow].size() == 0 && chosen.size() < flows) begin
        chosen.push_back(flow);
        rate_flow[flow] = 1'b1;
      end
      if (rate_flow[flow])
        flow_beats[flow].push_back(i);
    end
    if (chosen.size() != flows) begin
      fail($sformatf("the workload set has %0d flows, %0d asked for", chosen.size(), flows));
      finish_run();
    end
    for (int flow = 0; flow < FLOWS; flow++)
      if (!rate_flow[flow]) begin
        expected_left -= expect_queue[flow].size();
        expect_queue[flow].delete();
      end
    while (flow_beats[chosen[0]].size() != 0) begin
      int round [$] = chosen;
      round.shuffle();
      foreach (round[k])
        beat_order[position++] = flow_beats[round[k]].pop_front();
    end
    beat_count = position;
    set_bytes = 0;
    for (int i = 0; i < beat_count; i++)
      set_bytes += keep_count(beats[beat_order[i]][287:256]);
    set_bytes *= passes;
    set_repeats = passes;
  endtask

  // One figure, from all_slots_used to the last accepted beat, both ends read through SNAPSHOT
  task automatic measure_rate(int flows, output real figure);
    logic [127:0] data;
    logic [2:0] status;
    bit responded;
    logic [31:0] status_value;
    logic [31:0] open_bytes;
    logic [31:0] open_cycles;
    logic [31:0] close_bytes;
    logic [31:0] close_cycles;
    logic [31:0] window;
    logic [31:0] parsed;
    longint open_sent;
    longint close_sent;
    int passes;
    int polls = 0;

    passes = (lane_count * 10000 + 4096 + flows * 1024 - 1) / (flows * 1024);
    load_rate_set(flows, passes);
    egress_ready_percent = 100;
    start_ingress(0);
    set_repeats = 1;

    // window opens once every slot has held a flow
    do begin
      ring_read(ADDRESS_STATUS, status_value);
      polls++;
    end while (!status_value[STATUS_ALL_SLOTS_USED] && ingress_active && polls < 2000);
    if (!status_value[STATUS_ALL_SLOTS_USED])
      fail($sformatf("STATUS.all_slots_used never set (STATUS %08h)", status_value));
    ring_write(ADDRESS_SNAPSHOT, 32'd0);
    open_sent = send_core_cycle;
    ring_access(1'b0, ADDRESS_SNAP_PARSED_BYTES, 2, '0, status, data, responded);
    if (status != RESPONSE_OK)
      fail($sformatf("snapshot read answered %s", status_text(status)));
    open_bytes = data[31:0];
    open_cycles = data[63:32];
    if (!ingress_active)
      fail("the window opened after the last beat was taken");

    // window closes when the last beat is taken
    wait_ingress(20000);
    ring_write(ADDRESS_SNAPSHOT, 32'd0);
    close_sent = send_core_cycle;
    ring_access(1'b0, ADDRESS_SNAP_PARSED_BYTES, 2, '0, status, data, responded);
    if (status != RESPONSE_OK)
      fail($sformatf("snapshot read answered %s", status_text(status)));
    close_bytes = data[31:0];
    close_cycles = data[63:32];
    window = close_cycles - open_cycles;
    parsed = close_bytes - open_bytes;
    figure = (window == 0) ? 0.0 : real'(parsed) / real'(window);
    $display("FIGURE header_bytes_per_cycle_%0d %0.4f", flows, figure);
    note($sformatf("%0d flows, %0d passes: window %0d cycles, %0d bytes parsed", flows, passes,
                   window, parsed));
    if (window < 10000)
      fail($sformatf("measurement window of %0d cycles is under 10000", window));
    if (parsed > lane_count * window)
      fail("PARSED_BYTES rose faster than one byte per lane per cycle");

    // The target equals the peak of one byte per lane per cycle, so any lost turn fails
    if (longint'(parsed) < longint'(lane_count) * (longint'(window) - rate_end_cycles))
      fail($sformatf("%0d flows: %0d bytes parsed in %0d cycles, under the target of %0d per cycle",
                     flows, parsed, window, lane_count));

    // Both snapshots pass the same synchronizers, so their spacing matches ours within
    // a few ring cycles of jitter.
    if (longint'(window) > close_sent - open_sent + 30 ||
        longint'(window) + 30 < close_sent - open_sent)
      fail($sformatf("SNAP_CYCLES window %0d, snapshot writes sent %0d cycles apart", window,
                     close_sent - open_sent));

    wait_tokens(20000);
  endtask

  // A table write makes the next start flush every flow, which clears all_slots_used
  task automatic restart_with_flush();
    logic [2:0] status;
    logic [127:0] data;
    bit responded;
    stop_engine();
    ring_access(1'b1, ADDRESS_STATE_TABLE, 4,
                {state_image[3], state_image[2], state_image[1], state_image[0]},
                status, data, responded);
    if (status != RESPONSE_OK)
      fail($sformatf("state table write before the restart answered %s", status_text(status)));
    start_engine();
  endtask

  // The figure is the lower of 32 and 64 flows, or the one count that +flows names
  task automatic test_workload();
    int counts [$];
    int flows;
    real figure;
    real lowest = 0.0;
    longint sent_bytes = 0;
    logic [31:0] parsed_total;

    if ($value$plusargs("flows=%d", flows))
      counts.push_back(flows);
    else
      counts = '{32, 64};
    void'($value$plusargs("end_cycles=%d", rate_end_cycles));

    standard_start();
    foreach (counts[i]) begin
      if (i != 0)
        restart_with_flush();
      measure_rate(counts[i], figure);
      sent_bytes += set_bytes;
      if (i == 0 || figure < lowest)
        lowest = figure;
    end
    $display("FIGURE header_bytes_per_cycle %0.4f", lowest);

    // headers only, so every byte is a parse turn
    ring_read(ADDRESS_PARSED_BYTES, parsed_total);
    if (longint'(parsed_total) != sent_bytes)
      fail($sformatf("PARSED_BYTES %0d after the workload, %0d bytes were sent", parsed_total,
                     sent_bytes));
  endtask

  // core reset against live ports

  // A first beat of a connection whose request line makes tokens within a few bytes
  function automatic logic [303:0] request_beat(int flow);
    string text = "GET / HTTP/1.1\r\nHost: example1\r\n";
    logic [255:0] data = '0;
    for (int i = 0; i < 32; i++)
      data[8*i +: 8] = text.getc(i);
    return {12'(flow), 4'b0010, 32'hFFFF_FFFF, data};
  endfunction

  // With empty beats between them (taken and dropped) the skid FIFO never fills, so
  // ingress_tready stays high until the reset clears it.
  function automatic logic [303:0] trial_beat(int flow, bit alternate);
    if (alternate && flow[0])
      return {12'(flow), 292'd0};
    return request_beat(flow);
  endfunction

  task automatic drive_beat(logic [303:0] beat);
    ingress_tvalid = 1'b1;
    ingress_tdata = beat[255:0];
    ingress_tkeep = beat[287:256];
    ingress_tlast = beat[288];
    ingress_tuser = beat[289];
    ingress_tid = beat[300:292];
  endtask

  // A token waits at egress with egress_tready low, ingress_tready is high, and from the clk
  // edge before rst_n falls a beat is offered in every cycle. rst_n falls lead_ns before the
  // next edge, in the middle of a forwarded ring frame. Both handshakes must hold until
  // CORE_PORTS_LOW_EDGE, and no beat may be taken from CORE_IN_RESET_EDGE on. Transfers are
  // sampled at the clk edge itself, so a handshake that moves between edges is judged as the
  // edge saw it.
  task automatic core_reset_trial(real lead_ns, bit alternate, int first_flow);
    real period = core_high_ns + core_low_ns;
    int flow = first_flow;
    int low_edges = 0;
    int early_taken = 0;
    int tries = 0;
    bit taken = 1'b0;
    logic [31:0] value;
    longint start_cycle;
    string beat_kind = "all beats with bytes";

    if (alternate)
      beat_kind = "every second beat empty";

    // running, with a token held at egress
    ring_write(ADDRESS_CONTROL, 32'd1);
    @(negedge clk);
    drive_beat(request_beat(flow++));
    do begin
      @(posedge clk);
      taken = ingress_tready;
      @(negedge clk);
      tries++;
    end while (!taken && tries < 100);
    ingress_tvalid = 1'b0;
    start_cycle = core_cycle;
    while (!(egress_tvalid && ingress_tready) && core_cycle - start_cycle < 1000)
      @(negedge clk);
    if (!(egress_tvalid && ingress_tready)) begin
      fail($sformatf("no token at egress with ingress_tready high before a core reset (%0d tries)",
                     tries));
      return;
    end

    fork
      ring_forward_check(4'd1, 4);
      begin
        realtime fall_time;
        ring_wait(2);
        @(negedge clk);
        drive_beat(trial_beat(flow++, alternate));
        fall_time = $realtime + core_low_ns + period - lead_ns;
        fork
          begin
            #(fall_time - $realtime);
            if (!ingress_tready || !egress_tvalid || egress_tready)
              fail($sformatf("handshakes not live as rst_n falls (tready %0b, tvalid %0b/%0b)",
                             ingress_tready, egress_tvalid, egress_tready));
            assert_core_reset();
          end
          repeat (CORE_IN_RESET_EDGE + 5) begin
            @(posedge clk);
            taken = ingress_tvalid && ingress_tready;
            if (!rst_n)
              low_edges++;
            if (taken && !rst_n) begin
              if (low_edges >= CORE_IN_RESET_EDGE)
                fail($sformatf("beat of flow %0d taken at edge %0d of a core reset (in reset from %0d)",
                               flow - 1, low_edges, CORE_IN_RESET_EDGE));
              else
                early_taken++;
            end
            @(negedge clk);
            if (!rst_n && low_edges < CORE_PORTS_LOW_EDGE && !egress_tvalid)
              fail($sformatf("egress_tvalid fell after edge %0d of a core reset, before edge %0d",
                             low_edges, CORE_PORTS_LOW_EDGE));
            if (taken)
              drive_beat(trial_beat(flow++, alternate));
          end
        join
        ingress_tvalid = 1'b0;
        core_random_phase();
        release_core_reset();
      end
    join

    // a trial in which no beat went in would not have tested the ingress handshake
    if (CORE_IN_RESET_EDGE > 1 && early_taken == 0)
      fail($sformatf("no beat taken between rst_n falling %0.3f ns before a clk edge and edge %0d",
                     lead_ns, CORE_IN_RESET_EDGE - 1));
    note($sformatf("core reset %0.3f ns before a clk edge, %0s: %0d beats taken at edges 1 to %0d",
                   lead_ns, beat_kind, early_taken, CORE_IN_RESET_EDGE - 1));
    ring_read_when_ready(ADDRESS_ID, value);
    if (value != id_value)
      fail($sformatf("ID %08h after a core reset against live ports", value));
  endtask

  // rst_n at 300 ps before an edge, just before one, and early in the high and the low phase
  task automatic core_reset_port_trials();
    real period = core_high_ns + core_low_ns;
    real leads [4] = '{0.3, 0.06 * period, 0.55 * period, 0.93 * period};
    clear_expectations();
    egress_ready_percent = 0;
    foreach (leads[i]) begin
      core_reset_trial(leads[i], 1'b0, 256 + 32 * i);
      core_reset_trial(leads[i], 1'b1, 272 + 32 * i);
    end
    egress_ready_percent = 100;
  endtask

  task automatic test_core_reset();
    logic [2:0] status;
    logic [127:0] data;
    bit responded;
    logic [31:0] value;
    int busy_count = 0;

    // power-on with the walk's last edge timed, then the usual start
    #(8 * RING_PERIOD_NS);
    release_ring_reset();
    ring_wait_node_ready();
    check_walk_end(WALK_LAST_EDGE, 1'b1, "power-on");
    check_id();
    load_tables("tables");
    start_engine();
    clear_expectations();
    load_beats("basic_a");
    load_tokens("basic_a", 1'b0);
    egress_ready_percent = 70;
    start_ingress(5);
    while (ingress_next < beat_count / 2)
      @(negedge clk);

    // Hold egress so that the event FIFOs have tokens when the reset comes, and let the
    // reset meet a register read in its handshake. The node must give up with BUSY while
    // the core stays in reset, so the read has far less time than the reset lasts.
    egress_ready_percent = 0;
    core_wait(100 + $urandom_range(40));
    fork
      ring_access(1'b0, ADDRESS_STATUS, 1, '0, status, data, responded, 40);
      begin
        ring_wait(3);
        core_random_phase();
        if (!egress_tvalid)
          fail("no token waiting at egress when the core reset starts");
        assert_core_reset();
      end
    join
    if (responded && status != RESPONSE_OK && status != RESPONSE_BUSY)
      fail($sformatf("read cut by the core reset answered %s", status_text(status)));
    note($sformatf("core reset asserted after %0d beats and %0d tokens, read answered %s",
                   ingress_next, tokens_received, status_text(status)));

    // tokens so far were checked as per-flow prefixes, the rest of basic_a is dropped
    core_wait(2);
    clear_expectations();
    egress_ready_percent = 70;

    // the node keeps forwarding and answers BUSY while the core is in reset
    ring_forward_check(4'd1, 3);
    ring_read(ADDRESS_ID, value, RESPONSE_BUSY);
    core_random_phase();
    release_core_reset();

    // a beat is offered from the first cycle after release
    load_beats("basic_b");
    load_tokens("basic_b", 1'b0);
    start_ingress(0);

    // accesses start at once and must be BUSY inside the clear walk
    do begin
      ring_access(1'b0, ADDRESS_PARSED_BYTES, 2, '0, status, data, responded);
      if (!responded)
        break;
      if (status == RESPONSE_BUSY)
        busy_count++;
      else if (status != RESPONSE_OK)
        fail($sformatf("read after core reset answered %s", status_text(status)));
      else if (core_cycle - core_release_cycle <= WALK_LAST_EDGE)
        fail($sformatf("read answered OK %0d cycles after core reset release",
                       core_cycle - core_release_cycle));
      else if (data[63:0] != '0)
        fail($sformatf("PARSED_BYTES %0d and CYCLES %0d after core reset", data[31:0],
                       data[63:32]));
    end while (status == RESPONSE_BUSY && busy_count < 200);
    if (busy_count == 0)
      fail("first access after core reset release was not answered BUSY");
    note($sformatf("%0d BUSY answers during clearing", busy_count));
    ring_expect(ADDRESS_CONTROL, 32'd0);
    if (ingress_first_cycle >= 0)
      fail("a beat was taken before run_enable was set after core reset");
    ring_write(ADDRESS_CONTROL, 32'd1);

    wait_ingress(20000);
    wait_tokens(20000);

    // core reset alone, first access at the walk's end
    check_walk_end(WALK_LAST_EDGE + 1, 1'b0, "core reset");

    core_reset_port_trials();
  endtask

  // Send a frame with a hop count, expect it forwarded with hop - 1 one ring cycle later
  task automatic ring_forward_check(logic [3:0] hop, int data_words);
    logic [32:0] word;
    bit present;
    ring_flush_rx();
    ring_tx_words.delete();
    ring_tx_words.push_back({1'b1, ring_header(hop, OP_WRITE, 8'(data_words), ADDRESS_CONTROL)});
    for (int i = 0; i < data_words; i++)
      ring_tx_words.push_back({1'b0, $urandom()});
    ring_send();
    for (int i = 0; i <= data_words; i++) begin
      logic [32:0] expected = ring_tx_words[i];
      longint rx_cycle;
      if (i == 0)
        expected[31:28] = hop - 4'd1;
      ring_wait(i == 0 ? 2 : 0);
      if (ring_rx_queue.size() == 0) begin
        fail($sformatf("forwarded word %0d of hop %0d frame missing", i, hop));
        return;
      end
      rx_cycle = ring_rx_cycles[0];
      ring_next_word(word, present, 1);
      if (word != expected)
        fail($sformatf("forwarded word %0d is %0b/%08h, expected %0b/%08h", i, word[32], word[31:0],
                       expected[32], expected[31:0]));
      if (rx_cycle != ring_tx_cycles[i] + 1)
        fail($sformatf("forwarded word %0d left %0d ring cycles after it arrived", i,
                       rx_cycle - ring_tx_cycles[i]));
    end
    ring_wait(30);
    if (ring_rx_queue.size() != 0)
      fail($sformatf("%0d extra words after a forwarded frame, first %08h", ring_rx_queue.size(),
                     ring_rx_queue[0][31:0]));
    ring_flush_rx();
  endtask

  // A four-word read of ID is answered, and ring_rst_n falls phase_ns after the ring_clk edge
  // that puts the response header on ring_out.
  task automatic ring_reset_trial(real phase_ns);
    int waited = 0;
    ring_flush_rx();
    ring_tx_words.delete();
    ring_tx_words.push_back({1'b1, ring_header(4'd0, OP_READ, 8'd4, ADDRESS_ID)});
    ring_send();
    do begin
      @(posedge ring_clk);
      #(0.1);
      waited++;
    end while ((!ring_out_valid || !ring_out_start || ring_out_data != 32'h0204_0000) &&
               waited < RING_TIMEOUT);
    if (waited >= RING_TIMEOUT) begin
      fail("no response header 0204_0000 to a four-word read of ID");
      return;
    end
    #(ring_edge_ns + phase_ns - $realtime);
    assert_ring_reset();
    ring_wait(RING_RESET_CYCLES + 2);
    ring_random_phase();
    release_ring_reset();
    ring_wait_node_ready();
    ring_wait(2);
    note($sformatf("ring reset %0.1f ns after the response header, %0d response words seen",
                   phase_ns, ring_rx_queue.size()));
    ring_flush_rx();
    ring_expect(ADDRESS_ID, id_value);
  endtask

  task automatic test_ring_reset();
    logic [31:0] value;
    logic [31:0] parsed_before;

    standard_start();
    clear_expectations();
    load_beats("basic_a");
    load_tokens("basic_a", 1'b0);
    egress_ready_percent = 80;
    start_ingress(5);
    while (ingress_next < beat_count / 4)
      @(negedge clk);
    ring_read(ADDRESS_PARSED_BYTES, parsed_before);

    // ring reset inside a frame: header of "write CONTROL = 0" sent, data word not yet
    ring_tx_words.delete();
    ring_tx_words.push_back({1'b1, ring_header(4'd0, OP_WRITE, 8'd1, ADDRESS_CONTROL)});
    ring_send();
    ring_random_phase();
    pulse_ring_reset(RING_RESET_CYCLES);
    note("ring reset inside a frame");

    // words without a start are ignored, from the first cycle after release
    ring_flush_rx();
    ring_tx_words.delete();
    ring_tx_words.push_back({1'b0, 32'h0000_0000});
    ring_tx_words.push_back({1'b0, ring_header(4'd0, OP_WRITE, 8'd1, ADDRESS_CONTROL)});
    ring_tx_words.push_back({1'b0, 32'h0000_0000});
    ring_tx_words.push_back({1'b0, ring_header(4'd0, OP_READ, 8'd1, ADDRESS_ID)});
    ring_send();
    ring_wait(40);
    if (ring_rx_queue.size() != 0)
      fail($sformatf("node answered words sent without a start after ring reset (%08h)",
                     ring_rx_queue[0][31:0]));
    ring_expect(ADDRESS_CONTROL, 32'd1, 32'h1);

    // ring reset while a read is in the CDC handshake, then an access at once
    while (ingress_next < beat_count / 2)
      @(negedge clk);
    fork
      begin
        ring_tx_words.delete();
        ring_tx_words.push_back({1'b1, ring_header(4'd0, OP_READ, 8'd1, ADDRESS_STATUS)});
        ring_send();
      end
      begin
        ring_wait(1);
        ring_random_phase();
        pulse_ring_reset(RING_RESET_CYCLES);
      end
    join
    while (!ring_rst_n)
      @(negedge ring_clk);
    ring_wait_node_ready();
    ring_flush_rx();
    note("ring reset during a handshake");
    ring_expect(ADDRESS_ID, id_value);
    ring_expect(ADDRESS_CONTROL, 32'd1, 32'h1);

    // ring reset while idle, access in the first cycle the node can take
    core_wait(200);
    ring_random_phase();
    pulse_ring_reset(RING_RESET_CYCLES);
    ring_wait_node_ready();
    ring_expect(ADDRESS_ID, id_value);
    ring_read(ADDRESS_PARSED_BYTES, value);
    if (value < parsed_before)
      fail($sformatf("PARSED_BYTES fell from %0d to %0d over ring resets", parsed_before, value));

    wait_ingress(20000);
    wait_tokens(20000);
    ring_expect(ADDRESS_CONTROL, 32'd1, 32'h1);

    // ring reset in the middle of a cycle with a response on ring_out, then near either edge
    ring_reset_trial(0.52 * RING_PERIOD_NS);
    ring_reset_trial(0.08 * RING_PERIOD_NS);
    ring_reset_trial(0.92 * RING_PERIOD_NS);
  endtask

  // Check one access whose transfer a reset may cut: OK with the true value, or BUSY
  task automatic check_cut_access(bit write, logic [15:0] address, logic [31:0] value,
                                  logic [2:0] status, logic [127:0] data, bit responded,
                                  bit response_required, string label);
    if (!responded) begin
      if (response_required)
        fail($sformatf("%s: no response (hang)", label));
      return;
    end
    if (status == RESPONSE_BUSY)
      return;
    if (status != RESPONSE_OK)
      fail($sformatf("%s: answered %s", label, status_text(status)));
    else if (!write && data[31:0] != value)
      fail($sformatf("%s: read %04h returned %08h, expected %08h", label, address, data[31:0],
                     value));
  endtask

  task automatic test_reset_min();
    logic [2:0] status;
    logic [127:0] data;
    bit responded;
    logic [31:0] value;
    logic [31:0] control_before;
    logic [31:0] control_new;
    longint sent_cycle;
    int transfer_cycles;
    string outcomes = "";

    // both resets at minimum length from the random start
    bring_up(CORE_RESET_CYCLES, RING_RESET_CYCLES);

    // length of one transfer in ring cycles, last word to response
    ring_tx_words.delete();
    ring_tx_words.push_back({1'b1, ring_header(4'd0, OP_READ, 8'd1, ADDRESS_ID)});
    ring_send();
    sent_cycle = ring_tx_cycles[0];
    ring_receive(value, data, responded, RING_TIMEOUT);
    transfer_cycles = int'(ring_cycle - sent_cycle);
    if (!responded || data[31:0] != id_value)
      fail("ID read after minimum resets failed");
    note($sformatf("a read takes %0d ring cycles from header to response", transfer_cycles));

    // core reset alone at every ring cycle of a transfer
    for (int offset = 0; offset <= transfer_cycles + 1; offset++) begin
      bit write = offset[0];
      fork
        begin
          ring_access(write, write ? ADDRESS_CONTROL : ADDRESS_ID, 1, 128'h30, status, data,
                      responded);
        end
        begin
          ring_wait(offset);
          ring_random_phase();
          pulse_core_reset(CORE_RESET_CYCLES);
        end
      join
      check_cut_access(write, ADDRESS_ID, id_value, status, data, responded, 1'b1,
                       $sformatf("core reset at ring cycle %0d of a transfer", offset));
      outcomes = {outcomes, (responded && status == RESPONSE_OK) ? "O" : "B"};
      ring_read_when_ready(ADDRESS_ID, value);
      if (value != id_value)
        fail($sformatf("ID %08h after core reset at ring cycle %0d", value, offset));
    end

    note($sformatf("core reset sweep answers (O = OK, B = BUSY): %s", outcomes));

    // ring reset alone at every ring cycle of a transfer
    outcomes = "";
    ring_read(ADDRESS_CONTROL, control_before);
    for (int offset = 0; offset <= transfer_cycles + 1; offset++) begin
      control_new = (offset % 2 == 0) ? 32'h20 : 32'h10;
      fork
        begin
          ring_tx_words.delete();
          ring_tx_words.push_back({1'b1, ring_header(4'd0, OP_WRITE, 8'd1, ADDRESS_CONTROL)});
          ring_tx_words.push_back({1'b0, control_new});
          ring_send();
        end
        begin
          ring_wait(offset);
          ring_random_phase();
          pulse_ring_reset(RING_RESET_CYCLES);
        end
      join
      while (!ring_rst_n)
        @(negedge ring_clk);
      ring_wait_node_ready();
      // a response may have left before the reset, but nothing after it
      ring_wait(2);
      ring_flush_rx();
      ring_read(ADDRESS_CONTROL, value);
      if (value != control_before && value != control_new)
        fail($sformatf("CONTROL %08h after ring reset at cycle %0d of a write of %08h (old %08h)",
                       value, offset, control_new, control_before));
      outcomes = {outcomes, value == control_new ? "W" : "-"};
      control_before = value;
    end
    note($sformatf("ring reset sweep (W = write performed): %s", outcomes));

    // both resets together at every ring cycle of a transfer
    for (int offset = 0; offset <= transfer_cycles + 1; offset++) begin
      fork
        begin
          ring_tx_words.delete();
          ring_tx_words.push_back({1'b1, ring_header(4'd0, OP_READ, 8'd1, ADDRESS_STATUS)});
          ring_send();
        end
        begin
          ring_wait(offset);
          ring_random_phase();
          fork
            pulse_ring_reset(RING_RESET_CYCLES);
            begin
              #($urandom_range(3000) / 1000.0);
              pulse_core_reset(CORE_RESET_CYCLES);
            end
          join
        end
      join
      while (!ring_rst_n)
        @(negedge ring_clk);
      ring_wait_node_ready();
      ring_wait(2);
      ring_flush_rx();
      ring_read_when_ready(ADDRESS_ID, value);
      if (value != id_value)
        fail($sformatf("ID %08h after both resets at ring cycle %0d", value, offset));
    end

    // core reset between the header and the data word of a frame
    ring_tx_words.delete();
    ring_tx_words.push_back({1'b1, ring_header(4'd0, OP_WRITE, 8'd1, ADDRESS_CONTROL)});
    ring_tx_words.push_back({1'b0, 32'h30});
    fork
      ring_send();
      begin
        @(negedge ring_clk);
        #(RING_PERIOD_NS * 0.7);
        pulse_core_reset(CORE_RESET_CYCLES);
      end
    join
    ring_receive(value, data, responded, RING_TIMEOUT);
    status = value[2:0];
    check_cut_access(1'b1, ADDRESS_CONTROL, 32'h30, status, data, responded, 1'b1,
                     "core reset inside a frame");

    // minimum core resets with the walk's end timed from either side
    ring_read_when_ready(ADDRESS_ID, value);
    check_walk_end(WALK_LAST_EDGE, 1'b0, "minimum core reset");
    check_walk_end(WALK_LAST_EDGE + 1, 1'b0, "minimum core reset");

    // the engine still parses after all of this
    ring_read_when_ready(ADDRESS_ID, value);
    load_tables("tables");
    start_engine();
    run_set("basic_a", 90, 0);
  endtask

  task automatic test_tables();
    logic [2:0] status;
    logic [127:0] data;
    bit responded;
    logic [31:0] refused_before;
    logic [31:0] cycles_value;
    logic [31:0] parsed_value;
    int busy_count;
    longint last_busy_cycle = 0;
    int old_before_restart;

    bring_up(16, 8);
    ring_expect(ADDRESS_CONTROL, 32'd0);
    ring_expect(ADDRESS_REFUSED, 32'd0);
    ring_expect(ADDRESS_PARSED_BYTES, 32'd0);
    ring_expect(ADDRESS_CYCLES, 32'd0);
    ring_expect(ADDRESS_STATUS, 32'h0000_0008, 32'h0000_001F);
    load_tables("tables");
    ring_expect(ADDRESS_STATUS, 32'h0000_000C, 32'h0000_000F);

    // readback of every lane in full
    for (int lane = 0; lane < lane_count; lane++)
      read_back_tables(lane, 1, 1);
    note($sformatf("readback of %0d lanes done", lane_count));

    // refused accesses while running must change nothing
    start_engine();
    ring_expect(ADDRESS_STATUS, 32'h0000_0001, 32'h0000_000F);
    clear_expectations();
    load_beats("basic_a");
    load_tokens("basic_a", 1'b0);
    egress_ready_percent = 80;
    start_ingress(5);
    core_wait(300);
    ring_read(ADDRESS_REFUSED, refused_before);
    ring_write(ADDRESS_STATE_TABLE + 16'd0, ~state_image[0], RESPONSE_REFUSED);
    ring_expect(ADDRESS_REFUSED, refused_before + 1);
    ring_access(1'b1, ADDRESS_TRANSITION_TABLE + 16'd0, 4, ~transition_image[0], status, data,
                responded);
    if (responded && status != RESPONSE_REFUSED)
      fail($sformatf("transition table write while running answered %s", status_text(status)));
    ring_expect(ADDRESS_REFUSED, refused_before + 2);
    ring_access(1'b0, ADDRESS_STATE_TABLE + 16'd4, 4, '0, status, data, responded);
    if (responded && status != RESPONSE_REFUSED)
      fail($sformatf("state table read while running answered %s", status_text(status)));
    ring_expect(ADDRESS_STATUS, 32'h0000_0001, 32'h0000_000F);
    wait_ingress(20000);
    wait_tokens(20000);

    // stop in mid-traffic with beats buffered and tokens held at egress
    load_beats("basic_b");
    clear_expectations();
    load_tokens("basic_b", 1'b1);
    old_phase = 1'b1;
    egress_ready_percent = 80;
    start_ingress(0);
    while (ingress_next < beat_count / 2)
      @(negedge clk);
    egress_ready_percent = 0;
    ingress_pause = 1'b1;
    while (ingress_active)
      @(negedge clk);
    stop_engine();

    // counters hold while stopped
    ring_read(ADDRESS_CYCLES, cycles_value);
    ring_read(ADDRESS_PARSED_BYTES, parsed_value);
    ring_expect(ADDRESS_CYCLES, cycles_value);
    ring_expect(ADDRESS_PARSED_BYTES, parsed_value);

    // second image, then restart from clean contexts
    load_tables("tables_alt");
    ring_expect(ADDRESS_STATUS, 32'h0000_000C, 32'h0000_000F);
    for (int lane = 0; lane < lane_count; lane++)
      read_back_tables(lane, 16, 32);
    load_beats("tables_alt");
    load_tokens("tables_alt", 1'b0);
    start_ingress(5);
    old_before_restart = old_matched;
    ring_write(ADDRESS_CONTROL, 32'd1);
    busy_count = 0;
    do begin
      ring_access(1'b0, ADDRESS_STATUS, 1, '0, status, data, responded);
      if (status == RESPONSE_BUSY) begin
        busy_count++;
        last_busy_cycle = send_core_cycle;
      end
    end while (responded && status == RESPONSE_BUSY && busy_count < 200);
    if (status != RESPONSE_OK || data[2:0] != 3'b001)
      fail($sformatf("STATUS after restart answered %s %08h", status_text(status), data[31:0]));
    if (busy_count == 0)
      fail("no BUSY answer during the clear walk after a table change");
    if (ingress_first_cycle >= 0 && ingress_first_cycle <= last_busy_cycle)
      fail($sformatf("beat taken in core cycle %0d, a read sent in cycle %0d was still BUSY",
                     ingress_first_cycle, last_busy_cycle));
    note($sformatf("restart: %0d BUSY answers, first beat taken in cycle %0d", busy_count,
                   ingress_first_cycle));
    egress_ready_percent = 80;
    wait_ingress(20000);
    wait_tokens(20000);
    note($sformatf("%0d basic_b tokens were held in the event unit across the table change",
                   old_matched - old_before_restart));
    if (old_matched == old_before_restart)
      fail("no token was held in the event unit across the table change");
    ring_expect(ADDRESS_REFUSED, refused_before + 2);

    flush_with_queued_writeback();
    restart_with_binds_waiting();

    // a readback that names a lane the engine does not have
    stop_engine();
    read_missing_lanes();
  endtask

  // Stop while flows of one bank are being swapped out in every lane, change the tables
  // and restart. The same flows then send a request without tuser, which must be parsed
  // from the initial context under the new tables.
  task automatic flush_with_queued_writeback();
    int old_before;
    load_beats("flush_before");
    clear_expectations();
    load_tokens("flush_before", 1'b1);
    old_phase = 1'b1;
    old_before = old_matched;
    egress_ready_percent = 100;
    start_ingress(0);
    while (ingress_next < beat_count / 2)
      @(negedge clk);
    ingress_pause = 1'b1;
    ring_write(ADDRESS_CONTROL, 32'd0);
    while (ingress_active)
      @(negedge clk);
    stop_engine();
    note($sformatf("flush_before stopped after %0d of %0d beats", ingress_next, beat_count));

    load_tables("tables");
    load_beats("flush_after");
    load_tokens("flush_after", 1'b0);
    start_ingress(0);
    start_engine();
    wait_ingress(20000);
    wait_tokens(20000);
    note($sformatf("%0d flush_before tokens left before the flush", old_matched - old_before));
    if (old_matched == old_before)
      fail("no flush_before token left before the flush");
  endtask

  // Stop while new flows are still being bound, so that a slot can hold a bound and staged
  // flow that waits for run_enable to swap in, and the restart can flush it in the cycle of
  // its swap request. Every stop_binds beat is a whole request of its own flow, so a beat
  // that the flush drops takes its tokens with it and the others still match. A set that
  // uses every slot then shows whether the flush left any slot in a bad state.
  task automatic restart_with_binds_waiting();
    int old_before;
    load_beats("stop_binds");
    clear_expectations();
    load_tokens("stop_binds", 1'b1);
    old_phase = 1'b1;
    egress_ready_percent = 100;
    start_ingress(0);
    while (ingress_next < beat_count / 2)
      @(negedge clk);

    // the driver keeps offering through the stop
    stop_engine();

    // row 0 written with its own value, so that the restart flushes
    ring_write(ADDRESS_STATE_TABLE, state_image[0]);
    ring_expect(ADDRESS_STATUS, 32'h0000_000C, 32'h0000_000F);
    note($sformatf("stop_binds stopped after %0d of %0d beats", ingress_next, beat_count));
    old_before = old_matched;
    start_engine();
    wait_ingress(20000);
    core_wait(2000);
    note($sformatf("%0d stop_binds tokens after the restart", old_matched - old_before));
    if (old_matched == old_before)
      fail("no stop_binds token after the restart");

    run_set("race_bind_during_swap", 100, 0);

    // Three flows for every slot after the flush, so the bind search must have used them all
    ring_expect(ADDRESS_STATUS, 32'h0000_0011, 32'h0000_0013);
  endtask

  // Table reads through CONTROL bits 5:4 naming a lane at or above the lane count must be
  // answered BAD_ADDRESS. A hang here shows as a missing response, and the register
  // reads after it show whether the loader came back.
  task automatic read_missing_lanes();
    logic [2:0] status;
    logic [127:0] data;
    bit responded;
    for (int lane = lane_count; lane < 4; lane++) begin
      ring_write(ADDRESS_CONTROL, 32'(lane) << 4);
      ring_access(1'b0, ADDRESS_STATE_TABLE + 16'd8, 4, '0, status, data, responded);
      if (!responded)
        fail($sformatf("state table read of missing lane %0d: no response", lane));
      else if (status != RESPONSE_BAD_ADDRESS)
        fail($sformatf("state table read of missing lane %0d answered %s", lane,
                       status_text(status)));
      ring_access(1'b0, ADDRESS_TRANSITION_TABLE + 16'd20, 1, '0, status, data, responded);
      if (!responded)
        fail($sformatf("transition table read of missing lane %0d: no response", lane));
      else if (status != RESPONSE_BAD_ADDRESS)
        fail($sformatf("transition table read of missing lane %0d answered %s", lane,
                       status_text(status)));
      ring_expect(ADDRESS_CONTROL, 32'(lane) << 4);
    end
    ring_write(ADDRESS_CONTROL, 32'd0);
    ring_expect(ADDRESS_STATUS, 32'h0000_0008, 32'h0000_000F);
  endtask

  // With egress held, the engine must take exactly as many beats as its buffers hold: the pool,
  // one active beat per slot and the skid FIFO. pool_fill binds one flow to every slot and
  // stops every lane for credits inside its first beats, so no beat is used up meanwhile.
  task automatic check_beat_capacity();
    int held = 2 * SLOTS_PER_LANE * lane_count + POOL_SPARE_BEATS + SKID_ENTRIES;
    int taken = 0;
    longint moved;
    clear_expectations();
    load_beats("pool_fill");
    load_tokens("pool_fill", 1'b0);
    egress_ready_percent = 0;
    start_ingress(0);
    moved = core_cycle;
    while (core_cycle - moved < 400) begin
      @(negedge clk);
      if (ingress_next != taken) begin
        taken = ingress_next;
        moved = core_cycle;
      end
    end
    if (!ingress_active)
      fail($sformatf("all %0d pool_fill beats taken with egress held", beat_count));
    else if (taken != held)
      fail($sformatf("%0d beats taken with egress held, the buffers hold %0d", taken, held));
    else
      note($sformatf("%0d beats taken with egress held", taken));
    egress_ready_percent = 100;
    wait_ingress(20000);
    wait_tokens(20000);
  endtask

  task automatic test_backpressure();
    bit pattern_done = 1'b0;
    standard_start();

    // twice, so that the second fill finds every entry that the first one used free again
    check_beat_capacity();
    check_beat_capacity();

    // A plain flag ends the egress pattern, because disable fork would also stop the clocks
    fork
      begin
        int pattern [6] = '{30, 0, 70, 10, 100, 50};
        int step = 0;
        while (!pattern_done) begin
          core_wait(300 + $urandom_range(1500));
          if (!pattern_done)
            egress_ready_percent = pattern[step % 6];
          step++;
        end
      end
    join_none
    run_set("backpressure", 50, 20, 2);
    pattern_done = 1'b1;
    if (flows_on_several_lanes() == 0)
      fail("no flow moved between lanes, so the cross-lane token order went untested");

    // writeback_burst: alternate waves of even and odd flows at full ingress and egress rate
    run_set("writeback_burst", 100, 0);
    if (flows_on_several_lanes() == 0)
      fail("writeback_burst: no flow moved between lanes");
  endtask

  // Bind ranking from a clean start. Flows 448 to 471 are bound to slots 0 to 23 in turn, each
  // with one beat that starts a GET request and makes one METHOD token at byte 3. Slot 7
  // (lane 0) gets 12 bytes and slot 15 (lane 1) gets 8, the other slots 32. Flow 472 comes
  // a fixed time after slot 15's token, when slot 15 has 1 or 2 bytes left and is alone in the
  // neediest class, while slot 7 still has 3 to 5. Its token must then leave in lane word 1,
  // where a pick between both slots would take slot 7 in lane 0.
  localparam int RANKING_FIRST_FLOW = 448;
  localparam int RANKING_SLOTS = 24;

  // The RTL binds flow 472 to slot 15 for delays of 8 to 23 cycles, so 14 sits in the middle.
  localparam int RANKING_DELAY = 14;

  function automatic logic [303:0] ranking_beat(int flow, int size);
    logic [255:0] data = '0;
    logic [31:0] keep = '0;
    string text = "GET /";
    for (int i = 0; i < size; i++) begin
      data[8*i +: 8] = (i < text.len()) ? text.getc(i) : 8'h61 + 8'(i % 26);
      keep[i] = 1'b1;
    end
    return {12'(flow), 4'b0010, keep, data};
  endfunction

  task automatic check_bind_ranking();
    int target = RANKING_FIRST_FLOW + 15;
    int newcomer = RANKING_FIRST_FLOW + RANKING_SLOTS;
    longint start_cycle;

    clear_expectations();
    for (int slot = 0; slot <= RANKING_SLOTS; slot++) begin
      int flow = RANKING_FIRST_FLOW + slot;
      int size = (slot == 7) ? 12 : (slot == 15) ? 8 : 32;
      beats[slot] = ranking_beat(flow, size);
      beat_order[slot] = slot;
      expect_queue[flow].push_back({9'(flow), 4'd1, 8'd1, 11'd3});
      expected_left++;
    end
    egress_ready_percent = 100;
    beat_count = RANKING_SLOTS;
    start_ingress(0);
    start_cycle = core_cycle;
    while (flow_received[target] == 0 && core_cycle - start_cycle < 2000)
      @(negedge clk);
    if (flow_received[target] == 0)
      fail($sformatf("no token from flow %0d of the ranking set", target));
    core_wait(RANKING_DELAY);
    if (ingress_active)
      fail("ranking set still being taken when its last flow was due");
    wait_ingress(2000);

    // the newcomer
    beat_order[0] = RANKING_SLOTS;
    beat_count = 1;
    start_ingress(0);
    wait_ingress(2000);
    wait_tokens(2000);
    for (int slot = 0; slot < RANKING_SLOTS; slot++)
      if (flow_lanes[RANKING_FIRST_FLOW + slot] != 4'(1 << (slot / 8)))
        fail($sformatf("flow %0d of the ranking set left in lane words %04b, expected slot %0d",
                       RANKING_FIRST_FLOW + slot, flow_lanes[RANKING_FIRST_FLOW + slot], slot));
    if (flow_lanes[newcomer] != 4'b0010)
      fail($sformatf("flow %0d, bound while slot 15 had 2 bytes or fewer left, left in lane words %04b",
                     newcomer, flow_lanes[newcomer]));
  endtask

  // More flows than slots, then the swap races. In a pass of a return set, a beat reaches
  // placement in the very cycle that its flow's slot is granted the swap only about once per
  // slot, so both return sets are sent four times over.
  task automatic test_race();
    standard_start();
    check_bind_ranking();
    run_set("race", 90, 0);
    run_set("race_bind_during_swap", 100, 0);
    run_set("race_place_during_swap", 95, 0);
    run_set("race_forward_twice", 100, 0);
    run_set("race_return_bank", 100, 0, 0, 4);
    run_set("race_return_mixed", 100, 0, 0, 4);
  endtask

  task automatic test_ring_frames();
    logic [2:0] status;
    logic [127:0] data;
    bit responded;
    logic [31:0] header;
    logic [31:0] value;
    logic [32:0] word;
    bit present;

    bring_up(16, 8);
    ring_write(ADDRESS_CONTROL, 32'h0000_0020);

    // multi-word read
    ring_access(1'b0, ADDRESS_ID, 4, '0, status, data, responded);
    if (status != RESPONSE_OK || data[31:0] != id_value || data[63:32] != 32'h20 ||
        data[68:64] != 5'h08 || data[127:96] != 32'd0)
      fail($sformatf("read of ID..REFUSED returned %s %032h", status_text(status), data));

    // frames for engines further on
    ring_forward_check(4'd1, 4);
    ring_forward_check(4'd2, 0);
    ring_forward_check(4'd15, 2);
    ring_expect(ADDRESS_CONTROL, 32'h20);

    // responses and reserved ops pass unchanged
    for (int i = 0; i < 3; i++) begin
      logic [3:0] op = (i == 0) ? OP_RESPONSE : (i == 1) ? 4'd6 : 4'd15;
      ring_flush_rx();
      ring_tx_words.delete();
      ring_tx_words.push_back({1'b1, ring_header(4'(i * 3), op, 8'd2, 16'h0001)});
      ring_tx_words.push_back({1'b0, 32'hA5A5_0000 | 32'(i)});
      ring_tx_words.push_back({1'b0, 32'h5A5A_FFFF});
      ring_send();
      ring_wait(3);
      for (int k = 0; k < 3; k++) begin
        if (ring_rx_queue.size() == 0 || ring_rx_queue[0] != ring_tx_words[k] ||
            ring_rx_cycles[0] != ring_tx_cycles[k] + 1) begin
          fail($sformatf("op %0d frame word %0d not passed through unchanged", op, k));
          break;
        end
        ring_next_word(word, present, 1);
      end
      ring_wait(20);
      if (ring_rx_queue.size() != 0)
        fail($sformatf("op %0d frame: %0d extra words", op, ring_rx_queue.size()));
    end
    ring_expect(ADDRESS_CONTROL, 32'h20);

    // BAD_ADDRESS
    ring_read(16'h0009, value, RESPONSE_BAD_ADDRESS);
    ring_read(16'h0FFF, value, RESPONSE_BAD_ADDRESS);
    ring_read(16'h1100, value, RESPONSE_BAD_ADDRESS);
    ring_read(16'h2400, value, RESPONSE_BAD_ADDRESS);
    ring_read(16'hFFFF, value, RESPONSE_BAD_ADDRESS);
    ring_write(16'h3000, 32'h1, RESPONSE_BAD_ADDRESS);
    ring_write(16'h0100, 32'h1, RESPONSE_BAD_ADDRESS);

    // BAD_FRAME: count 0 has no data words either way. The first one follows a four-word
    // read, so its header must not keep that read's count.
    ring_access(1'b0, ADDRESS_ID, 4, '0, status, data, responded);
    if (status != RESPONSE_OK)
      fail($sformatf("four-word read of ID answered %s", status_text(status)));
    ring_access(1'b0, ADDRESS_CONTROL, 0, '0, status, data, responded);
    if (status != RESPONSE_BAD_FRAME)
      fail($sformatf("read with count 0 answered %s", status_text(status)));
    ring_access(1'b1, ADDRESS_CONTROL, 0, '0, status, data, responded);
    if (status != RESPONSE_BAD_FRAME)
      fail($sformatf("write with count 0 answered %s", status_text(status)));
    ring_expect(ADDRESS_CONTROL, 32'h20);

    // a frame for this node cut by a new start is dropped, the next one decoded
    ring_flush_rx();
    ring_tx_words.delete();
    ring_tx_words.push_back({1'b1, ring_header(4'd0, OP_WRITE, 8'd2, ADDRESS_CONTROL)});
    ring_tx_words.push_back({1'b0, 32'h0000_0010});
    ring_tx_words.push_back({1'b1, ring_header(4'd0, OP_READ, 8'd1, ADDRESS_ID)});
    ring_send();
    ring_receive(header, data, responded, RING_TIMEOUT);
    if (!responded || header != 32'h0201_0000 || data[31:0] != id_value)
      fail($sformatf("read after a cut frame answered %08h %08h", header, data[31:0]));
    ring_wait(20);
    if (ring_rx_queue.size() != 0)
      fail("more than one response after a cut frame");
    ring_expect(ADDRESS_CONTROL, 32'h20);

    // a forwarded frame cut by a new start: the part already sent, then our response
    ring_flush_rx();
    ring_tx_words.delete();
    ring_tx_words.push_back({1'b1, ring_header(4'd1, OP_WRITE, 8'd4, ADDRESS_CONTROL)});
    ring_tx_words.push_back({1'b0, 32'h1111_1111});
    ring_tx_words.push_back({1'b0, 32'h2222_2222});
    ring_tx_words.push_back({1'b1, ring_header(4'd0, OP_READ, 8'd1, ADDRESS_CONTROL)});
    ring_send();
    for (int k = 0; k < 3; k++) begin
      logic [32:0] expected = ring_tx_words[k];
      if (k == 0)
        expected[31:28] = 4'd0;
      ring_next_word(word, present, 10);
      if (!present || word != expected)
        fail($sformatf("cut forwarded frame word %0d: got %0b/%08h, expected %08h", k, word[32],
                       word[31:0], expected[31:0]));
    end
    ring_receive(header, data, responded, RING_TIMEOUT);
    if (!responded || header != 32'h0201_0000 || data[31:0] != 32'h20)
      fail($sformatf("read after a cut forwarded frame answered %08h %08h", header, data[31:0]));

    // a frame with idle cycles between its words
    ring_flush_rx();
    ring_tx_words.delete();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_start = 1'b1;
    ring_in_data = ring_header(4'd0, OP_WRITE, 8'd1, ADDRESS_CONTROL);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    ring_in_data = 32'hFFFF_FFFF;
    ring_wait(3);
    ring_in_valid = 1'b1;
    ring_in_data = 32'h0000_0030;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_receive(header, data, responded, RING_TIMEOUT);
    if (!responded || header != 32'h0200_0000)
      fail($sformatf("write with gaps answered %08h", header));
    ring_expect(ADDRESS_CONTROL, 32'h30);
    ring_write(ADDRESS_CONTROL, 32'h0);
    ring_expect(ADDRESS_STATUS, 32'h0000_0008, 32'h0000_001F);
  endtask

  // main

  initial begin
    real ring_offset;
    real core_offset;
    int period_ps;

    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed + test_name.len() * 7919 + test_name.getc(0)));
    period_ps = int'(period_ns * 1000.0);
    core_high_ns = (period_ps / 2) / 1000.0;
    core_low_ns = (period_ps - period_ps / 2) / 1000.0;
    note($sformatf("test %s, clk period %0.3f ns, ring_clk period %0.1f ns, seed %0d", test_name,
                   period_ns, RING_PERIOD_NS, seed));
    clear_expectations();

    // random clock phases, never on a reset edge
    core_offset = $urandom_range(50, 950) * period_ns / 1000.0;
    ring_offset = $urandom_range(50, 950) * RING_PERIOD_NS / 1000.0;
    fork
      run_core_clock(core_offset);
      run_ring_clock(ring_offset);
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "reset_min": test_reset_min();
      "backpressure": test_backpressure();
      "tables": test_tables();
      "flows512", "body", "malformed", "framing": begin
        standard_start();
        run_set(test_name, 85, 5);
        if (test_name == "malformed")
          run_set("valid_forms", 85, 5);
      end
      "race": test_race();
      "ring_frames": test_ring_frames();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
