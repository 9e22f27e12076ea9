module oed_validator #(
  parameter int WINDOW_DEPTH = 4,
  localparam int SLOT_BITS = $clog2(WINDOW_DEPTH)
) (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  scan_en,
  input  logic                  advance,

  input  logic                  sweep_active,
  input  logic [7:0]            sweep_row,

  input  logic                  type_enable,
  input  logic                  type_write,
  input  logic [7:0]            type_address,
  input  logic [31:0]           type_write_data,

  input  logic                  out_item,
  input  logic                  out_message,
  input  logic                  out_check,
  input  logic                  out_op,
  input  logic                  out_op_type,
  input  logic [31:0]           out_op_rdata,
  input  logic [3:0]            out_verdict,
  input  logic [6:0]            out_length,
  input  logic [5:0]            out_carry_len,
  input  logic [511:0]          out_head,
  input  logic [255:0]          out_payload,
  input  logic [9:0]            al_session,
  input  logic [SLOT_BITS-1:0]  al_slot,

  output logic                  sticky_valid,
  output logic [9:0]            sticky_session,
  output logic [SLOT_BITS-1:0]  sticky_slot,
  output logic [1:0]            sticky_bits,

  output logic                  op_done,
  output logic [31:0]           op_rdata,

  output logic                  va_valid,
  output logic [9:0]            va_session,
  output logic [5:0]            va_verdict,
  output logic [511:0]          va_head,
  output logic [5:0]            va_carry_len,
  output logic [255:0]          va_payload,
  output logic [6:0]            va_length
);

  logic        stage_clk;
  logic        hold_clk;
  logic        item;
  logic        message;
  logic        check;
  logic        op;
  logic        op_type;
  logic [31:0] op_state;
  logic [3:0]  verdict;

  // stage register into VA
  oed_clock_gate stage_gate (
    .clk(clk),
    .enable(advance | core_reset),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (core_reset)
      item <= 1'b0;
    else
      item <= out_item;
    message      <= out_message;
    check        <= out_check;
    op           <= out_op;
    op_type      <= out_op_type;
    op_state     <= out_op_rdata;
    verdict      <= out_verdict;
    va_length    <= out_length;
    va_carry_len <= out_carry_len;
    va_head      <= out_head;
    va_payload   <= out_payload;
    va_session   <= al_session;
    sticky_slot  <= al_slot;
  end

  // type table, cleared by the sweep
  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_address;
  logic [31:0] table_write_data;
  logic [31:0] table_read_data;
  logic        fresh;
  logic [31:0] held;
  logic [31:0] entry;

  assign table_enable     = sweep_active | type_enable;
  assign table_write      = sweep_active | type_write;
  assign table_address    = sweep_active ? sweep_row : type_address;
  assign table_write_data = sweep_active ? 32'd0 : type_write_data;

  oed_sram_256x32 type_table (
    .clk(clk),
    .enable(table_enable),
    .write(table_write),
    .address(table_address),
    .write_data(table_write_data),
    .read_data(table_read_data)
  );

  // the macro output is valid only in the cycle after its read, so it is held for an item
  // that stays in VA under egress backpressure.
  always_ff @(posedge clk)
    if (core_reset)
      fresh <= 1'b0;
    else
      fresh <= type_enable & ~type_write;

  oed_clock_gate hold_gate (
    .clk(clk),
    .enable(fresh | core_reset),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk)
    held <= table_read_data;

  assign entry = fresh ? table_read_data : held;

  // verdict
  logic type_error;
  logic length_error;

  assign type_error   = check & ~entry[31];
  assign length_error = check & entry[31] & ((va_length < entry[6:0]) | (va_length > entry[14:8]));

  assign va_valid   = item & message;
  assign va_verdict = {verdict, type_error, length_error};

  assign sticky_valid   = item & check;
  assign sticky_session = va_session;
  assign sticky_bits    = {type_error, length_error};

  // operation completion
  assign op_done  = advance & item & op;
  assign op_rdata = op_type ? entry : op_state;

endmodule
