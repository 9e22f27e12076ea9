module fakeram7_256x32 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [7:0]    addr_in,
  input  logic [31:0]   wd_in,
  output logic [31:0]   rd_out
);

  logic [31:0] storage [256];

  // read data is defined only in the cycle after a read
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      storage[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= storage[addr_in];
    else
      rd_out <= 'x;
  end

endmodule
