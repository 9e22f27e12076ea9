module oed_select #(
  parameter int WINDOW_DEPTH = 4
) (
  input  logic [WINDOW_DEPTH+1:0]              cs_select,
  input  logic                                 cs_context,
  input  logic [9:0]                           cs_session,
  input  logic [5:0]                           cs_nbytes,
  input  logic [255:0]                         cs_payload,

  input  logic [575:0]                         aligned,
  input  logic [WINDOW_DEPTH-1:0][575:0]       window_context,
  input  logic [575:0]                         fetched,

  input  logic                                 al_clear,
  input  logic [9:0]                           al_session,
  input  logic                                 sticky_valid,
  input  logic [9:0]                           sticky_session,
  input  logic [1:0]                           sticky_bits,

  output logic [575:0]                         selected,
  output logic [511:0]                         placed,
  output logic [63:0]                          placed_mask
);

  localparam int RING_POS      = 512 + 32;
  localparam int STICKY_LENGTH = 512 + 54;

  function automatic logic [511:0] rotate_bytes(input logic [511:0] value, input logic [5:0] amount);
    logic [511:0] result;
    result = value;
    for (int level = 0; level < 6; level++)
      if (amount[level])
        result = (result << (8 << level)) | (result >> (512 - (8 << level)));
    return result;
  endfunction

  function automatic logic [63:0] rotate_bits(input logic [63:0] value, input logic [5:0] amount);
    logic [63:0] result;
    result = value;
    for (int level = 0; level < 6; level++)
      if (amount[level])
        result = (result << (1 << level)) | (result >> (64 - (1 << level)));
    return result;
  endfunction

  logic [575:0] merged;
  logic         sticky_hit;

  // one-hot select
  always_comb begin
    merged = cs_select[0] ? aligned : '0;
    for (int slot = 0; slot < WINDOW_DEPTH; slot++)
      merged = merged | (cs_select[slot + 1] ? window_context[slot] : '0);
    merged = merged | (cs_select[WINDOW_DEPTH + 1] ? fetched : '0);
  end

  // errors found in VA this cycle also go into the context captured here, unless the
  // operation in AL clears the same session's errors first.
  assign sticky_hit = sticky_valid & cs_context &
                      (cs_session == sticky_session) &
                      ~(al_clear & (al_session == sticky_session));

  always_comb begin
    selected = merged;
    selected[STICKY_LENGTH +: 2] = merged[STICKY_LENGTH +: 2] | (sticky_hit ? sticky_bits : 2'b00);
  end

  // the payload is rotated to its ring position here rather than in AL, to keep the
  // aligner's loop short. the ring position needs only the adder of the aligner's result.
  logic [31:0] byte_count_mask;

  assign byte_count_mask = ((32'h1 << cs_nbytes[4:0]) - 32'h1) | {32{cs_nbytes[5]}};
  assign placed          = rotate_bytes({256'b0, cs_payload}, merged[RING_POS +: 6]);
  assign placed_mask     = rotate_bits({32'b0, byte_count_mask}, merged[RING_POS +: 6]);

endmodule
