`timescale 1ps / 1ps

module oed_xcheck_tb;

  localparam int CLK_HIGH = 470;
  localparam int CLK_LOW = 471;
  localparam int CLK_PERIOD = CLK_HIGH + CLK_LOW;
  localparam int PCLK_HALF = 5000;
  localparam int PCLK_PHASE = 3217;
  localparam int RESET_CLK_CYCLES = 32;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int SYNC_CYCLES = 2;
  localparam int SWEEP_CYCLES = 256;
  localparam int CORE_SAMPLE_LEAD = 20;
  localparam int APB_SAMPLE_LEAD = 100;
  localparam int REPORT_LIMIT = 8;
  localparam int FAILURE_LIMIT = 2000;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         pclk = 1'b0;
  logic         presetn;

  logic         s_axis_tvalid;
  wire          s_axis_tready;
  logic [255:0] s_axis_tdata;
  logic [31:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic [9:0]   s_axis_tuser;

  wire          m_axis_tvalid;
  logic         m_axis_tready;
  wire  [511:0] m_axis_tdata;
  wire  [63:0]  m_axis_tkeep;
  wire  [15:0]  m_axis_tuser;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [15:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  oed dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  initial
    forever begin
      #CLK_LOW clk = 1'b1;
      #CLK_HIGH clk = 1'b0;
    end

  initial begin
    #PCLK_PHASE;
    forever begin
      pclk = 1'b1;
      #PCLK_HALF pclk = 1'b0;
      #PCLK_HALF;
    end
  end

  // sample points, shortly before each rising edge
  event core_sample;
  event apb_sample;

  always @(negedge clk) begin
    #(CLK_LOW - CORE_SAMPLE_LEAD);
    ->core_sample;
  end

  always @(negedge pclk) begin
    #(PCLK_HALF - APB_SAMPLE_LEAD);
    ->apb_sample;
  end

  // cycle counts
  longint core_cycle = 0;
  longint apb_cycle = 0;
  longint core_release_cycle = -1;
  longint apb_release_cycle = -1;
  bit core_in_reset = 1'b0;
  bit apb_in_reset = 1'b0;

  always @(posedge clk)
    core_cycle <= core_cycle + 1;

  always @(posedge pclk)
    apb_cycle <= apb_cycle + 1;

  function automatic longint core_since_release();
    return (core_release_cycle < 0) ? -1 : core_cycle - core_release_cycle;
  endfunction

  function automatic longint apb_since_release();
    return (apb_release_cycle < 0) ? -1 : apb_cycle - apb_release_cycle;
  endfunction

  // failures
  int failures = 0;
  int reported [string];
  string first_failure = "";

  function automatic void fail(string name, string text);
    string line;
    failures++;
    line = $sformatf("%s: %s at %0t ps, %s, %s", name, text, $time,
                     (core_release_cycle < 0) ? "before rst_n release" : $sformatf("clk cycle %0d after rst_n release", core_since_release()),
                     (apb_release_cycle < 0) ? "before presetn release" : $sformatf("pclk cycle %0d after presetn release", apb_since_release()));
    if (first_failure == "")
      first_failure = line;
    if (!reported.exists(name))
      reported[name] = 0;
    reported[name]++;
    if (reported[name] <= REPORT_LIMIT)
      $error("%s", line);
    else if (reported[name] == REPORT_LIMIT + 1)
      $display("note: further failures of %s are counted, not printed", name);
  endfunction

  // core side checks
  longint core_checks = 0;
  longint egress_beats = 0;

  always @(core_sample) begin
    if (core_in_reset || (core_release_cycle >= 0 && core_since_release() <= SYNC_CYCLES)) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready", $sformatf("%b while the core is in reset", s_axis_tready));
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid", $sformatf("%b while the core is in reset", m_axis_tvalid));
    end else if (core_release_cycle >= 0) begin
      core_checks++;
      if ($isunknown(s_axis_tready))
        fail("s_axis_tready", $sformatf("%b", s_axis_tready));
      if ($isunknown(m_axis_tvalid))
        fail("m_axis_tvalid", $sformatf("%b", m_axis_tvalid));
      if (m_axis_tvalid === 1'b1) begin
        if ($isunknown(m_axis_tkeep))
          fail("m_axis_tkeep", $sformatf("%h with m_axis_tvalid high", m_axis_tkeep));
        if ($isunknown(m_axis_tuser))
          fail("m_axis_tuser", $sformatf("%h with m_axis_tvalid high", m_axis_tuser));
        for (int index = 0; index < 64; index++)
          if ($isunknown(m_axis_tdata[8 * index +: 8]))
            fail("m_axis_tdata", $sformatf("byte %0d is %h, %s", index, m_axis_tdata[8 * index +: 8],
                                           (m_axis_tkeep[index] === 1'b1) ? "under tkeep" : "above the beat length"));
        if (m_axis_tready === 1'b1)
          egress_beats++;
      end
    end
  end

  // APB side checks
  longint apb_checks = 0;
  longint completed_reads = 0;
  longint completed_writes = 0;
  longint error_completions = 0;

  always @(apb_sample) begin
    if (apb_in_reset || (apb_release_cycle >= 0 && apb_since_release() <= SYNC_CYCLES)) begin
      if (apb_pready !== 1'b0)
        fail("apb_pready", $sformatf("%b while the bridge is in reset", apb_pready));
    end else if (apb_release_cycle >= 0) begin
      apb_checks++;
      if ($isunknown(apb_pready))
        fail("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr))
        fail("apb_pslverr", $sformatf("%b", apb_pslverr));
      if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
        if (apb_pslverr === 1'b1)
          error_completions++;
        if (apb_pwrite === 1'b0) begin
          completed_reads++;
          if ($isunknown(apb_prdata))
            fail("apb_prdata", $sformatf("%h on a completed read of 0x%h", apb_prdata, apb_paddr));
        end else
          completed_writes++;
      end
    end
  end

  // idle inputs
  // Data and address lines are driven X whenever their bus is idle, so that a control output
  // that depends on them shows up as unknown.
  task automatic ingress_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = 'x;
    s_axis_tkeep  = 'x;
    s_axis_tlast  = 1'bx;
    s_axis_tuser  = 'x;
  endtask

  task automatic apb_idle();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'bx;
    apb_paddr   = 'x;
    apb_pwdata  = 'x;
    apb_pstrb   = 'x;
    apb_pprot   = 'x;
  endtask

  // APB master
  localparam int APB_WAIT_LIMIT = 400;

  int apb_waits = 0;

  task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output logic error);
    int waits;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : 'x;
    apb_pstrb   = write ? strobe : 4'b0000;
    apb_pprot   = 3'b000;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(apb_sample);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits == APB_WAIT_LIMIT) begin
        fail("apb_pready", $sformatf("access to 0x%h not completed after %0d pclk cycles", address, waits));
        break;
      end
    end
    apb_waits = waits;
    read_data = apb_prdata;
    error     = apb_pslverr;
    @(negedge pclk);
    apb_idle();
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, data, 4'b1111, unused, error);
    if (error !== 1'b0)
      $display("note: write of 0x%h to 0x%h completed with pslverr %b", data, address, error);
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'd0, 4'b0000, data, error);
    $display("read 0x%h: 0x%h, pslverr %b, %0d wait cycles", address, data, error, apb_waits);
  endtask

  function automatic logic [15:0] session_control(input int session);
    return 16'h4000 + 16'(16 * session);
  endfunction

  function automatic logic [15:0] session_sequence(input int session);
    return 16'h4004 + 16'(16 * session);
  endfunction

  function automatic logic [15:0] type_entry(input int kind);
    return 16'h8000 + 16'(4 * kind);
  endfunction

  // message streams
  logic [7:0] stream [int][$];
  int expected_beats = 0;

  task automatic add_message(input int session, input int length, input int kind, input logic [31:0] number);
    stream[session].push_back(8'(length >> 8));
    stream[session].push_back(8'(length));
    stream[session].push_back(8'(kind));
    for (int index = 3; index >= 0; index--)
      stream[session].push_back(number[8 * index +: 8]);
    for (int index = 7; index < length; index++)
      stream[session].push_back(8'(session * 17 + index));
    if (length >= 32 && length <= 64)
      expected_beats++;
  endtask

  task automatic add_bytes(input int session, input int count);
    for (int index = 0; index < count; index++)
      stream[session].push_back(8'(8'hA5 ^ index));
  endtask

  // ingress driver
  longint ingress_beats = 0;
  bit hold_egress = 1'b0;
  bit hold_started = 1'b0;

  task automatic send_beat(input int session, input int count, input logic last);
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = '0;
    for (int index = 0; index < count; index++)
      s_axis_tdata[8 * index +: 8] = stream[session].pop_front();
    s_axis_tkeep  = 32'((64'd1 << count) - 1);
    s_axis_tlast  = last;
    s_axis_tuser  = 10'(session);
    forever begin
      @(core_sample);
      if (s_axis_tready === 1'b1)
        break;
    end
    ingress_beats++;
  endtask

  task automatic send_segment(input int session, input int count);
    int left;
    left = count;
    while (left > 0) begin
      send_beat(session, (left > 32) ? 32 : left, left <= 32);
      left -= 32;
    end
    @(negedge clk);
    ingress_idle();
  endtask

  // egress ready
  // Ready stays low through the core reset and the sweep, then drops one cycle in five and
  // for the whole stretch that the ingress driver asks for.
  bit egress_open = 1'b0;

  always @(negedge clk)
    m_axis_tready <= egress_open & ~hold_egress & (core_cycle % 5 != 2);

  // reset and traffic
  bit core_ready = 1'b0;
  bit config_done = 1'b0;
  bit traffic_done = 1'b0;
  longint sweep_end_cycle = -1;

  localparam int TIME_LIMIT_NS = 50000;

  initial begin
    wait (failures >= FAILURE_LIMIT);
    $display("note: stopped after %0d failures", failures);
    finish_run();
  end

  initial begin
    #(longint'(TIME_LIMIT_NS) * 1000);
    fail("time", "the run did not finish");
    finish_run();
  end

  initial begin
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    m_axis_tready = 1'b0;
    ingress_idle();
    apb_idle();

    // both resets from the first picosecond, each for its minimum length
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    core_in_reset = 1'b1;
    apb_in_reset = 1'b1;
    fork
      begin
        #(RESET_CLK_CYCLES * CLK_PERIOD);
        rst_n = 1'b1;
        core_in_reset = 1'b0;
        core_release_cycle = core_cycle;
      end
      begin
        #(RESET_PCLK_CYCLES * 2 * PCLK_HALF);
        presetn = 1'b1;
        apb_in_reset = 1'b0;
        apb_release_cycle = apb_cycle;
      end
    join

    fork
      apb_sequence();
      traffic();
    join

    // drain
    fork
      begin
        wait (egress_beats >= expected_beats);
        repeat (20) @(core_sample);
      end
      begin
        repeat (2000) @(core_sample);
      end
    join_any
    disable fork;
    finish_run();
  end

  task automatic traffic();
    // wait out the sweep with egress held
    fork
      begin
        do
          @(core_sample);
        while (s_axis_tready !== 1'b1);
        sweep_end_cycle = core_since_release();
        $display("s_axis_tready rose %0d clk cycles after rst_n release", sweep_end_cycle);
      end
      begin
        repeat (SWEEP_CYCLES + 200) @(core_sample);
        fail("s_axis_tready", "never rose after the sweep");
        finish_run();
      end
    join_any
    disable fork;
    core_ready = 1'b1;
    egress_open = 1'b1;
    wait (config_done);

    // sessions 3 and 7 share bank 3, 6 is in bank 2, 9 in bank 1 and 12 in bank 0
    add_message(3, 40, 5, 100);
    add_message(3, 32, 5, 101);
    add_message(3, 64, 5, 102);
    add_message(3, 32, 5, 103);
    add_message(6, 36, 6, 0);
    add_message(6, 48, 6, 1);
    add_message(9, 33, 5, 0);
    add_message(7, 45, 9, 7);
    // length 16 gives one framing report and halts session 12
    add_message(12, 16, 5, 0);
    add_bytes(12, 14);
    expected_beats++;

    add_message(9, 32, 5, 1);
    add_message(9, 32, 5, 2);
    add_message(7, 33, 5, 8);

    send_segment(3, 40);
    send_segment(6, 36);
    send_segment(3, 20);
    send_segment(9, 33);
    send_segment(3, 76);
    repeat (3) @(negedge clk);
    send_segment(7, 45);
    send_segment(12, 20);

    // backpressure that fills the egress and holds the pipeline, with a session access behind it
    hold_egress = 1'b1;
    send_segment(6, 48);
    send_segment(12, 10);
    send_segment(9, 32);
    send_segment(9, 32);
    send_segment(7, 33);
    repeat (20) @(negedge clk);
    hold_started = 1'b1;
    repeat (80) @(negedge clk);
    hold_egress = 1'b0;

    send_segment(3, 32);
    traffic_done = 1'b1;
  endtask

  task automatic apb_sequence();
    logic [31:0] data;
    logic        error;
    int          polls;

    // the core is still sweeping here, so session and type accesses fail
    repeat (SYNC_CYCLES) @(negedge pclk);
    apb_read(16'h0000, data);
    apb_read(16'h0004, data);
    apb_read(session_control(0), data);
    apb_access(1'b1, type_entry(1), 32'h8000_4020, 4'b1111, data, error);

    polls = 0;
    do begin
      apb_read(16'h0004, data);
      polls++;
    end while (data[0] !== 1'b1 && polls < 100);
    if (data[0] !== 1'b1)
      fail("apb_prdata", "STATUS.READY never read 1");
    wait (core_ready);

    // type 5 takes 32 to 64 bytes, type 6 32 to 40, type 9 stays disabled
    apb_write(type_entry(5), 32'h8000_4020);
    apb_write(type_entry(6), 32'h8000_2820);
    apb_write(session_control(3), 32'h0000_0001);
    apb_write(session_control(6), 32'h0000_0001);
    apb_write(session_control(7), 32'h0000_0001);
    apb_write(session_control(12), 32'h0000_0001);
    apb_write(session_sequence(3), 32'd100);

    // error completions
    apb_read(16'h0008, data);
    apb_access(1'b1, 16'h0000, 32'h1234_5678, 4'b1111, data, error);
    apb_access(1'b1, type_entry(7), 32'h8000_4020, 4'b0011, data, error);
    apb_read(session_control(3) + 16'h8, data);
    config_done = 1'b1;

    // accesses while egress is held and while traffic runs
    wait (hold_started);
    apb_read(session_control(6), data);
    apb_write(session_control(9), 32'h0000_0003);
    apb_read(session_control(3), data);
    apb_read(type_entry(5), data);
    wait (traffic_done);

    repeat (20) @(negedge pclk);
    apb_read(session_control(3), data);
    apb_read(session_sequence(3), data);
    apb_read(session_control(12), data);
    apb_write(session_control(12), 32'h0000_0007);
    apb_read(session_control(12), data);
    apb_read(type_entry(6), data);
    apb_read(16'h0004, data);
  endtask

  // summary
  task automatic finish_run();
    if (egress_beats != expected_beats)
      fail("m_axis_tvalid", $sformatf("%0d egress beats transferred, %0d expected", egress_beats, expected_beats));
    if (completed_reads == 0 || core_checks == 0 || apb_checks == 0)
      fail("run", "nothing was checked");
    $display("checked %0d clk cycles and %0d pclk cycles, %0d ingress beats, %0d egress beats, %0d reads, %0d writes, %0d error completions",
             core_checks, apb_checks, ingress_beats, egress_beats, completed_reads, completed_writes, error_completions);
    foreach (reported[name])
      $display("failures of %s: %0d", name, reported[name]);
    if (failures == 0) begin
      $display("XCHECK PASS");
      $finish;
    end else begin
      $display("first failure: %s", first_failure);
      $display("XCHECK FAIL: %0d failures", failures);
      $fatal(1, "x-check failed");
    end
  endtask

endmodule
