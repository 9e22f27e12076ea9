module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched <= ENA | SE;
  end

  // An unknown enable keeps the gated clock low. A rising edge on an unknown clock would
  // otherwise load the flip-flops behind the gate and hide a reset that never reaches them.
  assign GCLK = CLK & (enable_latched === 1'b1);

endmodule
