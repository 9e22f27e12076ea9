module oed_window #(
  parameter int WINDOW_DEPTH = 4,
  localparam int SLOT_BITS = $clog2(WINDOW_DEPTH)
) (
  input  logic                                 clk,
  input  logic                                 core_reset,
  input  logic                                 scan_en,

  input  logic                                 allocate,
  input  logic [SLOT_BITS-1:0]                 allocate_slot,
  input  logic [9:0]                           allocate_session,

  input  logic                                 ad_context,
  input  logic [SLOT_BITS-1:0]                 ad_slot,
  input  logic                                 cf_context,
  input  logic [SLOT_BITS-1:0]                 cf_slot,
  input  logic                                 cs_context,
  input  logic [SLOT_BITS-1:0]                 cs_slot,
  input  logic                                 al_context,
  input  logic [SLOT_BITS-1:0]                 al_slot,

  input  logic                                 exit_valid,
  input  logic [9:0]                           exit_session,
  input  logic [575:0]                         exit_context,

  input  logic                                 sticky_valid,
  input  logic [SLOT_BITS-1:0]                 sticky_slot,
  input  logic [1:0]                           sticky_bits,

  input  logic [WINDOW_DEPTH-1:0]              written,

  output logic [WINDOW_DEPTH-1:0]              tag_valid,
  output logic [WINDOW_DEPTH-1:0][9:0]         tag_session,
  output logic [WINDOW_DEPTH-1:0]              dirty,
  output logic [WINDOW_DEPTH-1:0]              slot_free,
  output logic [WINDOW_DEPTH-1:0]              slot_spare,
  output logic [WINDOW_DEPTH-1:0]              evicting,
  output logic [WINDOW_DEPTH-1:0]              urgent,
  output logic [3:0]                           bank_blocked,
  output logic [WINDOW_DEPTH-1:0][9:0]         content_session,
  output logic [WINDOW_DEPTH-1:0][575:0]       content
);

  localparam int STICKY_LENGTH = 512 + 54;

  logic [WINDOW_DEPTH-1:0] awaited;
  logic [WINDOW_DEPTH-1:0] entering;
  logic [WINDOW_DEPTH-1:0] marked;

  always_comb
    for (int slot = 0; slot < WINDOW_DEPTH; slot++) begin
      awaited[slot]   = (ad_context & (ad_slot == SLOT_BITS'(slot))) |
                        (cf_context & (cf_slot == SLOT_BITS'(slot))) |
                        (cs_context & (cs_slot == SLOT_BITS'(slot))) |
                        (al_context & (al_slot == SLOT_BITS'(slot)));
      entering[slot]  = exit_valid & (al_slot == SLOT_BITS'(slot));
      marked[slot]    = sticky_valid & (sticky_bits != 2'b00) & (sticky_slot == SLOT_BITS'(slot));
      slot_free[slot] = ~awaited[slot] & (~dirty[slot] | written[slot]);
    end

  // an entry that still holds a dirty context of another session can be taken as a last
  // resort. HD reads nothing of the old session until the entry is written, and when the new
  // context reaches AL the entry goes first on its bus and HD leaves its bank alone.
  always_comb begin
    bank_blocked = '0;
    for (int slot = 0; slot < WINDOW_DEPTH; slot++) begin
      evicting[slot]   = dirty[slot] & (tag_session[slot] != content_session[slot]);
      urgent[slot]     = evicting[slot] & al_context & (al_slot == SLOT_BITS'(slot));
      slot_spare[slot] = ~awaited[slot] & dirty[slot] & ~evicting[slot];
      if (urgent[slot])
        bank_blocked[content_session[slot][1:0]] = 1'b1;
    end
  end

  // tags follow HD, so an entry belongs to its new session from the cycle it is chosen.
  // its old contents stay readable until the new context leaves AL.
  always_ff @(posedge clk)
    for (int slot = 0; slot < WINDOW_DEPTH; slot++)
      if (core_reset) begin
        tag_valid[slot] <= 1'b0;
        dirty[slot]     <= 1'b0;
      end else begin
        if (allocate & (allocate_slot == SLOT_BITS'(slot))) begin
          tag_valid[slot]   <= 1'b1;
          tag_session[slot] <= allocate_session;
        end
        dirty[slot] <= entering[slot] | (dirty[slot] & ~written[slot]);
      end

  for (genvar slot = 0; slot < WINDOW_DEPTH; slot++) begin : check
    written_before_entry: assert property (@(posedge clk) disable iff (core_reset)
      entering[slot] |-> (!evicting[slot] || written[slot]));
  end

  // entries
  for (genvar slot = 0; slot < WINDOW_DEPTH; slot++) begin : entry
    logic         entry_clk;
    logic [575:0] value;
    logic [9:0]   session;

    oed_clock_gate entry_gate (
      .clk(clk),
      .enable(entering[slot] | marked[slot] | core_reset),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk)
      if (entering[slot]) begin
        value   <= exit_context;
        session <= exit_session;
      end else
        value[STICKY_LENGTH +: 2] <= value[STICKY_LENGTH +: 2] | (marked[slot] ? sticky_bits : 2'b00);

    assign content[slot]         = value;
    assign content_session[slot] = session;
  end

endmodule
