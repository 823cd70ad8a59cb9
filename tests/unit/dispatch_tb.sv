`timescale 1ns/1ps

// Unit testbench for hl_dispatch with behavioural lanes and context manager.
module dispatch_tb;
  import hl_pkg::*;

  parameter int LANES = 4;
  localparam int FLOWS = 512;
  localparam int CLEAR_CYCLES = 256;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic                          rst;
  logic                          ingress_tvalid;
  logic                          ingress_tready;
  logic [255:0]                  ingress_tdata;
  logic [31:0]                   ingress_tkeep;
  logic                          ingress_tlast;
  logic [FLOW_BITS-1:0]          ingress_tid;
  logic                          ingress_tuser;
  logic                          run_enable;
  logic                          flush;
  logic                          clearing;
  logic [LANES-1:0]              offer_valid;
  logic [LANES-1:0][7:0]         offer_byte;
  logic [LANES-1:0][5:0]         offer_avail;
  logic [LANES-1:0]              offer_restart;
  logic [LANES-1:0]              consume_valid;
  logic [LANES-1:0][5:0]         consume_count;
  logic [LANES-1:0]              swap_valid;
  logic [LANES-1:0][2:0]         swap_slot;
  logic [LANES-1:0][SLOTS-1:0]   staging_ready;
  logic [LANES-1:0]              writeback_room;
  logic                          prefetch_valid;
  logic [FLOW_BITS-1:0]          prefetch_flow;
  logic [1:0]                    prefetch_lane;
  logic [2:0]                    prefetch_slot;
  logic                          prefetch_ready;
  logic                          all_slots_used;

  hl_dispatch #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .port_rst       (rst),
    .rst            (rst),
    .scan_en        (1'b0),
    .ingress_tvalid (ingress_tvalid),
    .ingress_tready (ingress_tready),
    .ingress_tdata  (ingress_tdata),
    .ingress_tkeep  (ingress_tkeep),
    .ingress_tlast  (ingress_tlast),
    .ingress_tid    (ingress_tid),
    .ingress_tuser  (ingress_tuser),
    .run_enable     (run_enable),
    .flush          (flush),
    .clearing       (clearing),
    .offer_valid    (offer_valid),
    .offer_byte     (offer_byte),
    .offer_avail    (offer_avail),
    .offer_restart  (offer_restart),
    .consume_valid  (consume_valid),
    .consume_count  (consume_count),
    .swap_valid     (swap_valid),
    .swap_slot      (swap_slot),
    .staging_ready  (staging_ready),
    .writeback_room (writeback_room),
    .prefetch_valid (prefetch_valid),
    .prefetch_flow  (prefetch_flow),
    .prefetch_lane  (prefetch_lane),
    .prefetch_slot  (prefetch_slot),
    .prefetch_ready (prefetch_ready),
    .all_slots_used (all_slots_used)
  );

  // options
  string test_name;
  string break_mode;
  int    seed;
  int    flow_count;
  int    rounds;
  bit    random_beats;
  bit    random_stalls;
  bit    short_beats;
  int    writeback_interval;
  int    staging_latency_min;
  int    staging_latency_max;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR t=%0t %s", $time, message);
    end
  endtask

  // stream contents
  function automatic logic [7:0] stream_byte(input int flow, input int epoch, input int offset);
    logic [31:0] h;
    h = 32'(flow) * 32'h9E3779B1 ^ 32'(offset) * 32'h85EBCA77 ^ 32'(epoch + 1) * 32'hC2B2AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    return h[7:0];
  endfunction

  // beat plan
  typedef struct {
    int flow;
    int length;
    bit restart;
  } beat_t;

  beat_t plan [$];
  int    epoch = 0;
  int    sent [FLOWS];
  int    consumed [FLOWS];
  int    beat_end [FLOWS][$];
  bit    restart_at [FLOWS][int];
  int    accepted_beats = 0;
  int    corrupt_index = -1;

  task automatic make_plan();
    int order [$];
    plan.delete();
    for (int round = 0; round < rounds; round++) begin
      order.delete();
      for (int f = 0; f < flow_count; f++) begin
        order.push_back(f);
      end
      order.shuffle();
      foreach (order[i]) begin
        beat_t beat;
        beat.flow = order[i] * 7 % FLOWS;
        beat.length = 32;
        beat.restart = (round == 0);
        if (short_beats) begin
          beat.length = $urandom_range(1, 4);
          beat.restart = 1'b0;
        end else if (random_beats) begin
          int pick;
          pick = $urandom_range(0, 99);
          beat.length = (pick < 5) ? 0 : (pick < 30) ? 32 : $urandom_range(1, 32);
          beat.restart = ($urandom_range(0, 9) == 0);
        end
        plan.push_back(beat);
        if (random_beats && $urandom_range(0, 3) == 0) begin
          plan.push_back(beat);
          plan[plan.size() - 1].restart = 1'b0;
        end
      end
    end
  endtask

  task automatic reset_expectations();
    for (int f = 0; f < FLOWS; f++) begin
      sent[f] = 0;
      consumed[f] = 0;
      beat_end[f].delete();
      restart_at[f].delete();
    end
  endtask

  // ingress driver
  int plan_index = 0;
  bit driving = 1'b0;

  task automatic present_beat();
    beat_t beat;
    beat = plan[plan_index];
    ingress_tvalid <= 1'b1;
    ingress_tid <= FLOW_BITS'(beat.flow);
    ingress_tuser <= beat.restart;
    ingress_tlast <= 1'b0;
    for (int b = 0; b < 32; b++) begin
      logic [7:0] value;
      value = 8'($urandom);
      if (b < beat.length) begin
        value = stream_byte(beat.flow, epoch, sent[beat.flow] + b);
        if (plan_index == corrupt_index && b == 3) begin
          value = ~value;
        end
      end
      ingress_tdata[8 * b +: 8] <= value;
      ingress_tkeep[b] <= (b < beat.length);
    end
  endtask

  // lane and context models
  bit  record_valid [LANES][SLOTS];
  int  record_flow [LANES][SLOTS];
  int  record_offset [LANES][SLOTS];
  bit  staging_booked [LANES][SLOTS];
  int  staging_flow [LANES][SLOTS];
  int  staging_offset [LANES][SLOTS];
  int  store [FLOWS];
  int  writeback_count [LANES];
  bit  writeback_pending [LANES];
  int  writeback_flow [LANES];
  int  writeback_offset [LANES];
  logic [2:0] phase;

  typedef struct {
    int flow;
    int lane;
    int slot;
    longint due;
  } prefetch_t;

  prefetch_t prefetch_queue [$];
  int        clear_remaining;

  bit stall_next;

  // measurement
  longint cycle = 0;
  longint turns = 0;
  longint window_start_cycle = -1;
  longint window_start_turns = 0;
  longint steady_start_cycle = -1;
  longint steady_start_turns = 0;
  longint window_end_cycle = -1;
  longint window_end_turns = 0;
  longint last_progress = 0;
  bit     gate_previous = 1'b1;
  int     swaps = 0;
  int     prefetches = 0;

  task automatic flush_models();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < SLOTS; k++) begin
        record_valid[lane][k] = 1'b0;
        staging_booked[lane][k] = 1'b0;
        staging_ready[lane][k] = 1'b0;
      end
      writeback_count[lane] = 0;
      writeback_pending[lane] = 1'b0;
    end
    prefetch_queue.delete();
    for (int f = 0; f < FLOWS; f++) begin
      store[f] = 0;
    end
  endtask

  function automatic bit flow_in_use(input int flow);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < SLOTS; k++) begin
        if (record_valid[lane][k] && record_flow[lane][k] == flow) begin
          return 1'b1;
        end
        if (staging_booked[lane][k] && staging_flow[lane][k] == flow) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      phase <= 3'd0;
      consume_valid <= '0;
    end else begin
      cycle++;
      phase <= phase + 3'd1;

      // gating checks
      if (gate_previous && offer_valid != '0) begin
        fail("offer while stopped, clearing or flushing");
      end
      if (gate_previous && ingress_tready) begin
        fail("ingress_tready while stopped, clearing or flushing");
      end
      gate_previous = !run_enable || clearing || flush;

      // stage 0 turns
      for (int lane = 0; lane < LANES; lane++) begin
        int k;
        int take;
        k = int'(phase);
        take = 0;
        if (offer_valid[lane]) begin
          int flow;
          int offset;
          turns++;
          if (!record_valid[lane][k]) begin
            fail($sformatf("offer to empty slot lane %0d slot %0d", lane, k));
          end else begin
            flow = record_flow[lane][k];
            offset = record_offset[lane][k];
            if (offer_byte[lane] != stream_byte(flow, epoch, offset)) begin
              fail($sformatf("flow %0d byte %0d: got %02x expected %02x", flow, offset,
                             offer_byte[lane], stream_byte(flow, epoch, offset)));
            end
            if (beat_end[flow].size() == 0 || offset >= beat_end[flow][0]) begin
              fail($sformatf("flow %0d byte %0d offered beyond its sent bytes", flow, offset));
            end else if (int'(offer_avail[lane]) != beat_end[flow][0] - offset) begin
              fail($sformatf("flow %0d byte %0d: avail %0d expected %0d", flow, offset,
                             offer_avail[lane], beat_end[flow][0] - offset));
            end
            if (offer_restart[lane] != restart_at[flow].exists(offset)) begin
              fail($sformatf("flow %0d byte %0d: restart %0d", flow, offset, offer_restart[lane]));
            end
            take = 1;
            if (random_stalls) begin
              int pick;
              pick = $urandom_range(0, 99);
              take = (pick < 20) ? 0 : (pick < 80) ? 1 : $urandom_range(1, int'(offer_avail[lane]));
            end
            if (take > 0) begin
              record_offset[lane][k] = offset + take;
              consumed[flow] = offset + take;
              last_progress = cycle;
              if (beat_end[flow].size() > 0 && offset + take >= beat_end[flow][0]) begin
                void'(beat_end[flow].pop_front());
              end
            end
          end
        end
        consume_valid[lane] <= (take > 0) || (random_stalls && offer_valid[lane] && $urandom_range(0, 1) == 1);
        consume_count[lane] <= 6'(take);
      end

      // write-back queues
      for (int lane = 0; lane < LANES; lane++) begin
        if (writeback_count[lane] > 0 && !(random_stalls && $urandom_range(0, 2) == 0)
            && (cycle % longint'(writeback_interval) == 0)) begin
          writeback_count[lane]--;
        end
        if (writeback_pending[lane]) begin
          if (writeback_count[lane] >= 2) begin
            fail($sformatf("write-back queue overflow in lane %0d", lane));
          end
          writeback_count[lane]++;
          store[writeback_flow[lane]] = writeback_offset[lane];
          writeback_pending[lane] = 1'b0;
        end
      end

      // stage 6 swaps
      for (int lane = 0; lane < LANES; lane++) begin
        if (swap_valid[lane] && !flush) begin
          int k;
          k = int'(swap_slot[lane]);
          swaps++;
          if (swap_slot[lane] != phase + 3'd2) begin
            fail($sformatf("swap of lane %0d slot %0d outside stage 6", lane, k));
          end else if (!staging_ready[lane][k]) begin
            fail($sformatf("swap of lane %0d slot %0d without staging", lane, k));
          end else begin
            if (record_valid[lane][k]) begin
              writeback_pending[lane] = 1'b1;
              writeback_flow[lane] = record_flow[lane][k];
              writeback_offset[lane] = record_offset[lane][k];
            end
            record_valid[lane][k] = 1'b1;
            record_flow[lane][k] = staging_flow[lane][k];
            record_offset[lane][k] = staging_offset[lane][k];
            staging_booked[lane][k] = 1'b0;
            staging_ready[lane][k] <= 1'b0;
          end
        end
      end

      // prefetch requests
      if (prefetch_valid && prefetch_ready && !flush) begin
        prefetch_t request;
        int flow;
        flow = int'(prefetch_flow);
        prefetches++;
        if (flow_in_use(flow)) begin
          fail($sformatf("prefetch of flow %0d that is still resident", flow));
        end
        if (staging_booked[prefetch_lane][prefetch_slot]) begin
          fail($sformatf("prefetch into busy staging lane %0d slot %0d", prefetch_lane, prefetch_slot));
        end
        request.flow = flow;
        request.lane = int'(prefetch_lane);
        request.slot = int'(prefetch_slot);
        request.due = cycle + longint'($urandom_range(staging_latency_min, staging_latency_max));
        staging_booked[request.lane][request.slot] = 1'b1;
        staging_flow[request.lane][request.slot] = flow;
        prefetch_queue.push_back(request);
      end
      stall_next = random_stalls && ($urandom_range(0, 4) == 0);

      // prefetch fills, one per cycle
      if (prefetch_queue.size() > 0 && prefetch_queue[0].due <= cycle) begin
        prefetch_t request;
        request = prefetch_queue.pop_front();
        staging_offset[request.lane][request.slot] = store[request.flow];
        staging_ready[request.lane][request.slot] <= 1'b1;
      end

      // clear walk
      if (clear_remaining > 0) begin
        clear_remaining--;
        clearing <= (clear_remaining > 0);
      end

      // ingress handshake
      if (ingress_tvalid && ingress_tready) begin
        beat_t beat;
        beat = plan[plan_index];
        accepted_beats++;
        if (beat.length > 0) begin
          if (beat.restart) begin
            restart_at[beat.flow][sent[beat.flow]] = 1'b1;
          end
          sent[beat.flow] += beat.length;
          beat_end[beat.flow].push_back(sent[beat.flow]);
        end
        plan_index++;
        if (plan_index == plan.size()) begin
          window_end_cycle = cycle;
          window_end_turns = turns;
        end
      end
      if (driving && plan_index < plan.size()) begin
        present_beat();
      end else begin
        ingress_tvalid <= 1'b0;
      end

      // Both ready signals are registered views of the model state, so the DUT and the model see
      // the same value at a clock edge.
      for (int lane = 0; lane < LANES; lane++) begin
        writeback_room[lane] <= writeback_count[lane] < 2;
      end
      prefetch_ready <= (prefetch_queue.size() < 4) && !stall_next && !(clear_remaining > 1);

      // measurement window
      if (all_slots_used && window_start_cycle < 0) begin
        window_start_cycle = cycle;
        window_start_turns = turns;
      end
      if (window_start_cycle >= 0 && cycle == window_start_cycle + 2000) begin
        steady_start_cycle = cycle;
        steady_start_turns = turns;
      end
    end
  end

  // residency uniqueness inside the dispatcher
  always @(posedge clk) begin
    if (!rst) begin
      for (int a = 0; a < 2 * LANES * SLOTS; a++) begin
        for (int b = a + 1; b < 2 * LANES * SLOTS; b++) begin
          if (dut.entry_valid[a] && dut.entry_valid[b] && dut.entry_flow[a] == dut.entry_flow[b]) begin
            fail($sformatf("flow %0d resident in entries %0d and %0d", dut.entry_flow[a], a, b));
          end
        end
      end
    end
  end

  // protocol rules
  // P1: a prefetch into a slot whose staged context is not yet swapped in is caught by the
  // staging check above. Here we count binds that come soon after their slot's swap.
  // P2: a residency that is leaving never holds a beat.
  // P5: the write-back queue check above, and a count of swaps held for room.
  longint swap_cycle [LANES][SLOTS];
  int     close_binds = 0;
  int     blocked_appends = 0;
  int     held_swaps = 0;

  always @(posedge clk) begin
    if (!rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (swap_valid[lane] && !flush) begin
          swap_cycle[lane][int'(swap_slot[lane])] = cycle;
        end
      end
      if (prefetch_valid && prefetch_ready && !flush
          && cycle - swap_cycle[prefetch_lane][prefetch_slot] <= 8) begin
        close_binds++;
      end
      for (int e = 0; e < 2 * LANES * SLOTS; e++) begin
        if (dut.entry_leaving[e] && dut.append_entry[e]) begin
          fail($sformatf("beat appended to leaving residency %0d (flow %0d)", e, dut.entry_flow[e]));
        end
      end
      for (int s = 0; s < LANES * SLOTS; s++) begin
        int c;
        c = 2 * s + int'(dut.current_index[s]);
        if (dut.match_valid && dut.match[c] && dut.request_swap[s]) begin
          blocked_appends++;
        end
        if (dut.swap_pending[s] && !writeback_room[s / SLOTS]
            && 3'(s % SLOTS) == 3'(phase + 3'd3)) begin
          held_swaps++;
        end
      end
    end
  end

  // lost-turn diagnosis
  // The offer is registered a cycle ahead, so the state behind it is taken one cycle before the
  // turn and counted only when the turn then has no offer.
  bit debug;
  int lost_reason [string];
  string turn_reason [LANES];

  always @(posedge clk) begin
    if (debug && !rst && steady_start_cycle >= 0 && window_end_cycle < 0) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!offer_valid[lane] && turn_reason[lane] != "") begin
          $display("LOSTAT %0d lane %0d slot %0d: %s", cycle, lane, int'(phase), turn_reason[lane]);
          if (lost_reason.exists(turn_reason[lane])) lost_reason[turn_reason[lane]]++;
          else lost_reason[turn_reason[lane]] = 1;
        end
      end
    end
    if (!rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int s;
        string reason;
        s = lane * SLOTS + int'(3'(phase + 3'd1));
        if (dut.swap_pending[s]) reason = "swap pending";
        else if (dut.transfer_busy[s]) reason = "transfer in flight";
        else if (dut.current_nonempty[s]) reason = "current beat not transferred";
        else if (dut.next_ready[s] && !staging_ready[lane][int'(3'(phase + 3'd1))]) reason = "staging not ready";
        else if (dut.next_ready[s]) reason = "swap not granted";
        else if (dut.parked[s]) reason = "parked flow";
        else if (dut.next_valid[s] && dut.entry_leaving[2 * s + int'(!dut.current_index[s])]) reason = "next leaving";
        else if (dut.next_valid[s]) reason = "next flow has no beat";
        else begin
          int head_entry;
          head_entry = -1;
          for (int e = 0; e < 2 * LANES * SLOTS; e++) begin
            if (dut.entry_valid[e] && dut.entry_flow[e] == dut.head_flow) head_entry = e;
          end
          reason = $sformatf("no next flow (FIFO head %s, %0d parked, %0d pool entries free)",
                             !dut.head_valid ? "empty" : head_entry < 0 ? "unbound" :
                             dut.entry_leaving[head_entry] ? "leaving" : "resident",
                             $countones(dut.parked), $countones(dut.pool_free));
        end
        turn_reason[lane] = reason;
      end
    end
  end

  task automatic dump_state();
    int length [2 * LANES * SLOTS];
    for (int e = 0; e < 2 * LANES * SLOTS; e++) begin
      int p;
      length[e] = 0;
      if (dut.list_nonempty[e]) begin
        p = int'(dut.list_head[e]);
        length[e] = 1;
        while (p != int'(dut.list_tail[e]) && length[e] < 40) begin
          p = int'(dut.pool_link[p]);
          length[e]++;
        end
      end
    end
    $display("DUMP cycle %0d head valid %0d flow %0d match_valid %0d free %0d", cycle, dut.head_valid,
             dut.head_flow, dut.match_valid, $countones(dut.pool_free));
    for (int s = 0; s < LANES * SLOTS; s++) begin
      int c;
      int n;
      c = 2 * s + int'(dut.current_index[s]);
      n = 2 * s + int'(!dut.current_index[s]);
      $display("  slot %0d.%0d cur %0d:%0d(%0d) next %0d:%0d%s(%0d) active %0d left %0d", s / 8, s % 8,
               dut.entry_valid[c], dut.entry_flow[c], length[c], dut.entry_valid[n], dut.entry_flow[n],
               dut.entry_leaving[n] ? "L" : "", length[n], dut.active_valid[s],
               int'(dut.active_count[s]) - int'(dut.active_pointer[s]));
    end
  endtask

  longint dump_at = -1;
  always @(posedge clk) begin
    if (cycle == dump_at) begin
      dump_state();
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    bit done;
    waited = 0;
    done = 1'b0;
    while (!done && waited < limit) begin
      @(posedge clk);
      waited++;
      done = (plan_index == plan.size());
      for (int f = 0; f < FLOWS; f++) begin
        if (consumed[f] != sent[f]) begin
          done = 1'b0;
        end
      end
      if (cycle - last_progress > 5000) begin
        fail("no byte consumed for 5000 cycles");
        done = 1'b1;
      end
    end
    if (!done) begin
      fail("traffic did not drain");
    end
  endtask

  task automatic check_complete();
    int lost;
    lost = 0;
    for (int f = 0; f < FLOWS; f++) begin
      if (consumed[f] != sent[f]) begin
        lost++;
        if (lost <= 5) begin
          fail($sformatf("flow %0d: %0d of %0d bytes consumed", f, consumed[f], sent[f]));
        end
      end
    end
  endtask

  task automatic start_engine();
    clear_remaining = CLEAR_CYCLES;
    clearing = 1'b1;
    run_enable = 1'b1;
    driving = 1'b1;
  endtask

  task automatic report_rate(input bit required);
    real rate;
    real steady;
    longint length;
    longint steady_length;
    length = window_end_cycle - window_start_cycle;
    steady_length = window_end_cycle - steady_start_cycle;
    if (window_start_cycle < 0 || window_end_cycle < 0 || steady_start_cycle < 0) begin
      fail("measurement window did not open or close");
      return;
    end
    rate = real'(window_end_turns - window_start_turns) / real'(length);
    steady = real'(window_end_turns - steady_start_turns) / real'(steady_length);
    $display("RATE window cycles %0d..%0d (steady from %0d)", window_start_cycle, window_end_cycle,
             steady_start_cycle);
    $display("RATE all_slots_used to last beat: %0d turns in %0d cycles = %f bytes per cycle",
             window_end_turns - window_start_turns, length, rate);
    $display("RATE steady (from 2000 cycles after all_slots_used): %0d turns in %0d cycles = %f bytes per cycle",
             window_end_turns - steady_start_turns, steady_length, steady);
    if (required) begin
      if (steady_length < 10000) begin
        fail($sformatf("steady window of %0d cycles is shorter than 10000", steady_length));
      end
      if (window_end_turns - steady_start_turns != longint'(LANES) * steady_length) begin
        fail("offered-turn rate below one byte per lane per cycle in steady state");
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("break=%s", break_mode)) begin
      break_mode = "none";
    end
    void'($urandom(seed));
    debug = $test$plusargs("debug");
    void'($value$plusargs("dump=%d", dump_at));

    // a few more flows than slots, the hardest count for the rate
    flow_count = 32;
    rounds = 64;
    void'($value$plusargs("flows=%d", flow_count));
    void'($value$plusargs("rounds=%d", rounds));
    random_beats = 1'b0;
    random_stalls = 1'b0;
    short_beats = 1'b0;
    writeback_interval = 1;
    staging_latency_min = 2;
    staging_latency_max = 6;
    if (test_name == "random" || test_name == "flush") begin
      flow_count = 40;
      rounds = 30;
      random_beats = 1'b1;
      random_stalls = 1'b1;
    end
    // directed cases for the protocol rules: short beats of many flows make swaps frequent
    if (test_name == "race_bind") begin
      flow_count = 64;
      rounds = 24;
      staging_latency_max = 2;
    end
    if (test_name == "race_place" || test_name == "writeback_burst") begin
      flow_count = 2 * LANES * SLOTS + 8;
      rounds = 24;
      short_beats = 1'b1;
      staging_latency_max = 2;
    end
    if (test_name == "writeback_burst") begin
      writeback_interval = 16;
    end
    void'($value$plusargs("latency_min=%d", staging_latency_min));
    void'($value$plusargs("latency_max=%d", staging_latency_max));
    if (break_mode == "slow") begin
      staging_latency_min = 60;
      staging_latency_max = 60;
    end

    rst = 1'b1;
    ingress_tvalid = 1'b0;
    ingress_tdata = '0;
    ingress_tkeep = '0;
    ingress_tlast = 1'b0;
    ingress_tid = '0;
    ingress_tuser = 1'b0;
    run_enable = 1'b0;
    flush = 1'b0;
    clearing = 1'b0;
    consume_valid = '0;
    consume_count = '0;
    staging_ready = '0;
    prefetch_ready = 1'b0;
    writeback_room = '0;
    clear_remaining = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      writeback_count[lane] = 0;
    end
    flush_models();
    reset_expectations();
    make_plan();
    if (break_mode == "corrupt") begin
      corrupt_index = plan.size() / 2;
    end

    wait_cycles(8);
    @(negedge clk);
    rst = 1'b0;
    wait_cycles(3);
    @(negedge clk);
    start_engine();

    if (test_name == "flush") begin
      // stop in mid-traffic, then restart with a flush as the loader does after a table change
      wait_cycles(4000);
      @(negedge clk);
      run_enable = 1'b0;
      driving = 1'b0;
      wait_cycles(20);
      @(negedge clk);
      if (offer_valid != '0 || ingress_tready) begin
        fail("offers or ingress_tready while stopped");
      end
      flush = 1'b1;
      run_enable = 1'b1;
      @(negedge clk);
      flush = 1'b0;
      flush_models();
      epoch++;
      reset_expectations();
      make_plan();
      plan_index = 0;
      clear_remaining = CLEAR_CYCLES;
      clearing = 1'b1;
      @(negedge clk);
      if (all_slots_used || offer_valid != '0 || prefetch_valid || swap_valid != '0) begin
        fail("state survived the flush");
      end
      driving = 1'b1;
    end

    wait_drained(400000);
    check_complete();
    if (break_mode == "drop") begin
      sent[7] += 1;
      check_complete();
    end
    $display("SUMMARY test=%s seed=%0d cycles=%0d beats=%0d swaps=%0d prefetches=%0d all_slots_used=%0d",
             test_name, seed, cycle, accepted_beats, swaps, prefetches, all_slots_used);
    if (test_name == "workload") begin
      report_rate(1'b1);
    end
    $display("RULES close binds %0d, appends held for a swap %0d, swaps held for room %0d",
             close_binds, blocked_appends, held_swaps);
    if (test_name == "race_bind" && close_binds == 0) begin
      fail("no bind came within 8 cycles of its slot's swap");
    end
    if (test_name == "race_place" && blocked_appends == 0) begin
      fail("no append met a swap request of its flow");
    end
    if (test_name == "writeback_burst" && held_swaps == 0) begin
      fail("no swap was held for write-back room");
    end
    foreach (lost_reason[reason]) begin
      $display("LOST %0d turns: %s", lost_reason[reason], reason);
    end
    if (test_name != "flush" && !all_slots_used) begin
      fail("all_slots_used never set");
    end
    if (errors == 0) begin
      $display("DISPATCH PASS");
    end else begin
      $display("DISPATCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
