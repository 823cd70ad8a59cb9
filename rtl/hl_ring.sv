// Ring node. Frames for other nodes are passed on one ring cycle later with the hop count
// of a request header decremented. A READ or WRITE with hop 0 is absorbed, handed to the
// core through a four-phase request/acknowledge handshake, and answered with a response
// frame. If the core is in reset while we wait, the node gives up and answers BUSY.
module hl_ring
  import hl_pkg::*;
(
  input  logic                ring_clk,
  input  logic                ring_port_rst,
  input  logic                ring_rst,
  input  logic                scan_en,
  input  logic                ring_in_valid,
  input  logic                ring_in_start,
  input  logic [31:0]         ring_in_data,
  output logic                ring_out_valid,
  output logic                ring_out_start,
  output logic [31:0]         ring_out_data,
  output logic                ring_request,
  output logic                ring_write,
  output logic [15:0]         ring_address,
  output logic [2:0]          ring_count,
  output logic [3:0][31:0]    ring_data,
  input  logic                core_acknowledge,
  input  logic [2:0]          core_status,
  input  logic [3:0][31:0]    core_read_data,
  input  logic                core_in_reset
);

  typedef enum logic [2:0] {
    NODE_IGNORE,
    NODE_FORWARD,
    NODE_COLLECT,
    NODE_PREPARE,
    NODE_REQUEST,
    NODE_RESPOND
  } node_state_t;

  // After an abandoned handshake or a ring reset, the acknowledge must stay low for this many
  // ring cycles before a new request is raised. The core may still answer the old request
  // after its reset ends, and that late acknowledge must not be taken for the next one.
  localparam logic [3:0] GUARD_CYCLES = 4'd15;

  node_state_t state;
  logic        acknowledge_sync;

  hl_sync u_acknowledge_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (core_acknowledge),
    .q   (acknowledge_sync)
  );

  // header fields
  logic [3:0] hop;
  logic [3:0] op;
  logic [7:0] count;
  logic       access;
  logic       count_good;

  assign hop = ring_in_data[31:28];
  assign op = ring_in_data[27:24];
  assign count = ring_in_data[23:16];
  assign access = op == RING_OP_READ || op == RING_OP_WRITE;
  assign count_good = count >= 8'd1 && count <= 8'd4;

  // word classification
  logic accepting;
  logic new_frame;
  logic own_header;
  logic pass_header;
  logic pass_word;
  logic collect_word;

  assign accepting = state == NODE_IGNORE || state == NODE_FORWARD || state == NODE_COLLECT;
  assign new_frame = ring_in_valid && ring_in_start && accepting;
  assign own_header = new_frame && access && hop == 4'd0;
  assign pass_header = new_frame && !own_header;
  assign pass_word = ring_in_valid && !ring_in_start && state == NODE_FORWARD;
  assign collect_word = ring_in_valid && !ring_in_start && state == NODE_COLLECT;

  // request payload
  // No reset term in these gates: the core may still be reading the payload while the ring
  // domain is reset, so it only changes when a new frame is absorbed.
  logic [1:0] collect_index;
  logic       header_clk;

  hl_clock_gate u_header_gate (
    .clk       (ring_clk),
    .enable    (own_header),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    ring_write <= op == RING_OP_WRITE;
    ring_address <= ring_in_data[15:0];
    ring_count <= count[2:0];
  end

  for (genvar word = 0; word < 4; word++) begin : gen_data
    logic data_clk;
    logic [31:0] value;

    hl_clock_gate u_data_gate (
      .clk       (ring_clk),
      .enable    (collect_word && collect_index == 2'(word)),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      value <= ring_in_data;
    end

    assign ring_data[word] = value;
  end

  // response capture
  logic              capture;
  logic              abandon;
  logic [2:0]        response_status;
  logic [2:0]        response_count;
  logic [2:0]        response_index;
  logic [3:0][31:0]  response_data;
  logic              capture_clk;
  logic [3:0]        guard;

  assign capture = state == NODE_REQUEST && acknowledge_sync;
  assign abandon = state == NODE_REQUEST && !acknowledge_sync && core_in_reset;

  hl_clock_gate u_capture_gate (
    .clk       (ring_clk),
    .enable    (capture || ring_rst),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    response_data <= core_read_data;
  end

  // handshake guard
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      guard <= GUARD_CYCLES;
    end else if (abandon) begin
      guard <= GUARD_CYCLES;
    end else if (guard != 4'd0) begin
      guard <= (acknowledge_sync || core_in_reset) ? GUARD_CYCLES : guard - 1'b1;
    end
  end

  // node state
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= NODE_IGNORE;
      collect_index <= '0;
      ring_request <= 1'b0;
      response_status <= STATUS_OK;
      response_count <= '0;
      response_index <= '0;
    end else begin
      case (state)
        NODE_IGNORE, NODE_FORWARD, NODE_COLLECT: begin
          if (own_header && !count_good) begin
            state <= NODE_RESPOND;
            response_status <= STATUS_BAD_FRAME;
            response_count <= '0;
            response_index <= '0;
          end else if (own_header && op == RING_OP_READ) begin
            state <= NODE_PREPARE;
          end else if (own_header) begin
            state <= NODE_COLLECT;
            collect_index <= '0;
          end else if (pass_header) begin
            state <= NODE_FORWARD;
          end else if (collect_word) begin
            if ({1'b0, collect_index} == ring_count - 3'd1) begin
              state <= NODE_PREPARE;
            end
            collect_index <= collect_index + 1'b1;
          end
        end

        NODE_PREPARE: begin
          response_index <= '0;
          response_count <= ring_write ? 3'd0 : ring_count;
          if (core_in_reset) begin
            state <= NODE_RESPOND;
            response_status <= STATUS_BUSY;
          end else if (!acknowledge_sync && guard == 4'd0) begin
            state <= NODE_REQUEST;
            ring_request <= 1'b1;
          end
        end

        NODE_REQUEST: begin
          if (capture) begin
            state <= NODE_RESPOND;
            ring_request <= 1'b0;
            response_status <= core_status;
          end else if (abandon) begin
            state <= NODE_RESPOND;
            ring_request <= 1'b0;
            response_status <= STATUS_BUSY;
          end
        end

        NODE_RESPOND: begin
          response_index <= response_index + 1'b1;
          if (response_index == response_count) begin
            state <= NODE_IGNORE;
          end
        end

        default: begin
          state <= NODE_IGNORE;
        end
      endcase
    end
  end

  // response words
  logic [31:0] response_word;

  always_comb begin
    if (response_index == 3'd0) begin
      response_word = {4'd0, RING_OP_RESPONSE, 5'd0, response_count, 13'd0, response_status};
    end else if (response_status == STATUS_OK) begin
      response_word = response_data[response_index[1:0] - 2'd1];
    end else begin
      response_word = '0;
    end
  end

  // ring output
  always_ff @(posedge ring_clk) begin
    if (ring_port_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_start <= 1'b0;
      ring_out_data <= '0;
    end else if (pass_header) begin
      ring_out_valid <= 1'b1;
      ring_out_start <= 1'b1;
      ring_out_data <= access ? {hop - 4'd1, ring_in_data[27:0]} : ring_in_data;
    end else if (pass_word) begin
      ring_out_valid <= 1'b1;
      ring_out_start <= 1'b0;
      ring_out_data <= ring_in_data;
    end else if (state == NODE_RESPOND) begin
      ring_out_valid <= 1'b1;
      ring_out_start <= response_index == 3'd0;
      ring_out_data <= response_word;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_start <= 1'b0;
      ring_out_data <= '0;
    end
  end

endmodule
