module oed_head #(
  parameter int WINDOW_DEPTH = 4,
  localparam int SLOT_BITS = $clog2(WINDOW_DEPTH)
) (
  input  logic                           clk,
  input  logic                           core_reset,
  input  logic                           scan_en,
  input  logic                           advance,
  input  logic                           advance_ahead,
  input  logic                           advance_far,

  input  logic                           head_valid,
  input  logic [255:0]                   head_data,
  input  logic [5:0]                     head_nbytes,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                           head_last,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                           head_first,
  input  logic [9:0]                     head_session,
  output logic                           head_pop,

  input  logic                           op_valid,
  input  logic                           op_write,
  input  logic [1:0]                     op_kind,
  input  logic [9:0]                     op_index,
  input  logic [31:0]                    op_wdata,
  output logic                           op_taken,

  input  logic [WINDOW_DEPTH-1:0]        tag_valid,
  input  logic [WINDOW_DEPTH-1:0][9:0]   tag_session,
  input  logic [WINDOW_DEPTH-1:0]        slot_free,
  input  logic [WINDOW_DEPTH-1:0]        slot_spare,
  input  logic [3:0]                     bank_blocked,
  input  logic [WINDOW_DEPTH-1:0]        evicting,
  input  logic [WINDOW_DEPTH-1:0][9:0]   content_session,

  output logic                           read_claim,
  output logic [1:0]                     read_bank,
  output logic [3:0]                     ad_read_enable,
  output logic [1:0][7:0]                ad_read_row,
  output logic                           read_issued,

  output logic                           allocate,
  output logic [SLOT_BITS-1:0]           allocate_slot,
  output logic [9:0]                     allocate_session,

  output logic                           ad_context,
  output logic [SLOT_BITS-1:0]           ad_slot,
  output logic [1:0]                     ad_bank,

  output logic                           cf_valid,
  output logic                           cf_op,
  output logic                           cf_op_write,
  output logic [1:0]                     cf_op_kind,
  output logic [9:0]                     cf_session,
  output logic [5:0]                     cf_nbytes,
  output logic [255:0]                   cf_payload,
  output logic [SLOT_BITS-1:0]           cf_slot,
  output logic                           cf_hit
);

  logic                 op_held;
  logic                 op_held_write;
  logic [1:0]           op_held_kind;
  logic [9:0]           op_held_index;
  logic [31:0]          op_held_wdata;
  logic                 op_arrive;
  logic                 op_clk;
  logic                 after_op;
  logic                 item_valid;
  logic [9:0]           item_session;
  logic                 item_context;
  logic                 needs_read;
  logic [WINDOW_DEPTH-1:0] hit_vector;
  logic                 stale;
  logic                 hit;
  logic [SLOT_BITS-1:0] hit_slot;
  logic                 victim_found;
  logic [SLOT_BITS-1:0] victim_slot;
  logic                 spare_found;
  logic [SLOT_BITS-1:0] spare_slot;
  logic                 slot_ready;
  logic                 item_ready;
  logic                 issue;
  logic                 read_now;
  logic [3:0]           read_enable;
  logic [7:0]           read_row;
  logic                 row_clk;
  logic                 stage_clk;
  logic                 ad_valid;
  logic                 ad_op;
  logic                 ad_op_write;
  logic [1:0]           ad_op_kind;
  logic [9:0]           ad_session;
  logic [5:0]           ad_nbytes;
  logic [255:0]         ad_payload;
  logic                 ad_hit;

  // operation register
  // The core's valid is still high in the cycle of the taken flag, so the register ignores it then.
  assign op_arrive = op_valid & ~op_taken & ~op_held;

  always_ff @(posedge clk)
    if (core_reset) begin
      op_held  <= 1'b0;
      op_taken <= 1'b0;
    end else begin
      op_held  <= op_arrive | (op_held & op_valid & ~issue);
      op_taken <= op_held & issue;
    end

  oed_clock_gate op_gate (
    .clk(clk),
    .enable(op_arrive | core_reset),
    .test_enable(scan_en),
    .gated_clk(op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_held_write <= op_write;
    op_held_kind  <= op_kind;
    op_held_index <= op_index;
    op_held_wdata <= op_wdata;
  end

  // operations go ahead of beats
  assign item_valid   = op_held | head_valid;
  assign item_session = op_held ? op_held_index : head_session;
  assign item_context = item_valid & ~(op_held & op_held_kind[1]);

  // a beat inside a segment reads its context again after a control operation, because the
  // operation may have taken the window entry that held the previous beat's context.
  assign needs_read = op_held ? ~op_held_kind[1] : (head_first | after_op);

  // window entry of the session, else a free entry, else a dirty one
  always_comb begin
    hit_vector   = '0;
    hit_slot     = '0;
    victim_found = 1'b0;
    victim_slot  = '0;
    spare_found  = 1'b0;
    spare_slot   = '0;
    stale        = 1'b0;
    for (int slot = WINDOW_DEPTH - 1; slot >= 0; slot--) begin
      hit_vector[slot] = tag_valid[slot] & (tag_session[slot] == item_session);
      if (evicting[slot] & (content_session[slot] == item_session))
        stale = 1'b1;
      if (hit_vector[slot])
        hit_slot = SLOT_BITS'(slot);
      if (slot_free[slot]) begin
        victim_found = 1'b1;
        victim_slot  = SLOT_BITS'(slot);
      end
      if (slot_spare[slot]) begin
        spare_found = 1'b1;
        spare_slot  = SLOT_BITS'(slot);
      end
    end
    if (~victim_found)
      victim_slot = spare_slot;
  end

  assign hit        = item_context & (|hit_vector);
  assign slot_ready = ~item_context | hit | victim_found | spare_found;
  assign item_ready = slot_ready & ~(needs_read & (stale | bank_blocked[read_bank]));

  // the writeback keeps off the bank of a waiting read, unless an evicted entry of that bank
  // has to be written this cycle
  assign read_claim = item_valid & needs_read & ~bank_blocked[read_bank];

  // A read issues only when the pipeline advances in this cycle and the next two. The SRAM data
  // register captures two cycles later whatever the pipeline does, so the item must have reached
  // CF by then and the item in CS must leave as its data is replaced.
  assign issue    = advance & item_valid & item_ready & (~needs_read | (advance_ahead & advance_far));
  assign read_now = issue & needs_read;

  assign head_pop = issue & ~op_held;

  assign read_bank = item_session[1:0];
  assign read_row  = item_session[9:2];

  always_comb
    for (int bank = 0; bank < 4; bank++)
      read_enable[bank] = read_now & (read_bank == 2'(bank));

  assign allocate         = issue & item_context & ~hit;
  assign allocate_slot    = victim_slot;
  assign allocate_session = item_session;

  // a beat that reads no context finds the previous beat's entry
  continuation_hit: assert property (@(posedge clk) disable iff (core_reset)
    (issue && !op_held && !needs_read) |-> hit);

  // control state
  always_ff @(posedge clk)
    if (core_reset)
      after_op <= 1'b0;
    else if (issue)
      after_op <= op_held;

  // read enables and rows for AD
  // The enables load every cycle, so an item held in AD never reads again. Each bank pair has its
  // own copy of the row to split the load.
  always_ff @(posedge clk)
    if (core_reset) begin
      ad_read_enable <= '0;
      read_issued    <= 1'b0;
    end else begin
      ad_read_enable <= read_enable;
      read_issued    <= |ad_read_enable;
    end

  oed_clock_gate row_gate (
    .clk(clk),
    .enable(read_now),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk)
    for (int pair = 0; pair < 2; pair++)
      ad_read_row[pair] <= read_row;

  // stage registers into AD and CF
  oed_clock_gate stage_gate (
    .clk(clk),
    .enable(advance | core_reset),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (core_reset)
      ad_valid <= 1'b0;
    else
      ad_valid <= issue;
    ad_op       <= op_held;
    ad_op_write <= op_held_write;
    ad_op_kind  <= op_held_kind;
    ad_session  <= item_session;
    ad_nbytes   <= head_nbytes;
    ad_payload  <= op_held ? {224'b0, op_held_wdata} : head_data;
    ad_slot     <= hit ? hit_slot : victim_slot;
    ad_hit      <= hit;
  end

  assign ad_context = ad_valid & ~(ad_op & ad_op_kind[1]);
  assign ad_bank    = ad_session[1:0];

  always_ff @(posedge stage_clk) begin
    if (core_reset)
      cf_valid <= 1'b0;
    else
      cf_valid <= ad_valid;
    cf_op       <= ad_op;
    cf_op_write <= ad_op_write;
    cf_op_kind  <= ad_op_kind;
    cf_session  <= ad_session;
    cf_nbytes   <= ad_nbytes;
    cf_payload  <= ad_payload;
    cf_slot     <= ad_slot;
    cf_hit      <= ad_hit;
  end

endmodule
