module oed_station (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         advance,

  input  logic         pk_valid,
  input  logic [511:0] pk_data,
  input  logic [63:0]  pk_keep,
  input  logic [15:0]  pk_user,

  output logic         st_valid,
  output logic [511:0] st_data,
  output logic [63:0]  st_keep,
  output logic [15:0]  st_user
);

  logic data_clk;

  oed_clock_gate gate (
    .clk         (clk),
    .enable      ((advance & pk_valid) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    st_data <= pk_data;
    st_keep <= pk_keep;
    st_user <= pk_user;
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      st_valid <= 1'b0;
    else if (advance)
      st_valid <= pk_valid;
  end

endmodule
