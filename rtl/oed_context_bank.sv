module oed_context_bank (
  input  logic         clk,
  input  logic         core_reset,

  input  logic         read,
  input  logic [7:0]   read_row,

  input  logic         write,
  input  logic [7:0]   write_row,
  input  logic [575:0] write_data,

  input  logic         sweep_active,
  input  logic [7:0]   sweep_row,

  output logic [575:0] read_data
);

  logic [7:0]  carry_address;
  logic [7:0]  state_address;
  logic [63:0] state_write_data;

  // Read and write both come from registers. The writeback never takes a bank that HD claimed in
  // the cycle before, so the two never meet.
  assign carry_address    = write ? write_row : read_row;
  assign state_address    = sweep_active ? sweep_row : carry_address;
  assign state_write_data = sweep_active ? 64'd0 : write_data[575:512];

  // both enables are registers, unknown until the first edge of the reset
  single_port: assert property (@(posedge clk) disable iff (core_reset) !(read && write));

  oed_sram_256x256 carry_low (
    .clk(clk),
    .enable(read | write),
    .write(write),
    .address(carry_address),
    .write_data(write_data[255:0]),
    .read_data(read_data[255:0])
  );

  oed_sram_256x256 carry_high (
    .clk(clk),
    .enable(read | write),
    .write(write),
    .address(carry_address),
    .write_data(write_data[511:256]),
    .read_data(read_data[511:256])
  );

  oed_sram_256x64 parse_state (
    .clk(clk),
    .enable(read | write | sweep_active),
    .write(write | sweep_active),
    .address(state_address),
    .write_data(state_write_data),
    .read_data(read_data[575:512])
  );

endmodule
