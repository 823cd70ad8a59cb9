// handloom top: reset synchronizers, dispatcher, lanes, context manager, event unit, loader and ring node
module handloom
  import hl_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ingress_tvalid,
  output logic         ingress_tready,
  input  logic [255:0] ingress_tdata,
  input  logic [31:0]  ingress_tkeep,
  input  logic         ingress_tlast,
  input  logic [8:0]   ingress_tid,
  input  logic         ingress_tuser,
  output logic         egress_tvalid,
  input  logic         egress_tready,
  output logic [127:0] egress_tdata,
  output logic [15:0]  egress_tkeep,
  output logic         egress_tlast,
  input  logic         ring_in_valid,
  input  logic         ring_in_start,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_start,
  output logic [31:0]  ring_out_data,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // resets
  logic port_rst;
  logic rst;
  logic ring_port_rst;
  logic ring_rst;
  logic core_in_reset;

  hl_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n    (rst_n),
    .port_reset (port_rst),
    .reset      (rst)
  );

  hl_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .reset_n    (ring_rst_n),
    .port_reset (ring_port_rst),
    .reset      (ring_rst)
  );

  hl_reset_catch u_core_reset_to_ring (
    .clk     (ring_clk),
    .reset_n (rst_n),
    .reset   (core_in_reset)
  );

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // control
  logic run_enable;
  logic flush;
  logic clearing;
  logic lanes_idle;
  logic all_slots_used;

  // dispatcher to lanes
  logic [LANES-1:0]       offer_valid;
  logic [LANES-1:0][7:0]  offer_byte;
  logic [LANES-1:0][5:0]  offer_avail;
  logic [LANES-1:0]       offer_restart;
  logic [LANES-1:0]       consume_valid;
  logic [LANES-1:0][5:0]  consume_count;
  logic [LANES-1:0]       swap_valid;
  logic [LANES-1:0][2:0]  swap_slot;
  logic [LANES-1:0][7:0]  staging_ready;

  // context manager
  logic                         prefetch_valid;
  logic [8:0]                   prefetch_flow;
  logic [LANE_BITS-1:0]         prefetch_lane;
  logic [2:0]                   prefetch_slot;
  logic                         prefetch_ready;
  logic [LANES-1:0]             writeback_valid;
  logic [LANES-1:0][8:0]        writeback_flow;
  logic [LANES-1:0][127:0]      writeback_context;
  logic [LANES-1:0]             writeback_room;
  logic [LANES-1:0]             fill_valid;
  logic [LANES-1:0][2:0]        fill_slot;
  logic [LANES-1:0][8:0]        fill_flow;
  logic [LANES-1:0][127:0]      fill_context;

  // tokens
  logic [LANES-1:0]             token_valid;
  logic [LANES-1:0][31:0]       token;
  logic [LANES-1:0]             credit_return;

  // lane status
  logic [LANES-1:0]             lane_idle;
  logic [LANES-1:0]             parsed;

  // table broadcast
  logic                         table_valid;
  logic                         table_write;
  logic                         table_select;
  logic [7:0]                   table_row;
  logic [1:0]                   table_word;
  logic [31:0]                  table_data;
  logic [LANES-1:0]             table_read_valid;
  logic [LANES-1:0][31:0]       table_read_data;

  // ring crossing
  logic                         ring_request;
  logic                         ring_write;
  logic [15:0]                  ring_address;
  logic [2:0]                   ring_count;
  logic [3:0][31:0]             ring_data;
  logic                         core_acknowledge;
  logic [2:0]                   core_status;
  logic [3:0][31:0]             core_read_data;

  assign lanes_idle = &lane_idle;

  hl_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk            (clk),
    .port_rst       (port_rst),
    .rst            (rst),
    .scan_en        (scan_en),
    .ingress_tvalid (ingress_tvalid),
    .ingress_tdata  (ingress_tdata),
    .ingress_tkeep  (ingress_tkeep),
    .ingress_tlast  (ingress_tlast),
    .ingress_tid    (ingress_tid),
    .ingress_tuser  (ingress_tuser),
    .ingress_tready (ingress_tready),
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

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    hl_lane #(
      .LANE (lane)
    ) u_lane (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .run_enable        (run_enable),
      .flush             (flush),
      .offer_valid       (offer_valid[lane]),
      .offer_byte        (offer_byte[lane]),
      .offer_avail       (offer_avail[lane]),
      .offer_restart     (offer_restart[lane]),
      .consume_valid     (consume_valid[lane]),
      .consume_count     (consume_count[lane]),
      .swap_valid        (swap_valid[lane]),
      .swap_slot         (swap_slot[lane]),
      .staging_ready     (staging_ready[lane]),
      .fill_valid        (fill_valid[lane]),
      .fill_slot         (fill_slot[lane]),
      .fill_flow         (fill_flow[lane]),
      .fill_context      (fill_context[lane]),
      .writeback_valid   (writeback_valid[lane]),
      .writeback_flow    (writeback_flow[lane]),
      .writeback_context (writeback_context[lane]),
      .token_valid       (token_valid[lane]),
      .token             (token[lane]),
      .credit_return     (credit_return[lane]),
      .idle              (lane_idle[lane]),
      .parsed            (parsed[lane]),
      .table_valid       (table_valid),
      .table_write       (table_write),
      .table_select      (table_select),
      .table_row         (table_row),
      .table_word        (table_word),
      .table_data        (table_data),
      .table_read_valid  (table_read_valid[lane]),
      .table_read_data   (table_read_data[lane])
    );
  end

  hl_context #(
    .LANES (LANES)
  ) u_context (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .flush             (flush),
    .clearing          (clearing),
    .prefetch_valid    (prefetch_valid),
    .prefetch_flow     (prefetch_flow),
    .prefetch_lane     (prefetch_lane),
    .prefetch_slot     (prefetch_slot),
    .prefetch_ready    (prefetch_ready),
    .writeback_valid   (writeback_valid),
    .writeback_flow    (writeback_flow),
    .writeback_context (writeback_context),
    .writeback_room    (writeback_room),
    .fill_valid        (fill_valid),
    .fill_slot         (fill_slot),
    .fill_flow         (fill_flow),
    .fill_context      (fill_context)
  );

  hl_event #(
    .LANES (LANES)
  ) u_event (
    .clk           (clk),
    .port_rst      (port_rst),
    .rst           (rst),
    .scan_en       (scan_en),
    .token_valid   (token_valid),
    .token         (token),
    .credit_return (credit_return),
    .egress_tvalid (egress_tvalid),
    .egress_tdata  (egress_tdata),
    .egress_tkeep  (egress_tkeep),
    .egress_tlast  (egress_tlast),
    .egress_tready (egress_tready)
  );

  hl_loader #(
    .LANES (LANES)
  ) u_loader (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .ring_request     (ring_request),
    .ring_write       (ring_write),
    .ring_address     (ring_address),
    .ring_count       (ring_count),
    .ring_data        (ring_data),
    .core_acknowledge (core_acknowledge),
    .core_status      (core_status),
    .core_read_data   (core_read_data),
    .run_enable       (run_enable),
    .flush            (flush),
    .clearing         (clearing),
    .lanes_idle       (lanes_idle),
    .parsed           (parsed),
    .all_slots_used   (all_slots_used),
    .table_valid      (table_valid),
    .table_write      (table_write),
    .table_select     (table_select),
    .table_row        (table_row),
    .table_word       (table_word),
    .table_data       (table_data),
    .table_read_lane  (),
    .table_read_valid (table_read_valid),
    .table_read_data  (table_read_data)
  );

  hl_ring u_ring (
    .ring_clk         (ring_clk),
    .ring_port_rst    (ring_port_rst),
    .ring_rst         (ring_rst),
    .scan_en          (scan_en),
    .ring_in_valid    (ring_in_valid),
    .ring_in_start    (ring_in_start),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_start   (ring_out_start),
    .ring_out_data    (ring_out_data),
    .ring_request     (ring_request),
    .ring_write       (ring_write),
    .ring_address     (ring_address),
    .ring_count       (ring_count),
    .ring_data        (ring_data),
    .core_acknowledge (core_acknowledge),
    .core_status      (core_status),
    .core_read_data   (core_read_data),
    .core_in_reset    (core_in_reset)
  );

endmodule
