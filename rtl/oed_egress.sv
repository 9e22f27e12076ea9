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
  output logic         advance_ahead,
  output logic         advance_far,

  output logic         valid,
  input  logic         m_axis_tready,
  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic [15:0]  m_axis_tuser
);

  localparam int BEAT_WIDTH = 512 + 64 + 16;
  localparam int SKID_DEPTH = 3;

  typedef logic [BEAT_WIDTH-1:0] beat_t;

  beat_t      arriving;
  beat_t      skid [SKID_DEPTH];
  beat_t      port;
  logic [1:0] skid_count;
  logic [1:0] skid_write;
  logic [1:0] skid_read;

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

  // advance two cycles ahead, as if the port took nothing from now on
  // Before that advance takes effect, the beat arriving now and the one ST can hand over next
  // cycle may both go into the skid, so both are counted against its three entries.
  logic       station_next;
  logic       arrival_next;
  logic [2:0] committed;

  assign station_next = advance ? pk_valid : st_valid;
  assign arrival_next = advance_ahead & station_next;
  assign committed    = {1'b0, skid_count} + {2'b0, arrival} + {2'b0, arrival_next};
  assign advance_far  = committed < 3'(SKID_DEPTH);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      advance_ahead <= 1'b0;
      advance       <= 1'b0;
    end else begin
      advance_ahead <= advance_far;
      advance       <= advance_ahead;
    end
  end

  // skid entries, written from flops alone
  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : skid_entry
    logic entry_clk;

    oed_clock_gate gate (
      .clk         (clk),
      .enable      ((arrival & (skid_write == 2'(entry))) | core_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    beat_t value;

    always_ff @(posedge entry_clk) begin
      value <= arriving;
    end

    assign skid[entry] = value;
  end

  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    return (entry == 2'(SKID_DEPTH - 1)) ? 2'd0 : entry + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (core_reset) begin
      skid_count <= 2'd0;
      skid_write <= 2'd0;
      skid_read  <= 2'd0;
    end else begin
      skid_count <= skid_count + {1'b0, arrival & ~bypass} - {1'b0, skid_take};
      if (arrival & ~bypass)
        skid_write <= next_entry(skid_write);
      if (skid_take)
        skid_read <= next_entry(skid_read);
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

  // skid head
  // Pointer value 3 never occurs and reads entry 0, so that the read is defined for every value.
  beat_t skid_head;

  always_comb
    case (skid_read)
      2'd1:    skid_head = skid[1];
      2'd2:    skid_head = skid[2];
      default: skid_head = skid[0];
    endcase

  always_ff @(posedge port_clk) begin
    port <= (skid_count != 2'd0) ? skid_head : arriving;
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
      assert (!(arrival && skid_count == 2'(SKID_DEPTH)));
  end

endmodule
