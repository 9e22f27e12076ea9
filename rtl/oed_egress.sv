module oed_egress (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         pk_valid,
  input  logic         st_valid,
  input  logic [511:0] st_data,
  input  logic [63:0]  st_keep,
  input  logic [15:0]  st_user,

  output logic         advance,
  output logic         advance_next,

  output logic         valid,
  input  logic         m_axis_tready,
  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic [15:0]  m_axis_tuser
);

  localparam int BEAT_WIDTH = 512 + 64 + 16;

  typedef logic [BEAT_WIDTH-1:0] beat_t;

  beat_t      arriving;
  beat_t      skid [2];
  beat_t      port;
  logic [1:0] skid_count;
  logic       skid_write;
  logic       skid_read;

  logic arrival;
  logic port_free;
  logic bypass;
  logic skid_take;
  logic port_load;

  assign arriving  = {st_user, st_keep, st_data};
  assign arrival   = advance & st_valid;

  // the raw ready reaches only the port gate, the valid flop and the skid pointers
  assign port_free = ~valid | m_axis_tready;
  assign bypass    = arrival & (skid_count == 2'd0) & port_free;
  assign skid_take = port_free & (skid_count != 2'd0);
  assign port_load = port_free & ((skid_count != 2'd0) | arrival);

  // the next advance needs a free place for the beat that ST will hold, whatever the ready does
  logic station_next;

  assign station_next = advance ? pk_valid : st_valid;
  assign advance_next = ~station_next
                      | ~((skid_count == 2'd2) | ((skid_count == 2'd1) & arrival));

  always_ff @(posedge clk) begin
    if (core_reset)
      advance <= 1'b0;
    else
      advance <= advance_next;
  end

  // skid entries, written from flops alone
  for (genvar entry = 0; entry < 2; entry++) begin : skid_entry
    logic entry_clk;

    oed_clock_gate gate (
      .clk         (clk),
      .enable      ((arrival & (skid_write == 1'(entry))) | core_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    beat_t value;

    always_ff @(posedge entry_clk) begin
      value <= arriving;
    end

    assign skid[entry] = value;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      skid_count <= 2'd0;
      skid_write <= 1'b0;
      skid_read  <= 1'b0;
    end else begin
      skid_count <= skid_count + {1'b0, arrival & ~bypass} - {1'b0, skid_take};
      if (arrival & ~bypass)
        skid_write <= ~skid_write;
      if (skid_take)
        skid_read <= ~skid_read;
    end
  end

  // port registers
  logic port_clk;

  oed_clock_gate port_gate (
    .clk         (clk),
    .enable      (port_load | core_reset),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port <= (skid_count != 2'd0) ? skid[skid_read] : arriving;
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      valid <= 1'b0;
    else
      valid <= (valid & ~m_axis_tready) | (skid_count != 2'd0) | arrival;
  end

  assign m_axis_tdata = port[511:0];
  assign m_axis_tkeep = port[575:512];
  assign m_axis_tuser = port[591:576];

  always_ff @(posedge clk) begin
    if (!core_reset)
      assert (!(arrival && skid_count == 2'd2));
  end

endmodule
