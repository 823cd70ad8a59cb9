// Event unit. Each lane pushes its tokens into its own FIFO, and every cycle in which
// any lane pushed also records the mask of pushing lanes in an order queue. An egress
// beat is exactly one order record, lane L's token in word L, so records and therefore
// each flow's tokens leave in production order even when a flow changes lane. Every
// popped token returns one credit to its lane.
module hl_event
  import hl_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   port_rst,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [LANES-1:0]       token_valid,
  input  logic [LANES-1:0][31:0] token,
  output logic [LANES-1:0]       credit_return,
  output logic                   egress_tvalid,
  output logic [127:0]           egress_tdata,
  output logic [15:0]            egress_tkeep,
  output logic                   egress_tlast,
  input  logic                   egress_tready
);

  localparam int ORDER_DEPTH = LANES * EVENT_FIFO_DEPTH;
  localparam int FIFO_POINTER_BITS = $clog2(EVENT_FIFO_DEPTH);
  localparam int ORDER_POINTER_BITS = $clog2(ORDER_DEPTH);
  localparam int ORDER_COUNT_BITS = $clog2(ORDER_DEPTH + 1);

  // input stage
  logic [LANES-1:0]       input_valid;
  logic [LANES-1:0][31:0] input_token;
  logic [LANES-1:0]       input_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= '0;
    end else begin
      input_valid <= token_valid;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_input
    logic input_clk;
    logic [31:0] value;

    hl_clock_gate u_input_gate (
      .clk       (clk),
      .enable    (token_valid[lane] || rst),
      .scan_en   (scan_en),
      .gated_clk (input_clk)
    );

    always_ff @(posedge input_clk) begin
      value <= token[lane];
    end

    assign input_token[lane] = value;

    // end of a message or of a header block without a body
    logic [3:0] kind;
    logic [7:0] argument;

    assign kind = input_token[lane][22:19];
    assign argument = input_token[lane][18:11];
    assign input_end[lane] = (kind == TOKEN_HEADERS_END && argument == 8'd0)
                          || kind == TOKEN_MESSAGE_END
                          || kind == TOKEN_ERROR;
  end

  // per-lane token FIFOs
  logic [LANES-1:0][FIFO_POINTER_BITS-1:0] write_pointer;
  logic [LANES-1:0][FIFO_POINTER_BITS-1:0] read_pointer;
  logic [LANES-1:0]                        lane_pop;
  logic [32:0]                             fifo_entry [LANES][EVENT_FIFO_DEPTH];
  logic [LANES-1:0][32:0]                  fifo_head;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_fifo
    for (genvar entry = 0; entry < EVENT_FIFO_DEPTH; entry++) begin : gen_entry
      logic entry_clk;
      logic [32:0] value;

      hl_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    ((input_valid[lane] && write_pointer[lane] == FIFO_POINTER_BITS'(entry)) || rst),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= {input_end[lane], input_token[lane]};
      end

      assign fifo_entry[lane][entry] = value;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer[lane] <= '0;
      end else if (input_valid[lane]) begin
        write_pointer[lane] <= (write_pointer[lane] == FIFO_POINTER_BITS'(EVENT_FIFO_DEPTH - 1))
                             ? '0 : write_pointer[lane] + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        read_pointer[lane] <= '0;
      end else if (lane_pop[lane]) begin
        read_pointer[lane] <= (read_pointer[lane] == FIFO_POINTER_BITS'(EVENT_FIFO_DEPTH - 1))
                            ? '0 : read_pointer[lane] + 1'b1;
      end
    end

    assign fifo_head[lane] = fifo_entry[lane][read_pointer[lane]];
  end

  // production order queue
  logic                          order_push;
  logic                          order_pop;
  logic [ORDER_POINTER_BITS-1:0] order_write;
  logic [ORDER_POINTER_BITS-1:0] order_read;
  logic [ORDER_COUNT_BITS-1:0]   order_count;
  logic [LANES-1:0]              order_entry [ORDER_DEPTH];
  logic [LANES-1:0]              head_mask;
  logic                          head_valid;

  assign order_push = |input_valid;

  for (genvar entry = 0; entry < ORDER_DEPTH; entry++) begin : gen_order
    logic entry_clk;
    logic [LANES-1:0] value;

    hl_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    ((order_push && order_write == ORDER_POINTER_BITS'(entry)) || rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= input_valid;
    end

    assign order_entry[entry] = value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_write <= '0;
    end else if (order_push) begin
      order_write <= (order_write == ORDER_POINTER_BITS'(ORDER_DEPTH - 1)) ? '0 : order_write + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_read <= '0;
    end else if (order_pop) begin
      order_read <= (order_read == ORDER_POINTER_BITS'(ORDER_DEPTH - 1)) ? '0 : order_read + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_count <= '0;
    end else if (order_push && !order_pop) begin
      order_count <= order_count + 1'b1;
    end else if (!order_push && order_pop) begin
      order_count <= order_count - 1'b1;
    end
  end

  assign head_valid = order_count != '0;
  assign head_mask = order_entry[order_read];

  // beat assembly
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic         beat_last;

  always_comb begin
    beat_data = '0;
    beat_keep = '0;
    beat_last = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      beat_data[32*lane +: 32] = fifo_head[lane][31:0] & {32{head_mask[lane]}};
      beat_keep[4*lane +: 4] = {4{head_mask[lane]}};
      beat_last = beat_last || (head_mask[lane] && fifo_head[lane][32]);
    end
  end

  // egress register
  // The register reloads in the cycle it is emptied, so a steady tready gives a beat every cycle.
  logic load;
  logic output_clk;

  assign load = !egress_tvalid || egress_tready;
  assign order_pop = load && head_valid;
  assign lane_pop = head_mask & {LANES{order_pop}};

  always_ff @(posedge clk) begin
    if (port_rst) begin
      egress_tvalid <= 1'b0;
    end else if (load) begin
      egress_tvalid <= head_valid;
    end
  end

  hl_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (order_pop || rst),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    egress_tdata <= beat_data;
  end

  always_ff @(posedge output_clk) begin
    if (rst) begin
      egress_tkeep <= '0;
      egress_tlast <= 1'b0;
    end else begin
      egress_tkeep <= beat_keep;
      egress_tlast <= beat_last;
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= '0;
    end else begin
      credit_return <= lane_pop;
    end
  end

endmodule
