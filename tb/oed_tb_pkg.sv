`timescale 1ns / 1ps

package oed_tb_pkg;

  localparam int SESSIONS = 1024;
  localparam int TYPES = 256;

  // verdict bits, m_axis_tuser[15:10]
  localparam int V_LENGTH = 0;
  localparam int V_TYPE = 1;
  localparam int V_SEQUENCE = 2;
  localparam int V_SESSION = 3;
  localparam int V_FRAMING = 4;
  localparam int V_FRAMING_NEXT = 5;

  // sticky bits in the order of SESSION_CONTROL bits 5:2
  localparam int S_LENGTH = 0;
  localparam int S_TYPE = 1;
  localparam int S_SEQUENCE = 2;
  localparam int S_FRAMING = 3;

  typedef struct packed {
    logic [511:0] ring;
    logic [31:0]  expected;
    logic [6:0]   carry_len;
    logic [5:0]   ring_pos;
    logic [3:0]   sticky;
    logic         enable;
    logic         halted;
  } session_t;

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  keep;
    logic [15:0]  user;
  } beat_t;

  session_t sessions [SESSIONS];
  logic [31:0] types [TYPES];

  function automatic void model_reset();
    for (int s = 0; s < SESSIONS; s++)
      sessions[s] = '0;
    for (int t = 0; t < TYPES; t++)
      types[t] = '0;
  endfunction

  function automatic logic [7:0] ring_byte(session_t st, int index);
    return st.ring[8 * (index & 63) +: 8];
  endfunction

  function automatic logic [63:0] keep_of(int count);
    logic [63:0] keep;
    keep = '0;
    for (int i = 0; i < count; i++)
      keep[i] = 1'b1;
    return keep;
  endfunction

  // One input beat of one session. At most one output beat results. first_here tells
  // whether the output's first byte came in this beat, open_here whether an unfinished
  // message is left whose first byte came in this beat.
  function automatic void model_beat(inout session_t st, input logic [255:0] data, input int nbytes,
                                     input logic [9:0] session, output bit has_out, output beat_t out,
                                     output bit first_here, output bit open_here);
    int start_index;
    bit completed;
    has_out = 0;
    out = '0;
    first_here = 0;
    open_here = 0;
    start_index = -1;
    completed = 0;

    for (int i = 0; i < nbytes; i++) begin
      int start;
      int length;
      if (st.halted) begin
        st.ring_pos = st.ring_pos + 6'd1;
        continue;
      end
      if (st.carry_len == 0)
        start_index = i;
      st.ring[8 * st.ring_pos +: 8] = data[8 * i +: 8];
      st.ring_pos = st.ring_pos + 6'd1;
      st.carry_len = st.carry_len + 7'd1;
      if (st.carry_len < 2)
        continue;
      start = (int'(st.ring_pos) - int'(st.carry_len)) & 63;
      length = {ring_byte(st, start), ring_byte(st, start + 1)};

      // bad length, found with the second length byte
      if (st.carry_len == 2 && (length < 32 || length > 64)) begin
        if (completed) begin
          out.user[10 + V_FRAMING_NEXT] = 1'b1;
        end else begin
          int available;
          int count;
          available = 2 + nbytes - 1 - i;
          count = available > 7 ? 7 : available;
          out = '0;
          for (int k = 0; k < count; k++)
            out.data[8 * k +: 8] = k < 2 ? ring_byte(st, start + k) : data[8 * (i + k - 1) +: 8];
          out.keep = keep_of(count);
          out.user = {6'b010000, session};
          has_out = 1;
          first_here = start_index >= 0;
        end
        st.sticky[S_FRAMING] = 1'b1;
        st.halted = 1'b1;
        st.carry_len = '0;
        continue;
      end

      // message complete
      if (st.carry_len == length) begin
        logic [7:0] type_code;
        logic [31:0] sequence_number;
        logic [31:0] entry;
        logic [5:0] verdict;
        out = '0;
        for (int k = 0; k < length; k++)
          out.data[8 * k +: 8] = ring_byte(st, start + k);
        out.keep = keep_of(length);
        type_code = ring_byte(st, start + 2);
        sequence_number = {ring_byte(st, start + 3), ring_byte(st, start + 4),
                           ring_byte(st, start + 5), ring_byte(st, start + 6)};
        entry = types[type_code];
        verdict = '0;
        if (!entry[31])
          verdict[V_TYPE] = 1'b1;
        else if (length < int'(entry[6:0]) || length > int'(entry[14:8]))
          verdict[V_LENGTH] = 1'b1;
        if (sequence_number != st.expected)
          verdict[V_SEQUENCE] = 1'b1;
        if (!st.enable)
          verdict[V_SESSION] = 1'b1;
        st.sticky[S_LENGTH] |= verdict[V_LENGTH];
        st.sticky[S_TYPE] |= verdict[V_TYPE];
        st.sticky[S_SEQUENCE] |= verdict[V_SEQUENCE];
        st.expected = sequence_number + 32'd1;
        out.user = {verdict, session};
        has_out = 1;
        completed = 1;
        first_here = start_index >= 0;
        st.carry_len = '0;
      end
    end

    open_here = st.carry_len != 0 && start_index >= 0;
  endfunction

  function automatic void model_control_write(inout session_t st, input logic [31:0] value);
    st.enable = value[0];
    if (value[1])
      st.sticky = '0;
    if (value[2]) begin
      st.halted = 1'b0;
      st.carry_len = '0;
    end
  endfunction

  function automatic logic [31:0] model_control_read(session_t st);
    logic [31:0] value;
    value = '0;
    value[0] = st.enable;
    value[1] = st.halted;
    value[5:2] = st.sticky;
    value[13:8] = st.carry_len[5:0];
    value[21:16] = st.ring_pos;
    return value;
  endfunction

endpackage
