// Length unit of one lane. The slot's context does not change between stages
// 1 and 5, so we spread the arithmetic of a turn over stages 2 to 4 in pieces
// of at most 18 bits. The remaining count and the decimal multiply-add take
// their low half at stage 2 and their high half at stage 3. Stage 5 only
// decodes the action op against the byte class and selects the new context
// and the token.
module hl_length
  import hl_pkg::*;
(
  input  logic         clk,

  // stage 2
  input  logic [10:0]  offset_2,
  input  logic [15:0]  length_low_2,
  input  logic [16:0]  accumulator_low_2,
  input  logic [3:0]   digit_2,
  input  logic [5:0]   count_2,

  // stage 3
  input  logic [31:0]  length_3,
  input  logic [31:0]  accumulator_3,
  input  logic [7:0]   byte_3,

  // stage 5
  input  logic         parse_turn,
  input  logic         skip_turn,
  input  logic [12:0]  actions,
  input  logic [7:0]   table_next_state,
  input  logic [127:0] flow_context,
  output logic [127:0] next_context,
  output logic         token_valid,
  output logic [3:0]   token_kind,
  output logic [7:0]   token_arg
);

  // stage 3 registers, low halves
  logic [10:0] offset_sum_3;
  logic [16:0] remaining_low_3;
  logic [18:0] decimal_low_3;

  // A digit byte is 0x30 to 0x39, so its low nibble is the digit value.
  always_ff @(posedge clk) begin
    offset_sum_3 <= offset_2 + 11'(count_2);
    remaining_low_3 <= {1'b0, length_low_2} - 17'(count_2);
    decimal_low_3 <= 19'({accumulator_low_2[14:0], 3'd0}) + 19'({accumulator_low_2, 1'b0}) + 19'(digit_2);
  end

  // stage 3 byte classes
  logic is_digit;
  logic is_hex_letter;

  assign is_digit = (byte_3 >= 8'h30) && (byte_3 <= 8'h39);
  assign is_hex_letter = ((byte_3 >= 8'h41) && (byte_3 <= 8'h46))
                      || ((byte_3 >= 8'h61) && (byte_3 <= 8'h66));

  // stage 4 registers, high halves
  logic [10:0] offset_sum_4;
  logic [31:0] remaining_4;
  logic [35:0] decimal_4;
  logic [3:0]  digit_value_4;
  logic        is_space_4;
  logic        is_cr_4;
  logic        is_lf_4;
  logic        is_colon_4;
  logic        is_digit_4;
  logic        is_hex_4;
  logic        accumulator_nonzero_4;
  logic        length_nonzero_4;
  logic        length_differs_4;

  always_ff @(posedge clk) begin
    offset_sum_4 <= offset_sum_3;
    remaining_4 <= {length_3[31:16] - 16'(remaining_low_3[16]), remaining_low_3[15:0]};
    decimal_4 <= {{1'b0, accumulator_3[31:15]} + {3'd0, accumulator_3[31:17]} + 18'(decimal_low_3[18]),
                  decimal_low_3[17:0]};
    digit_value_4 <= is_hex_letter ? byte_3[3:0] + 4'd9 : byte_3[3:0];
    is_space_4 <= byte_3 == 8'h20;
    is_cr_4 <= byte_3 == 8'h0d;
    is_lf_4 <= byte_3 == 8'h0a;
    is_colon_4 <= byte_3 == 8'h3a;
    is_digit_4 <= is_digit;
    is_hex_4 <= is_digit || is_hex_letter;
    accumulator_nonzero_4 <= |accumulator_3;
    length_nonzero_4 <= |length_3;
    length_differs_4 <= accumulator_3 != length_3;
  end

  // stage 5 registers
  logic [10:0] offset_sum_5;
  logic [31:0] remaining_5;
  logic        remaining_zero_5;
  logic [31:0] decimal_5;
  logic        decimal_overflow_5;
  logic [3:0]  digit_value_5;
  logic        is_space_5;
  logic        is_cr_5;
  logic        is_lf_5;
  logic        is_colon_5;
  logic        is_digit_5;
  logic        is_hex_5;
  logic        accumulator_nonzero_5;
  logic        length_nonzero_5;
  logic        length_differs_5;

  always_ff @(posedge clk) begin
    offset_sum_5 <= offset_sum_4;
    remaining_5 <= remaining_4;
    remaining_zero_5 <= remaining_4 == 32'd0;
    decimal_5 <= decimal_4[31:0];
    decimal_overflow_5 <= |decimal_4[35:32];
    digit_value_5 <= digit_value_4;
    is_space_5 <= is_space_4;
    is_cr_5 <= is_cr_4;
    is_lf_5 <= is_lf_4;
    is_colon_5 <= is_colon_4;
    is_digit_5 <= is_digit_4;
    is_hex_5 <= is_hex_4;
    accumulator_nonzero_5 <= accumulator_nonzero_4;
    length_nonzero_5 <= length_nonzero_4;
    length_differs_5 <= length_differs_4;
  end

  // stage 5 context fields
  logic [7:0]  state;
  logic        cl_seen;
  logic        chunked;
  logic [31:0] accumulator;

  assign state = flow_context[CTX_STATE +: 8];
  assign cl_seen = flow_context[CTX_CL_SEEN];
  assign chunked = flow_context[CTX_CHUNKED];
  assign accumulator = flow_context[CTX_ACCUMULATOR +: 32];

  // op decode
  logic [4:0] op;
  logic [7:0] arg;
  logic       active;

  assign op = actions[12:8];
  assign arg = actions[7:0];

  // The tables cannot move a flow out of ERROR, so no op acts there either.
  assign active = parse_turn && (state != STATE_ERROR);

  logic method_hit;
  logic target_hit;
  logic version_hit;
  logic status_hit;
  logic field_hit;
  logic header_end;
  logic decimal_digit;
  logic length_commit;
  logic chunked_hit;
  logic other_coding_hit;
  logic hex_digit;
  logic chunk_commit;
  logic message_end;

  assign method_hit = active && (op == OP_METHOD) && is_space_5;
  assign target_hit = active && (op == OP_TARGET) && is_space_5;
  assign version_hit = active && (op == OP_VERSION) && is_cr_5;
  assign status_hit = active && (op == OP_STATUS) && is_space_5;
  assign field_hit = active && (op == OP_FIELD) && is_colon_5;
  assign header_end = active && (op == OP_HEADER_END) && is_lf_5;
  assign decimal_digit = active && (op == OP_CONTENT_LENGTH) && is_digit_5;
  assign length_commit = active && (op == OP_CONTENT_LENGTH) && is_cr_5;
  assign chunked_hit = active && (op == OP_TRANSFER_CHUNKED) && is_cr_5;
  assign other_coding_hit = active && (op == OP_TRANSFER_OTHER) && is_cr_5;
  assign hex_digit = active && (op == OP_CHUNK_SIZE) && is_hex_5;
  assign chunk_commit = active && ((op == OP_CHUNK_SIZE) || (op == OP_CHUNK_EXTENSION)) && is_lf_5;
  assign message_end = active && (op == OP_MESSAGE_END) && is_lf_5;

  // overflow
  logic overflow;

  assign overflow = (decimal_digit && decimal_overflow_5)
                 || (hex_digit && (|accumulator[31:28]));

  // framing at the end of the header block
  logic [1:0] framing;
  logic       body_framing;

  assign body_framing = !chunked && cl_seen && length_nonzero_5;
  assign framing = chunked ? 2'd2 : (body_framing ? 2'd1 : 2'd0);

  // next state
  logic [7:0] state_next;
  logic       error;

  always_comb begin
    state_next = table_next_state;
    if (header_end) begin
      state_next = chunked ? STATE_CHUNK_SIZE : STATE_START;
    end
    if (chunk_commit) begin
      state_next = accumulator_nonzero_5 ? STATE_CHUNK_DATA_END : STATE_TRAILER;
    end
    if (overflow) begin
      state_next = STATE_ERROR;
    end
  end

  // Decode ERROR from the table state and the overrides in parallel with the mux above.
  assign error = parse_turn
              && (state != STATE_ERROR)
              && (overflow || ((&table_next_state) && !header_end && !chunk_commit));

  // context update
  always_comb begin
    next_context = flow_context;

    if (parse_turn) begin
      next_context[CTX_STATE +: 8] = state_next;
      next_context[CTX_OFFSET +: 11] = offset_sum_5;
    end

    if (skip_turn) begin
      next_context[CTX_OFFSET +: 11] = offset_sum_5;
      next_context[CTX_LENGTH +: 32] = remaining_5;
      if (remaining_zero_5) begin
        next_context[CTX_BODY] = 1'b0;
      end
    end

    if (decimal_digit) begin
      next_context[CTX_ACCUMULATOR +: 32] = decimal_5;
    end

    if (hex_digit) begin
      next_context[CTX_ACCUMULATOR +: 32] = {accumulator[27:0], digit_value_5};
    end

    if (length_commit) begin
      next_context[CTX_CL_CONFLICT] = flow_context[CTX_CL_CONFLICT] || (cl_seen && length_differs_5);
      next_context[CTX_CL_SEEN] = 1'b1;
      next_context[CTX_LENGTH +: 32] = accumulator;
      next_context[CTX_ACCUMULATOR +: 32] = 32'd0;
    end

    if (chunked_hit) begin
      next_context[CTX_CHUNKED] = 1'b1;
    end

    // a later Transfer-Encoding line whose last coding is another one
    if (other_coding_hit) begin
      next_context[CTX_CHUNKED] = 1'b0;
    end

    if (header_end) begin
      next_context[CTX_CL_SEEN] = 1'b0;
      next_context[CTX_CHUNKED] = 1'b0;
      next_context[CTX_CL_CONFLICT] = 1'b0;
      next_context[CTX_BODY] = body_framing;
      next_context[CTX_ACCUMULATOR +: 32] = 32'd0;
      if (!body_framing) begin
        next_context[CTX_LENGTH +: 32] = 32'd0;
      end
    end

    if (chunk_commit) begin
      next_context[CTX_ACCUMULATOR +: 32] = 32'd0;
      if (accumulator_nonzero_5) begin
        next_context[CTX_BODY] = 1'b1;
        next_context[CTX_LENGTH +: 32] = accumulator;
      end
    end
  end

  // token
  always_comb begin
    token_valid = 1'b1;
    token_kind = 4'd0;
    token_arg = arg;
    if (error) begin
      token_kind = TOKEN_ERROR;
      token_arg = state;
    end else if (method_hit) begin
      token_kind = TOKEN_METHOD;
    end else if (target_hit) begin
      token_kind = TOKEN_TARGET;
      token_arg = 8'd0;
    end else if (version_hit) begin
      token_kind = TOKEN_VERSION;
    end else if (status_hit) begin
      token_kind = TOKEN_STATUS;
    end else if (field_hit) begin
      token_kind = TOKEN_FIELD;
    end else if (header_end) begin
      token_kind = TOKEN_HEADERS_END;
      token_arg = {6'd0, framing};
    end else if (chunk_commit) begin
      token_kind = TOKEN_CHUNK;
      token_arg = {7'd0, !accumulator_nonzero_5};
    end else if (message_end) begin
      token_kind = TOKEN_MESSAGE_END;
      token_arg = 8'd0;
    end else begin
      token_valid = 1'b0;
    end
  end

endmodule
