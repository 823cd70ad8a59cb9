// Dispatcher. Ingress beats wait in a shared pool of one entry per slot and 16 more, linked into a
// list per flow residency. Every slot has a current and a next residency, found by a flow CAM, and one
// active beat that it offers to its lane a byte per stage-0 turn. One pool beat per cycle moves to
// an empty active register through a three-stage transfer pipeline (grant, pick, read). A staged
// next flow is swapped in at the end of every beat, and a flow swapped out with beats still
// listed is bound again to the slot that needs a flow most.
module hl_dispatch
  import hl_pkg::*;
#(
  parameter int LANES = 4,
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1
) (
  input  logic                          clk,
  input  logic                          port_rst,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          ingress_tvalid,
  output logic                          ingress_tready,
  input  logic [255:0]                  ingress_tdata,
  input  logic [31:0]                   ingress_tkeep,
  input  logic                          ingress_tlast,
  input  logic [FLOW_BITS-1:0]          ingress_tid,
  input  logic                          ingress_tuser,

  input  logic                          run_enable,
  input  logic                          flush,
  input  logic                          clearing,

  output logic [LANES-1:0]              offer_valid,
  output logic [LANES-1:0][7:0]         offer_byte,
  output logic [LANES-1:0][5:0]         offer_avail,
  output logic [LANES-1:0]              offer_restart,
  input  logic [LANES-1:0]              consume_valid,
  input  logic [LANES-1:0][5:0]         consume_count,

  output logic [LANES-1:0]              swap_valid,
  output logic [LANES-1:0][2:0]         swap_slot,
  input  logic [LANES-1:0][SLOTS-1:0]   staging_ready,
  input  logic [LANES-1:0]              writeback_room,

  output logic                          prefetch_valid,
  output logic [FLOW_BITS-1:0]          prefetch_flow,
  output logic [LANE_BITS-1:0]          prefetch_lane,
  output logic [2:0]                    prefetch_slot,
  input  logic                          prefetch_ready,

  output logic                          all_slots_used
);

  localparam int SLOT_COUNT = LANES * SLOTS;
  localparam int SLOT_BITS = $clog2(SLOT_COUNT);
  localparam int ENTRIES = 2 * SLOT_COUNT;
  // 16 beats beyond one a slot: the fewest that loses no turn at 32 to 64 flows (section
  // Residency of the specification)
  localparam int POOL_ENTRIES = SLOT_COUNT + 16;
  localparam int POOL_BITS = $clog2(POOL_ENTRIES);

  // lowest set bit, with a log-depth prefix OR
  function automatic logic [SLOT_COUNT-1:0] first_slot(input logic [SLOT_COUNT-1:0] vector);
    logic [SLOT_COUNT-1:0] seen;
    seen = vector;
    for (int step = 1; step < SLOT_COUNT; step = step * 2) begin
      seen = seen | (seen << step);
    end
    return vector & ~(seen << 1);
  endfunction

  function automatic logic [POOL_ENTRIES-1:0] first_entry(input logic [POOL_ENTRIES-1:0] vector);
    logic [POOL_ENTRIES-1:0] seen;
    seen = vector;
    for (int step = 1; step < POOL_ENTRIES; step = step * 2) begin
      seen = seen | (seen << step);
    end
    return vector & ~(seen << 1);
  endfunction

  function automatic logic [SLOT_BITS-1:0] slot_number(input logic [SLOT_COUNT-1:0] onehot);
    logic [SLOT_BITS-1:0] number;
    number = '0;
    for (int i = 0; i < SLOT_COUNT; i++) begin
      if (onehot[i]) begin
        number = number | SLOT_BITS'(i);
      end
    end
    return number;
  endfunction

  // leading ones of tkeep, found as the lowest zero
  function automatic logic [5:0] keep_count(input logic [31:0] keep);
    logic [31:0] seen;
    logic [31:0] first_zero;
    logic [5:0]  count;
    seen = ~keep;
    for (int step = 1; step < 32; step = step * 2) begin
      seen = seen | (seen << step);
    end
    first_zero = ~keep & ~(seen << 1);
    count = {&keep, 5'd0};
    for (int i = 0; i < 32; i++) begin
      if (first_zero[i]) begin
        count = count | 6'(i);
      end
    end
    return count;
  endfunction

  // barrel phase
  logic [2:0] phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // ingress skid
  logic [1:0]                fifo_valid;
  logic                      fifo_write_pointer;
  logic                      fifo_read_pointer;
  logic [255:0]              fifo_data [2];
  logic [31:0]               fifo_keep [2];
  logic [FLOW_BITS-1:0]      fifo_flow [2];
  logic                      fifo_restart [2];
  logic                      fifo_push;
  logic                      fifo_pop;
  logic [1:0]                fifo_count_next;

  assign fifo_push = ingress_tvalid && ingress_tready && ingress_tkeep[0];

  for (genvar i = 0; i < 2; i++) begin : gen_fifo
    logic fifo_clk;

    // The entry that the next push will fill is loaded in every cycle while it is empty, so
    // the enable comes from registers only and the ingress handshake stays off the gate.
    // An empty entry's contents are never read.
    hl_clock_gate u_gate (
      .clk       (clk),
      .enable    ((!fifo_valid[i] && (fifo_write_pointer == 1'(i))) || rst),
      .scan_en   (scan_en),
      .gated_clk (fifo_clk)
    );

    logic [255:0]         data;
    logic [31:0]          keep;
    logic [FLOW_BITS-1:0] flow;
    logic                 restart;

    always_ff @(posedge fifo_clk) begin
      data <= ingress_tdata;
      keep <= ingress_tkeep;
      flow <= ingress_tid;
      restart <= ingress_tuser;
    end

    assign fifo_data[i] = data;
    assign fifo_keep[i] = keep;
    assign fifo_flow[i] = flow;
    assign fifo_restart[i] = restart;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      fifo_valid <= 2'b00;
      fifo_write_pointer <= 1'b0;
      fifo_read_pointer <= 1'b0;
    end else begin
      if (fifo_push) begin
        fifo_valid[fifo_write_pointer] <= 1'b1;
        fifo_write_pointer <= !fifo_write_pointer;
      end
      if (fifo_pop) begin
        fifo_valid[fifo_read_pointer] <= 1'b0;
        fifo_read_pointer <= !fifo_read_pointer;
      end
    end
  end

  assign fifo_count_next = 2'(fifo_valid[0]) + 2'(fifo_valid[1]) + 2'(fifo_push) - 2'(fifo_pop);

  always_ff @(posedge clk) begin
    if (port_rst) begin
      ingress_tready <= 1'b0;
    end else begin
      ingress_tready <= (fifo_count_next < 2'd2) && run_enable && !clearing && !flush;
    end
  end

  // skid head
  logic                 head_valid;
  logic [255:0]         head_data;
  logic [5:0]           head_count;
  logic [FLOW_BITS-1:0] head_flow;
  logic                 head_restart;

  assign head_valid = fifo_valid[fifo_read_pointer];
  assign head_data = fifo_data[fifo_read_pointer];
  assign head_count = keep_count(fifo_keep[fifo_read_pointer]);
  assign head_flow = fifo_flow[fifo_read_pointer];
  assign head_restart = fifo_restart[fifo_read_pointer];

  // residency entries
  // Entry 2s+i is residency i of slot s. current_index[s] names the current one, so a swap
  // flips one bit and a registered CAM match stays valid across it.
  logic [ENTRIES-1:0]                  entry_valid;
  logic [ENTRIES-1:0]                  entry_leaving;
  logic [ENTRIES-1:0][FLOW_BITS-1:0]   entry_flow;
  logic [ENTRIES-1:0]                  list_nonempty;
  logic [ENTRIES-1:0][POOL_BITS-1:0]   list_head;
  logic [ENTRIES-1:0][POOL_BITS-1:0]   list_tail;
  logic [SLOT_COUNT-1:0]               current_index;

  // slot view
  logic [SLOT_COUNT-1:0] current_nonempty;
  logic [SLOT_COUNT-1:0] next_valid;
  logic [SLOT_COUNT-1:0] next_ready;
  logic [SLOT_COUNT-1:0][POOL_BITS-1:0] current_head;
  logic [SLOT_COUNT-1:0][POOL_BITS-1:0] next_head;

  always_comb begin
    for (int s = 0; s < SLOT_COUNT; s++) begin
      int current;
      int next;
      current = 2 * s + int'(current_index[s]);
      next = 2 * s + int'(!current_index[s]);
      current_nonempty[s] = list_nonempty[current];
      next_valid[s] = entry_valid[next];
      next_ready[s] = entry_valid[next] && !entry_leaving[next] && list_nonempty[next];
      current_head[s] = list_head[current];
      next_head[s] = list_head[next];
    end
  end

  // pool
  logic [POOL_ENTRIES-1:0]     pool_free;
  logic [255:0]                pool_data [POOL_ENTRIES];
  logic [5:0]                  pool_count [POOL_ENTRIES];
  logic                        pool_restart [POOL_ENTRIES];
  logic [POOL_BITS-1:0]        pool_link [POOL_ENTRIES];
  logic                        free_any;
  logic [POOL_BITS-1:0]        free_index;

  // free entry search
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      free_any <= 1'b0;
      free_index <= '0;
    end else begin
      logic [POOL_ENTRIES-1:0] lowest;
      logic [POOL_BITS-1:0]    index;
      lowest = first_entry(pool_free);
      index = '0;
      for (int p = 0; p < POOL_ENTRIES; p++) begin
        if (lowest[p]) begin
          index = index | POOL_BITS'(p);
        end
      end
      free_any <= |pool_free;
      free_index <= index;
    end
  end

  // CAM compare
  // Placement alternates a compare cycle and a decision cycle. Binding happens only in decision
  // cycles, so the registered match never misses a flow bound after it was taken.
  logic                  match_valid;
  logic [ENTRIES-1:0]    match;
  logic [POOL_BITS-1:0]  matched_tail;
  logic                  matched_nonempty;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= head_valid && !match_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [POOL_BITS-1:0] tail;
    logic                 nonempty;
    tail = '0;
    nonempty = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] <= entry_valid[e] && (entry_flow[e] == head_flow);
      if (entry_valid[e] && (entry_flow[e] == head_flow)) begin
        tail = tail | list_tail[e];
        nonempty = nonempty | list_nonempty[e];
      end
    end
    matched_tail <= tail;
    matched_nonempty <= nonempty;
  end

  // placement decision
  logic                     bind_target_valid;
  logic [SLOT_COUNT-1:0]    bind_target;
  logic [SLOT_BITS-1:0]     bind_target_number;
  logic [ENTRIES-1:0]       append_entry;
  logic [ENTRIES-1:0]       bind_entry;
  logic                     append_beat;
  logic                     bind_new;
  logic                     bind_any;
  logic [FLOW_BITS-1:0]     bind_flow;
  logic [POOL_BITS-1:0]     bind_head;
  logic [POOL_BITS-1:0]     bind_tail;
  logic [SLOT_COUNT-1:0]    request_swap;
  logic                     rebind_go;
  logic                     rebind_move;
  logic                     rebind_self;
  logic                     bound_previous;
  logic [SLOT_COUNT-1:0]    rebind_slot;
  logic [SLOT_BITS-1:0]     rebind_number;
  logic [FLOW_BITS-1:0]     rebind_flow;
  logic [POOL_BITS-1:0]     rebind_head;
  logic [POOL_BITS-1:0]     rebind_tail;

  // A swap asked for in this cycle wins over an append to the flow it would swap out. The beat
  // waits at the FIFO head even when the swap then loses arbitration, which costs at most a retry.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      append_entry[e] = match_valid && free_any && match[e] && entry_valid[e] && !entry_leaving[e]
                        && !(request_swap[e / 2] && ((e % 2) == int'(current_index[e / 2])));
      bind_entry[e] = bind_any && bind_target[e / 2] && ((e % 2) != int'(current_index[e / 2]));
    end
  end

  // A parked flow takes the bind port before the FIFO head, and no two binds of either kind
  // come in consecutive cycles, which the bind search relies on.
  assign append_beat = |append_entry;
  assign bind_new = match_valid && free_any && !(|match) && bind_target_valid && !clearing
                && (!prefetch_valid || prefetch_ready) && !rebind_go && !bound_previous;
  assign bind_any = bind_new || rebind_move;
  assign bind_flow = rebind_move ? rebind_flow : head_flow;
  assign bind_head = rebind_move ? rebind_head : free_index;
  assign bind_tail = rebind_move ? rebind_tail : free_index;
  assign fifo_pop = append_beat || bind_new;

  // prefetch request
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      prefetch_valid <= 1'b0;
      prefetch_flow <= '0;
      prefetch_lane <= '0;
      prefetch_slot <= '0;
    end else if (bind_new || rebind_go) begin
      logic [SLOT_BITS-1:0] number;
      number = rebind_self ? rebind_number : bind_target_number;
      prefetch_valid <= 1'b1;
      prefetch_flow <= rebind_go ? rebind_flow : head_flow;
      prefetch_lane <= LANE_BITS'(number / SLOT_BITS'(SLOTS));
      prefetch_slot <= 3'(number % SLOT_BITS'(SLOTS));
    end else if (prefetch_ready) begin
      prefetch_valid <= 1'b0;
    end
  end

  // pool write select
  // The write enable of each pool entry is decoded one cycle ahead and registered, so that
  // every clock gate of the entry takes its enable straight from a flop. The entry that
  // free_index will name in the next cycle is loaded in every cycle while it is still free
  // then: a free entry's contents are never read, and the pop that allocates it writes it in
  // the same cycle as before. The select is cleared in the cycle after the pop, since the
  // entry is no longer free, although free_index still names it for that cycle.
  logic [POOL_ENTRIES-1:0] pool_free_next;
  logic [POOL_ENTRIES-1:0] pool_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      pool_select <= '1;
    end else if (flush) begin
      pool_select <= '0;
    end else begin
      pool_select <= first_entry(pool_free) & pool_free_next;
    end
  end

  // pool write
  for (genvar p = 0; p < POOL_ENTRIES; p++) begin : gen_pool
    logic pool_clk;

    hl_clock_gate u_gate (
      .clk       (clk),
      .enable    (pool_select[p]),
      .scan_en   (scan_en),
      .gated_clk (pool_clk)
    );

    logic [255:0] data;
    logic [5:0]   count;
    logic         restart;

    always_ff @(posedge pool_clk) begin
      data <= head_data;
      count <= head_count;
      restart <= head_restart;
    end

    assign pool_data[p] = data;
    assign pool_count[p] = count;
    assign pool_restart[p] = restart;
  end

  // An append writes the link of the tail seen at compare time even when a transfer has emptied
  // the list since. That entry is then free and not yet reallocated, so the write is harmless.
  always_ff @(posedge clk) begin
    if (append_beat && matched_nonempty) begin
      pool_link[matched_tail] <= free_index;
    end
  end

  // slot state
  logic [SLOT_COUNT-1:0]                 active_valid;
  logic [SLOT_COUNT-1:0][5:0]            active_pointer;
  logic [255:0]                          active_data [SLOT_COUNT];
  logic [5:0]                            active_count [SLOT_COUNT];
  logic                                  active_restart [SLOT_COUNT];
  logic [SLOT_COUNT-1:0]                 transfer_busy;
  logic [SLOT_COUNT-1:0]                 swap_pending;
  logic [SLOT_COUNT-1:0]                 slot_used;

  // bind target search
  // A new flow goes to the slot that will run dry first: current list empty and few bytes left in
  // the active beat. The search is a three-cycle pipeline, so its candidates miss the bind of the
  // cycle before each stage. That slot is struck out with last_bound in both later stages; binds
  // never come in consecutive cycles, so no other bind can be missing.
  logic [5:0][SLOT_COUNT-1:0] candidate;
  logic [SLOT_COUNT-1:0]      chosen;
  logic                       chosen_any;
  logic [SLOT_COUNT-1:0]      last_bound;
  logic [SLOT_COUNT-1:0]      bind_mask;

  // need classes, each one inside the next
  // A slot is free for binding only once its last swap has been taken at stage 6 and its staging
  // register is empty, because a fill into a staged context would overwrite it.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOT_COUNT; s++) begin
      logic [5:0] left;
      logic       free;
      left = active_valid[s] ? active_count[s] - active_pointer[s] : 6'd0;
      free = !next_valid[s] && !swap_pending[s] && !staging_ready[s / SLOTS][s % SLOTS];
      candidate[0][s] <= free && !current_nonempty[s] && (left <= 6'd2);
      candidate[1][s] <= free && !current_nonempty[s] && (left <= 6'd5);
      candidate[2][s] <= free && !current_nonempty[s] && (left <= 6'd10);
      candidate[3][s] <= free && !current_nonempty[s] && (left <= 6'd18);
      candidate[4][s] <= free && !current_nonempty[s];
      candidate[5][s] <= free;
    end
  end

  // neediest class
  always_ff @(posedge clk) begin
    logic [5:0][SLOT_COUNT-1:0] choice;
    logic [5:0]                 present;
    logic [SLOT_COUNT-1:0]      pick;
    for (int level = 0; level < 6; level++) begin
      choice[level] = candidate[level] & ~last_bound;
      present[level] = |choice[level];
    end
    pick = present[0] ? choice[0] : '0;
    for (int level = 1; level < 6; level++) begin
      if (present[level] && !present[level - 1]) begin
        pick = pick | choice[level];
      end
    end
    chosen <= pick;
    if (rst || flush) begin
      chosen_any <= 1'b0;
    end else begin
      chosen_any <= present[5];
    end
  end

  // round-robin within the class
  // Both the first slot above the last bound one and the first slot overall are registered, and
  // the bind picks between them, which keeps the priority search and the entry write apart.
  logic [SLOT_COUNT-1:0] first_above;
  logic [SLOT_COUNT-1:0] first_any;
  logic                  above_valid;

  always_ff @(posedge clk) begin
    logic [SLOT_COUNT-1:0] available;
    logic [SLOT_COUNT-1:0] above;
    available = chosen & ~last_bound;
    above = available & bind_mask;
    first_above <= first_slot(above);
    first_any <= first_slot(available);
    above_valid <= |above;
    if (rst || flush) begin
      bind_target_valid <= 1'b0;
    end else begin
      bind_target_valid <= chosen_any && |available;
    end
  end

  assign bind_target = above_valid ? first_above : first_any;
  assign bind_target_number = slot_number(bind_target);

  // round-robin start
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      bind_mask <= '0;
      last_bound <= '0;
      bound_previous <= 1'b0;
    end else begin
      last_bound <= bind_any ? bind_target : '0;
      bound_previous <= bind_any;
      if (bind_any) begin
        logic [SLOT_COUNT-1:0] seen;
        seen = bind_target;
        for (int step = 1; step < SLOT_COUNT; step = step * 2) begin
          seen = seen | (seen << step);
        end
        bind_mask <= seen & ~bind_target;
      end
    end
  end

  // transfer requests
  // A staged next flow takes the slot even when the current flow has more beats listed, so that
  // no slot keeps two busy flows while another runs dry. A swap asked for when its slot index is
  // phase+3 could no longer reach stage 6 in this round, so it waits a cycle and leaves the port
  // to loads that can still make their turn.
  logic [SLOT_COUNT-1:0]  request;
  logic [2:0]             late_slot;

  assign late_slot = phase + 3'd3;

  always_comb begin
    for (int s = 0; s < SLOT_COUNT; s++) begin
      logic open;
      open = !active_valid[s] && !transfer_busy[s] && !swap_pending[s];
      request_swap[s] = open && next_ready[s] && staging_ready[s / SLOTS][s % SLOTS] && run_enable
                        && (3'(s % SLOTS) != late_slot);
      request[s] = (open && current_nonempty[s]) || request_swap[s];
    end
  end

  // transfer arbitration
  // A grant reaches the transfer register three cycles later, in time for an offer built in
  // that cycle, so the most urgent slot index is phase+4. The order depends on the phase only
  // and is kept as a registered matrix.
  logic [SLOTS-1:0]              group_request;
  logic [SLOTS-1:0]              group_grant;
  logic [SLOT_COUNT-1:0]         grant;
  logic [SLOT_COUNT-1:0]         swap_grant;
  logic [SLOTS-1:0][SLOTS-1:0]   ahead;

  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      for (int k = 0; k < SLOTS; k++) begin
        logic [2:0] phase_next;
        phase_next = rst ? 3'd0 : phase + 3'd1;
        ahead[j][k] <= (3'(j) - phase_next - 3'd4) < (3'(k) - phase_next - 3'd4);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      group_request[k] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        group_request[k] = group_request[k] | request[lane * SLOTS + k];
      end
    end
    for (int k = 0; k < SLOTS; k++) begin
      group_grant[k] = group_request[k];
      for (int j = 0; j < SLOTS; j++) begin
        if (group_request[j] && ahead[j][k]) begin
          group_grant[k] = 1'b0;
        end
      end
    end
    for (int k = 0; k < SLOTS; k++) begin
      logic taken;
      taken = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        grant[lane * SLOTS + k] = group_grant[k] && request[lane * SLOTS + k] && !taken;
        taken = taken | request[lane * SLOTS + k];
      end
    end
    swap_grant = grant & request_swap;
  end

  // transfer registers
  logic                                   grant_valid;
  logic [SLOT_COUNT-1:0]                  grant_slot;
  logic [SLOT_COUNT-1:0][POOL_BITS-1:0]   grant_head;
  logic [POOL_BITS-1:0]                   pool_index;
  logic [ENTRIES-1:0]                     pop_entry;
  logic [ENTRIES-1:0]                     deferred_pop;
  logic [POOL_BITS-1:0]                   popped_index;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= |request;
    end
    grant_slot <= grant;
    for (int s = 0; s < SLOT_COUNT; s++) begin
      grant_head[s] <= request_swap[s] ? next_head[s] : current_head[s];
    end
  end

  // pick stage
  logic                     pick_valid;
  logic [SLOT_COUNT-1:0]    pick_slot;
  logic [POOL_ENTRIES-1:0]  pick_entry;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= grant_valid;
    end
    pick_slot <= grant_slot;
    pick_entry <= POOL_ENTRIES'(1) << pool_index;
  end

  // read stage
  logic                     transfer_valid;
  logic [SLOT_COUNT-1:0]    transfer_slot;
  logic [255:0]             read_data;
  logic [5:0]               read_count;
  logic                     read_restart;
  logic [255:0]             transfer_data;
  logic [5:0]               transfer_count;
  logic                     transfer_restart;
  logic                     transfer_clk;

  always_comb begin
    read_data = '0;
    read_count = '0;
    read_restart = 1'b0;
    for (int p = 0; p < POOL_ENTRIES; p++) begin
      if (pick_entry[p]) begin
        read_data = read_data | pool_data[p];
        read_count = read_count | pool_count[p];
        read_restart = read_restart | pool_restart[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      transfer_valid <= 1'b0;
    end else begin
      transfer_valid <= pick_valid;
    end
    transfer_slot <= pick_slot;
  end

  hl_clock_gate u_transfer_gate (
    .clk       (clk),
    .enable    (pick_valid || rst),
    .scan_en   (scan_en),
    .gated_clk (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer_data <= read_data;
    transfer_count <= read_count;
    transfer_restart <= read_restart;
  end

  always_comb begin
    pool_index = '0;
    for (int s = 0; s < SLOT_COUNT; s++) begin
      if (grant_slot[s]) begin
        pool_index = pool_index | grant_head[s];
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      pop_entry[e] = grant_valid && grant_slot[e / 2] && ((e % 2) == int'(current_index[e / 2]));
    end
  end

  // The popped list's new head is the popped entry's link, read one cycle later so that the
  // link lookup stays off the transfer path. The slot stays busy until its load, so it cannot
  // ask again in between.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      deferred_pop <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        deferred_pop[e] <= pop_entry[e] && ((list_head[e] != list_tail[e]) || append_entry[e]);
      end
    end
    popped_index <= pool_index;
  end

  // pool free mask
  // An entry is freed in the pick stage and read one cycle later. The free search and the
  // placement decision add two cycles before it can be written again, so the read is safe.
  always_comb begin
    pool_free_next = pool_free;
    if (fifo_pop) begin
      pool_free_next[free_index] = 1'b0;
    end
    if (grant_valid) begin
      pool_free_next[pool_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      pool_free <= '1;
    end else begin
      pool_free <= pool_free_next;
    end
  end

  // leaving release
  // A swapped-out flow stays resident until its slot's next stage 0, two cycles after the lane
  // takes the swap, so that its write-back is queued before any new prefetch of the flow. A flow
  // that still has beats listed is parked there instead, and waits to be bound again.
  logic [ENTRIES-1:0]    written_back;
  logic [ENTRIES-1:0]    release_entry;
  logic [ENTRIES-1:0]    rebind_entry;
  logic [SLOT_COUNT-1:0] parked;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      written_back[e] = entry_leaving[e] && !swap_pending[e / 2] && (phase == 3'((e / 2) % SLOTS));
      release_entry[e] = written_back[e] && !list_nonempty[e];
      rebind_entry[e] = rebind_go && rebind_slot[e / 2] && ((e % 2) != int'(current_index[e / 2]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      parked <= '0;
    end else begin
      for (int s = 0; s < SLOT_COUNT; s++) begin
        if (written_back[2 * s] && list_nonempty[2 * s]) begin
          parked[s] <= 1'b1;
        end
        if (written_back[2 * s + 1] && list_nonempty[2 * s + 1]) begin
          parked[s] <= 1'b1;
        end
        if (rebind_go && rebind_slot[s]) begin
          parked[s] <= 1'b0;
        end
      end
    end
  end

  // rebind of a parked flow
  // One parked slot is picked a cycle ahead and its entry registered. The flow's list then moves
  // to the next entry of the slot that the bind search offers, with a new prefetch. With no slot
  // on offer the flow stays as its own slot's next flow and is fetched back there. A parked entry
  // is still leaving, so it takes no append and no pop and the registered copy stays exact.
  logic rebind_valid;

  assign rebind_go = rebind_valid && (!prefetch_valid || prefetch_ready) && !clearing
                     && !bound_previous;
  assign rebind_move = rebind_go && bind_target_valid;
  assign rebind_self = rebind_go && !bind_target_valid;

  always_ff @(posedge clk) begin
    logic [SLOT_COUNT-1:0] waiting;
    logic [SLOT_COUNT-1:0] pick;
    logic [FLOW_BITS-1:0]  flow;
    logic [POOL_BITS-1:0]  head;
    logic [POOL_BITS-1:0]  tail;
    waiting = parked & ~(rebind_go ? rebind_slot : '0);
    pick = first_slot(waiting);
    flow = '0;
    head = '0;
    tail = '0;
    for (int s = 0; s < SLOT_COUNT; s++) begin
      int leaving;
      leaving = 2 * s + int'(!current_index[s]);
      if (pick[s]) begin
        flow = flow | entry_flow[leaving];
        head = head | list_head[leaving];
        tail = tail | list_tail[leaving];
      end
    end
    if (rst || flush) begin
      rebind_valid <= 1'b0;
    end else begin
      rebind_valid <= |waiting;
    end
    rebind_slot <= pick;
    rebind_number <= slot_number(pick);
    rebind_flow <= flow;
    rebind_head <= head;
    rebind_tail <= tail;
  end

  // entries and lists
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (bind_entry[e]) begin
        entry_flow[e] <= bind_flow;
        list_head[e] <= bind_head;
        list_tail[e] <= bind_tail;
      end
      if (append_entry[e]) begin
        list_tail[e] <= free_index;
        if (!list_nonempty[e]) begin
          list_head[e] <= free_index;
        end
      end
      if (deferred_pop[e]) begin
        list_head[e] <= pool_link[popped_index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      entry_valid <= '0;
      entry_leaving <= '0;
      list_nonempty <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (release_entry[e]) begin
          entry_valid[e] <= 1'b0;
          entry_leaving[e] <= 1'b0;
        end
        if (rebind_entry[e] && rebind_move) begin
          entry_valid[e] <= 1'b0;
          entry_leaving[e] <= 1'b0;
          list_nonempty[e] <= 1'b0;
        end
        if (rebind_entry[e] && rebind_self) begin
          entry_leaving[e] <= 1'b0;
        end
        if (swap_grant[e / 2] && ((e % 2) == int'(current_index[e / 2])) && entry_valid[e]) begin
          entry_leaving[e] <= 1'b1;
        end
        if (bind_entry[e]) begin
          entry_valid[e] <= 1'b1;
          entry_leaving[e] <= 1'b0;
          list_nonempty[e] <= 1'b1;
        end
        if (append_entry[e]) begin
          list_nonempty[e] <= 1'b1;
        end
        if (pop_entry[e]) begin
          list_nonempty[e] <= (list_head[e] != list_tail[e]) || append_entry[e];
        end
      end
    end
  end

  // swap output
  // A lane's write-back reaches the context queue one cycle after stage 6 and shows in
  // writeback_room one cycle later. Swaps of one lane are therefore spaced three cycles apart and
  // each needs room in the cycle before it is issued, so room never misses a swap that is not yet
  // queued. A swap held here keeps its slot's offers off. A swap leaves at the earliest in the
  // cycle after its grant, which is when its beat reaches the transfer register at stage 0 - 2.
  logic [2:0]             emit_slot;
  logic [SLOT_COUNT-1:0]  emit;
  logic [LANES-1:0]       swap_recent;
  logic [LANES-1:0]       emit_allowed;

  assign emit_slot = phase + 3'd3;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      emit_allowed[lane] = writeback_room[lane] && !swap_valid[lane] && !swap_recent[lane];
    end
    for (int s = 0; s < SLOT_COUNT; s++) begin
      emit[s] = (3'(s % SLOTS) == emit_slot) && swap_pending[s] && emit_allowed[s / SLOTS];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      swap_valid <= '0;
      swap_slot <= '0;
      swap_recent <= '0;
    end else begin
      swap_recent <= swap_valid;
      for (int lane = 0; lane < LANES; lane++) begin
        swap_valid[lane] <= |emit[lane * SLOTS +: SLOTS];
        swap_slot[lane] <= emit_slot;
      end
    end
  end

  // slot control
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      current_index <= '0;
      transfer_busy <= '0;
      swap_pending <= '0;
      slot_used <= '0;
      all_slots_used <= 1'b0;
    end else begin
      for (int s = 0; s < SLOT_COUNT; s++) begin
        if (grant[s]) begin
          transfer_busy[s] <= 1'b1;
        end
        if (transfer_valid && transfer_slot[s]) begin
          transfer_busy[s] <= 1'b0;
        end
        if (swap_grant[s]) begin
          current_index[s] <= !current_index[s];
          slot_used[s] <= 1'b1;
        end
        swap_pending[s] <= (swap_pending[s] || swap_grant[s]) && !emit[s];
      end
      all_slots_used <= &slot_used;
    end
  end

  // active beat load
  for (genvar s = 0; s < SLOT_COUNT; s++) begin : gen_active
    logic active_clk;

    hl_clock_gate u_gate (
      .clk       (clk),
      .enable    ((transfer_valid && transfer_slot[s]) || rst),
      .scan_en   (scan_en),
      .gated_clk (active_clk)
    );

    logic [255:0] data;
    logic [5:0]   count;
    logic         restart;

    always_ff @(posedge active_clk) begin
      data <= transfer_data;
      count <= transfer_count;
      restart <= transfer_restart;
    end

    assign active_data[s] = data;
    assign active_count[s] = count;
    assign active_restart[s] = restart;
  end

  // byte pointers
  logic [2:0] consume_slot;

  assign consume_slot = phase - 3'd1;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      active_valid <= '0;
      active_pointer <= '0;
    end else begin
      for (int s = 0; s < SLOT_COUNT; s++) begin
        logic [5:0] advanced;
        advanced = active_pointer[s] + consume_count[s / SLOTS];
        if (consume_valid[s / SLOTS] && (3'(s % SLOTS) == consume_slot)) begin
          active_pointer[s] <= advanced;
          if (advanced >= active_count[s]) begin
            active_valid[s] <= 1'b0;
          end
        end
        if (transfer_valid && transfer_slot[s]) begin
          active_valid[s] <= 1'b1;
          active_pointer[s] <= '0;
        end
      end
    end
  end

  // lane offers
  // A beat still in the transfer register in the cycle that builds its slot's offer is offered
  // from there. offer_pick holds the slot index phase+1 as a one-hot copy per lane.
  logic [LANES-1:0][SLOTS-1:0] offer_pick;
  logic                        offer_enable;

  assign offer_enable = run_enable && !flush && !clearing;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        offer_pick[lane] <= SLOTS'(2);
      end else begin
        offer_pick[lane] <= {offer_pick[lane][SLOTS-2:0], offer_pick[lane][SLOTS-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic       valid;
      logic [7:0] value;
      logic [5:0] avail;
      logic       restart;
      valid = 1'b0;
      value = '0;
      avail = '0;
      restart = 1'b0;
      for (int k = 0; k < SLOTS; k++) begin
        int  s;
        logic bypass;
        s = lane * SLOTS + k;
        bypass = transfer_valid && transfer_slot[s];
        if (offer_pick[lane][k]) begin
          valid = valid | ((active_valid[s] || bypass) && !swap_pending[s]);
          if (bypass) begin
            value = value | transfer_data[7:0];
            avail = avail | transfer_count;
            restart = restart | transfer_restart;
          end else begin
            value = value | active_data[s][8 * active_pointer[s][4:0] +: 8];
            avail = avail | (active_count[s] - active_pointer[s]);
            restart = restart | (active_restart[s] && (active_pointer[s] == 6'd0));
          end
        end
      end
      if (rst) begin
        offer_valid[lane] <= 1'b0;
      end else begin
        offer_valid[lane] <= valid && offer_enable;
      end
      offer_byte[lane] <= value;
      offer_avail[lane] <= avail;
      offer_restart[lane] <= restart;
    end
  end

endmodule
