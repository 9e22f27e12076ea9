module oed_fetch #(
  parameter int WINDOW_DEPTH = 4,
  localparam int SLOT_BITS = $clog2(WINDOW_DEPTH)
) (
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      scan_en,
  input  logic                      advance,

  input  logic                      read_issued,
  input  logic [1:0]                ad_bank,
  input  logic [3:0][575:0]         bank_data,
  output logic [575:0]              fetched,

  input  logic                      cf_valid,
  input  logic                      cf_op,
  input  logic                      cf_op_write,
  input  logic [1:0]                cf_op_kind,
  input  logic [9:0]                cf_session,
  input  logic [5:0]                cf_nbytes,
  input  logic [255:0]              cf_payload,
  input  logic [SLOT_BITS-1:0]      cf_slot,
  input  logic                      cf_hit,

  output logic                      cs_valid,
  output logic                      cs_op,
  output logic                      cs_op_write,
  output logic [1:0]                cs_op_kind,
  output logic [9:0]                cs_session,
  output logic [5:0]                cs_nbytes,
  output logic [255:0]              cs_payload,
  output logic [SLOT_BITS-1:0]      cs_slot,
  output logic [WINDOW_DEPTH+1:0]   cs_select
);

  logic                    data_clk;
  logic                    stage_clk;
  logic                    cf_context;
  logic                    cs_context;
  logic                    from_aligner;
  logic [WINDOW_DEPTH+1:0] select;

  // stage clock, shared by the bank select of CF and the CS registers
  oed_clock_gate stage_gate (
    .clk(clk),
    .enable(advance | core_reset),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  // bank select of CF, one register per multiplexer level
  // Each register drives the select of one 576-bit level only, so that none of them spans the
  // centre. They load from AD together with the item.
  logic [1:0]         select_bank;
  logic               select_pair;
  logic [1:0][575:0]  pair_data;

  always_ff @(posedge stage_clk) begin
    select_bank[0] <= ad_bank[0];
    select_bank[1] <= ad_bank[0];
    select_pair    <= ad_bank[1];
  end

  always_comb
    for (int pair = 0; pair < 2; pair++)
      pair_data[pair] = select_bank[pair] ? bank_data[2 * pair + 1] : bank_data[2 * pair];

  // SRAM data register, loaded only in the cycle after a read
  oed_clock_gate data_gate (
    .clk(clk),
    .enable(read_issued | core_reset),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk)
    fetched <= select_pair ? pair_data[1] : pair_data[0];

  // context source for the CS cycle
  assign cf_context   = cf_valid & ~(cf_op & cf_op_kind[1]);
  assign cs_context   = cs_valid & ~(cs_op & cs_op_kind[1]);
  assign from_aligner = cf_context & cs_context & (cf_session == cs_session);

  always_comb begin
    select    = '0;
    select[0] = from_aligner;
    for (int slot = 0; slot < WINDOW_DEPTH; slot++)
      select[slot + 1] = ~from_aligner & cf_hit & (cf_slot == SLOT_BITS'(slot));
    select[WINDOW_DEPTH + 1] = ~from_aligner & ~cf_hit;
  end

  // stage register into CS
  always_ff @(posedge stage_clk) begin
    if (core_reset)
      cs_valid <= 1'b0;
    else
      cs_valid <= cf_valid;
    cs_op       <= cf_op;
    cs_op_write <= cf_op_write;
    cs_op_kind  <= cf_op_kind;
    cs_session  <= cf_session;
    cs_nbytes   <= cf_nbytes;
    cs_payload  <= cf_payload;
    cs_slot     <= cf_slot;
    cs_select   <= select;
  end

endmodule
