module oed_aligner #(
  parameter int WINDOW_DEPTH = 4,
  localparam int SLOT_BITS = $clog2(WINDOW_DEPTH)
) (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  scan_en,
  input  logic                  advance,

  input  logic                  cs_valid,
  input  logic                  cs_op,
  input  logic                  cs_op_write,
  input  logic [1:0]            cs_op_kind,
  input  logic [9:0]            cs_session,
  input  logic [5:0]            cs_nbytes,
  input  logic [255:0]          cs_payload,
  input  logic [SLOT_BITS-1:0]  cs_slot,
  input  logic [575:0]          selected,
  input  logic [511:0]          placed,
  input  logic [63:0]           placed_mask,

  input  logic                  sticky_valid,
  input  logic [9:0]            sticky_session,
  input  logic [1:0]            sticky_bits,

  output logic [575:0]          aligned,
  output logic                  al_clear,
  output logic [9:0]            al_session,
  output logic                  al_context,
  output logic [SLOT_BITS-1:0]  al_slot,

  output logic                  exit_valid,

  output logic                  type_enable,
  output logic                  type_write,
  output logic [7:0]            type_address,
  output logic [31:0]           type_write_data,

  output logic                  out_item,
  output logic                  out_message,
  output logic                  out_check,
  output logic                  out_op,
  output logic                  out_op_type,
  output logic [31:0]           out_op_rdata,
  output logic [3:0]            out_verdict,
  output logic [6:0]            out_length,
  output logic [5:0]            out_carry_len,
  output logic [511:0]          out_head,
  output logic [255:0]          out_payload
);

  // parse-state fields in bits 575:512 of a context
  localparam int EXPECTED        = 512;
  localparam int RING_POS        = 512 + 32;
  localparam int CARRY_LEN       = 512 + 38;
  localparam int MESSAGE_LENGTH  = 512 + 44;
  localparam int HIGH_NONZERO    = 512 + 51;
  localparam int ENABLE          = 512 + 52;
  localparam int HALTED          = 512 + 53;
  localparam int STICKY_LENGTH   = 512 + 54;
  localparam int STICKY_TYPE     = 512 + 55;
  localparam int STICKY_SEQUENCE = 512 + 56;
  localparam int STICKY_FRAMING  = 512 + 57;

  logic                 stage_clk;
  logic                 al_valid;
  logic                 al_op;
  logic                 al_op_write;
  logic [1:0]           al_op_kind;
  logic [5:0]           al_nbytes;
  logic [255:0]         al_payload;
  logic [575:0]         al_state;
  logic [511:0]         al_placed;
  logic [63:0]          al_placed_mask;

  function automatic logic [511:0] rotate_down(input logic [511:0] value, input logic [5:0] amount);
    logic [511:0] result;
    result = value;
    for (int level = 0; level < 6; level++)
      if (amount[level])
        result = (result >> (8 << level)) | (result << (512 - (8 << level)));
    return result;
  endfunction

  // stage register into AL
  oed_clock_gate stage_gate (
    .clk(clk),
    .enable(advance | core_reset),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (core_reset)
      al_valid <= 1'b0;
    else
      al_valid <= cs_valid;
    al_op          <= cs_op;
    al_op_write    <= cs_op_write;
    al_op_kind     <= cs_op_kind;
    al_session     <= cs_session;
    al_nbytes      <= cs_nbytes;
    al_payload     <= cs_payload;
    al_slot        <= cs_slot;
    al_state       <= selected;
    al_placed      <= placed;
    al_placed_mask <= placed_mask;
  end

  // context fields
  logic [511:0] ring;
  logic [31:0]  expected;
  logic [5:0]   ring_pos;
  logic [5:0]   carry_len;
  logic [6:0]   message_length;
  logic         high_nonzero;
  logic         enable;
  logic         halted;
  logic         sequence_sticky;

  assign ring            = al_state[511:0];
  assign expected        = al_state[EXPECTED +: 32];
  assign ring_pos        = al_state[RING_POS +: 6];
  assign carry_len       = al_state[CARRY_LEN +: 6];
  assign message_length  = al_state[MESSAGE_LENGTH +: 7];
  assign high_nonzero    = al_state[HIGH_NONZERO];
  assign enable          = al_state[ENABLE];
  assign halted          = al_state[HALTED];
  assign sequence_sticky = al_state[STICKY_SEQUENCE];

  function automatic logic [7:0] payload_byte(input logic [255:0] payload, input logic [4:0] index);
    return payload[8 * index +: 8];
  endfunction

  function automatic logic length_bad(input logic [7:0] high, input logic [7:0] low);
    return (high != 8'd0) | (low < 8'd32) | (low > 8'd64);
  endfunction

  // item kinds
  logic beat;
  logic session_op;
  logic type_op;

  assign beat       = al_valid & ~al_op;
  assign type_op    = al_valid & al_op & al_op_kind[1];
  assign session_op = al_valid & al_op & ~al_op_kind[1];
  assign al_context = beat | session_op;
  assign al_clear   = session_op & al_op_write & (al_op_kind == 2'd0) & al_payload[1];

  // ring append
  logic [511:0] appended;

  always_comb
    for (int index = 0; index < 64; index++)
      appended[8 * index +: 8] = al_placed_mask[index] ? al_placed[8 * index +: 8] : ring[8 * index +: 8];

  // length of the message in progress
  logic       stored;
  logic       one_carried;
  logic [7:0] fresh_high;
  logic [7:0] fresh_low;
  logic       header_in_beat;
  logic       report;
  logic [6:0] length;
  logic       known;
  logic [6:0] needed;
  logic       complete;

  assign stored         = carry_len > 6'd1;
  assign one_carried    = carry_len == 6'd1;
  assign fresh_high     = payload_byte(al_payload, 5'd0);
  assign fresh_low      = one_carried ? fresh_high : payload_byte(al_payload, 5'd1);
  assign header_in_beat = ~stored & (one_carried | al_nbytes > 6'd1);
  assign report         = beat & ~halted & header_in_beat & length_bad(one_carried ? {7'b0, high_nonzero} : fresh_high, fresh_low);
  assign length         = stored ? message_length : fresh_low[6:0];
  assign known          = stored | header_in_beat;
  assign needed         = length - {1'b0, carry_len};
  assign complete       = beat & ~halted & known & ~report & ({1'b0, al_nbytes} >= needed);

  // header of the next message in the same beat
  logic [5:0] rest;
  logic [7:0] next_high;
  logic [7:0] next_low;
  logic       framing_next;

  assign rest         = al_nbytes - needed[5:0];
  assign next_high    = payload_byte(al_payload, needed[4:0]);
  assign next_low     = payload_byte(al_payload, needed[4:0] + 5'd1);
  assign framing_next = complete & (rest > 6'd1) & length_bad(next_high, next_low);

  // message head for the packer, type and sequence
  logic [5:0]      start;
  logic [511:0]    head;
  logic [7:0]      header [2:6];
  logic [31:0]     sequence_number;
  logic            sequence_error;

  assign start = ring_pos - carry_len;
  assign head  = rotate_down(ring, start);

  always_comb
    for (int index = 2; index <= 6; index++)
      header[index] = (carry_len > 6'(index)) ? head[8 * index +: 8] : payload_byte(al_payload, 5'(index) - carry_len[4:0]);

  assign sequence_number = {header[3], header[4], header[5], header[6]};
  assign sequence_error  = sequence_number != expected;

  // parse-state update
  logic [63:0] state;
  logic [1:0]  sticky_or;

  assign sticky_or = (sticky_valid & al_context & (al_session == sticky_session) & ~al_clear) ? sticky_bits : 2'b00;

  always_comb begin
    state = al_state[575:512];

    if (beat) begin
      state[RING_POS - 512 +: 6] = ring_pos + al_nbytes;
      if (~halted) begin
        state[CARRY_LEN - 512 +: 6]      = carry_len + al_nbytes;
        state[MESSAGE_LENGTH - 512 +: 7] = length;
        state[HIGH_NONZERO - 512]        = fresh_high != 8'd0;
      end
      if (complete) begin
        state[CARRY_LEN - 512 +: 6]      = rest;
        state[MESSAGE_LENGTH - 512 +: 7] = next_low[6:0];
        state[HIGH_NONZERO - 512]        = next_high != 8'd0;
        state[EXPECTED - 512 +: 32]      = sequence_number + 32'd1;
        state[STICKY_SEQUENCE - 512]    = sequence_sticky | sequence_error;
      end
      if (report | framing_next) begin
        state[CARRY_LEN - 512 +: 6] = 6'd0;
        state[HALTED - 512]         = 1'b1;
        state[STICKY_FRAMING - 512] = 1'b1;
      end
    end

    if (session_op & al_op_write & (al_op_kind == 2'd0)) begin
      state[ENABLE - 512] = al_payload[0];
      if (al_payload[1])
        state[STICKY_LENGTH - 512 +: 4] = 4'd0;
      if (al_payload[2]) begin
        state[HALTED - 512]         = 1'b0;
        state[CARRY_LEN - 512 +: 6] = 6'd0;
      end
    end

    if (session_op & al_op_write & (al_op_kind == 2'd1))
      state[EXPECTED - 512 +: 32] = al_payload[31:0];

    state[STICKY_LENGTH - 512] = state[STICKY_LENGTH - 512] | sticky_or[0];
    state[STICKY_TYPE - 512]   = state[STICKY_TYPE - 512] | sticky_or[1];
  end

  assign aligned    = {state, beat ? appended : ring};
  assign exit_valid = advance & al_context;

  // type table request, issued as the item moves on so that VA sees fresh read data
  assign type_enable     = advance & (complete | type_op);
  assign type_write      = type_op & al_op_write;
  assign type_address    = type_op ? al_session[7:0] : header[2];
  assign type_write_data = al_payload[31:0];

  // towards VA
  logic [5:0] report_bytes;

  assign report_bytes = carry_len + al_nbytes;

  assign out_item      = al_valid;
  assign out_message   = complete | report;
  assign out_check     = complete;
  assign out_op        = al_op;
  assign out_op_type   = al_op_kind[1];
  assign out_verdict   = {framing_next, report, complete & ~enable, complete & sequence_error};
  assign out_length    = report ? ((report_bytes > 6'd7) ? 7'd7 : {1'b0, report_bytes}) : length;
  assign out_carry_len = carry_len;
  assign out_head      = head;
  assign out_payload   = al_payload;

  always_comb begin
    out_op_rdata = '0;
    if (al_op_kind[0])
      out_op_rdata = state[EXPECTED - 512 +: 32];
    else begin
      out_op_rdata[0]     = state[ENABLE - 512];
      out_op_rdata[1]     = state[HALTED - 512];
      out_op_rdata[5:2]   = state[STICKY_LENGTH - 512 +: 4];
      out_op_rdata[13:8]  = state[CARRY_LEN - 512 +: 6];
      out_op_rdata[21:16] = state[RING_POS - 512 +: 6];
    end
  end

endmodule
