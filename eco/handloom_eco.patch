--- a/rtl/hl_length.sv
+++ b/rtl/hl_length.sv
@@ -124,11 +124,15 @@
   logic [7:0]  state;
   logic        cl_seen;
   logic        chunked;
+  logic        cl_conflict;
+  logic        smuggle;
   logic [31:0] accumulator;
 
   assign state = flow_context[CTX_STATE +: 8];
   assign cl_seen = flow_context[CTX_CL_SEEN];
   assign chunked = flow_context[CTX_CHUNKED];
+  assign cl_conflict = flow_context[CTX_CL_CONFLICT];
+  assign smuggle = flow_context[CTX_SMUGGLE];
   assign accumulator = flow_context[CTX_ACCUMULATOR +: 32];
 
   // op decode
@@ -140,7 +144,8 @@
   assign arg = actions[7:0];
 
   // The tables cannot move a flow out of ERROR, so no op acts there either.
-  assign active = parse_turn && (state != STATE_ERROR);
+  // A flagged flow's byte was forced to ERROR at stage 4, and no op acts on it.
+  assign active = parse_turn && (state != STATE_ERROR) && !smuggle;
 
   logic method_hit;
   logic target_hit;
@@ -177,9 +182,15 @@
   // framing at the end of the header block
   logic [1:0] framing;
   logic       body_framing;
-
-  assign body_framing = !chunked && cl_seen && length_nonzero_5;
-  assign framing = chunked ? 2'd2 : (body_framing ? 2'd1 : 2'd0);
+  logic       chunk_framing;
+  logic [1:0] smuggle_cause;
+  logic       smuggle_hit;
+
+  assign smuggle_cause = {cl_conflict, chunked && cl_seen};
+  assign smuggle_hit = header_end && (smuggle_cause != 2'd0);
+  assign chunk_framing = chunked || cl_conflict;
+  assign body_framing = !chunk_framing && cl_seen && length_nonzero_5;
+  assign framing = chunk_framing ? 2'd2 : (body_framing ? 2'd1 : 2'd0);
 
   // next state
   logic [7:0] state_next;
@@ -188,7 +199,7 @@
   always_comb begin
     state_next = table_next_state;
     if (header_end) begin
-      state_next = chunked ? STATE_CHUNK_SIZE : STATE_START;
+      state_next = chunk_framing ? STATE_CHUNK_SIZE : STATE_START;
     end
     if (chunk_commit) begin
       state_next = accumulator_nonzero_5 ? STATE_CHUNK_DATA_END : STATE_TRAILER;
@@ -244,6 +255,7 @@
       next_context[CTX_CHUNKED] = 1'b0;
       next_context[CTX_CL_CONFLICT] = 1'b0;
       next_context[CTX_BODY] = body_framing;
+      next_context[CTX_SMUGGLE] = smuggle_hit;
       next_context[CTX_ACCUMULATOR +: 32] = 32'd0;
       if (!body_framing) begin
         next_context[CTX_LENGTH +: 32] = 32'd0;
@@ -278,6 +290,9 @@
       token_kind = TOKEN_STATUS;
     end else if (field_hit) begin
       token_kind = TOKEN_FIELD;
+    end else if (smuggle_hit) begin
+      token_kind = TOKEN_SMUGGLE;
+      token_arg = {6'd0, smuggle_cause};
     end else if (header_end) begin
       token_kind = TOKEN_HEADERS_END;
       token_arg = {6'd0, framing};
--- a/rtl/hl_lane.sv
+++ b/rtl/hl_lane.sv
@@ -247,13 +247,16 @@
 
   // stage 4 next state
   logic [7:0]  state_4;
+  logic        smuggle_4;
   logic [7:0]  stage4_next_state;
   logic [12:0] actions_5;
 
   assign state_4 = record_context[4][CTX_STATE +: 8];
+  assign smuggle_4 = record_context[4][CTX_SMUGGLE];
 
+  // A flow flagged by the stricter framing rule goes to ERROR on its next byte.
   always_ff @(posedge clk) begin
-    if (state_4 == STATE_ERROR) begin
+    if ((state_4 == STATE_ERROR) || smuggle_4) begin
       stage4_next_state <= STATE_ERROR;
     end else if (entry_4[15:8] == state_4) begin
       stage4_next_state <= entry_4[7:0];
--- a/tb/handloom_tb.sv
+++ b/tb/handloom_tb.sv
@@ -2016,6 +2016,8 @@
     ring_expect(ADDRESS_STATUS, 32'h0000_0008, 32'h0000_001F);
   endtask
 
+  `include "handloom_eco_tests.svh"
+
   // main
 
   initial begin
@@ -2063,6 +2065,7 @@
       end
       "race": test_race();
       "ring_frames": test_ring_frames();
+      "eco_framing": test_eco_framing();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- /dev/null
+++ b/tb/handloom_eco_tests.svh
@@ -0,0 +1,108 @@
+  // Run of the stricter framing rule (ECO revision), included by the testbench
+
+  localparam logic [3:0] KIND_FIELD = 4'd5;
+  localparam logic [3:0] KIND_SMUGGLE = 4'd10;
+
+  // lanes of the flag
+  // The checker above compares every token. This watch only records the lane words of a
+  // header block's first FIELD, of its SMUGGLE and of the ERROR after it, so that a run can
+  // show that the flow's context moved to another lane in between.
+  int field_word [FLOWS];
+  int smuggle_word [FLOWS];
+  int smuggles_seen = 0;
+  int headers_moved = 0;
+  int flags_moved = 0;
+
+  function automatic void clear_flag_watch();
+    for (int flow = 0; flow < FLOWS; flow++) begin
+      field_word[flow] = -1;
+      smuggle_word[flow] = -1;
+    end
+    smuggles_seen = 0;
+    headers_moved = 0;
+    flags_moved = 0;
+  endfunction
+
+  function automatic void watch_token(logic [31:0] token, int word);
+    int flow = int'(token[31:23]);
+    logic [3:0] kind = token[22:19];
+    if (smuggle_word[flow] >= 0) begin
+      if (kind == KIND_ERROR && smuggle_word[flow] != word)
+        flags_moved++;
+      smuggle_word[flow] = -1;
+    end
+    if (kind == KIND_FIELD && field_word[flow] < 0)
+      field_word[flow] = word;
+    if (kind == KIND_SMUGGLE) begin
+      smuggles_seen++;
+      smuggle_word[flow] = word;
+      if (field_word[flow] >= 0 && field_word[flow] != word)
+        headers_moved++;
+    end
+    if (kind == KIND_SMUGGLE || kind == KIND_HEADERS_END)
+      field_word[flow] = -1;
+  endfunction
+
+  // A beat moves on the edge where tvalid and tready are both high.
+  always @(posedge clk) begin
+    if (rst_n && egress_tvalid && egress_tready)
+      for (int word = 0; word < EGRESS_WORDS; word++)
+        if (egress_tkeep[4*word +: 4] == 4'hF)
+          watch_token(egress_tdata[32*word +: 32], word);
+  end
+
+  // Hold egress and send a set until ingress takes no more beats, so that the set's flow
+  // stops inside its first beats and the rest wait in the engine.
+  task automatic fill_engine(string set);
+    longint moved;
+    int taken = 0;
+    clear_expectations();
+    load_beats(set);
+    egress_ready_percent = 0;
+    start_ingress(0);
+    moved = core_cycle;
+    while (core_cycle - moved < 400) begin
+      @(negedge clk);
+      if (ingress_next != taken) begin
+        taken = ingress_next;
+        moved = core_cycle;
+      end
+    end
+    if (!ingress_active)
+      fail($sformatf("%s: all %0d beats taken with egress held", set, beat_count));
+    note($sformatf("%s: %0d beats taken with egress held", set, taken));
+  endtask
+
+  task automatic test_eco_framing();
+    logic [31:0] value;
+    standard_start();
+    clear_flag_watch();
+
+    // base framing rows under the rule, then every trigger and non-trigger
+    run_set("eco_framing", 85, 5);
+    run_set("eco_triggers", 70, 10);
+
+    // flags and forced bytes across context swaps
+    clear_flag_watch();
+    run_set("eco_swap", 100, 0);
+    note($sformatf("eco_swap: %0d SMUGGLE tokens, %0d in another lane than the first FIELD of their header block, %0d ERROR in another lane than their SMUGGLE",
+                   smuggles_seen, headers_moved, flags_moved));
+    if (headers_moved == 0)
+      fail("no flow ended its header block in another lane than its framing headers");
+    if (flags_moved == 0)
+      fail("no flagged flow made its ERROR in another lane than its SMUGGLE");
+
+    // A core reset cuts flagged and half-flagged messages, with some flows in their slots and
+    // some in the banks, and one flagged block held in the pool. After it, the same flows send
+    // without tuser and must parse clean.
+    run_set("eco_reset_before", 100, 0);
+    fill_engine("eco_fill");
+    core_random_phase();
+    assert_core_reset();
+    #((CORE_RESET_CYCLES + $urandom_range(4)) * period_ns);
+    clear_expectations();
+    release_core_reset();
+    ring_read_when_ready(ADDRESS_STATUS, value);
+    start_engine();
+    run_set("eco_reset_after", 85, 5);
+  endtask
