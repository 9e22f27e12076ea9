module oed_sweep (
  input  logic       clk,
  input  logic       core_reset,
  input  logic       scan_en,
  output logic       sweep_active,
  output logic [7:0] sweep_row
);

  logic sweep_clk;

  oed_clock_gate gate (
    .clk         (clk),
    .enable      (sweep_active | core_reset),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (core_reset) begin
      sweep_active <= 1'b1;
      sweep_row    <= 8'd0;
    end else begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'hff)
        sweep_active <= 1'b0;
    end
  end

endmodule
