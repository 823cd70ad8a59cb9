// Context manager. Flow f lives in bank f[0], row f[8:1]. Each bank's single
// port is given, in this order, to the clear walk, to a write-back from one of
// the per-lane queues (round robin over lanes) and to the head of the
// prefetch queue. A prefetch whose flow still has a write-back queued takes
// that entry's data instead of reading the bank and cancels the entry, and its
// fill leaves two cycles after it is served either way. A flush empties every
// queue and the fill pipeline before the clear walk.
module hl_context
  import hl_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           flush,
  output logic                           clearing,
  input  logic                           prefetch_valid,
  input  logic [8:0]                     prefetch_flow,
  input  logic [$clog2(LANES)-1:0]       prefetch_lane,
  input  logic [2:0]                     prefetch_slot,
  output logic                           prefetch_ready,
  input  logic [LANES-1:0]               writeback_valid,
  input  logic [LANES-1:0][8:0]          writeback_flow,
  input  logic [LANES-1:0][127:0]        writeback_context,
  output logic [LANES-1:0]               writeback_room,
  output logic [LANES-1:0]               fill_valid,
  output logic [LANES-1:0][2:0]          fill_slot,
  output logic [LANES-1:0][8:0]          fill_flow,
  output logic [LANES-1:0][127:0]        fill_context
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int PREFETCH_DEPTH = 4;

  // clear walk
  logic [7:0] clear_row;
  logic       accepting;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      clearing <= 1'b1;
      clear_row <= 8'd0;
    end else if (clearing) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  assign accepting = !clearing && !flush;

  // write-back queues, two entries per lane
  logic [LANES-1:0][1:0]        queue_valid;
  logic [LANES-1:0][1:0]        queue_live;
  logic [LANES-1:0][1:0][8:0]   queue_flow;
  logic [LANES-1:0][1:0][127:0] queue_data;
  logic [LANES-1:0]             queue_head;
  logic [LANES-1:0]             queue_tail;
  logic [LANES-1:0]             push;
  logic [LANES-1:0]             pop;
  logic [LANES-1:0][1:0]        superseded;
  logic [LANES-1:0][1:0]        cancelled;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      push[lane] = writeback_valid[lane] && accepting && !queue_valid[lane][queue_tail[lane]];
      writeback_room[lane] = !(queue_valid[lane][0] && queue_valid[lane][1]);
    end
  end

  // A newer write-back of the same flow retires the older entry, so at most
  // one live entry per flow remains and the bank is never written out of order.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < 2; entry++) begin
        superseded[lane][entry] = 1'b0;
        for (int other = 0; other < LANES; other++) begin
          if (queue_valid[lane][entry] && push[other]
              && (writeback_flow[other] == queue_flow[lane][entry])) begin
            superseded[lane][entry] = 1'b1;
          end
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_queue
    for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
      logic entry_clk;

      hl_clock_gate u_gate (
        .clk       (clk),
        .enable    (push[lane] && (queue_tail[lane] == 1'(entry))),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      logic [8:0]   flow_register;
      logic [127:0] data_register;

      always_ff @(posedge entry_clk) begin
        flow_register <= writeback_flow[lane];
        data_register <= writeback_context[lane];
      end

      assign queue_flow[lane][entry] = flow_register;
      assign queue_data[lane][entry] = data_register;

      always_ff @(posedge clk) begin
        if (rst || flush) begin
          queue_valid[lane][entry] <= 1'b0;
          queue_live[lane][entry] <= 1'b0;
        end else if (push[lane] && (queue_tail[lane] == 1'(entry))) begin
          queue_valid[lane][entry] <= 1'b1;
          queue_live[lane][entry] <= 1'b1;
        end else begin
          if (pop[lane] && (queue_head[lane] == 1'(entry))) begin
            queue_valid[lane][entry] <= 1'b0;
          end
          if (superseded[lane][entry] || cancelled[lane][entry]) begin
            queue_live[lane][entry] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst || flush) begin
        queue_head[lane] <= 1'b0;
        queue_tail[lane] <= 1'b0;
      end else begin
        if (push[lane]) begin
          queue_tail[lane] <= !queue_tail[lane];
        end
        if (pop[lane]) begin
          queue_head[lane] <= !queue_head[lane];
        end
      end
    end
  end

  // queue heads
  logic [LANES-1:0]        head_valid;
  logic [LANES-1:0]        head_live;
  logic [LANES-1:0][8:0]   head_flow;
  logic [LANES-1:0][127:0] head_data;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_valid[lane] = queue_valid[lane][queue_head[lane]];
      head_live[lane] = queue_live[lane][queue_head[lane]];
      head_flow[lane] = queue_flow[lane][queue_head[lane]];
      head_data[lane] = queue_data[lane][queue_head[lane]];
    end
  end

  // per-bank round robin over lanes
  logic [1:0][LANES-1:0]     request;
  logic [1:0][LANES-1:0]     grant;
  logic [1:0][LANE_BITS-1:0] grant_lane;
  logic [1:0][LANE_BITS-1:0] priority_lane;
  logic [1:0]                write_grant;
  logic [1:0][8:0]           write_flow;
  logic [1:0][127:0]         write_data;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        request[bank][lane] = accepting && head_valid[lane] && head_live[lane]
                           && (head_flow[lane][0] == 1'(bank));
      end
    end
  end

  // Walk from the lowest priority upwards so the last match is the winner.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      grant[bank] = '0;
      grant_lane[bank] = '0;
      for (int offset = LANES - 1; offset >= 0; offset--) begin
        logic [LANE_BITS:0] candidate;
        candidate = {1'b0, priority_lane[bank]} + (LANE_BITS + 1)'(offset);
        if (candidate >= (LANE_BITS + 1)'(LANES)) begin
          candidate = candidate - (LANE_BITS + 1)'(LANES);
        end
        if (request[bank][candidate[LANE_BITS-1:0]]) begin
          grant[bank] = '0;
          grant[bank][candidate[LANE_BITS-1:0]] = 1'b1;
          grant_lane[bank] = candidate[LANE_BITS-1:0];
        end
      end
      write_grant[bank] = |grant[bank];
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      write_flow[bank] = '0;
      write_data[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant[bank][lane]) begin
          write_flow[bank] = write_flow[bank] | head_flow[lane];
          write_data[bank] = write_data[bank] | head_data[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (rst) begin
        priority_lane[bank] <= '0;
      end else if (write_grant[bank]) begin
        priority_lane[bank] <= (int'(grant_lane[bank]) == LANES - 1) ? '0 : grant_lane[bank] + 1'b1;
      end
    end
  end

  // Dead entries leave the queue without a bank access.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pop[lane] = head_valid[lane] && (!head_live[lane] || grant[0][lane] || grant[1][lane]);
    end
  end

  // prefetch queue
  // The queue is a registered head and a store of three entries behind it, so
  // the forwarding compares start straight from flops. A request that finds
  // the store empty and the head free goes straight to the head. The head is
  // refilled only in the cycle after a serve, which keeps the serve decision
  // off the head's own inputs and still allows a prefetch every other cycle.
  localparam int PREFETCH_STORE_DEPTH = PREFETCH_DEPTH - 1;

  logic [PREFETCH_STORE_DEPTH-1:0][8:0]           prefetch_store_flow;
  logic [PREFETCH_STORE_DEPTH-1:0][LANE_BITS-1:0] prefetch_store_lane;
  logic [PREFETCH_STORE_DEPTH-1:0][2:0]           prefetch_store_slot;
  logic [1:0]                                     prefetch_read;
  logic [1:0]                                     prefetch_write;
  logic [1:0]                                     prefetch_stored;
  logic [2:0]                                     prefetch_count;
  logic                                           prefetch_push;
  logic                                           prefetch_head_valid;
  logic [8:0]                                     prefetch_head_flow;
  logic [LANE_BITS-1:0]                           prefetch_head_lane;
  logic [2:0]                                     prefetch_head_slot;
  logic                                           prefetch_head_free;
  logic                                           prefetch_bypass;
  logic                                           prefetch_store_write;
  logic                                           prefetch_store_read;
  logic                                           serve;

  assign prefetch_ready = (prefetch_count != 3'(PREFETCH_DEPTH)) && !clearing;
  assign prefetch_push = prefetch_valid && prefetch_ready && !flush;
  assign prefetch_head_free = !prefetch_head_valid;
  assign prefetch_bypass = prefetch_push && prefetch_head_free && (prefetch_stored == 2'd0);
  assign prefetch_store_write = prefetch_push && !prefetch_bypass;
  assign prefetch_store_read = prefetch_head_free && (prefetch_stored != 2'd0);

  for (genvar entry = 0; entry < PREFETCH_STORE_DEPTH; entry++) begin : gen_prefetch
    logic entry_clk;

    hl_clock_gate u_gate (
      .clk       (clk),
      .enable    (prefetch_store_write && (prefetch_write == 2'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [8:0]           flow_register;
    logic [LANE_BITS-1:0] lane_register;
    logic [2:0]           slot_register;

    always_ff @(posedge entry_clk) begin
      flow_register <= prefetch_flow;
      lane_register <= prefetch_lane;
      slot_register <= prefetch_slot;
    end

    assign prefetch_store_flow[entry] = flow_register;
    assign prefetch_store_lane[entry] = lane_register;
    assign prefetch_store_slot[entry] = slot_register;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      prefetch_read <= 2'd0;
      prefetch_write <= 2'd0;
      prefetch_stored <= 2'd0;
      prefetch_count <= 3'd0;
      prefetch_head_valid <= 1'b0;
    end else begin
      if (prefetch_store_write) begin
        prefetch_write <= (prefetch_write == 2'(PREFETCH_STORE_DEPTH - 1)) ? 2'd0 : prefetch_write + 2'd1;
      end
      if (prefetch_store_read) begin
        prefetch_read <= (prefetch_read == 2'(PREFETCH_STORE_DEPTH - 1)) ? 2'd0 : prefetch_read + 2'd1;
      end
      prefetch_stored <= prefetch_stored + {1'b0, prefetch_store_write} - {1'b0, prefetch_store_read};
      prefetch_count <= prefetch_count + {2'd0, prefetch_push} - {2'd0, serve};
      if (prefetch_head_free) begin
        prefetch_head_valid <= prefetch_push || (prefetch_stored != 2'd0);
      end else if (serve) begin
        prefetch_head_valid <= 1'b0;
      end
    end
  end

  // prefetch head register
  logic prefetch_head_clk;

  hl_clock_gate u_prefetch_head_gate (
    .clk       (clk),
    .enable    (prefetch_bypass || prefetch_store_read),
    .scan_en   (scan_en),
    .gated_clk (prefetch_head_clk)
  );

  always_ff @(posedge prefetch_head_clk) begin
    if (prefetch_bypass) begin
      prefetch_head_flow <= prefetch_flow;
      prefetch_head_lane <= prefetch_lane;
      prefetch_head_slot <= prefetch_slot;
    end else begin
      prefetch_head_flow <= prefetch_store_flow[prefetch_read];
      prefetch_head_lane <= prefetch_store_lane[prefetch_read];
      prefetch_head_slot <= prefetch_store_slot[prefetch_read];
    end
  end

  // prefetch service
  logic [8:0]         serve_flow;
  logic               serve_bank;
  logic               incoming_match;
  logic [LANES-1:0][1:0] forward_match;
  logic               forward_hit;
  logic [127:0]       forward_data;
  logic [1:0]         read_grant;

  assign serve_flow = prefetch_head_flow;
  assign serve_bank = serve_flow[0];

  always_comb begin
    incoming_match = 1'b0;
    forward_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (writeback_valid[lane] && (writeback_flow[lane] == serve_flow)) begin
        incoming_match = 1'b1;
      end
      for (int entry = 0; entry < 2; entry++) begin
        forward_match[lane][entry] = queue_valid[lane][entry] && queue_live[lane][entry]
                                  && (queue_flow[lane][entry] == serve_flow);
        if (forward_match[lane][entry]) begin
          forward_data = forward_data | queue_data[lane][entry];
        end
      end
    end
    forward_hit = |forward_match;
  end

  // A write-back of the same flow arriving in this cycle is queued first, so
  // the prefetch waits one cycle and then forwards from it.
  assign serve = accepting && prefetch_head_valid && !incoming_match
              && (forward_hit || !write_grant[serve_bank]);

  // A forward cancels the entry it came from (P3), so the flow keeps one queued write-back at most.
  assign cancelled = forward_match & {(2 * LANES){serve}};

  assign read_grant[0] = serve && !forward_hit && !serve_bank;
  assign read_grant[1] = serve && !forward_hit && serve_bank;

  // banks
  logic [1:0]        bank_enable;
  logic [1:0]        bank_write;
  logic [1:0][7:0]   bank_address;
  logic [1:0][127:0] bank_write_data;
  logic [1:0][127:0] bank_read_data;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_enable[bank] = !rst && (clearing || write_grant[bank] || read_grant[bank]);
      bank_write[bank] = clearing || write_grant[bank];
      if (clearing) begin
        bank_address[bank] = clear_row;
        bank_write_data[bank] = '0;
      end else begin
        bank_address[bank] = write_grant[bank] ? write_flow[bank][8:1] : serve_flow[8:1];
        bank_write_data[bank] = write_data[bank];
      end
    end
  end

  hl_sram_256x128 u_bank_0 (
    .clk          (clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (bank_write_data[0]),
    .read_data    (bank_read_data[0])
  );

  hl_sram_256x128 u_bank_1 (
    .clk          (clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (bank_write_data[1]),
    .read_data    (bank_read_data[1])
  );

  // served prefetch, one cycle
  logic                 served_valid;
  logic                 served_clk;
  logic [LANE_BITS-1:0] served_lane;
  logic [2:0]           served_slot;
  logic [8:0]           served_flow;
  logic                 served_forward;
  logic                 served_bank;
  logic [127:0]         served_data;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      served_valid <= 1'b0;
    end else begin
      served_valid <= serve;
    end
  end

  hl_clock_gate u_served_gate (
    .clk       (clk),
    .enable    (serve),
    .scan_en   (scan_en),
    .gated_clk (served_clk)
  );

  always_ff @(posedge served_clk) begin
    served_lane <= prefetch_head_lane;
    served_slot <= prefetch_head_slot;
    served_flow <= serve_flow;
    served_forward <= forward_hit;
    served_bank <= serve_bank;
    served_data <= forward_data;
  end

  // fill register
  logic                 fill_pending;
  logic                 fill_clk;
  logic [LANE_BITS-1:0] fill_lane_register;
  logic [2:0]           fill_slot_register;
  logic [8:0]           fill_flow_register;
  logic [127:0]         fill_context_register;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      fill_pending <= 1'b0;
    end else begin
      fill_pending <= served_valid;
    end
  end

  hl_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (served_valid),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  // Only the bank that was read with chip enable is selected.
  always_ff @(posedge fill_clk) begin
    fill_lane_register <= served_lane;
    fill_slot_register <= served_slot;
    fill_flow_register <= served_flow;
    if (served_forward) begin
      fill_context_register <= served_data;
    end else begin
      fill_context_register <= bank_read_data[served_bank];
    end
  end

  // fill outputs
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      fill_valid[lane] = fill_pending && (int'(fill_lane_register) == lane);
      fill_slot[lane] = fill_slot_register;
      fill_flow[lane] = fill_flow_register;
      fill_context[lane] = fill_context_register;
    end
  end

endmodule
