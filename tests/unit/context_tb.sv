// Unit testbench for hl_context: random prefetch and write-back traffic
// against a reference copy of every flow context, with flushes and resets.
module context_tb;
  import hl_pkg::*;

  localparam int LANES = 4;

  logic                    clk = 1'b0;
  logic                    rst = 1'b1;
  logic                    flush = 1'b0;
  logic                    clearing;
  logic                    prefetch_valid = 1'b0;
  logic [8:0]              prefetch_flow = '0;
  logic [1:0]              prefetch_lane = '0;
  logic [2:0]              prefetch_slot = '0;
  logic                    prefetch_ready;
  logic [LANES-1:0]        writeback_valid = '0;
  logic [LANES-1:0][8:0]   writeback_flow = '0;
  logic [LANES-1:0][127:0] writeback_context = '0;
  logic [LANES-1:0]        writeback_room;
  logic [LANES-1:0]        fill_valid;
  logic [LANES-1:0][2:0]   fill_slot;
  logic [LANES-1:0][8:0]   fill_flow;
  logic [LANES-1:0][127:0] fill_context;

  always #0.5 clk = !clk;

  hl_context #(.LANES(LANES)) dut (
    .clk, .rst, .scan_en(1'b0), .flush, .clearing,
    .prefetch_valid, .prefetch_flow, .prefetch_lane, .prefetch_slot, .prefetch_ready,
    .writeback_valid, .writeback_flow, .writeback_context, .writeback_room,
    .fill_valid, .fill_slot, .fill_flow, .fill_context
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR t=%0t %s", $time, message);
    end
  endtask

  // reference
  typedef enum int {FREE, WAITING, HELD} slot_state_t;

  logic [127:0] reference [512];
  bit           resident [512];
  slot_state_t  slot_state [LANES][8];
  int           slot_flow [LANES][8];
  logic [127:0] slot_expected [LANES][8];

  // traffic knobs and counters
  int  prefetch_percent;
  int  writeback_percent;
  int  small_set_percent;
  int  break_at;
  bit  traffic;
  bit  one_bank;
  bit  directed;
  bit  sweep;
  int  sweep_flow;
  int  fills;
  int  prefetches;
  int  writebacks;
  int  forwards;
  int  same_cycle;
  int  retired;
  int  stalls;
  int  clear_cycles;
  int  walks;

  function automatic void clear_reference();
    for (int flow = 0; flow < 512; flow++) begin
      reference[flow] = '0;
      resident[flow] = 1'b0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < 8; slot++) begin
        slot_state[lane][slot] = FREE;
      end
    end
  endfunction

  function automatic logic [127:0] random_context();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // coverage from inside the unit
  always @(posedge clk) begin
    if (!rst) begin
      if (dut.serve && dut.forward_hit) begin
        forwards++;
      end
      if (dut.incoming_match && dut.prefetch_count != 3'd0 && !dut.clearing) begin
        stalls++;
      end
      if (|(dut.superseded & dut.queue_valid)) begin
        retired++;
      end
    end
  end

  // clear walk length and port discipline
  // Registered outputs answer from the second cycle of a reset.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= rst;
    if (rst) begin
      if (dut.bank_enable != 2'b00) begin
        fail("bank enabled during reset");
      end
      if (reset_seen && fill_valid != '0) begin
        fail("fill during reset");
      end
      if (reset_seen && !clearing) begin
        fail("clearing low during reset");
      end
      clear_cycles = 0;
    end else if (clearing) begin
      clear_cycles++;
      if (prefetch_ready) begin
        fail("prefetch ready while clearing");
      end
    end else if (clear_cycles != 0) begin
      if (clear_cycles != 256) begin
        fail($sformatf("clear walk took %0d cycles", clear_cycles));
      end
      walks++;
      clear_cycles = 0;
    end
  end

  // traffic and checks
  always @(posedge clk) begin
    int lane;
    int slot;
    int fill_count;

    // fills against the reference; a fill in the flush cycle is ignored as the lane does
    fill_count = 0;
    for (int l = 0; l < LANES; l++) begin
      if (fill_valid[l] && !rst && !flush) begin
        fill_count++;
        slot = int'(fill_slot[l]);
        if (slot_state[l][slot] != WAITING) begin
          fail($sformatf("unexpected fill lane %0d slot %0d", l, slot));
        end else begin
          logic [127:0] expected;
          expected = slot_expected[l][slot];
          fills++;
          if (fills == break_at) begin
            expected[0] = !expected[0];
          end
          if (int'(fill_flow[l]) != slot_flow[l][slot] || fill_context[l] !== expected) begin
            fail($sformatf("fill lane %0d slot %0d flow %0d/%0d context %h, expected %h", l, slot,
                           fill_flow[l], slot_flow[l][slot], fill_context[l], expected));
          end
          if (sweep) begin
            slot_state[l][slot] = FREE;
            resident[slot_flow[l][slot]] = 1'b0;
          end else begin
            slot_state[l][slot] = HELD;
          end
        end
      end
    end
    if (fill_count > 1) begin
      fail("more than one fill in a cycle");
    end

    if (rst || flush) begin
      prefetch_valid <= 1'b0;
      writeback_valid <= '0;
      clear_reference();
    end else if (!directed) begin
      bit [511:0] written;
      written = '0;

      // write-backs: a lane with one in flight waits for the room to show it
      for (int l = 0; l < LANES; l++) begin
        writeback_valid[l] <= 1'b0;
        if (traffic && !clearing && writeback_room[l] && !writeback_valid[l]
            && $urandom_range(99) < writeback_percent) begin
          int candidate;
          int start;
          start = $urandom_range(7);
          candidate = start;
          for (int k = 0; k < 8; k++) begin
            if (slot_state[l][(start + k) % 8] == HELD && slot_state[l][candidate] != HELD) begin
              candidate = (start + k) % 8;
            end
          end
          if (slot_state[l][candidate] == HELD) begin
            logic [127:0] value;
            value = random_context();
            writeback_valid[l] <= 1'b1;
            writeback_flow[l] <= 9'(slot_flow[l][candidate]);
            writeback_context[l] <= value;
            reference[slot_flow[l][candidate]] = value;
            resident[slot_flow[l][candidate]] = 1'b0;
            slot_state[l][candidate] = FREE;
            written[slot_flow[l][candidate]] = 1'b1;
            writebacks++;
          end
        end
      end

      // one prefetch, sometimes for a flow written back in this very cycle
      if (!(prefetch_valid && !prefetch_ready)) begin
        prefetch_valid <= 1'b0;
        if ((traffic || sweep) && !clearing && (sweep || $urandom_range(99) < prefetch_percent)) begin
          int flow;
          lane = $urandom_range(LANES - 1);
          slot = $urandom_range(7);
          if (sweep) begin
            flow = sweep_flow;
          end else if (written != '0 && $urandom_range(1) == 0) begin
            flow = 0;
            while (!written[flow]) begin
              flow++;
            end
          end else if ($urandom_range(99) < small_set_percent) begin
            flow = $urandom_range(15);
          end else begin
            flow = $urandom_range(511);
          end
          if (one_bank && !sweep) begin
            flow = flow & ~1;
          end
          if (flow < 512 && !resident[flow] && slot_state[lane][slot] == FREE) begin
            prefetch_valid <= 1'b1;
            prefetch_flow <= 9'(flow);
            prefetch_lane <= 2'(lane);
            prefetch_slot <= 3'(slot);
            resident[flow] = 1'b1;
            slot_state[lane][slot] = WAITING;
            slot_flow[lane][slot] = flow;
            slot_expected[lane][slot] = reference[flow];
            prefetches++;
            if (written[flow]) begin
              same_cycle++;
            end
            if (sweep) begin
              sweep_flow++;
            end
          end
        end
      end
    end
  end

  function automatic bit all_settled();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (slot_state[lane][slot] == WAITING) begin
          return 1'b0;
        end
      end
    end
    return !prefetch_valid && writeback_valid == '0;
  endfunction

  task automatic pulse(ref logic signal, input int cycles);
    @(negedge clk);
    signal = 1'b1;
    repeat (cycles) @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic run_traffic(int cycles);
    traffic = 1'b1;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_clear();
    @(negedge clk);
    while (clearing) begin
      @(negedge clk);
    end
  endtask

  // Every flow once, so the bank contents are compared with the reference.
  // A held context goes back through the write-back port first, because a
  // forwarded prefetch has cancelled the queued copy it came from.
  task automatic sweep_all();
    traffic = 1'b0;
    repeat (20) @(negedge clk);
    directed = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (slot_state[lane][slot] == HELD) begin
          while (!writeback_room[lane]) begin
            @(negedge clk);
          end
          writeback_valid[lane] = 1'b1;
          writeback_flow[lane] = 9'(slot_flow[lane][slot]);
          writeback_context[lane] = reference[slot_flow[lane][slot]];
          resident[slot_flow[lane][slot]] = 1'b0;
          slot_state[lane][slot] = FREE;
          @(negedge clk);
          writeback_valid[lane] = 1'b0;
          @(negedge clk);
        end
      end
    end
    directed = 1'b0;
    sweep_flow = 0;
    sweep = 1'b1;
    while (sweep_flow < 512) begin
      @(negedge clk);
    end
    while (!all_settled()) begin
      @(negedge clk);
    end
    repeat (5) @(negedge clk);
    sweep = 1'b0;
  endtask

  // A prefetch that reaches the head of its queue in the cycle in which the
  // write-back of its flow arrives. The protocol keeps this from happening, so
  // random traffic never makes it.
  task automatic early_prefetch(int flow);
    logic [127:0] value;
    value = random_context();
    directed = 1'b1;
    @(negedge clk);
    prefetch_valid = 1'b1;
    prefetch_flow = 9'(flow);
    prefetch_lane = 2'd0;
    prefetch_slot = 3'd0;
    slot_state[0][0] = WAITING;
    slot_flow[0][0] = flow;
    slot_expected[0][0] = reference[flow];
    @(negedge clk);
    prefetch_valid = 1'b0;
    while (slot_state[0][0] != HELD) begin
      @(negedge clk);
    end
    prefetch_valid = 1'b1;
    prefetch_lane = 2'd1;
    slot_state[1][0] = WAITING;
    slot_flow[1][0] = flow;
    slot_expected[1][0] = value;
    @(negedge clk);
    prefetch_valid = 1'b0;
    writeback_valid[0] = 1'b1;
    writeback_flow[0] = 9'(flow);
    writeback_context[0] = value;
    reference[flow] = value;
    slot_state[0][0] = FREE;
    @(negedge clk);
    writeback_valid[0] = 1'b0;
    while (slot_state[1][0] != HELD) begin
      @(negedge clk);
    end
    slot_state[1][0] = FREE;
    directed = 1'b0;
  endtask

  task automatic hold(int lane, int slot, int flow);
    @(negedge clk);
    prefetch_valid = 1'b1;
    prefetch_flow = 9'(flow);
    prefetch_lane = 2'(lane);
    prefetch_slot = 3'(slot);
    resident[flow] = 1'b1;
    slot_state[lane][slot] = WAITING;
    slot_flow[lane][slot] = flow;
    slot_expected[lane][slot] = reference[flow];
    @(negedge clk);
    prefetch_valid = 1'b0;
    while (slot_state[lane][slot] != HELD) begin
      @(negedge clk);
    end
  endtask

  // Sets up a write-back for the next rising edge; the caller clears it.
  function automatic void write_back(int lane, int slot);
    logic [127:0] value;
    value = random_context();
    writeback_valid[lane] = 1'b1;
    writeback_flow[lane] = 9'(slot_flow[lane][slot]);
    writeback_context[lane] = value;
    reference[slot_flow[lane][slot]] = value;
    resident[slot_flow[lane][slot]] = 1'b0;
    slot_state[lane][slot] = FREE;
  endfunction

  // Flow 2 is queued in lane 0 behind another bank-0 entry while every lane
  // waits on bank 0, and is prefetched, filled and written back from lane 1
  // before its old entry leaves. The old entry must not reach the bank.
  task automatic retire_case();
    directed = 1'b1;
    hold(0, 0, 2);
    hold(0, 1, 4);
    hold(0, 2, 20);
    hold(1, 0, 6);
    hold(1, 1, 8);
    hold(2, 0, 10);
    hold(2, 1, 12);
    hold(3, 0, 14);
    hold(3, 1, 16);

    // leave the bank 0 round robin pointing at lane 1
    @(negedge clk);
    write_back(0, 2);
    @(negedge clk);
    writeback_valid = '0;
    repeat (3) @(negedge clk);

    write_back(0, 1);
    write_back(1, 0);
    write_back(2, 0);
    write_back(3, 0);
    @(negedge clk);
    write_back(0, 0);
    write_back(1, 1);
    write_back(2, 1);
    write_back(3, 1);
    prefetch_valid = 1'b1;
    prefetch_flow = 9'd2;
    prefetch_lane = 2'd1;
    prefetch_slot = 3'd7;
    resident[2] = 1'b1;
    slot_state[1][7] = WAITING;
    slot_flow[1][7] = 2;
    slot_expected[1][7] = reference[2];
    @(negedge clk);
    writeback_valid = '0;
    prefetch_valid = 1'b0;
    while (slot_state[1][7] != HELD) begin
      @(negedge clk);
    end
    write_back(1, 7);
    @(negedge clk);
    writeback_valid = '0;

    // with both entries still queued, only the newer one may forward
    prefetch_valid = 1'b1;
    prefetch_flow = 9'd2;
    prefetch_lane = 2'd2;
    prefetch_slot = 3'd7;
    resident[2] = 1'b1;
    slot_state[2][7] = WAITING;
    slot_flow[2][7] = 2;
    slot_expected[2][7] = reference[2];
    @(negedge clk);
    prefetch_valid = 1'b0;
    while (slot_state[2][7] != HELD) begin
      @(negedge clk);
    end
    write_back(2, 7);
    @(negedge clk);
    writeback_valid = '0;
    repeat (20) @(negedge clk);
    directed = 1'b0;
  endtask

  // P3: flow 2 is written back from lane 0 behind three other bank-0 entries
  // and prefetched while that entry is still queued. The forward must cancel
  // the entry, so the bank never sees flow 2's row until its next write-back.
  int  watch_flow = -1;
  bit  watch_armed = 1'b0;
  int  cancel_forwards = 0;

  always @(posedge clk) begin
    if (!rst && watch_flow >= 0) begin
      if (watch_armed) begin
        for (int bank = 0; bank < 2; bank++) begin
          if (dut.bank_enable[bank] && dut.bank_write[bank] && !dut.clearing
              && bank == watch_flow % 2 && int'(dut.bank_address[bank]) == watch_flow / 2) begin
            fail($sformatf("forwarded write-back of flow %0d still reached the bank", watch_flow));
          end
        end
      end
      if (dut.serve && dut.forward_hit && int'(dut.serve_flow) == watch_flow) begin
        watch_armed <= 1'b1;
        cancel_forwards++;
      end
    end
  end

  task automatic forward_cancel_case();
    directed = 1'b1;
    hold(0, 0, 2);
    hold(1, 0, 4);
    hold(2, 0, 6);
    hold(0, 1, 8);
    @(negedge clk);
    write_back(1, 0);
    write_back(2, 0);
    write_back(0, 1);
    @(negedge clk);
    writeback_valid = '0;
    write_back(0, 0);
    @(negedge clk);
    writeback_valid = '0;
    watch_flow = 2;
    prefetch_valid = 1'b1;
    prefetch_flow = 9'd2;
    prefetch_lane = 2'd1;
    prefetch_slot = 3'd5;
    resident[2] = 1'b1;
    slot_state[1][5] = WAITING;
    slot_flow[1][5] = 2;
    slot_expected[1][5] = reference[2];
    @(negedge clk);
    prefetch_valid = 1'b0;
    while (slot_state[1][5] != HELD) begin
      @(negedge clk);
    end
    repeat (30) @(negedge clk);
    if (cancel_forwards == 0) begin
      fail("P3 case: the prefetch was not forwarded");
    end
    watch_armed = 1'b0;
    watch_flow = -1;
    write_back(1, 5);
    @(negedge clk);
    writeback_valid = '0;
    repeat (10) @(negedge clk);
    directed = 1'b0;
  endtask

  // P4: a flush while write-backs wait behind each other, prefetches are
  // queued and a fill is on its way. After the flush no fill may arrive and
  // no old write-back may reach a bank, which the sweep after the walk shows.
  int fills_after_flush;

  task automatic flush_case();
    directed = 1'b1;
    hold(0, 0, 10);
    hold(1, 0, 12);
    hold(2, 0, 14);
    hold(0, 1, 16);
    @(negedge clk);
    write_back(0, 0);
    write_back(1, 0);
    write_back(2, 0);
    prefetch_valid = 1'b1;
    prefetch_flow = 9'd21;
    prefetch_lane = 2'd1;
    prefetch_slot = 3'd6;
    resident[21] = 1'b1;
    slot_state[1][6] = WAITING;
    slot_flow[1][6] = 21;
    slot_expected[1][6] = reference[21];
    @(negedge clk);
    writeback_valid = '0;
    write_back(0, 1);
    prefetch_flow = 9'd23;
    prefetch_slot = 3'd7;
    resident[23] = 1'b1;
    slot_state[1][7] = WAITING;
    slot_flow[1][7] = 23;
    slot_expected[1][7] = reference[23];
    @(negedge clk);
    writeback_valid = '0;
    prefetch_valid = 1'b0;
    if (dut.queue_valid == '0 || dut.prefetch_count == 3'd0 || !(dut.served_valid || dut.fill_pending)) begin
      fail("P4 case: queues or fill pipeline empty before the flush");
    end
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    fills_after_flush = fills;
    wait_clear();
    repeat (10) @(negedge clk);
    if (fills != fills_after_flush) begin
      fail("P4 case: fill after the flush");
    end
    directed = 1'b0;
  endtask

  initial begin
    int seed;
    int retired_before;

    if (!$value$plusargs("prefetch_percent=%d", prefetch_percent)) begin
      prefetch_percent = 60;
    end
    if (!$value$plusargs("writeback_percent=%d", writeback_percent)) begin
      writeback_percent = 50;
    end
    if (!$value$plusargs("small_set_percent=%d", small_set_percent)) begin
      small_set_percent = 60;
    end
    if (!$test$plusargs("break")) begin
      break_at = -1;
    end else begin
      break_at = 500;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    one_bank = $test$plusargs("one_bank");
    traffic = 1'b0;
    directed = 1'b0;
    sweep = 1'b0;
    fills = 0;
    prefetches = 0;
    writebacks = 0;
    forwards = 0;
    same_cycle = 0;
    retired = 0;
    stalls = 0;
    walks = 0;
    clear_cycles = 0;
    clear_reference();

    // reset, walk, traffic, sweep
    repeat (4) @(negedge clk);
    rst = 1'b0;
    wait_clear();
    run_traffic(20000);
    sweep_all();

    // flush in mid-traffic
    run_traffic(3000);
    pulse(flush, 1);
    traffic = 1'b0;
    wait_clear();
    sweep_all();
    run_traffic(5000);

    // reset in mid-traffic, also while reads are in flight
    for (int k = 0; k < 5; k++) begin
      run_traffic(500 + $urandom_range(300));
      pulse(rst, 3);
      traffic = 1'b0;
      wait_clear();
    end
    sweep_all();
    run_traffic(20000);
    sweep_all();
    early_prefetch(7);
    early_prefetch(300);
    sweep_all();
    retired_before = retired;
    retire_case();
    if (retired == retired_before) begin
      fail("directed case left no entry retired");
    end
    sweep_all();
    forward_cancel_case();
    sweep_all();
    flush_case();
    sweep_all();

    traffic = 1'b0;
    repeat (20) @(negedge clk);

    $display("context_tb: prefetches %0d, fills %0d, write-backs %0d, forwards %0d, same-cycle %0d, stalls %0d, retired %0d, walks %0d",
             prefetches, fills, writebacks, forwards, same_cycle, stalls, retired, walks);
    if (forwards == 0 || same_cycle == 0 || stalls == 0 || walks != 8) begin
      fail("a case was not reached");
    end
    if (errors == 0) begin
      $display("CONTEXT_TB PASS");
    end else begin
      $display("CONTEXT_TB FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
