module oed_context #(
  parameter int WINDOW_DEPTH = 4
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         advance_ahead,
  input  logic         advance_far,

  input  logic         head_valid,
  input  logic [255:0] head_data,
  input  logic [5:0]   head_nbytes,
  input  logic         head_last,
  input  logic         head_first,
  input  logic [9:0]   head_session,
  output logic         head_pop,

  input  logic         op_valid,
  input  logic         op_write,
  input  logic [1:0]   op_kind,
  input  logic [9:0]   op_index,
  input  logic [31:0]  op_wdata,
  output logic         op_taken,
  output logic         op_done,
  output logic [31:0]  op_rdata,

  input  logic         sweep_active,
  input  logic [7:0]   sweep_row,

  output logic         va_valid,
  output logic [9:0]   va_session,
  output logic [5:0]   va_verdict,
  output logic [511:0] va_head,
  output logic [5:0]   va_carry_len,
  output logic [255:0] va_payload,
  output logic [6:0]   va_length
);

  localparam int SLOT_BITS = $clog2(WINDOW_DEPTH);

  // window state
  logic [WINDOW_DEPTH-1:0]        tag_valid;
  logic [WINDOW_DEPTH-1:0][9:0]   tag_session;
  logic [WINDOW_DEPTH-1:0]        dirty;
  logic [WINDOW_DEPTH-1:0]        slot_free;
  logic [WINDOW_DEPTH-1:0]        slot_spare;
  logic [WINDOW_DEPTH-1:0]        evicting;
  logic [WINDOW_DEPTH-1:0]        urgent;
  logic [3:0]                     bank_blocked;
  logic [WINDOW_DEPTH-1:0][9:0]   content_session;
  logic [WINDOW_DEPTH-1:0][575:0] content;
  logic [WINDOW_DEPTH-1:0]        written;

  // HD
  logic                 read_claim;
  logic [1:0]           read_bank;
  logic                 allocate;
  logic [SLOT_BITS-1:0] allocate_slot;
  logic [9:0]           allocate_session;

  // AD
  logic [3:0]           ad_read_enable;
  logic [1:0][7:0]      ad_read_row;
  logic                 ad_context;
  logic [SLOT_BITS-1:0] ad_slot;
  logic [1:0]           ad_bank;
  logic                 read_issued;

  // CF
  logic                 cf_valid;
  logic                 cf_op;
  logic                 cf_op_write;
  logic [1:0]           cf_op_kind;
  logic [9:0]           cf_session;
  logic [5:0]           cf_nbytes;
  logic [255:0]         cf_payload;
  logic [SLOT_BITS-1:0] cf_slot;
  logic                 cf_hit;
  logic [3:0][575:0]    bank_data;
  logic [575:0]         fetched;

  // CS
  logic                    cs_valid;
  logic                    cs_op;
  logic                    cs_op_write;
  logic [1:0]              cs_op_kind;
  logic [9:0]              cs_session;
  logic [5:0]              cs_nbytes;
  logic [255:0]            cs_payload;
  logic [SLOT_BITS-1:0]    cs_slot;
  logic [WINDOW_DEPTH+1:0] cs_select;
  logic [575:0]            selected;
  logic [511:0]            placed;
  logic [63:0]             placed_mask;

  // items that carry a session context
  logic                    cf_context;
  logic                    cs_context;

  assign cf_context = cf_valid & ~(cf_op & cf_op_kind[1]);
  assign cs_context = cs_valid & ~(cs_op & cs_op_kind[1]);

  // AL
  logic [575:0]         aligned;
  logic                 al_clear;
  logic [9:0]           al_session;
  logic                 al_context;
  logic [SLOT_BITS-1:0] al_slot;
  logic                 exit_valid;
  logic                 type_enable;
  logic                 type_write;
  logic [7:0]           type_address;
  logic [31:0]          type_write_data;
  logic                 out_item;
  logic                 out_message;
  logic                 out_check;
  logic                 out_op;
  logic                 out_op_type;
  logic [31:0]          out_op_rdata;
  logic [3:0]           out_verdict;
  logic [6:0]           out_length;
  logic [5:0]           out_carry_len;
  logic [511:0]         out_head;
  logic [255:0]         out_payload;

  // VA
  logic                 sticky_valid;
  logic [9:0]           sticky_session;
  logic [SLOT_BITS-1:0] sticky_slot;
  logic [1:0]           sticky_bits;

  // writeback buses
  logic [1:0]           write_valid;
  logic [1:0]           write_bank;
  logic [1:0][7:0]      write_row;
  logic [1:0][575:0]    write_data;

  oed_head #(.WINDOW_DEPTH(WINDOW_DEPTH)) head (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .advance(advance),
    .advance_ahead(advance_ahead),
    .advance_far(advance_far),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_nbytes(head_nbytes),
    .head_last(head_last),
    .head_first(head_first),
    .head_session(head_session),
    .head_pop(head_pop),
    .op_valid(op_valid),
    .op_write(op_write),
    .op_kind(op_kind),
    .op_index(op_index),
    .op_wdata(op_wdata),
    .op_taken(op_taken),
    .tag_valid(tag_valid),
    .tag_session(tag_session),
    .slot_free(slot_free),
    .slot_spare(slot_spare),
    .bank_blocked(bank_blocked),
    .evicting(evicting),
    .content_session(content_session),
    .read_claim(read_claim),
    .read_bank(read_bank),
    .ad_read_enable(ad_read_enable),
    .ad_read_row(ad_read_row),
    .read_issued(read_issued),
    .allocate(allocate),
    .allocate_slot(allocate_slot),
    .allocate_session(allocate_session),
    .ad_context(ad_context),
    .ad_slot(ad_slot),
    .ad_bank(ad_bank),
    .cf_valid(cf_valid),
    .cf_op(cf_op),
    .cf_op_write(cf_op_write),
    .cf_op_kind(cf_op_kind),
    .cf_session(cf_session),
    .cf_nbytes(cf_nbytes),
    .cf_payload(cf_payload),
    .cf_slot(cf_slot),
    .cf_hit(cf_hit)
  );

  // banks 0 and 1 share writeback bus 0 and read row 0, banks 2 and 3 bus 1 and row 1
  for (genvar bank = 0; bank < 4; bank++) begin : banks
    oed_context_bank context_bank (
      .clk(clk),
      .core_reset(core_reset),
      .read(ad_read_enable[bank]),
      .read_row(ad_read_row[bank / 2]),
      .write(write_valid[bank / 2] & (write_bank[bank / 2] == bank[0])),
      .write_row(write_row[bank / 2]),
      .write_data(write_data[bank / 2]),
      .sweep_active(sweep_active),
      .sweep_row(sweep_row),
      .read_data(bank_data[bank])
    );
  end

  oed_fetch #(.WINDOW_DEPTH(WINDOW_DEPTH)) fetch (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .advance(advance),
    .read_issued(read_issued),
    .ad_bank(ad_bank),
    .bank_data(bank_data),
    .fetched(fetched),
    .cf_valid(cf_valid),
    .cf_op(cf_op),
    .cf_op_write(cf_op_write),
    .cf_op_kind(cf_op_kind),
    .cf_session(cf_session),
    .cf_nbytes(cf_nbytes),
    .cf_payload(cf_payload),
    .cf_slot(cf_slot),
    .cf_hit(cf_hit),
    .cs_valid(cs_valid),
    .cs_op(cs_op),
    .cs_op_write(cs_op_write),
    .cs_op_kind(cs_op_kind),
    .cs_session(cs_session),
    .cs_nbytes(cs_nbytes),
    .cs_payload(cs_payload),
    .cs_slot(cs_slot),
    .cs_select(cs_select)
  );

  oed_select #(.WINDOW_DEPTH(WINDOW_DEPTH)) select (
    .cs_select(cs_select),
    .cs_context(cs_context),
    .cs_session(cs_session),
    .cs_nbytes(cs_nbytes),
    .cs_payload(cs_payload),
    .aligned(aligned),
    .window_context(content),
    .fetched(fetched),
    .al_clear(al_clear),
    .al_session(al_session),
    .sticky_valid(sticky_valid),
    .sticky_session(sticky_session),
    .sticky_bits(sticky_bits),
    .selected(selected),
    .placed(placed),
    .placed_mask(placed_mask)
  );

  oed_aligner #(.WINDOW_DEPTH(WINDOW_DEPTH)) aligner (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .advance(advance),
    .cs_valid(cs_valid),
    .cs_op(cs_op),
    .cs_op_write(cs_op_write),
    .cs_op_kind(cs_op_kind),
    .cs_session(cs_session),
    .cs_nbytes(cs_nbytes),
    .cs_payload(cs_payload),
    .cs_slot(cs_slot),
    .selected(selected),
    .placed(placed),
    .placed_mask(placed_mask),
    .sticky_valid(sticky_valid),
    .sticky_session(sticky_session),
    .sticky_bits(sticky_bits),
    .aligned(aligned),
    .al_clear(al_clear),
    .al_session(al_session),
    .al_context(al_context),
    .al_slot(al_slot),
    .exit_valid(exit_valid),
    .type_enable(type_enable),
    .type_write(type_write),
    .type_address(type_address),
    .type_write_data(type_write_data),
    .out_item(out_item),
    .out_message(out_message),
    .out_check(out_check),
    .out_op(out_op),
    .out_op_type(out_op_type),
    .out_op_rdata(out_op_rdata),
    .out_verdict(out_verdict),
    .out_length(out_length),
    .out_carry_len(out_carry_len),
    .out_head(out_head),
    .out_payload(out_payload)
  );

  oed_validator #(.WINDOW_DEPTH(WINDOW_DEPTH)) validator (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .advance(advance),
    .sweep_active(sweep_active),
    .sweep_row(sweep_row),
    .type_enable(type_enable),
    .type_write(type_write),
    .type_address(type_address),
    .type_write_data(type_write_data),
    .out_item(out_item),
    .out_message(out_message),
    .out_check(out_check),
    .out_op(out_op),
    .out_op_type(out_op_type),
    .out_op_rdata(out_op_rdata),
    .out_verdict(out_verdict),
    .out_length(out_length),
    .out_carry_len(out_carry_len),
    .out_head(out_head),
    .out_payload(out_payload),
    .al_session(al_session),
    .al_slot(al_slot),
    .sticky_valid(sticky_valid),
    .sticky_session(sticky_session),
    .sticky_slot(sticky_slot),
    .sticky_bits(sticky_bits),
    .op_done(op_done),
    .op_rdata(op_rdata),
    .va_valid(va_valid),
    .va_session(va_session),
    .va_verdict(va_verdict),
    .va_head(va_head),
    .va_carry_len(va_carry_len),
    .va_payload(va_payload),
    .va_length(va_length)
  );

  oed_window #(.WINDOW_DEPTH(WINDOW_DEPTH)) window (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .allocate(allocate),
    .allocate_slot(allocate_slot),
    .allocate_session(allocate_session),
    .ad_context(ad_context),
    .ad_slot(ad_slot),
    .cf_context(cf_context),
    .cf_slot(cf_slot),
    .cs_context(cs_context),
    .cs_slot(cs_slot),
    .al_context(al_context),
    .al_slot(al_slot),
    .exit_valid(exit_valid),
    .exit_session(al_session),
    .exit_context(aligned),
    .sticky_valid(sticky_valid),
    .sticky_slot(sticky_slot),
    .sticky_bits(sticky_bits),
    .written(written),
    .tag_valid(tag_valid),
    .tag_session(tag_session),
    .dirty(dirty),
    .slot_free(slot_free),
    .slot_spare(slot_spare),
    .evicting(evicting),
    .urgent(urgent),
    .bank_blocked(bank_blocked),
    .content_session(content_session),
    .content(content)
  );

  oed_writeback #(.WINDOW_DEPTH(WINDOW_DEPTH)) writeback (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .dirty(dirty),
    .evicting(evicting),
    .urgent(urgent),
    .content_session(content_session),
    .content(content),
    .read_claim(read_claim),
    .read_bank(read_bank),
    .sticky_valid(sticky_valid),
    .sticky_slot(sticky_slot),
    .sticky_bits(sticky_bits),
    .written(written),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_row(write_row),
    .write_data(write_data)
  );

endmodule
