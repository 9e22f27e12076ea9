module oed_writeback #(
  parameter int WINDOW_DEPTH = 4,
  localparam int SLOT_BITS = $clog2(WINDOW_DEPTH)
) (
  input  logic                                 clk,
  input  logic                                 core_reset,
  input  logic                                 scan_en,

  input  logic [WINDOW_DEPTH-1:0]              dirty,
  input  logic [WINDOW_DEPTH-1:0]              evicting,
  input  logic [WINDOW_DEPTH-1:0]              urgent,
  input  logic [WINDOW_DEPTH-1:0][9:0]         content_session,
  input  logic [WINDOW_DEPTH-1:0][575:0]       content,

  input  logic                                 read_claim,
  input  logic [1:0]                           read_bank,

  input  logic                                 sticky_valid,
  input  logic [SLOT_BITS-1:0]                 sticky_slot,
  input  logic [1:0]                           sticky_bits,

  output logic [WINDOW_DEPTH-1:0]              written,

  output logic [1:0]                           write_valid,
  output logic [1:0]                           write_bank,
  output logic [1:0][7:0]                      write_row,
  output logic [1:0][575:0]                    write_data
);

  localparam int STICKY_LENGTH = 512 + 54;

  // one bus per bank pair, kept off the bank that HD claims for its read. The read takes place
  // from AD in the next cycle, as does the write from the registers below.
  logic [1:0][WINDOW_DEPTH-1:0] candidate;
  logic [1:0][SLOT_BITS-1:0]    chosen;
  logic [1:0]                   choice_valid;
  logic [1:0]                   choice_bank;
  logic [1:0][7:0]              choice_row;
  logic [1:0][575:0]            choice_data;

  always_comb
    for (int pair = 0; pair < 2; pair++)
      for (int slot = 0; slot < WINDOW_DEPTH; slot++)
        candidate[pair][slot] = dirty[slot] & (content_session[slot][1] == pair[0]) &
                                ~(read_claim & (content_session[slot][1:0] == read_bank));

  // urgent entries first, then other evicted ones, then the lowest index
  always_comb begin
    choice_valid = '0;
    chosen       = '0;
    for (int pair = 0; pair < 2; pair++) begin
      for (int slot = WINDOW_DEPTH - 1; slot >= 0; slot--)
        if (candidate[pair][slot]) begin
          choice_valid[pair] = 1'b1;
          chosen[pair]       = SLOT_BITS'(slot);
        end
      for (int slot = WINDOW_DEPTH - 1; slot >= 0; slot--)
        if (candidate[pair][slot] & evicting[slot])
          chosen[pair] = SLOT_BITS'(slot);
      for (int slot = WINDOW_DEPTH - 1; slot >= 0; slot--)
        if (candidate[pair][slot] & urgent[slot])
          chosen[pair] = SLOT_BITS'(slot);
    end
  end

  always_comb begin
    written = '0;
    for (int pair = 0; pair < 2; pair++)
      for (int slot = 0; slot < WINDOW_DEPTH; slot++)
        if (choice_valid[pair] & (chosen[pair] == SLOT_BITS'(slot)))
          written[slot] = 1'b1;
  end

  // write data, with errors found in VA this cycle
  always_comb
    for (int pair = 0; pair < 2; pair++) begin
      choice_data[pair] = content[chosen[pair]];
      choice_bank[pair] = content_session[chosen[pair]][0];
      choice_row[pair]  = content_session[chosen[pair]][9:2];
      if (sticky_valid & (sticky_slot == chosen[pair]))
        choice_data[pair][STICKY_LENGTH +: 2] = content[chosen[pair]][STICKY_LENGTH +: 2] | sticky_bits;
    end

  // bus registers, written to the bank one cycle after the choice
  always_ff @(posedge clk)
    if (core_reset)
      write_valid <= '0;
    else
      write_valid <= choice_valid;

  for (genvar pair = 0; pair < 2; pair++) begin : bus
    logic         bus_clk;
    logic         bank;
    logic [7:0]   row;
    logic [575:0] data;

    oed_clock_gate gate (
      .clk(clk),
      .enable(choice_valid[pair]),
      .test_enable(scan_en),
      .gated_clk(bus_clk)
    );

    always_ff @(posedge bus_clk) begin
      bank <= choice_bank[pair];
      row  <= choice_row[pair];
      data <= choice_data[pair];
    end

    assign write_bank[pair] = bank;
    assign write_row[pair]  = row;
    assign write_data[pair] = data;
  end

endmodule
