module oed #(
  parameter int WINDOW_DEPTH = 5
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [9:0]   s_axis_tuser,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic [15:0]  m_axis_tuser,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic core_reset_n;
  logic core_reset;
  logic apb_reset_n;
  logic apb_reset;

  oed_reset_sync core_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset_n    (core_reset_n)
  );

  oed_reset_sync apb_reset_sync (
    .clk        (pclk),
    .reset_in_n (presetn),
    .test_mode  (test_mode),
    .reset_n    (apb_reset_n)
  );

  assign core_reset = ~core_reset_n;
  assign apb_reset  = ~apb_reset_n;

  // reset sweep
  logic       sweep_active;
  logic [7:0] sweep_row;

  oed_sweep sweep (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .sweep_active (sweep_active),
    .sweep_row    (sweep_row)
  );

  // ingress
  logic         ingress_ready;
  logic         head_valid;
  logic [255:0] head_data;
  logic [5:0]   head_nbytes;
  logic         head_last;
  logic         head_first;
  logic [9:0]   head_session;
  logic         head_pop;

  oed_ingress ingress (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .sweep_active  (sweep_active),
    .s_axis_tvalid (s_axis_tvalid),
    .ready         (ingress_ready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_nbytes   (head_nbytes),
    .head_last     (head_last),
    .head_first    (head_first),
    .head_session  (head_session),
    .head_pop      (head_pop)
  );

  // the handshake outputs drop as soon as their reset asserts
  assign s_axis_tready = ingress_ready & core_reset_n;

  // apb access crossing
  logic        request;
  logic        hold_write;
  logic [1:0]  hold_kind;
  logic [9:0]  hold_index;
  logic [31:0] hold_wdata;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        core_ready;
  logic        bridge_ready;

  oed_apb_bridge #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) apb_bridge (
    .pclk          (pclk),
    .apb_reset     (apb_reset),
    .scan_en       (scan_en),
    .apb_psel      (apb_psel),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr[15:2]),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .ready         (bridge_ready),
    .apb_pslverr   (apb_pslverr),
    .request       (request),
    .hold_write    (hold_write),
    .hold_kind     (hold_kind),
    .hold_index    (hold_index),
    .hold_wdata    (hold_wdata),
    .acknowledge   (acknowledge),
    .response_data (response_data),
    .core_ready    (core_ready)
  );

  assign apb_pready = bridge_ready & apb_reset_n;

  logic        op_valid;
  logic        op_write;
  logic [1:0]  op_kind;
  logic [9:0]  op_index;
  logic [31:0] op_wdata;
  logic        op_taken;
  logic        op_done;
  logic [31:0] op_rdata;

  oed_apb_core apb_core (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .sweep_active  (sweep_active),
    .request       (request),
    .hold_write    (hold_write),
    .hold_kind     (hold_kind),
    .hold_index    (hold_index),
    .hold_wdata    (hold_wdata),
    .acknowledge   (acknowledge),
    .response_data (response_data),
    .core_ready    (core_ready),
    .op_valid      (op_valid),
    .op_write      (op_write),
    .op_kind       (op_kind),
    .op_index      (op_index),
    .op_wdata      (op_wdata),
    .op_taken      (op_taken),
    .op_done       (op_done),
    .op_rdata      (op_rdata)
  );

  // context path, HD to VA
  logic         advance;
  logic         advance_ahead;
  logic         advance_far;
  logic         va_valid;
  logic [9:0]   va_session;
  logic [5:0]   va_verdict;
  logic [511:0] va_head;
  logic [5:0]   va_carry_len;
  logic [255:0] va_payload;
  logic [6:0]   va_length;

  oed_context #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) context_path (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .advance       (advance),
    .advance_ahead (advance_ahead),
    .advance_far   (advance_far),
    .sweep_active  (sweep_active),
    .sweep_row     (sweep_row),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_nbytes   (head_nbytes),
    .head_last     (head_last),
    .head_first    (head_first),
    .head_session  (head_session),
    .head_pop      (head_pop),
    .op_valid      (op_valid),
    .op_write      (op_write),
    .op_kind       (op_kind),
    .op_index      (op_index),
    .op_wdata      (op_wdata),
    .op_taken      (op_taken),
    .op_done       (op_done),
    .op_rdata      (op_rdata),
    .va_valid      (va_valid),
    .va_session    (va_session),
    .va_verdict    (va_verdict),
    .va_head       (va_head),
    .va_carry_len  (va_carry_len),
    .va_payload    (va_payload),
    .va_length     (va_length)
  );

  // egress
  logic         pk_valid;
  logic [511:0] pk_data;
  logic [63:0]  pk_keep;
  logic [15:0]  pk_user;
  logic         st_valid;
  logic [511:0] st_data;
  logic [63:0]  st_keep;
  logic [15:0]  st_user;
  logic         egress_valid;

  oed_packer packer (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .advance      (advance),
    .va_valid     (va_valid),
    .va_session   (va_session),
    .va_verdict   (va_verdict),
    .va_head      (va_head),
    .va_carry_len (va_carry_len),
    .va_payload   (va_payload),
    .va_length    (va_length),
    .pk_valid     (pk_valid),
    .pk_data      (pk_data),
    .pk_keep      (pk_keep),
    .pk_user      (pk_user)
  );

  oed_station station (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .advance    (advance),
    .pk_valid   (pk_valid),
    .pk_data    (pk_data),
    .pk_keep    (pk_keep),
    .pk_user    (pk_user),
    .st_valid   (st_valid),
    .st_data    (st_data),
    .st_keep    (st_keep),
    .st_user    (st_user)
  );

  oed_egress egress (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .pk_valid      (pk_valid),
    .st_valid      (st_valid),
    .st_data       (st_data),
    .st_keep       (st_keep),
    .st_user       (st_user),
    .advance       (advance),
    .advance_ahead (advance_ahead),
    .advance_far   (advance_far),
    .valid         (egress_valid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser)
  );

  assign m_axis_tvalid = egress_valid & core_reset_n;

  // scan chains are stitched after placement. the bridge follows the transfer phase
  // from its own state, and pprot and the byte offset select nothing
  logic unused_inputs;

  assign unused_inputs = ^{scan_in, apb_penable, apb_pprot, apb_paddr[1:0]};
  assign scan_out      = 16'd0;

endmodule
