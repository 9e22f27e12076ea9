module oed_packer (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         advance,

  input  logic         va_valid,
  input  logic [9:0]   va_session,
  input  logic [5:0]   va_verdict,
  input  logic [511:0] va_head,
  input  logic [5:0]   va_carry_len,
  input  logic [255:0] va_payload,
  input  logic [6:0]   va_length,

  output logic         pk_valid,
  output logic [511:0] pk_data,
  output logic [63:0]  pk_keep,
  output logic [15:0]  pk_user
);

  logic [9:0]   session;
  logic [5:0]   verdict;
  logic [511:0] head;
  logic [5:0]   carry_len;
  logic [255:0] payload;
  logic [6:0]   length;
  logic         data_clk;

  oed_clock_gate gate (
    .clk         (clk),
    .enable      ((advance & va_valid) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    session   <= va_session;
    verdict   <= va_verdict;
    head      <= va_head;
    carry_len <= va_carry_len;
    payload   <= va_payload;
    length    <= va_length;
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      pk_valid <= 1'b0;
    else if (advance)
      pk_valid <= va_valid;
  end

  // payload placed behind the carried bytes
  logic [511:0] shifted;

  assign shifted = {256'd0, payload} << {carry_len, 3'b000};

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      pk_keep[i] = 7'(i) < length;
      if (7'(i) >= length)
        pk_data[8*i +: 8] = 8'd0;
      else if (6'(i) < carry_len)
        pk_data[8*i +: 8] = head[8*i +: 8];
      else
        pk_data[8*i +: 8] = shifted[8*i +: 8];
    end
  end

  assign pk_user = {verdict, session};

endmodule
