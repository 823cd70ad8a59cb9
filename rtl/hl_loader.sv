// Core registers and table loader. A ring request is synchronized, every word address is
// checked first, and only a request that passes for all its words is performed, one word
// per cycle. Table words are broadcast to every lane, and table reads come back from the
// lane picked by CONTROL. The status and read data are then held for the ring node while
// the acknowledge is high.
module hl_loader
  import hl_pkg::*;
#(
  parameter int LANES = 4,
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   ring_request,
  input  logic                   ring_write,
  input  logic [15:0]            ring_address,
  input  logic [2:0]             ring_count,
  input  logic [3:0][31:0]       ring_data,
  output logic                   core_acknowledge,
  output logic [2:0]             core_status,
  output logic [3:0][31:0]       core_read_data,
  output logic                   run_enable,
  output logic                   flush,
  input  logic                   clearing,
  input  logic                   lanes_idle,
  input  logic [LANES-1:0]       parsed,
  input  logic                   all_slots_used,
  output logic                   table_valid,
  output logic                   table_write,
  output logic                   table_select,
  output logic [7:0]             table_row,
  output logic [1:0]             table_word,
  output logic [31:0]            table_data,
  output logic [LANE_BITS-1:0]   table_read_lane,
  input  logic [LANES-1:0]       table_read_valid,
  input  logic [LANES-1:0][31:0] table_read_data
);

  localparam logic [15:0] ADDRESS_PARSED_BYTES = 16'h0004;
  localparam logic [15:0] ADDRESS_CYCLES = 16'h0005;
  localparam logic [15:0] ADDRESS_SNAPSHOT = 16'h0006;
  localparam logic [15:0] ADDRESS_SNAP_PARSED_BYTES = 16'h0007;
  localparam logic [15:0] ADDRESS_SNAP_CYCLES = 16'h0008;
  localparam int PARSED_COUNT_BITS = $clog2(LANES + 1);
  localparam int READ_WAIT_LIMIT = 15;

  typedef enum logic [2:0] {
    LOADER_IDLE,
    LOADER_CHECK,
    LOADER_PERFORM,
    LOADER_READ_WAIT,
    LOADER_ANSWER,
    LOADER_RELEASE
  } loader_state_t;

  loader_state_t state;
  logic          request_sync;

  hl_sync u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (ring_request),
    .q   (request_sync)
  );

  // The lanes form lanes_idle from their stage 0 turn logic, so it is registered here
  // before any decoding. It can then lag by one cycle, which is safe because the lanes
  // can only leave idle while run_enable is set, and run_enable closes the tables anyway.
  // STATUS and the table rules also wait for 16 stopped cycles, as the lanes can look
  // idle for a moment while running.
  logic       lanes_idle_registered;
  logic [4:0] stopped_cycles;

  always_ff @(posedge clk) begin
    if (rst || run_enable) begin
      lanes_idle_registered <= 1'b0;
      stopped_cycles <= '0;
    end else begin
      lanes_idle_registered <= lanes_idle && stopped_cycles[4];
      if (!stopped_cycles[4]) begin
        stopped_cycles <= stopped_cycles + 1'b1;
      end
    end
  end

  // word decode
  logic [1:0]  word_index;
  logic [15:0] word_address;
  logic [31:0] word_data;
  logic        last_word;
  logic        is_register;
  logic        is_state_table;
  logic        is_transition_table;
  logic        is_table;
  logic        legal;
  logic        table_open;

  assign word_data = ring_data[word_index];
  assign last_word = {1'b0, word_index} == ring_count - 3'd1;
  assign is_register = word_address[15:4] == 12'd0 && word_address[3:0] <= ADDRESS_SNAP_CYCLES[3:0];
  assign is_state_table = word_address[15:8] == ADDRESS_STATE_TABLE[15:8];
  assign is_transition_table = word_address[15:10] == ADDRESS_TRANSITION_TABLE[15:10];
  assign is_table = is_state_table || is_transition_table;
  assign table_open = !run_enable && lanes_idle_registered && !clearing;

  // A readback of a lane that does not exist has no answer to wait for.
  logic [LANE_BITS-1:0] readback_lane;
  logic                 readback_lane_exists;

  assign readback_lane_exists = int'(readback_lane) < LANES;

  always_comb begin
    if (is_table) begin
      legal = ring_write || readback_lane_exists;
    end else if (ring_write) begin
      legal = word_address == ADDRESS_CONTROL || word_address == ADDRESS_SNAPSHOT;
    end else begin
      legal = is_register && word_address != ADDRESS_SNAPSHOT;
    end
  end

  // verdict of the check pass
  logic [2:0] verdict;
  logic [2:0] verdict_next;

  always_comb begin
    verdict_next = verdict;
    if (!legal) begin
      verdict_next = STATUS_BAD_ADDRESS;
    end else if (is_table && !table_open && verdict == STATUS_OK) begin
      verdict_next = STATUS_REFUSED;
    end
  end

  // perform step
  logic perform;
  logic write_control;
  logic write_snapshot;
  logic write_table;
  logic read_register;
  logic read_table;
  logic readback_valid;
  logic [31:0] readback_data;
  logic read_done;
  logic tables_dirty;

  assign perform = state == LOADER_PERFORM && request_sync;
  assign write_control = perform && ring_write && word_address == ADDRESS_CONTROL;
  assign write_snapshot = perform && ring_write && word_address == ADDRESS_SNAPSHOT;
  assign write_table = perform && ring_write && is_table;
  assign read_register = perform && !ring_write && !is_table;
  assign read_table = perform && !ring_write && is_table;
  assign read_done = state == LOADER_READ_WAIT && readback_valid;

  // bounded readback wait
  logic [3:0] read_wait;
  logic       read_timeout;

  always_ff @(posedge clk) begin
    if (rst || state != LOADER_READ_WAIT) begin
      read_wait <= '0;
    end else begin
      read_wait <= read_wait + 1'b1;
    end
  end

  assign read_timeout = state == LOADER_READ_WAIT && !readback_valid && read_wait == 4'(READ_WAIT_LIMIT);

  // handshake and sequencing
  logic       refused_write;
  logic [15:0] refused_count;

  assign refused_write = state == LOADER_CHECK && request_sync && last_word && ring_write
                      && verdict_next == STATUS_REFUSED;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= LOADER_IDLE;
      core_acknowledge <= 1'b0;
      verdict <= STATUS_OK;
      word_index <= '0;
      word_address <= '0;
    end else begin
      case (state)
        LOADER_IDLE: begin
          word_index <= '0;
          if (request_sync && clearing) begin
            verdict <= STATUS_BUSY;
            state <= LOADER_ANSWER;
          end else if (request_sync) begin
            verdict <= STATUS_OK;
            word_address <= ring_address;
            state <= LOADER_CHECK;
          end
        end

        // A request that falls before its answer was dropped by a ring reset. We stop at
        // once, because the ring node may soon load a new frame into the payload.
        LOADER_CHECK: begin
          verdict <= verdict_next;
          if (!request_sync) begin
            state <= LOADER_IDLE;
          end else if (last_word) begin
            word_index <= '0;
            word_address <= ring_address;
            state <= (verdict_next == STATUS_OK) ? LOADER_PERFORM : LOADER_ANSWER;
          end else begin
            word_index <= word_index + 1'b1;
            word_address <= word_address + 1'b1;
          end
        end

        LOADER_PERFORM, LOADER_READ_WAIT: begin
          if (!request_sync) begin
            state <= LOADER_IDLE;
          end else if (read_table) begin
            state <= LOADER_READ_WAIT;
          end else if (read_timeout) begin
            verdict <= STATUS_BAD_ADDRESS;
            state <= LOADER_ANSWER;
          end else if (perform || read_done) begin
            word_index <= word_index + 1'b1;
            word_address <= word_address + 1'b1;
            state <= last_word ? LOADER_ANSWER : LOADER_PERFORM;
          end
        end

        LOADER_ANSWER: begin
          core_acknowledge <= 1'b1;
          state <= LOADER_RELEASE;
        end

        LOADER_RELEASE: begin
          if (!request_sync) begin
            core_acknowledge <= 1'b0;
            state <= LOADER_IDLE;
          end
        end

        default: begin
          state <= LOADER_IDLE;
        end
      endcase
    end
  end

  // response payload
  // No reset term in these gates: the ring node may still sample the payload behind its
  // synchronizer while the core is being reset, so it must hold its value through reset.
  logic status_clk;

  hl_clock_gate u_status_gate (
    .clk       (clk),
    .enable    (state == LOADER_ANSWER),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk) begin
    core_status <= verdict;
  end

  logic [31:0] register_value;

  for (genvar word = 0; word < 4; word++) begin : gen_read_data
    logic data_clk;
    logic [31:0] value;

    hl_clock_gate u_data_gate (
      .clk       (clk),
      .enable    ((read_register || read_done) && word_index == 2'(word)),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      value <= read_done ? readback_data : register_value;
    end

    assign core_read_data[word] = value;
  end

  // control register
  always_ff @(posedge clk) begin
    if (rst) begin
      run_enable <= 1'b0;
      readback_lane <= '0;
      tables_dirty <= 1'b0;
      flush <= 1'b0;
    end else begin
      flush <= 1'b0;
      if (write_control) begin
        run_enable <= word_data[0];
        readback_lane <= word_data[4 +: LANE_BITS];
        if (word_data[0] && !run_enable && tables_dirty) begin
          flush <= 1'b1;
          tables_dirty <= 1'b0;
        end
      end
      if (write_table) begin
        tables_dirty <= 1'b1;
      end
    end
  end

  assign table_read_lane = readback_lane;

  // refused writes
  // The count takes the refusal one cycle late, long before the answer can reach the ring.
  logic refused_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      refused_pending <= 1'b0;
      refused_count <= '0;
    end else begin
      refused_pending <= refused_write;
      if (refused_pending && refused_count != 16'hFFFF) begin
        refused_count <= refused_count + 1'b1;
      end
    end
  end

  // statistics
  logic [LANES-1:0]             parsed_reg;
  logic [PARSED_COUNT_BITS-1:0] parsed_count;
  logic [PARSED_COUNT_BITS-1:0] parsed_sum;
  logic [31:0]                  parsed_bytes;
  logic [31:0]                  cycles;
  logic [31:0]                  snap_parsed_bytes;
  logic [31:0]                  snap_cycles;
  logic                         snapshot_clk;

  always_comb begin
    parsed_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      parsed_sum = parsed_sum + PARSED_COUNT_BITS'(parsed_reg[lane]);
    end
  end

  // Each counter is kept in two 16-bit halves. The carry into the upper half is
  // decoded from the lower half directly, so it needs no long adder.
  logic parsed_carry;
  logic cycles_carry;

  assign parsed_carry = (&parsed_bytes[15:3]) && ({1'b0, parsed_bytes[2:0]} + 4'(parsed_count) >= 4'd8);
  assign cycles_carry = run_enable && (&cycles[15:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      parsed_reg <= '0;
      parsed_count <= '0;
      parsed_bytes <= '0;
      cycles <= '0;
    end else begin
      parsed_reg <= parsed;
      parsed_count <= parsed_sum;
      parsed_bytes[15:0] <= parsed_bytes[15:0] + 16'(parsed_count);
      parsed_bytes[31:16] <= parsed_bytes[31:16] + 16'(parsed_carry);
      cycles[15:0] <= cycles[15:0] + 16'(run_enable);
      cycles[31:16] <= cycles[31:16] + 16'(cycles_carry);
    end
  end

  hl_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (write_snapshot || rst),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (rst) begin
      snap_parsed_bytes <= '0;
      snap_cycles <= '0;
    end else begin
      snap_parsed_bytes <= parsed_bytes;
      snap_cycles <= cycles;
    end
  end

  // register read
  always_comb begin
    case (word_address[3:0])
      ADDRESS_ID[3:0]:                register_value = {ID_VALUE, 8'(LANES)};
      ADDRESS_CONTROL[3:0]:           register_value = 32'({readback_lane, 3'b000, run_enable});
      ADDRESS_STATUS[3:0]:            register_value = {27'd0, all_slots_used, lanes_idle_registered, tables_dirty, clearing, run_enable};
      ADDRESS_REFUSED[3:0]:           register_value = {16'd0, refused_count};
      ADDRESS_PARSED_BYTES[3:0]:      register_value = parsed_bytes;
      ADDRESS_CYCLES[3:0]:            register_value = cycles;
      ADDRESS_SNAP_PARSED_BYTES[3:0]: register_value = snap_parsed_bytes;
      ADDRESS_SNAP_CYCLES[3:0]:       register_value = snap_cycles;
      default:                        register_value = '0;
    endcase
  end

  // table broadcast
  logic broadcast;
  logic broadcast_clk;

  assign broadcast = write_table || read_table;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= broadcast;
    end
  end

  hl_clock_gate u_broadcast_gate (
    .clk       (clk),
    .enable    (broadcast || rst),
    .scan_en   (scan_en),
    .gated_clk (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    if (rst) begin
      table_write <= 1'b0;
      table_select <= 1'b0;
      table_row <= '0;
      table_word <= '0;
    end else begin
      table_write <= ring_write;
      table_select <= is_transition_table;
      table_row <= is_transition_table ? word_address[9:2] : word_address[7:0];
      table_word <= is_transition_table ? word_address[1:0] : 2'd0;
    end
  end

  always_ff @(posedge broadcast_clk) begin
    table_data <= word_data;
  end

  // readback from the selected lane
  always_ff @(posedge clk) begin
    if (rst) begin
      readback_valid <= 1'b0;
    end else begin
      readback_valid <= readback_lane_exists && table_read_valid[readback_lane];
    end
  end

  always_ff @(posedge clk) begin
    readback_data <= table_read_data[readback_lane];
  end

endmodule
