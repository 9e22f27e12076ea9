`timescale 1ns / 1ps

module oed_scan_tb;

  localparam int CHAINS = 16;
  localparam int TAIL = 400;
  localparam int LEAST_COMPARED = 64;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  wire          s_axis_tready;
  wire          m_axis_tvalid;
  wire  [511:0] m_axis_tdata;
  wire  [63:0]  m_axis_tkeep;
  wire  [15:0]  m_axis_tuser;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  oed dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (256'd0),
    .s_axis_tkeep  (32'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (10'd0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (16'd0),
    .apb_pwdata    (32'd0),
    .apb_pstrb     (4'd0),
    .apb_pprot     (3'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // expected chains
  int length [CHAINS];
  bit inverted [CHAINS];
  int shifts;

  task automatic read_table();
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    int found;
    found = 0;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    while ($fscanf(file, "%d %d %d", chain, chain_length, chain_inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1)
        $fatal(1, "bad line in %s: %0d %0d %0d", path, chain, chain_length, chain_inverted);
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
      found++;
    end
    $fclose(file);
    if (found != CHAINS)
      $fatal(1, "%s lists %0d chains, %0d expected", path, found, CHAINS);
  endtask

  // patterns
  // Every chain gets alternating bits, pairs, a walking one and a walking zero, then a
  // pseudo-random tail seeded by its number, so that a crossed chain cannot match.
  logic [CHAINS-1:0] stimulus [$];
  logic [CHAINS-1:0] response [$];

  function automatic bit pattern_bit(int chain, int shift, ref logic [15:0] lfsr);
    if (shift < 32)
      return shift[0];
    if (shift < 64)
      return shift[1];
    if (shift < 96)
      return shift - 64 == chain + 8;
    if (shift < 128)
      return shift - 96 != chain + 8;
    lfsr = {lfsr[14:0], 1'b0} ^ (lfsr[15] ? 16'h1021 : 16'h0000);
    return lfsr[0];
  endfunction

  task automatic build_patterns();
    logic [15:0] lfsr [CHAINS];
    int longest;
    longest = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h1357);
    end
    shifts = longest + TAIL;
    for (int shift = 0; shift < shifts; shift++) begin
      logic [CHAINS-1:0] word;
      for (int chain = 0; chain < CHAINS; chain++)
        word[chain] = pattern_bit(chain, shift, lfsr[chain]);
      stimulus.push_back(word);
    end
  endtask

  // shift
  // Both clocks run at the shift period in phase. scan_in changes 1 ns after the falling
  // edge and scan_out is sampled 1 ns before the rising edge.
  task automatic shift_all();
    #6;
    for (int shift = 0; shift < shifts; shift++) begin
      scan_in = stimulus[shift];
      #3;
      response.push_back(scan_out);
      #1;
      clk = 1'b1;
      pclk = 1'b1;
      #5;
      clk = 1'b0;
      pclk = 1'b0;
      #1;
    end
  endtask

  // compare
  function automatic int first_difference(int output_chain, int input_chain, int delay, bit invert);
    for (int shift = delay; shift < shifts; shift++)
      if (response[shift][output_chain] !== (stimulus[shift - delay][input_chain] ^ invert))
        return shift;
    return -1;
  endfunction

  function automatic string diagnose(int chain);
    int unknown;
    unknown = 0;
    for (int shift = length[chain]; shift < shifts; shift++)
      unknown += $isunknown(response[shift][chain]);
    if (unknown == shifts - length[chain])
      return "scan_out stays unknown";
    for (int delay = 1; delay <= shifts - LEAST_COMPARED; delay++)
      for (int source = 0; source < CHAINS; source++)
        for (int invert = 0; invert < 2; invert++)
          if (first_difference(chain, source, delay, invert[0]) < 0)
            return $sformatf("scan_out[%0d] carries scan_in[%0d] after %0d shifts%s", chain, source, delay,
                             invert[0] == inverted[chain] ? "" : " with the other polarity");
    return $sformatf("scan_out[%0d] matches no scan_in within %0d shifts, %0d of its samples unknown",
                     chain, shifts - LEAST_COMPARED, unknown);
  endfunction

  initial begin
    int failures;
    int difference;
    read_table();
    build_patterns();
    shift_all();
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      difference = first_difference(chain, chain, length[chain], inverted[chain]);
      if (difference < 0) begin
        $display("chain %0d: %0d flip-flops, %0s, %0d bits compared", chain, length[chain],
                 inverted[chain] ? "inverted" : "not inverted", shifts - length[chain]);
      end else begin
        failures++;
        $display("chain %0d: FAIL, expected %0d flip-flops %0s, first difference at shift %0d, %0s", chain,
                 length[chain], inverted[chain] ? "inverted" : "not inverted", difference, diagnose(chain));
      end
    end
    $display("%0d shifts of every chain at 10 ns", shifts);
    if (failures == 0) begin
      $display("SCAN PASS");
      $finish;
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1, "scan shift failed");
    end
  end

endmodule
