// One lane: an 8-stage barrel in which slot k sits at stage 0 whenever phase
// equals k. Each slot record (valid, flow, context) moves one stage per cycle
// and the turn taken at stage 0 (parse, skip or idle) travels beside it: the
// state table is read at stage 0/1, the transition table at stage 2/3, the
// next state is chosen at stage 4 and the length unit updates the context and
// builds the token at stage 5. Stage 6 is the swap point where a slot hands
// its record to the write-back port and takes its staged flow.
module hl_lane
  import hl_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         run_enable,
  input  logic         flush,
  input  logic         offer_valid,
  input  logic [7:0]   offer_byte,
  input  logic [5:0]   offer_avail,
  input  logic         offer_restart,
  output logic         consume_valid,
  output logic [5:0]   consume_count,
  input  logic         swap_valid,
  input  logic [2:0]   swap_slot,
  output logic [7:0]   staging_ready,
  input  logic         fill_valid,
  input  logic [2:0]   fill_slot,
  input  logic [8:0]   fill_flow,
  input  logic [127:0] fill_context,
  output logic         writeback_valid,
  output logic [8:0]   writeback_flow,
  output logic [127:0] writeback_context,
  output logic         token_valid,
  output logic [31:0]  token,
  input  logic         credit_return,
  output logic         idle,
  output logic         parsed,
  input  logic         table_valid,
  input  logic         table_write,
  input  logic         table_select,
  input  logic [7:0]   table_row,
  input  logic [1:0]   table_word,
  input  logic [31:0]  table_data,
  output logic         table_read_valid,
  output logic [31:0]  table_read_data
);

  // Reserved context bits are cleared once per lap, so synthesis keeps no flops for them.
  localparam logic [127:0] CONTEXT_USED = {16'd0, 64'hFFFF_FFFF_FFFF_FFFF, 21'd0, 11'h7FF, 3'd0, 13'h1FFF};

  // barrel phase
  logic [2:0] phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // slot records by stage
  logic [7:0]        record_valid;
  logic [7:0][8:0]   record_flow;
  logic [7:0][127:0] record_context;

  // turns by stage
  logic [5:1] parse_stage;
  logic [5:1] skip_stage;

  // stage 0 turn decision
  logic [3:0]   credit;
  logic         turn_allowed;
  logic         body_pending;
  logic         parse_turn;
  logic         skip_turn;
  logic         restart_turn;
  logic [31:0]  remaining;
  logic [5:0]   skip_count;
  logic [7:0]   start_state;

  assign remaining = record_context[0][CTX_LENGTH +: 32];

  // A restart byte sees the initial context, whose body flag is clear.
  assign body_pending = !offer_restart && record_context[0][CTX_BODY] && (remaining != 32'd0);
  assign turn_allowed = !rst && !flush && run_enable && offer_valid && record_valid[0];
  assign skip_turn = turn_allowed && body_pending;
  assign parse_turn = turn_allowed && !body_pending && (credit != 4'd0);
  assign restart_turn = turn_allowed && offer_restart && (credit != 4'd0);
  assign start_state = offer_restart ? STATE_START : record_context[0][CTX_STATE +: 8];

  always_comb begin
    if ((remaining[31:6] != 26'd0) || (remaining[5:0] >= offer_avail)) begin
      skip_count = offer_avail;
    end else begin
      skip_count = remaining[5:0];
    end
  end

  // stage 0 to 1
  logic [7:0] byte_1;
  logic [5:0] count_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      consume_valid <= 1'b0;
      consume_count <= 6'd0;
    end else begin
      consume_valid <= parse_turn || skip_turn;
      consume_count <= skip_turn ? skip_count : {5'd0, parse_turn};
    end
  end

  always_ff @(posedge clk) begin
    byte_1 <= offer_byte;
    count_1 <= skip_turn ? skip_count : 6'd1;
  end

  assign parsed = parse_stage[1];

  // state table port
  logic        state_enable;
  logic        state_write;
  logic [7:0]  state_address;
  logic [31:0] state_read_data;

  assign state_enable = table_valid ? !table_select : parse_turn;
  assign state_write = table_valid && table_write && !table_select;
  assign state_address = table_valid ? table_row : start_state;

  hl_sram_256x32 u_state_table (
    .clk          (clk),
    .chip_enable  (state_enable),
    .write_enable (state_write),
    .address      (state_address),
    .write_data   (table_data),
    .read_data    (state_read_data)
  );

  // stage 1 state row
  logic        state_row_clk;
  logic [31:0] state_row;

  hl_clock_gate u_state_row_gate (
    .clk       (clk),
    .enable    (parse_stage[1]),
    .scan_en   (scan_en),
    .gated_clk (state_row_clk)
  );

  always_ff @(posedge state_row_clk) begin
    state_row <= state_read_data;
  end

  logic [7:0] byte_2;
  logic [5:0] count_2;

  always_ff @(posedge clk) begin
    byte_2 <= byte_1;
    count_2 <= count_1;
  end

  // stage 2 base add
  logic [10:0] base;
  logic [10:0] index;

  assign base = state_row[31:21];
  assign index = base + {3'd0, byte_2};

  logic [2:0]  index_low_3;
  logic [7:0]  default_3;
  logic [12:0] actions_3;
  logic [7:0]  byte_3;

  always_ff @(posedge clk) begin
    index_low_3 <= index[2:0];
    default_3 <= state_row[20:13];
    actions_3 <= state_row[12:0];
    byte_3 <= byte_2;
  end

  // transition write staging, word 3 goes straight to the macro
  logic [2:0][31:0] transition_staging;

  for (genvar w = 0; w < 3; w++) begin : gen_staging_word
    logic word_clk;

    hl_clock_gate u_gate (
      .clk       (clk),
      .enable    (table_valid && table_write && table_select && (table_word == 2'(w))),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    logic [31:0] word_register;

    always_ff @(posedge word_clk) begin
      word_register <= table_data;
    end

    assign transition_staging[w] = word_register;
  end

  // transition table port
  logic         transition_enable;
  logic         transition_write;
  logic [7:0]   transition_address;
  logic [127:0] transition_read_data;

  assign transition_enable = table_valid ? (table_select && (!table_write || (table_word == 2'd3)))
                                         : parse_stage[2];
  assign transition_write = table_valid && table_write && table_select && (table_word == 2'd3);
  assign transition_address = table_valid ? table_row : index[10:3];

  hl_sram_256x128 u_transition_table (
    .clk          (clk),
    .chip_enable  (transition_enable),
    .write_enable (transition_write),
    .address      (transition_address),
    .write_data   ({table_data, transition_staging[2], transition_staging[1], transition_staging[0]}),
    .read_data    (transition_read_data)
  );

  // stage 3 entry select at the macro pins
  logic        entry_clk;
  logic [15:0] entry_4;

  hl_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (parse_stage[3]),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_4 <= transition_read_data[16 * index_low_3 +: 16];
  end

  logic [7:0]  default_4;
  logic [12:0] actions_4;

  always_ff @(posedge clk) begin
    default_4 <= default_3;
    actions_4 <= actions_3;
  end

  // stage 4 next state
  logic [7:0]  state_4;
  logic [7:0]  stage4_next_state;
  logic [12:0] actions_5;

  assign state_4 = record_context[4][CTX_STATE +: 8];

  always_ff @(posedge clk) begin
    if (state_4 == STATE_ERROR) begin
      stage4_next_state <= STATE_ERROR;
    end else if (entry_4[15:8] == state_4) begin
      stage4_next_state <= entry_4[7:0];
    end else begin
      stage4_next_state <= default_4;
    end
    actions_5 <= actions_4;
  end

  // stage 5 length unit
  logic [127:0] updated_context;
  logic         length_token_valid;
  logic [3:0]   token_kind;
  logic [7:0]   token_arg;

  hl_length u_length (
    .clk              (clk),
    .offset_2         (record_context[2][CTX_OFFSET +: 11]),
    .length_low_2     (record_context[2][CTX_LENGTH +: 16]),
    .accumulator_low_2(record_context[2][CTX_ACCUMULATOR +: 17]),
    .digit_2          (byte_2[3:0]),
    .count_2          (count_2),
    .length_3         (record_context[3][CTX_LENGTH +: 32]),
    .accumulator_3    (record_context[3][CTX_ACCUMULATOR +: 32]),
    .byte_3           (byte_3),
    .parse_turn       (parse_stage[5]),
    .skip_turn        (skip_stage[5]),
    .actions          (actions_5),
    .table_next_state (stage4_next_state),
    .flow_context     (record_context[5]),
    .next_context     (updated_context),
    .token_valid      (length_token_valid),
    .token_kind       (token_kind),
    .token_arg        (token_arg)
  );

  // token push
  logic token_push;
  logic token_clk;
  logic credit_refund;

  // A turn whose record was dropped by a flush still returns its credit.
  assign token_push = parse_stage[5] && record_valid[5] && length_token_valid;

  // The token register loads on every parse turn to keep the op decode off the gate enable.
  hl_clock_gate u_token_gate (
    .clk       (clk),
    .enable    (parse_stage[5]),
    .scan_en   (scan_en),
    .gated_clk (token_clk)
  );

  always_ff @(posedge token_clk) begin
    token <= {record_flow[5], token_kind, token_arg, record_context[5][CTX_OFFSET +: 11]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid <= 1'b0;
      credit_refund <= 1'b0;
    end else begin
      token_valid <= token_push;
      credit_refund <= parse_stage[5] && !token_push;
    end
  end

  // token credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 4'(EVENT_FIFO_DEPTH);
    end else begin
      credit <= credit - {3'd0, parse_turn} + {3'd0, credit_refund} + {3'd0, credit_return};
    end
  end

  // turn pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      parse_stage <= '0;
      skip_stage <= '0;
    end else begin
      parse_stage <= {parse_stage[4:1], parse_turn};
      skip_stage <= {skip_stage[4:1], skip_turn};
    end
  end

  assign idle = !(parse_turn || skip_turn || (|parse_stage) || (|skip_stage));

  // stage 6 swap
  logic [2:0] swap_point_slot;
  logic [7:0] swap_point_select;
  logic       swap_take;

  assign swap_point_slot = phase + 3'd2;
  assign swap_take = swap_valid && (swap_slot == swap_point_slot) && !flush;

  // The staging select drives every bit of the stage 7 record, so it is kept
  // one-hot in its own register instead of being decoded from phase.
  always_ff @(posedge clk) begin
    if (rst) begin
      swap_point_select <= 8'b0000_0100;
    end else begin
      swap_point_select <= {swap_point_select[6:0], swap_point_select[7]};
    end
  end

  // per-slot staging
  logic [7:0][8:0]   staging_flow;
  logic [7:0][127:0] staging_context;

  for (genvar s = 0; s < SLOTS; s++) begin : gen_staging
    logic staging_clk;

    hl_clock_gate u_gate (
      .clk       (clk),
      .enable    (fill_valid && (fill_slot == 3'(s))),
      .scan_en   (scan_en),
      .gated_clk (staging_clk)
    );

    logic [8:0]   flow_register;
    logic [127:0] context_register;

    always_ff @(posedge staging_clk) begin
      flow_register <= fill_flow;
      context_register <= fill_context;
    end

    assign staging_flow[s] = flow_register;
    assign staging_context[s] = context_register;

    // A fill in the cycle of the swap of its own slot refills the staging register.
    always_ff @(posedge clk) begin
      if (rst || flush) begin
        staging_ready[s] <= 1'b0;
      end else if (fill_valid && (fill_slot == 3'(s))) begin
        staging_ready[s] <= 1'b1;
      end else if (swap_take && swap_point_select[s]) begin
        staging_ready[s] <= 1'b0;
      end
    end
  end

  // staged record at the swap point
  logic         staged_ready;
  logic [8:0]   staged_flow;
  logic [127:0] staged_context;

  always_comb begin
    staged_ready = 1'b0;
    staged_flow = '0;
    staged_context = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (swap_point_select[slot]) begin
        staged_ready = staged_ready | staging_ready[slot];
        staged_flow = staged_flow | staging_flow[slot];
        staged_context = staged_context | staging_context[slot];
      end
    end
  end

  // write-back port
  logic writeback_load;
  logic writeback_clk;

  assign writeback_load = swap_take && record_valid[6];

  hl_clock_gate u_writeback_gate (
    .clk       (clk),
    .enable    (writeback_load),
    .scan_en   (scan_en),
    .gated_clk (writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    writeback_flow <= record_flow[6];
    writeback_context <= record_context[6];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= writeback_load;
    end
  end

  // record valid bits
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      record_valid <= '0;
    end else begin
      record_valid[0] <= record_valid[7];
      record_valid[5:1] <= record_valid[4:0];
      record_valid[6] <= record_valid[5];
      record_valid[7] <= swap_take ? staged_ready : record_valid[6];
    end
  end

  // record payload
  always_ff @(posedge clk) begin
    record_flow[0] <= record_flow[7];
    record_context[0] <= record_context[7];

    record_flow[1] <= record_flow[0];
    record_context[1] <= restart_turn ? '0 : record_context[0];

    record_flow[5:2] <= record_flow[4:1];
    record_context[5:2] <= record_context[4:1];

    record_flow[6] <= record_flow[5];
    record_context[6] <= updated_context;

    record_flow[7] <= swap_take ? staged_flow : record_flow[6];
    record_context[7] <= (swap_take ? staged_context : record_context[6]) & CONTEXT_USED;
  end

  // table readback
  logic       read_pending;
  logic       read_select;
  logic [1:0] read_word;
  logic       read_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      table_read_valid <= 1'b0;
    end else begin
      read_pending <= table_valid && !table_write;
      table_read_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_select <= table_select;
    read_word <= table_word;
  end

  hl_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    table_read_data <= read_select ? transition_read_data[32 * read_word +: 32] : state_read_data;
  end

endmodule
