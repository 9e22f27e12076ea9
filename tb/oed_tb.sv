`timescale 1ns / 1ps

module oed_tb;
  import oed_tb_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;

  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic [9:0]   s_axis_tuser = '0;

  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  wire  [511:0] m_axis_tdata;
  wire  [63:0]  m_axis_tkeep;
  wire  [15:0]  m_axis_tuser;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [15:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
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

  localparam logic [31:0] ID_VALUE = 32'h0ED0_0001;
  localparam int MIN_RESET_CLK = 32;
  localparam int MIN_RESET_PCLK = 4;

  // run settings
  string test_name = "workload";
  real period_ns = 0.941;
  int pclk_half_ps = 5001;
  int pclk_phase_ps = 3137;
  int seed = 1;
  int window_depth = 0;
  longint cycle_limit = 400000;

  int clk_high_ps = 470;
  int clk_low_ps = 471;
  real clk_drive_ns = 0.1;
  real pclk_period_ns = 10.002;
  bit running = 1'b1;
  bit finished = 1'b0;

  // Port values are copied by the clock generators just before each rising edge. Processes
  // that wake on the edge can otherwise see flip-flops of the design that have already
  // taken the edge.
  logic         smp_rst_n = 1'b0;
  logic         smp_s_tvalid = 1'b0;
  logic         smp_s_tready = 1'b0;
  logic [255:0] smp_s_tdata = '0;
  logic [31:0]  smp_s_tkeep = '0;
  logic         smp_s_tlast = 1'b0;
  logic [9:0]   smp_s_tuser = '0;
  int           smp_phase = 0;
  logic         smp_m_tvalid = 1'b0;
  logic         smp_m_tready = 1'b0;
  logic [511:0] smp_m_tdata = '0;
  logic [63:0]  smp_m_tkeep = '0;
  logic [15:0]  smp_m_tuser = '0;
  logic         smp_presetn = 1'b0;
  logic         smp_psel = 1'b0;
  logic         smp_penable = 1'b0;
  logic         smp_pready = 1'b0;
  logic         smp_pslverr = 1'b0;
  logic [31:0]  smp_prdata = '0;
  int presented_phase = 0;

  function automatic void sample_clk_ports();
    smp_rst_n = rst_n;
    smp_s_tvalid = s_axis_tvalid;
    smp_s_tready = s_axis_tready;
    smp_s_tdata = s_axis_tdata;
    smp_s_tkeep = s_axis_tkeep;
    smp_s_tlast = s_axis_tlast;
    smp_s_tuser = s_axis_tuser;
    smp_phase = presented_phase;
    smp_m_tvalid = m_axis_tvalid;
    smp_m_tready = m_axis_tready;
    smp_m_tdata = m_axis_tdata;
    smp_m_tkeep = m_axis_tkeep;
    smp_m_tuser = m_axis_tuser;
  endfunction

  function automatic void sample_pclk_ports();
    smp_presetn = presetn;
    smp_psel = apb_psel;
    smp_penable = apb_penable;
    smp_pready = apb_pready;
    smp_pslverr = apb_pslverr;
    smp_prdata = apb_prdata;
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("pclk_half_ps=%d", pclk_half_ps));
    void'($value$plusargs("pclk_phase_ps=%d", pclk_phase_ps));
    void'($value$plusargs("seed=%d", seed));
    clk_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    clk_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - clk_high_ps;
    clk_drive_ns = period_ns * 0.15;
    pclk_period_ns = 2.0 * pclk_half_ps / 1000.0;
    while (running) begin
      #(real'(clk_low_ps) / 1000.0);
      sample_clk_ports();
      clk = 1'b1;
      #(real'(clk_high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    #(real'(pclk_phase_ps) / 1000.0);
    while (running) begin
      sample_pclk_ports();
      pclk = 1'b1;
      #(real'(pclk_half_ps) / 1000.0);
      pclk = 1'b0;
      #(real'(pclk_half_ps) / 1000.0);
    end
  end

  // failures
  int error_count = 0;
  string first_error = "";
  longint cycle = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count == 1)
      first_error = $sformatf("cycle %0d: %s", cycle, text);
    if (error_count <= 20)
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, text);
  endfunction

  // core reset history
  int core_reset_count = 0;
  realtime core_fall_times [$];
  realtime last_core_release = -1.0e9;
  longint release_cycle = -1000000;
  int apb_reset_count = 0;
  bit ready_seen = 1'b0;

  // scoreboard
  typedef struct packed {
    beat_t        beat;
    logic         deferred;
    logic         timed;
    logic [3:0]   phase;
    logic [31:0]  deferred_index;
    logic [63:0]  first_cycle;
  } expect_t;

  expect_t expect_q [$];
  logic [6:0] deferred_seen [$];
  longint egress_count = 0;
  longint ingress_count = 0;
  int latency_max = 0;
  int latency_count = 0;

  // per phase counters
  longint phase_valid [16];
  longint phase_stall [16];
  longint phase_accept [16];
  longint phase_out [16];
  longint phase_first_out [16];
  longint phase_last_out [16];
  longint phase_first_valid [16];
  longint phase_last_valid [16];

  // segment tracking for latency
  longint segment_id = 0;
  bit in_segment_seen = 1'b0;
  longint open_cycle [SESSIONS];
  longint open_segment [SESSIONS];

  // race bookkeeping
  bit race_active = 1'b0;
  int race_session = 0;
  session_t race_start;
  logic [255:0] held_data [$];
  int held_nbytes [$];
  longint held_cycles [$];
  int held_deferred [$];
  longint deferred_egress [$];
  session_t race_candidates [$];
  int race_positions [$];

  // generator
  logic [7:0] stream_q [SESSIONS][$];
  logic [31:0] gen_seq [SESSIONS];
  int good_types [$];
  int seq_error_percent = 0;
  int type_error_percent = 0;
  int fixed_length = 0;

  // ingress queue and driver settings
  logic [7:0] ingress_bytes [$];
  int ingress_seg_session [$];
  int ingress_seg_length [$];
  int ingress_seg_phase [$];
  int ingress_seg_inside_gap [$];
  int gap_percent = 0;
  int inside_gap_percent = 0;
  bit line_rate = 1'b0;
  int ingress_budget = -1;
  bit ingress_flush = 1'b0;
  bit driver_in_segment = 1'b0;
  int seg_session = 0;
  int seg_remaining = 0;
  int seg_phase = 0;
  int seg_inside_gap = 0;
  int seg_gap_count = 0;
  int current_phase = 0;

  // egress ready settings
  int ready_percent = 100;
  bit ready_force_low = 1'b0;
  longint ready_drop_edge = -1;
  int ready_drop_length = 1;

  // stall_phase pair and the port at the ready drop
  int     pair_session [2] = '{-1, -1};
  longint pair_ingress [2] = '{-1, -1};
  longint pair_egress [2] = '{-1, -1};
  logic   drop_port_full = 1'b0;

  // ingress handshake cycles of a trial, kept while recording is on
  bit     record_handshakes = 1'b0;
  longint ingress_cycles [$];

  // egress handshake cycles of a trial
  bit     record_egress = 1'b0;
  longint egress_cycles [$];

  initial begin
    for (int p = 0; p < 16; p++) begin
      phase_valid[p] = 0;
      phase_stall[p] = 0;
      phase_accept[p] = 0;
      phase_out[p] = 0;
      phase_first_out[p] = -1;
      phase_last_out[p] = -1;
      phase_first_valid[p] = -1;
      phase_last_valid[p] = -1;
    end
    for (int s = 0; s < SESSIONS; s++) begin
      open_cycle[s] = 0;
      open_segment[s] = -1;
      gen_seq[s] = '0;
    end
    race_start = '0;
    model_reset();
  end

  function automatic string beat_text(beat_t beat);
    int length;
    length = 0;
    for (int i = 0; i < 64; i++)
      if (beat.keep[i])
        length = i + 1;
    return $sformatf("session %0d verdict %06b bytes %0d head %h", beat.user[9:0], beat.user[15:10],
                     length, beat.data[55:0]);
  endfunction

  // ingress acceptance into the model
  function automatic void on_ingress(logic [255:0] data, logic [31:0] keep, logic last, logic [9:0] session,
                                     int phase);
    int nbytes;
    bit has_out;
    bit first_here;
    bit open_here;
    beat_t out;
    expect_t entry;

    nbytes = 0;
    for (int i = 0; i < 32; i++)
      if (keep[i])
        nbytes = i + 1;
    if (!in_segment_seen) begin
      segment_id++;
      in_segment_seen = 1'b1;
    end
    ingress_count++;
    phase_accept[phase]++;
    if (record_handshakes)
      ingress_cycles.push_back(cycle);
    foreach (pair_session[k])
      if (int'(session) == pair_session[k] && pair_ingress[k] < 0)
        pair_ingress[k] = cycle;

    if (race_active && int'(session) == race_session) begin
      held_data.push_back(data);
      held_nbytes.push_back(nbytes);
      held_cycles.push_back(cycle);
    end

    model_beat(sessions[session], data, nbytes, session, has_out, out, first_here, open_here);

    if (has_out) begin
      entry = '0;
      entry.beat = out;
      entry.phase = phase[3:0];
      if (first_here) begin
        entry.first_cycle = cycle;
        entry.timed = !out.user[10 + V_FRAMING];
      end else begin
        entry.first_cycle = open_cycle[session];
        entry.timed = open_segment[session] == segment_id && !out.user[10 + V_FRAMING];
      end
      if (race_active && int'(session) == race_session) begin
        entry.deferred = 1'b1;
        entry.deferred_index = deferred_seen.size();
        held_deferred.push_back(deferred_seen.size());
        deferred_seen.push_back('0);
        deferred_egress.push_back(-1);
      end
      expect_q.push_back(entry);
    end else if (race_active && int'(session) == race_session) begin
      held_deferred.push_back(-1);
    end

    if (open_here) begin
      open_cycle[session] = cycle;
      open_segment[session] = segment_id;
    end
    if (last)
      in_segment_seen = 1'b0;
  endfunction

  function automatic void on_egress(beat_t seen);
    expect_t entry;
    egress_count++;
    if (record_egress)
      egress_cycles.push_back(cycle);
    foreach (pair_session[k])
      if (int'(seen.user[9:0]) == pair_session[k] && pair_egress[k] < 0)
        pair_egress[k] = cycle;
    if (expect_q.size() == 0) begin
      fail($sformatf("egress beat with none expected: %s", beat_text(seen)));
      return;
    end
    entry = expect_q.pop_front();
    if (entry.deferred) begin
      if (seen.data != entry.beat.data || seen.keep != entry.beat.keep || seen.user[9:0] != entry.beat.user[9:0])
        fail($sformatf("egress beat %0d: expected %s, seen %s", egress_count, beat_text(entry.beat),
                       beat_text(seen)));
      deferred_seen[entry.deferred_index] = {1'b1, seen.user[15:10]};
      deferred_egress[entry.deferred_index] = cycle;
    end else if (seen != entry.beat) begin
      fail($sformatf("egress beat %0d: expected %s, seen %s", egress_count, beat_text(entry.beat),
                     beat_text(seen)));
    end
    if (entry.timed && entry.phase == 1) begin
      int latency;
      latency = int'(cycle - longint'(entry.first_cycle));
      latency_count++;
      if (latency > latency_max)
        latency_max = latency;
    end
    phase_out[entry.phase]++;
    if (phase_first_out[entry.phase] < 0)
      phase_first_out[entry.phase] = cycle;
    phase_last_out[entry.phase] = cycle;
  endfunction

  // core reset in the model
  function automatic void on_core_reset();
    expect_q.delete();
    deferred_seen.delete();
    deferred_egress.delete();
    held_data.delete();
    held_nbytes.delete();
    held_cycles.delete();
    held_deferred.delete();
    race_active = 1'b0;
    model_reset();
    for (int s = 0; s < SESSIONS; s++) begin
      stream_q[s].delete();
      gen_seq[s] = '0;
      open_segment[s] = -1;
    end
    in_segment_seen = 1'b0;
    ingress_flush = 1'b1;
    ready_seen = 1'b0;
  endfunction

  always @(negedge rst_n) begin
    core_reset_count++;
    core_fall_times.push_back($realtime);
    on_core_reset();
  end

  always @(posedge rst_n) begin
    last_core_release = $realtime;
    release_cycle = cycle;
  end

  bit apb_released = 1'b0;

  realtime apb_fall_time = 0.0;

  always @(negedge presetn) begin
    apb_reset_count++;
    apb_fall_time = $realtime;
  end

  realtime last_apb_release = 0.0;

  always @(posedge presetn) begin
    apb_released = 1'b1;
    last_apb_release = $realtime;
  end

  // The request edge of the latest access is the pclk edge that ends the first cycle of its
  // access phase, and cycle 0 begins at the first clk edge after it.
  realtime last_clk_time = 0.0;
  bit      access_phase_seen = 1'b0;
  bit      request_edge_pending = 1'b0;
  realtime request_edge_time = 0.0;
  longint  request_phase_ps = 0;
  longint  request_cycle = -1;
  int      request_count = 0;

  // port monitor
  logic         egress_held = 1'b0;
  logic [591:0] egress_held_beat = '0;
  int           egress_held_resets = 0;

  always @(posedge clk) begin
    cycle++;
    if (request_edge_pending && $realtime > request_edge_time) begin
      request_cycle = cycle;
      request_edge_pending = 1'b0;
      request_count++;
    end
    last_clk_time = $realtime;

    if (smp_s_tvalid) begin
      phase_valid[smp_phase]++;
      if (phase_first_valid[smp_phase] < 0)
        phase_first_valid[smp_phase] = cycle;
      phase_last_valid[smp_phase] = cycle;
      if (!smp_s_tready)
        phase_stall[smp_phase]++;
    end

    if (smp_s_tvalid && smp_s_tready) begin
      if (!smp_rst_n)
        fail("ingress handshake while rst_n is low");
      else if (cycle - release_cycle <= 256)
        fail($sformatf("ingress handshake %0d cycles after rst_n ended, inside the reset sweep",
                       cycle - release_cycle));
      else if (release_cycle >= 0)
        on_ingress(smp_s_tdata, smp_s_tkeep, smp_s_tlast, smp_s_tuser, smp_phase);
    end

    if (cycle == ready_drop_edge)
      drop_port_full = smp_m_tvalid;

    if (smp_m_tvalid && smp_m_tready) begin
      if (!smp_rst_n)
        fail("egress handshake while rst_n is low");
      else if (release_cycle >= 0)
        on_egress({smp_m_tdata, smp_m_tkeep, smp_m_tuser});
    end

    // egress stability while not taken
    if (egress_held && smp_rst_n && egress_held_resets == core_reset_count) begin
      if (!smp_m_tvalid)
        fail("m_axis_tvalid fell before the beat was taken");
      else if ({smp_m_tdata, smp_m_tkeep, smp_m_tuser} != egress_held_beat)
        fail("egress beat changed before it was taken");
    end
    egress_held = smp_m_tvalid && !smp_m_tready && smp_rst_n;
    egress_held_beat = {smp_m_tdata, smp_m_tkeep, smp_m_tuser};
    egress_held_resets = core_reset_count;

    // no unknown control outputs once reset has acted
    if (smp_rst_n && cycle - release_cycle > 4 && release_cycle >= 0) begin
      if ($isunknown(smp_s_tready) || $isunknown(smp_m_tvalid))
        fail("unknown value on s_axis_tready or m_axis_tvalid");
      else if (smp_m_tvalid && ($isunknown(smp_m_tkeep) || $isunknown(smp_m_tuser)))
        fail("unknown value on m_axis_tkeep or m_axis_tuser");
    end

    if (cycle > cycle_limit && !finished) begin
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      finish_run();
    end
  end

  always @(posedge pclk) begin
    if (!smp_psel) begin
      access_phase_seen = 1'b0;
    end else if (smp_penable && !access_phase_seen) begin
      access_phase_seen = 1'b1;
      request_edge_time = $realtime;
      request_phase_ps = longint'(($realtime - last_clk_time) * 1000.0);
      request_edge_pending = 1'b1;
    end
    if (!smp_presetn && smp_psel && smp_penable && smp_pready)
      fail("APB transfer completed while presetn is low");
    if (smp_presetn && apb_released && $isunknown(smp_pready))
      fail("unknown value on apb_pready");
    if (smp_presetn && smp_pready && smp_psel && smp_penable && ($isunknown(smp_pslverr) || $isunknown(smp_prdata)))
      fail($sformatf("unknown value on a completed access: apb_pslverr %b, apb_prdata %h", smp_pslverr, smp_prdata));
  end

  // ingress driver
  initial begin
    real credit;
    credit = 0.0;
    forever begin
      bit accepted;
      bit go;
      @(posedge clk);
      accepted = smp_s_tvalid && smp_s_tready && smp_rst_n;
      #(clk_drive_ns);

      if (ingress_flush) begin
        s_axis_tvalid = 1'b0;
        driver_in_segment = 1'b0;
        ingress_bytes.delete();
        ingress_seg_session.delete();
        ingress_seg_length.delete();
        ingress_seg_phase.delete();
        ingress_seg_inside_gap.delete();
        ingress_flush = 1'b0;
        continue;
      end

      if (accepted)
        s_axis_tvalid = 1'b0;
      if (line_rate) begin
        credit += 0.735;
        if (credit > 1.0)
          credit = 1.0;
      end

      if (!s_axis_tvalid && ingress_budget != 0) begin
        go = 1'b1;
        if (!driver_in_segment) begin
          if (ingress_seg_session.size() == 0)
            go = 1'b0;
          else if (line_rate)
            go = credit >= 0.0;
          else if (gap_percent > 0 && $urandom_range(99) < gap_percent)
            go = 1'b0;
          if (go) begin
            driver_in_segment = 1'b1;
            seg_session = ingress_seg_session.pop_front();
            seg_remaining = ingress_seg_length.pop_front();
            seg_phase = ingress_seg_phase.pop_front();
            seg_inside_gap = ingress_seg_inside_gap.pop_front();
            seg_gap_count = 0;
          end
        end else begin
          if (seg_inside_gap > 0 && seg_gap_count < seg_inside_gap) begin
            go = 1'b0;
            seg_gap_count++;
          end else if (inside_gap_percent > 0 && $urandom_range(99) < inside_gap_percent) begin
            go = 1'b0;
          end
        end
        if (go) begin
          int count;
          count = seg_remaining < 32 ? seg_remaining : 32;
          s_axis_tdata = '0;
          for (int i = 0; i < count; i++)
            s_axis_tdata[8 * i +: 8] = ingress_bytes.pop_front();
          s_axis_tkeep = '0;
          for (int i = 0; i < count; i++)
            s_axis_tkeep[i] = 1'b1;
          seg_remaining -= count;
          s_axis_tlast = seg_remaining == 0;
          s_axis_tuser = seg_session[9:0];
          presented_phase = seg_phase;
          s_axis_tvalid = 1'b1;
          seg_gap_count = 0;
          if (seg_remaining == 0)
            driver_in_segment = 1'b0;
          if (ingress_budget > 0)
            ingress_budget--;
        end
      end
      if (line_rate && s_axis_tvalid)
        credit -= 1.0;
    end
  end

  function automatic bit ingress_idle();
    return !s_axis_tvalid && !driver_in_segment && ingress_seg_session.size() == 0;
  endfunction

  // egress ready driver
  initial begin
    forever begin
      @(posedge clk);
      #(clk_drive_ns);
      if (ready_force_low)
        m_axis_tready = 1'b0;
      else if (ready_drop_edge >= 0 && cycle + 1 >= ready_drop_edge && cycle + 1 < ready_drop_edge + ready_drop_length)
        m_axis_tready = 1'b0;
      else if (ready_percent >= 100)
        m_axis_tready = 1'b1;
      else
        m_axis_tready = $urandom_range(99) < ready_percent;
    end
  end

  // APB master types
  typedef struct {
    bit          aborted;
    bit          slverr;
    logic [31:0] rdata;
    realtime     start_time;
    realtime     end_time;
    bit          rst_at_start;
    int          resets_at_start;
    logic [31:0] model_at_start;
  } apb_result_t;

  localparam int K_ID = 0;
  localparam int K_STATUS = 1;
  localparam int K_CONTROL = 2;
  localparam int K_SEQUENCE = 3;
  localparam int K_TYPE = 4;
  localparam int K_UNMAPPED = 5;
  localparam int C_ERROR = 0;
  localparam int C_OK = 1;
  localparam int C_EITHER = 2;
  // Accesses run one at a time in a single process, in the order they were requested.
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] wdata;
    logic [3:0]  strobe;
    bit          checked;
    bit          hold;
  } apb_request_t;

  apb_request_t apb_request_q [$];
  apb_result_t apb_result_table [256];
  int apb_issued = 0;
  int apb_completed = 0;

  // reset requests
  bit  reset_request = 1'b0;
  bit  request_core = 1'b0;
  bit  request_apb = 1'b0;
  int  request_core_cycles = 0;
  int  request_apb_cycles = 0;
  real request_offset_ns = 0.0;
  int  reset_issued = 0;
  int  reset_done = 0;

  class bench_tasks;

    // stream generator
    function automatic void gen_message(int session, int length, int type_code, logic [31:0] sequence_number,
                                        int length_field);
      logic [15:0] field;
      field = length_field[15:0];
      stream_q[session].push_back(field[15:8]);
      stream_q[session].push_back(field[7:0]);
      stream_q[session].push_back(type_code[7:0]);
      stream_q[session].push_back(sequence_number[31:24]);
      stream_q[session].push_back(sequence_number[23:16]);
      stream_q[session].push_back(sequence_number[15:8]);
      stream_q[session].push_back(sequence_number[7:0]);
      for (int i = 7; i < length; i++)
        stream_q[session].push_back(8'($urandom));
    endfunction

    function automatic void gen_valid(int session);
      int length;
      int type_code;
      logic [31:0] sequence_number;
      length = fixed_length > 0 ? fixed_length : 32 + $urandom_range(32);
      type_code = good_types[$urandom_range(good_types.size() - 1)];
      if (type_error_percent > 0 && $urandom_range(99) < type_error_percent)
        type_code = $urandom_range(1) ? 7 : 8;
      sequence_number = gen_seq[session];
      if (seq_error_percent > 0 && $urandom_range(99) < seq_error_percent)
        sequence_number = sequence_number + 32'd1 + 32'($urandom_range(1000));
      gen_seq[session] = sequence_number + 32'd1;
      gen_message(session, length, type_code, sequence_number, length);
    endfunction

    function automatic void push_raw_segment(int session, int nbytes, int inside_gap = 0);
      for (int i = 0; i < nbytes; i++)
        ingress_bytes.push_back(stream_q[session].pop_front());
      ingress_seg_session.push_back(session);
      ingress_seg_length.push_back(nbytes);
      ingress_seg_phase.push_back(current_phase);
      ingress_seg_inside_gap.push_back(inside_gap);
    endfunction

    function automatic void push_segment(int session, int nbytes, int inside_gap = 0);
      while (stream_q[session].size() < nbytes)
        gen_valid(session);
      push_raw_segment(session, nbytes, inside_gap);
    endfunction

    // complete the open message of a session so that its stream ends on a boundary
    function automatic void push_to_boundary(int session);
      if (stream_q[session].size() > 0)
        push_raw_segment(session, stream_q[session].size());
    endfunction

    task automatic wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task automatic wait_ingress_idle(int limit = 200000);
      longint start;
      start = cycle;
      while (!ingress_idle()) begin
        @(posedge clk);
        if (cycle - start > limit) begin
          fail("ingress queue did not drain");
          return;
        end
      end
    endtask

    // Waits until every expected beat has left and the ingress buffer has emptied. Beats that
    // complete no message are invisible at the ports, so the tail is a fixed number of cycles
    // longer than the buffer.
    task automatic wait_drain(int tail = 150);
      longint start;
      wait_ingress_idle();
      start = cycle;
      while (expect_q.size() != 0) begin
        @(posedge clk);
        if (cycle - start > 20000) begin
          fail($sformatf("%0d expected beats never left the east port, next: %s", expect_q.size(),
                         beat_text(expect_q[0].beat)));
          expect_q.delete();
          return;
        end
      end
      wait_cycles(tail);
    endtask


    function automatic int decode(logic [15:0] address, output int index);
      logic [15:0] word;
      word = {address[15:2], 2'b00};
      index = 0;
      if (word == 16'h0000)
        return K_ID;
      if (word == 16'h0004)
        return K_STATUS;
      if (word >= 16'h4000 && word < 16'h8000) begin
        index = int'(word - 16'h4000) >> 4;
        if (word[3:0] == 4'h0)
          return K_CONTROL;
        if (word[3:0] == 4'h4)
          return K_SEQUENCE;
        return K_UNMAPPED;
      end
      if (word >= 16'h8000 && word < 16'h8400) begin
        index = int'(word - 16'h8000) >> 2;
        return K_TYPE;
      end
      return K_UNMAPPED;
    endfunction

    // Outcome class of a core access from the reset history. A fall within the last three
    // pclk cycles may not reach the bridge in time, and the end of the sweep reaches it
    // through a synchronizer, so both leave a short window where either outcome is allowed.
    function automatic int core_class(apb_result_t result);
      if (!result.rst_at_start)
        return C_ERROR;
      if (core_reset_count != result.resets_at_start) begin
        realtime first_fall;
        first_fall = core_fall_times[result.resets_at_start];
        if (first_fall > result.end_time - 3.0 * pclk_period_ns)
          return C_EITHER;
        return C_ERROR;
      end
      if (ready_seen)
        return C_OK;
      if (result.start_time - last_core_release < 256.0 * period_ns)
        return C_ERROR;
      if (result.start_time - last_core_release < 290.0 * period_ns + 4.0 * pclk_period_ns)
        return C_EITHER;
      return C_OK;
    endfunction

    function automatic int status_class(apb_result_t result);
      foreach (core_fall_times[i])
        if (core_fall_times[i] >= result.start_time - 4.0 * pclk_period_ns && core_fall_times[i] <= result.end_time)
          return C_EITHER;
      if (!result.rst_at_start || core_reset_count != result.resets_at_start)
        return C_ERROR;
      if (result.start_time - last_core_release < 256.0 * period_ns)
        return C_ERROR;
      if (result.start_time - last_core_release < 290.0 * period_ns + 4.0 * pclk_period_ns)
        return C_EITHER;
      return C_OK;
    endfunction

    function automatic logic [31:0] model_read(int kind, int index);
      case (kind)
        K_CONTROL: return model_control_read(sessions[index]);
        K_SEQUENCE: return sessions[index].expected;
        K_TYPE: return types[index];
        default: return '0;
      endcase
    endfunction

    function automatic void model_write(int kind, int index, logic [31:0] value);
      case (kind)
        K_CONTROL: model_control_write(sessions[index], value);
        K_SEQUENCE: begin
          sessions[index].expected = value;
          gen_seq[index] = value;
        end
        K_TYPE: types[index] = value;
        default: ;
      endcase
    endfunction

    // One checked access. The model follows every write that completes normally, so the
    // caller must keep traffic of the addressed session or type out of the access's window.
    function automatic void apb_judge(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                                      input logic [3:0] strobe, input apb_result_t result);
      int kind;
      int index;
      int expect_class;
      logic [31:0] expected;
      kind = decode(address, index);
      if (result.aborted)
        return;

      if (kind == K_UNMAPPED)
        expect_class = C_ERROR;
      else if (kind == K_ID || kind == K_STATUS)
        expect_class = write ? C_ERROR : C_OK;
      else if (write && strobe != 4'hF)
        expect_class = C_ERROR;
      else
        expect_class = core_class(result);

      if (expect_class == C_ERROR && !result.slverr)
        fail($sformatf("APB %s 0x%04h: expected an error, completed normally", write ? "write" : "read", address));
      if (expect_class == C_OK && result.slverr)
        fail($sformatf("APB %s 0x%04h: expected a normal completion, got an error", write ? "write" : "read",
                       address));
      if (result.slverr) begin
        if (!write && result.rdata != 0)
          fail($sformatf("APB read 0x%04h with error returned 0x%08h, not 0", address, result.rdata));
        return;
      end

      // ID and STATUS take one wait state at most once the bridge is out of reset
      if ((kind == K_ID || kind == K_STATUS) && result.start_time - last_apb_release > 3.0 * pclk_period_ns &&
          result.end_time - result.start_time > 3.0 * pclk_period_ns)
        fail($sformatf("APB access to 0x%04h took more than one wait state", address));

      if (!write) begin
        if (kind == K_ID) begin
          expected = ID_VALUE;
          if (result.rdata != expected)
            fail($sformatf("ID read 0x%08h, expected 0x%08h", result.rdata, expected));
        end else if (kind == K_STATUS) begin
          int ready_class;
          ready_class = status_class(result);
          // the depth is a build parameter, so the first read sets it and later reads must agree
          if (window_depth == 0 && result.rdata[11:8] >= 3 && result.rdata[11:8] <= 6) begin
            window_depth = int'(result.rdata[11:8]);
            $display("STATUS.WINDOW_DEPTH reads %0d", window_depth);
          end
          if (result.rdata[31:12] != 0 || result.rdata[7:1] != 0 || int'(result.rdata[11:8]) != window_depth)
            fail($sformatf("STATUS read 0x%08h, expected WINDOW_DEPTH 3 to 6 and zeros", result.rdata));
          if (ready_class == C_ERROR && result.rdata[0])
            fail("STATUS.READY read 1 while the core is in reset or its sweep runs");
          if (ready_class == C_OK && !result.rdata[0])
            fail("STATUS.READY read 0 long after the sweep ended");
          if (result.rdata[0] && core_reset_count == result.resets_at_start && rst_n)
            ready_seen = 1'b1;
        end else if (expect_class != C_EITHER) begin
          expected = model_read(kind, index);
          if (result.rdata != expected)
            fail($sformatf("APB read 0x%04h: expected 0x%08h, seen 0x%08h", address, expected, result.rdata));
        end else if (core_reset_count != result.resets_at_start) begin
          // A normal completion across a core reset fall means the core answered before the
          // reset, so the data must be the state at the start, whatever the reset did since.
          if (result.rdata !== result.model_at_start)
            fail($sformatf("APB read 0x%04h completed normally across a core reset: expected 0x%08h, seen 0x%08h",
                           address, result.model_at_start, result.rdata));
        end
      end else if (kind == K_CONTROL || kind == K_SEQUENCE || kind == K_TYPE) begin
        if (core_reset_count == result.resets_at_start)
          model_write(kind, index, wdata);
      end
    endfunction

    task automatic apb_call(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            input logic [3:0] strobe, input bit checked, input bit hold, output apb_result_t result);
      apb_request_t request;
      int ticket;
      request.write = write;
      request.address = address;
      request.wdata = wdata;
      request.strobe = strobe;
      request.checked = checked;
      request.hold = hold;
      ticket = apb_issued;
      apb_issued++;
      apb_request_q.push_back(request);
      wait (apb_completed > ticket);
      result = apb_result_table[ticket % 256];
    endtask

    task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              input logic [3:0] strobe, output apb_result_t result, input bit hold_in_reset = 0);
      apb_call(write, address, wdata, strobe, 0, hold_in_reset, result);
    endtask

    task automatic apb_check(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                             input logic [3:0] strobe, output apb_result_t result);
      apb_call(write, address, wdata, strobe, 1, 0, result);
    endtask

    function automatic logic [15:0] control_address(int session);
      return 16'h4000 + 16'(session * 16);
    endfunction

    function automatic logic [15:0] sequence_address(int session);
      return 16'h4004 + 16'(session * 16);
    endfunction

    function automatic logic [15:0] type_address(int type_code);
      return 16'h8000 + 16'(type_code * 4);
    endfunction

    task automatic apb_write(logic [15:0] address, logic [31:0] value);
      apb_result_t result;
      apb_check(1, address, value, 4'hF, result);
    endtask

    task automatic apb_read(logic [15:0] address);
      apb_result_t result;
      apb_check(0, address, '0, 4'h0, result);
    endtask

    task automatic read_session(int session);
      apb_read(control_address(session));
      apb_read(sequence_address(session));
    endtask

    task automatic wait_ready();
      apb_result_t result;
      int polls;
      polls = 0;
      ready_seen = 1'b0;
      while (!ready_seen) begin
        apb_check(0, 16'h0004, '0, 4'h0, result);
        polls++;
        if (polls > 100) begin
          fail("STATUS.READY never rose after reset");
          return;
        end
      end
    endtask

    // asserts the chosen resets together at an offset after the next clk edge
    task automatic reset_pulse(bit core, bit apb, real offset_ns = 0.3, int core_cycles = MIN_RESET_CLK,
                               int apb_cycles = MIN_RESET_PCLK);
      int ticket;
      request_core = core;
      request_apb = apb;
      request_core_cycles = core_cycles;
      request_apb_cycles = apb_cycles;
      request_offset_ns = offset_ns;
      ticket = reset_issued;
      reset_issued++;
      reset_request = 1'b1;
      wait (reset_done > ticket);
    endtask

    task automatic core_reset_pulse(int length = MIN_RESET_CLK);
      reset_pulse(1, 0, 0.3, length);
    endtask

    task automatic apb_reset_pulse(int length = MIN_RESET_PCLK);
      reset_pulse(0, 1, 0.3, MIN_RESET_CLK, length);
    endtask

    task automatic configure_types();
      good_types.delete();
      for (int t = 1; t <= 6; t++) begin
        apb_write(type_address(t), 32'h8000_4020);
        good_types.push_back(t);
      end
      apb_write(type_address(7), 32'h8000_3028);
      apb_write(type_address(9), 32'h7FFF_4020);
      apb_write(type_address(11), 32'h8012_C0A0);
      good_types.push_back(11);
    endtask

    task automatic enable_session(int session);
      apb_write(control_address(session), 32'h1);
    endtask

    // settings of a fresh run, so that tests chained in one run start alike
    function automatic void traffic_defaults();
      seq_error_percent = 0;
      type_error_percent = 0;
      fixed_length = 0;
      gap_percent = 0;
      inside_gap_percent = 0;
      line_rate = 1'b0;
      ingress_budget = -1;
      current_phase = 0;
      ready_percent = 100;
      ready_force_low = 1'b0;
      ready_drop_edge = -1;
      ready_drop_length = 1;
    endfunction

    task automatic start_up();
      traffic_defaults();
      reset_pulse(1, 1, 0.211, 56, 5);
      wait_ready();
      configure_types();
    endtask

    function automatic int random_session(int low, int high);
      return low + $urandom_range(high - low);
    endfunction

    // tests

    task automatic test_workload();
      longint start_cycle;
      real beat_rate;
      real message_rate;
      real head_stall;
      start_up();
      for (int s = 0; s < 16; s++)
        enable_session(s);
      seq_error_percent = 2;
      type_error_percent = 2;

      // line rate, east port always ready
      current_phase = 1;
      line_rate = 1'b1;
      for (int n = 0; n < 1200; n++) begin
        int session;
        session = $urandom_range(3) != 0 ? random_session(0, 15) : random_session(16, 899);
        push_segment(session, 16 + $urandom_range(110));
      end
      wait_ingress_idle();
      wait_cycles(30);
      line_rate = 1'b0;

      // full rate
      current_phase = 2;
      for (int n = 0; n < 1500; n++)
        push_segment(random_session(0, 899), 1 + $urandom_range(127));
      wait_ingress_idle();
      wait_cycles(30);

      // back-to-back 32-byte messages
      current_phase = 3;
      fixed_length = 32;
      seq_error_percent = 0;
      type_error_percent = 0;
      for (int n = 0; n < 600; n++)
        push_segment(random_session(900, 1023), 32 * (1 + $urandom_range(3)));
      wait_drain(60);
      fixed_length = 0;

      beat_rate = phase_valid[2] > 0 ? 100.0 * phase_accept[2] / phase_valid[2] : 0.0;
      head_stall = phase_valid[2] > 0 ? 100.0 * phase_stall[2] / phase_valid[2] : 0.0;
      message_rate = phase_out[3] > 0 ? 100.0 * phase_out[3] / (phase_last_out[3] - phase_first_out[3] + 1) : 0.0;
      if (latency_count == 0)
        fail("no message was timed in the line-rate phase");
      $display("workload: line-rate phase accepted %0d beats, s_axis_tvalid high in %0.1f%% of its %0d cycles, %0d messages timed",
               phase_accept[1], 100.0 * phase_valid[1] / (phase_last_valid[1] - phase_first_valid[1] + 1),
               phase_last_valid[1] - phase_first_valid[1] + 1, latency_count);
      $display("workload: full-rate phase accepted %0d beats, %0d cycles with a beat waiting",
               phase_accept[2], phase_stall[2]);
      $display("workload: head_stall_pct counts the cycles of the full-rate phase with s_axis_tvalid high and s_axis_tready low");
      $display("workload: 32-byte phase sent %0d messages in %0d cycles", phase_out[3],
               phase_last_out[3] - phase_first_out[3] + 1);
      // head_stall_pct: cycles of the full-rate phase in which s_axis_tvalid is high and s_axis_tready low
      $display("FIGURE beat_rate_pct %0.1f", $floor(beat_rate * 10.0) / 10.0);
      $display("FIGURE message_rate_pct %0.1f", $floor(message_rate * 10.0) / 10.0);
      $display("FIGURE latency_max_cycles %0d", latency_max);
      $display("FIGURE head_stall_pct %0.1f", $ceil(head_stall * 10.0) / 10.0);
      $display("FIGURE cycles %0d", cycle);

      // Latency and rates against their promised values. A window entry stays reserved for 5
      // cycles, so a shallower window stalls segments of distinct sessions and rates count from
      // a depth of 5.
      if (latency_max > 14)
        fail($sformatf("latency at line rate reached %0d cycles, above 14", latency_max));
      if (window_depth >= 5 && beat_rate < 99.0)
        fail($sformatf("full-rate phase accepted a beat in %0.1f%% of cycles, below one per cycle", beat_rate));
      if (window_depth >= 5 && message_rate < 99.0)
        fail($sformatf("32-byte phase sent a message in %0.1f%% of cycles, below one per cycle", message_rate));
    endtask

    task automatic test_framing();
      start_up();
      for (int s = 1; s <= 8; s++)
        enable_session(s);
      seq_error_percent = 3;
      type_error_percent = 3;

      // random segmentation with idle cycles anywhere
      gap_percent = 20;
      inside_gap_percent = 20;
      for (int n = 0; n < 500; n++)
        push_segment(random_session(1, 10), 1 + $urandom_range(99));
      wait_ingress_idle();
      gap_percent = 0;
      inside_gap_percent = 0;

      // two-beat segments with one idle cycle between the beats
      for (int n = 0; n < 120; n++)
        push_segment(random_session(1, 10), 33 + $urandom_range(31), 1);
      wait_ingress_idle();

      // two sessions of one bank alternating 40-byte messages in single-beat segments
      fixed_length = 40;
      seq_error_percent = 0;
      type_error_percent = 0;
      push_to_boundary(1);
      push_to_boundary(5);
      for (int n = 0; n < 200; n++)
        push_segment((n % 2) ? 5 : 1, 32);
      fixed_length = 0;
      wait_drain();

      for (int s = 1; s <= 10; s++)
        read_session(s);
    endtask

    task automatic test_same_session();
      start_up();
      for (int s = 0; s < 32; s++)
        enable_session(s);
      seq_error_percent = 2;

      // one session alone, back to back
      for (int n = 0; n < 300; n++)
        push_segment(3, 1 + $urandom_range(127));
      wait_ingress_idle();

      // single-beat segments of one session
      for (int n = 0; n < 200; n++)
        push_segment(7, 1 + $urandom_range(31));
      wait_ingress_idle();

      // d sessions in rotation, same bank and mixed banks
      for (int d = 1; d <= 7; d++) begin
        for (int n = 0; n < 50; n++)
          push_segment(2 + 4 * (n % d), 32);
        for (int n = 0; n < 50; n++)
          push_segment(8 + (n % d), 1 + $urandom_range(31));
      end
      wait_ingress_idle();

      // recurring session among others, multi-beat
      for (int n = 0; n < 200; n++)
        push_segment((n % 3 == 0) ? 3 : random_session(0, 31), 1 + $urandom_range(95));
      wait_drain();

      for (int s = 0; s < 32; s += 3)
        read_session(s);
    endtask

    function automatic real egress_rate(int phase);
      if (phase_out[phase] == 0)
        return 0.0;
      return 100.0 * phase_out[phase] / (phase_last_out[phase] - phase_first_out[phase] + 1);
    endfunction

    function automatic void clear_phase(int phase);
      phase_valid[phase] = 0;
      phase_stall[phase] = 0;
      phase_accept[phase] = 0;
      phase_out[phase] = 0;
      phase_first_out[phase] = -1;
      phase_last_out[phase] = -1;
    endfunction

    // Full rate leaves room for a few bubbles in a phase. Half rate is given only as about
    // half, so its floor sits below the 50% of an exact alternation. A window shallower than
    // the 5-cycle reservation span of an entry stalls distinct sessions, so full rate is then
    // expected only while the window holds every session in rotation.
    function automatic void check_rate(real rate, bit full, string what);
      if (full && rate < 98.0)
        fail($sformatf("%s in rotation sent a message in %0.1f%% of cycles, below full rate", what, rate));
      if (!full && rate < 45.0)
        fail($sformatf("%s in rotation sent a message in %0.1f%% of cycles, below half rate", what, rate));
    endfunction

    // Rotation rates are taken at the east port, one message per beat, because the ingress
    // buffer hides a stall from the west port for up to 128 beats.
    task automatic test_bank_rotation();
      real rate;
      start_up();
      for (int s = 0; s < 32; s += 4)
        enable_session(s);
      fixed_length = 32;

      // six sessions of bank 0 in rotation, single beats
      current_phase = 4;
      for (int n = 0; n < 900; n++)
        push_segment(4 * (n % 6), 32);
      wait_drain(150);
      $display("FIGURE rotation_beat_rate_pct %0.1f", $floor(egress_rate(4) * 10.0) / 10.0);

      // WINDOW_DEPTH sessions of bank 0 in rotation
      current_phase = 5;
      for (int n = 0; n < 400; n++)
        push_segment(4 * (n % window_depth) + 32, 32);
      wait_drain(150);
      $display("FIGURE rotation_window_beat_rate_pct %0.1f", $floor(egress_rate(5) * 10.0) / 10.0);
      check_rate(egress_rate(4), window_depth >= 6, "six sessions of one bank");
      check_rate(egress_rate(5), 1, "WINDOW_DEPTH sessions of one bank");

      // rate against the number of sessions in rotation, one bank and spread over banks
      for (int count = 1; count <= 7; count++)
        for (int spread = 0; spread < 2; spread++) begin
          current_phase = 8 + spread;
          clear_phase(current_phase);
          for (int n = 0; n < 160; n++)
            push_segment(128 + (spread ? n % count : 4 * (n % count)), 32);
          wait_drain(150);
          $display("bank_rotation: %0d sessions %s in rotation, %0.1f%% of cycles send a message", count,
                   spread ? "over all banks" : "of one bank", egress_rate(current_phase));
          check_rate(egress_rate(current_phase), count <= window_depth || (spread && window_depth >= 5),
                     $sformatf("%0d sessions %s", count, spread ? "over all banks" : "of one bank"));
        end
      fixed_length = 0;

      // seven sessions of one bank with ready drops, and operations on other rows of that bank
      current_phase = 7;
      ready_percent = 90;
      for (int n = 0; n < 1500; n++)
        push_segment(256 + 4 * (n % 7), 1 + $urandom_range(31));
      for (int n = 0; n < 12; n++) begin
        apb_write(sequence_address(512 + 4 * n), 32'($urandom));
        apb_read(control_address(512 + 4 * (n % 3)));
      end
      wait_drain();
      ready_percent = 100;

      // random single-beat segments at full rate
      current_phase = 6;
      seq_error_percent = 2;
      for (int n = 0; n < 5000; n++)
        push_segment(random_session(0, 1023), 1 + $urandom_range(31));
      wait_drain();
      rate = phase_valid[6] > 0 ? 100.0 * phase_accept[6] / phase_valid[6] : 0.0;
      $display("FIGURE single_beat_rate_pct %0.1f", $floor(rate * 10.0) / 10.0);
      rate = phase_valid[6] > 0 ? 100.0 * phase_stall[6] / phase_valid[6] : 0.0;
      $display("FIGURE single_beat_head_stall_pct %0.1f", $ceil(rate * 10.0) / 10.0);

      for (int s = 0; s < 36; s += 4)
        read_session(s);
    endtask

    task automatic test_malformed();
      int bad_lengths [6] = '{0, 6, 31, 65, 65535, 10};
      start_up();
      for (int s = 64; s < 96; s++)
        enable_session(s);

      // a 40-byte message and a header of length 10 end one two-beat segment, nothing follows
      enable_session(100);
      gen_message(100, 40, good_types[0], gen_seq[100], 40);
      gen_seq[100] = gen_seq[100] + 1;
      gen_message(100, 7, 3, 32'h0000_0001, 10);
      push_raw_segment(100, 47);
      wait_drain();
      apb_read(control_address(100));
      apb_write(control_address(100), 32'h7);
      push_segment(100, 64);
      push_to_boundary(100);
      wait_drain();
      read_session(100);

      foreach (bad_lengths[l]) begin
        int cuts [32][$];
        int left [32];
        int pending;

        // a valid message of 32 + k bytes puts the bad header at byte k of a beat
        for (int k = 0; k < 32; k++) begin
          int session;
          int total;
          session = 64 + k;
          gen_message(session, 32 + k, good_types[k % good_types.size()], gen_seq[session], 32 + k);
          gen_seq[session] = gen_seq[session] + 1;
          gen_message(session, 7, 3, 32'h1234_5678, bad_lengths[l]);
          for (int j = $urandom_range(40); j > 0; j--)
            stream_q[session].push_back(8'($urandom));
          total = stream_q[session].size();
          cuts[k].delete();
          if (k % 2 == 0) begin
            cuts[k].push_back(total);
          end else begin
            int remaining;
            remaining = total;
            while (remaining > 0) begin
              int piece;
              piece = 1 + $urandom_range(remaining > 48 ? 47 : remaining - 1);
              cuts[k].push_back(piece);
              remaining -= piece;
            end
          end
        end

        // interleave the sessions' segments
        pending = 32;
        while (pending > 0) begin
          int k;
          k = $urandom_range(31);
          if (cuts[k].size() == 0)
            continue;
          push_raw_segment(64 + k, cuts[k].pop_front());
          if (cuts[k].size() == 0)
            pending--;
        end
        wait_drain();

        // state, then recovery at the stream boundary
        for (int k = 0; k < 32; k++) begin
          apb_read(control_address(64 + k));
          apb_write(control_address(64 + k), (k % 4 == 0) ? 32'h7 : 32'h5);
        end
        for (int k = 0; k < 32; k++)
          push_segment(64 + k, 32 + $urandom_range(64));
        wait_drain();
        for (int k = 0; k < 32; k += 5)
          read_session(64 + k);
        for (int k = 0; k < 32; k++)
          push_to_boundary(64 + k);
        wait_drain();
      end
    endtask

    function automatic void race_begin(int session);
      race_start = sessions[session];
      held_data.delete();
      held_nbytes.delete();
      held_cycles.delete();
      held_deferred.delete();
      deferred_seen.delete();
      deferred_egress.delete();
      race_session = session;
      race_active = 1'b1;
    endfunction

    // Places a write somewhere among a burst of beats of one session and resolves where it
    // landed from the verdicts seen. Every position consistent with the egress beats is kept
    // as a candidate for the state read that follows. A type-table write is placed the same
    // way, since only that session sends the type during the burst.
    function automatic void race_resolve(int kind, int index, logic [31:0] value);
      int count;
      logic [31:0] old_type;
      race_candidates.delete();
      race_positions.delete();
      count = held_data.size();
      old_type = types[index & 255];
      for (int p = 0; p <= count; p++) begin
        session_t st;
        bit match;
        st = race_start;
        match = 1;
        if (kind == K_TYPE)
          types[index] = old_type;
        for (int j = 0; j <= count; j++) begin
          bit has_out;
          bit first_here;
          bit open_here;
          beat_t out;
          if (j == p) begin
            if (kind == K_CONTROL)
              model_control_write(st, value);
            else if (kind == K_SEQUENCE)
              st.expected = value;
            else
              types[index] = value;
          end
          if (j == count)
            break;
          model_beat(st, held_data[j], held_nbytes[j], race_session[9:0], has_out, out, first_here, open_here);
          if (has_out && held_deferred[j] >= 0) begin
            logic [6:0] seen;
            seen = deferred_seen[held_deferred[j]];
            if (!seen[6] || seen[5:0] != out.user[15:10])
              match = 0;
          end
        end
        if (match) begin
          race_candidates.push_back(st);
          race_positions.push_back(p);
        end
      end
      if (kind == K_TYPE)
        types[index] = value;
    endfunction

    task automatic race_check_state();
      apb_result_t control;
      apb_result_t sequence_read;
      int found;
      apb_access(0, control_address(race_session), '0, 4'h0, control);
      apb_access(0, sequence_address(race_session), '0, 4'h0, sequence_read);
      found = -1;
      foreach (race_candidates[i])
        if (found < 0 && model_control_read(race_candidates[i]) == control.rdata &&
            race_candidates[i].expected == sequence_read.rdata)
          found = i;
      if (control.slverr || sequence_read.slverr || found < 0) begin
        fail($sformatf("session %0d after a racing write reads 0x%08h, sequence 0x%08h, matching none of %0d placements (first 0x%08h)",
                       race_session, control.rdata, sequence_read.rdata, race_candidates.size(),
                       race_candidates.size() > 0 ? model_control_read(race_candidates[0]) : 32'hx));
        if (race_candidates.size() > 0)
          sessions[race_session] = race_candidates[0];
      end else begin
        sessions[race_session] = race_candidates[found];
      end
      gen_seq[race_session] = sessions[race_session].expected;
    endtask

    // one A, X, C burst: A with the given type, d - 1 other sessions, then C
    function automatic void push_axc(int session, int a_type, int distance, bit same_bank, int c_type = 1);
      gen_message(session, 32, a_type, gen_seq[session], 32);
      gen_seq[session] = gen_seq[session] + 1;
      push_raw_segment(session, 32);
      for (int x = 1; x < distance; x++) begin
        int other;
        other = same_bank ? session + 4 * x : session + x;
        push_segment(other, 32);
      end
      gen_message(session, 32, c_type, gen_seq[session], 32);
      gen_seq[session] = gen_seq[session] + 1;
      push_raw_segment(session, 32);
    endfunction

    task automatic test_control_race();
      int placed [3];
      int hits;
      int trials;
      int session;
      start_up();
      session = 40;
      for (int s = 40; s < 56; s++)
        enable_session(s);
      for (int s = 4; s < 24; s++)
        enable_session(s);

      // A (type error), X, C at distances 1 to 3, with stalls, then the sticky bits
      for (int distance = 1; distance <= 3; distance++)
        for (int same_bank = 0; same_bank < 2; same_bank++)
          for (int stall = -1; stall < 6; stall++) begin
            longint start;
            start = cycle;
            if (stall >= 0)
              ready_drop_edge = start + 6 + stall;
            push_axc(session, (stall % 2 == 0) ? 8 : 7, distance, same_bank);
            wait_drain(40);
            apb_read(control_address(session));
            apb_write(control_address(session), 32'h3);
            apb_read(control_address(session));
          end
      ready_drop_edge = -1;

      // A (type or length error) and C back to back, with a clear of another session racing
      // them. Each trial starts on a pclk edge so that the clear reaches HD at a nearly fixed
      // cycle, and the burst is moved across it one cycle at a time. Wherever the clear lands,
      // A's sticky bit must survive into C's context.
      for (int error_type = 7; error_type <= 8; error_type++)
        for (int pass = 0; pass < 2; pass++)
          for (int offset = 8; offset <= 40; offset++) begin
            apb_result_t result;
            int other;
            other = error_type == 7 ? session + 4 : session + 1;
            @(posedge pclk);
            wait_cycles(1 + pass);
            fork
              apb_check(1, control_address(other), 32'h3, 4'hF, result);
              begin
                wait_cycles(offset);
                push_axc(session, error_type, 1, 1'b0);
              end
            join
            wait_drain(40);
            apb_read(control_address(session));
            apb_write(control_address(session), 32'h3);
          end

      // a write racing A and C: clear with an enable toggle, a sequence number, a type entry
      apb_write(type_address(12), 32'h8000_4020);
      for (int kind = K_CONTROL; kind <= K_TYPE; kind++) begin
        hits = 0;
        trials = 0;
        placed = '{0, 0, 0};
        for (int distance = 1; distance <= 2; distance++)
          for (int offset = 8; offset < 48; offset++) begin
            logic [31:0] value;
            logic [15:0] address;
            apb_result_t result;
            if (kind == K_CONTROL) begin
              value = {30'b0, 1'b1, !sessions[session].enable};
              address = control_address(session);
            end else if (kind == K_SEQUENCE) begin
              value = sessions[session].expected + 32'h100 + 32'(offset);
              address = sequence_address(session);
            end else begin
              value = types[12] ^ 32'h8000_0000;
              address = type_address(12);
            end
            race_begin(session);
            fork
              apb_access(1, address, value, 4'hF, result);
              begin
                wait_cycles(offset);
                if (kind == K_TYPE)
                  push_axc(session, 12, distance, distance == 2, 12);
                else
                  push_axc(session, 8, distance, distance == 2);
              end
            join
            wait_drain(40);
            race_active = 1'b0;
            if (result.slverr)
              fail("racing write completed with an error");
            race_resolve(kind, 12, value);
            trials++;
            if (race_positions.size() == 1 && race_positions[0] == 1)
              hits++;
            if (race_positions.size() == 1 && race_positions[0] <= 2)
              placed[race_positions[0]]++;
            race_check_state();
            if (race_positions.size() == 0)
              fail($sformatf("racing write to 0x%04h at offset %0d: no placement explains the verdicts", address,
                             offset));
          end
        $display("control_race: racing %s write placed before A %0d, between A and C %0d, after C %0d times in %0d trials",
                 kind == K_CONTROL ? "control" : kind == K_SEQUENCE ? "sequence" : "type entry", placed[0], placed[1],
                 placed[2], trials);
        if (hits == 0)
          fail("no racing write landed between A and C");
        apb_read(type_address(12));
      end

      // a state read racing A and C returns the state after one prefix of the burst
      hits = 0;
      for (int offset = 8; offset < 48; offset++) begin
        apb_result_t result;
        session_t st;
        int found;
        race_begin(session);
        fork
          apb_access(0, control_address(session), '0, 4'h0, result);
          begin
            wait_cycles(offset);
            push_axc(session, 8, 1 + offset % 2, 1'b0);
          end
        join
        wait_drain(40);
        race_active = 1'b0;
        race_resolve(K_ID, 0, '0);
        if (race_positions.size() == 0)
          fail("verdicts of a burst with a racing read differ from the model");
        st = race_start;
        found = model_control_read(st) == result.rdata ? 0 : -1;
        for (int j = 0; j < held_data.size(); j++) begin
          bit has_out;
          bit first_here;
          bit open_here;
          beat_t out;
          model_beat(st, held_data[j], held_nbytes[j], race_session[9:0], has_out, out, first_here, open_here);
          if (found < 0 && model_control_read(st) == result.rdata)
            found = j + 1;
        end
        if (result.slverr || found < 0)
          fail($sformatf("racing read of session %0d returned 0x%08h, the state after no prefix of its burst",
                         session, result.rdata));
        if (found == 1)
          hits++;
        apb_write(control_address(session), {30'b0, 1'b1, sessions[session].enable});
      end
      $display("control_race: racing state read placed between A and C in %0d of 40 trials", hits);
      if (hits == 0)
        fail("no racing read landed between A and C");

      // pause inside a segment with operations of other sessions between its beats
      for (int variant = 0; variant < 4; variant++) begin
        int paused;
        longint accepted;
        paused = 5 + 4 * variant;
        apb_write(control_address(paused), 32'h1);
        gen_message(paused, 48, good_types[variant], gen_seq[paused], 48);
        gen_seq[paused] = gen_seq[paused] + 1;
        accepted = ingress_count;
        ingress_budget = 1;
        push_raw_segment(paused, 48);
        while (ingress_count == accepted)
          @(posedge clk);
        wait_cycles(20);
        for (int op = 0; op < window_depth + 2; op++) begin
          int other;
          other = (variant % 2 == 0) ? 8 + 4 * op : 9 + 4 * op;
          if (other == paused)
            other = other + 2;
          apb_write(sequence_address(other), 32'($urandom));
          apb_read(control_address(other));
        end
        if (variant == 1)
          apb_read(control_address(paused));
        if (variant == 2)
          apb_write(control_address(paused), 32'h0);
        if (variant == 3)
          wait_cycles(300);
        ingress_budget = -1;
        wait_drain(40);
        read_session(paused);
      end
    endtask

    task automatic test_backpressure();
      start_up();
      for (int s = 1; s <= 24; s++)
        enable_session(s);

      // one-cycle ready drop at every phase of a burst of single-beat segments
      for (int variant = 0; variant < 2; variant++)
        for (int phase = 0; phase < 16; phase++) begin
          longint start;
          start = cycle;
          ready_drop_edge = start + 2 + phase;
          for (int n = 0; n < 12; n++)
            push_segment(1 + (n % 6), variant == 0 ? 32 : 1 + $urandom_range(31));
          wait_drain(30);
        end
      ready_drop_edge = -1;

      // random ready patterns
      seq_error_percent = 2;
      type_error_percent = 2;
      gap_percent = 10;
      ready_percent = 50;
      for (int n = 0; n < 600; n++)
        push_segment(random_session(1, 24), 1 + $urandom_range(99));
      wait_ingress_idle();
      ready_percent = 15;
      for (int n = 0; n < 200; n++)
        push_segment(random_session(1, 24), 1 + $urandom_range(99));
      wait_ingress_idle();
      gap_percent = 0;
      ready_percent = 100;

      // a long stop that fills the ingress buffer
      for (int n = 0; n < 400; n++)
        push_segment(random_session(1, 24), 1 + $urandom_range(63));
      wait_cycles(20);
      ready_force_low = 1'b1;
      wait_cycles(400);
      ready_force_low = 1'b0;
      wait_drain();
      for (int s = 1; s <= 24; s += 2)
        read_session(s);
    endtask

    // Two first beats of different sessions, each a single-beat segment with one 32-byte
    // message, and m_axis_tready low for one cycle at every offset from the first beat's
    // ingress handshake. A lead-in of other sessions keeps the east port full while the pair
    // passes; without it the port is empty until the pair leaves. Both sessions recur behind
    // the pair, and again once the window has moved on, so that a context framed on the other
    // session's state or written over its row shows in their verdicts and state.
    task automatic test_stall_phase();
      int pairs [2][2] = '{'{8, 13}, '{8, 12}};
      int leads [2] = '{0, 12};
      longint start;
      longint lag;
      longint latency;
      start_up();
      foreach (pairs[p])
        foreach (pairs[p][k]) begin
          enable_session(pairs[p][k]);
          apb_write(sequence_address(pairs[p][k]), 32'h0100_0000 * pairs[p][k]);
        end
      fixed_length = 32;

      // delay from the push to the first handshake and the pair's latency, pipeline empty
      mark_pair(pairs[0][0], pairs[0][1]);
      push_at_edge(start);
      push_segment(pair_session[0], 32);
      push_segment(pair_session[1], 32);
      wait_drain(30);
      lag = pair_ingress[0] - start;
      latency = pair_egress[0] - pair_ingress[0];
      $display("stall_phase: first handshake %0d cycles after the push, first message out %0d cycles after it",
               lag, latency);

      foreach (pairs[p])
        foreach (leads[l]) begin
          bit reached [29];
          bit full [29];
          int full_count;
          int apart;
          reached = '{default: 1'b0};
          full = '{default: 1'b0};
          full_count = 0;
          apart = 0;
          for (int offset = -4; offset <= 24; offset++) begin
            longint seen;
            mark_pair(pairs[p][0], pairs[p][1]);
            push_at_edge(start);
            ready_drop_edge = start + lag + leads[l] + offset;
            for (int n = 0; n < leads[l]; n++)
              push_segment(64 + n, 32);
            push_segment(pair_session[0], 32);
            push_segment(pair_session[1], 32);
            for (int n = 0; n < 3; n++)
              push_segment(32 + n, 32);
            push_segment(pair_session[0], 32);
            push_segment(pair_session[1], 32);
            wait_drain(30);

            seen = ready_drop_edge - pair_ingress[0];
            if (pair_ingress[1] != pair_ingress[0] + 1)
              apart++;
            else if (seen >= -4 && seen <= 24) begin
              reached[seen + 4] = 1'b1;
              full[seen + 4] = drop_port_full;
              full_count += drop_port_full;
            end
            ready_drop_edge = -1;
            mark_pair(-1, -1);

            // the rows again, read from the banks
            for (int n = 0; n < 8; n++)
              push_segment(40 + n, 32);
            push_segment(pairs[p][0], 32);
            push_segment(pairs[p][1], 32);
            wait_drain(30);
            read_session(pairs[p][0]);
            read_session(pairs[p][1]);
          end

          $display("stall_phase: sessions %0d and %0d, lead-in %0d: %0d of 29 drops with the port full, %0d pairs not back to back",
                   pairs[p][0], pairs[p][1], leads[l], full_count, apart);
          for (int offset = -4; offset <= 24; offset++)
            if (!reached[offset + 4])
              fail($sformatf("stall_phase: sessions %0d and %0d, lead-in %0d: no drop at offset %0d from a back-to-back pair",
                             pairs[p][0], pairs[p][1], leads[l], offset));

          // the lead-in fills the port up to the second beat's egress, and without it the port
          // stays empty until the first beat arrives
          for (int offset = 0; offset <= latency + 1; offset++) begin
            string state;
            state = full[offset + 4] ? "full" : "empty";
            if (leads[l] > 0 ? !full[offset + 4] : full[offset + 4] && offset < latency)
              fail($sformatf("stall_phase: sessions %0d and %0d, lead-in %0d: port %s at the drop at offset %0d",
                             pairs[p][0], pairs[p][1], leads[l], state, offset));
          end
        end
      fixed_length = 0;
    endtask

    // one message of the given type in a segment of its own
    function automatic void push_message(int session, int type_code, int length = 32);
      gen_message(session, length, type_code, gen_seq[session], length);
      gen_seq[session] = gen_seq[session] + 1;
      push_raw_segment(session, length);
    endfunction

    // a lead-in of other sessions keeps the east port full
    localparam int LEAD_IN = 12;
    localparam int OP_LEAD = 20;

    function automatic void push_lead_in();
      for (int n = 0; n < LEAD_IN; n++)
        push_message(64 + n, 1);
    endfunction

    // One trial of X and Y behind the lead-in. seen is the drop's offset from X's ingress
    // handshake, or -1 when X and Y were not accepted back to back.
    task automatic type_stall_trial(int x_session, int y_session, int x_type, int y_type, int op_lead,
                                    longint drop, output longint seen);
      longint start;
      ingress_cycles.delete();
      record_handshakes = 1'b1;
      @(posedge pclk);
      fork
        apb_read(type_address(11));
        begin
          wait_cycles(op_lead);
          push_at_edge(start);
          ready_drop_edge = start + drop + LEAD_IN;
          push_lead_in();
          push_message(x_session, x_type);
          push_message(y_session, y_type);
          for (int n = 0; n < 3; n++)
            push_message(36 + n, 1);
        end
      join
      wait_drain(20);
      record_handshakes = 1'b0;
      seen = -1;
      if (ingress_cycles.size() == LEAD_IN + 5 && ingress_cycles[LEAD_IN + 1] == ingress_cycles[LEAD_IN] + 1)
        seen = ready_drop_edge - ingress_cycles[LEAD_IN];
      ready_drop_edge = -1;

      apb_read(control_address(x_session));
      if (y_session != x_session)
        apb_read(control_address(y_session));
      apb_write(control_address(x_session), 32'h3);
      if (y_session != x_session)
        apb_write(control_address(y_session), 32'h3);
    endtask

    // X and Y are single-beat segments of one 32-byte message each, back to back behind a
    // lead-in of 12 other sessions that keeps the east port full, so that one cycle of
    // m_axis_tready low costs one cycle of advance. Each trial drops it at one offset from X's
    // ingress handshake. One of the two has type 1, whose entry passes it, and the other type 7
    // (lengths 40 to 48) or type 9 (disabled). A read of type entry 11 starts on a pclk edge and
    // the burst follows 19, 20 or 21 cycles later. At 941 ps and a pclk of 10.002 ns the read
    // then lands at HD mostly after Y, between X and Y, or before X. An item held in VA by the
    // stall keeps the entry read as it left AL, while the item behind it waits in AL.
    task automatic test_type_stall();
      int pairs [2][2] = '{'{20, 25}, '{20, 20}};
      int bad_types [2] = '{7, 9};
      int apart;
      int session;
      longint start;
      longint lag;
      start_up();
      for (int s = 20; s < 36; s++)
        enable_session(s);
      for (int s = 64; s < 64 + LEAD_IN; s++)
        enable_session(s);

      // delay from the push to the handshake, pipeline empty
      mark_pair(pairs[0][0], -1);
      push_at_edge(start);
      push_message(pairs[0][0], 1);
      wait_drain(20);
      lag = pair_ingress[0] - start;
      mark_pair(-1, -1);

      apart = 0;
      foreach (pairs[p])
        for (int order = 0; order < 2; order++) begin
          bit reached [21];
          reached = '{default: 1'b0};
          for (int place = 0; place < 3; place++)
            for (int offset = 0; offset <= 20; offset++) begin
              int bad;
              longint seen;
              bad = bad_types[(offset + place) % 2];
              type_stall_trial(pairs[p][0], pairs[p][1], order == 0 ? 1 : bad, order == 0 ? bad : 1,
                               OP_LEAD - 1 + place, lag + offset, seen);
              if (seen < 0)
                apart++;
              else if (seen <= 20)
                reached[seen] = 1'b1;
            end
          for (int offset = 0; offset <= 20; offset++)
            if (!reached[offset])
              fail($sformatf("type_stall: sessions %0d and %0d, order %0d: no drop at offset %0d from a back-to-back pair",
                             pairs[p][0], pairs[p][1], order, offset));
        end
      $display("type_stall: %0d pairs not back to back", apart);

      // a type or length error, then the same session after 0 to 2 others, with and without a
      // stall, and the sticky bits of the session
      session = 40;
      for (int s = 40; s < 52; s++)
        enable_session(s);
      for (int distance = 1; distance <= 3; distance++)
        for (int error_type = 7; error_type <= 8; error_type++)
          for (int stall = -1; stall <= 12; stall++) begin
            push_at_edge(start);
            if (stall >= 0)
              ready_drop_edge = start + lag + LEAD_IN + stall;
            push_lead_in();
            push_axc(session, error_type, distance, stall % 2 == 0);
            wait_drain(20);
            ready_drop_edge = -1;
            apb_read(control_address(session));
            apb_write(control_address(session), 32'h3);
          end
    endtask

    // A two-beat and a three-beat segment of one session, with other sessions ahead of them and
    // between them, arranged so that a context of the session is chosen for writeback in the
    // cycle in which its next context enters the same window entry. The others come from the
    // session's own bank, whose reads keep the writeback off it, from the other bank of its
    // pair, whose dirty entries compete for the pair's bus, or from the other pair. Eight more
    // sessions then move the window on, so the session's next segment frames on its context
    // from the bank.
    task automatic test_entry_overlap();
      int others [3][3] = '{'{52, 56, 60}, '{49, 53, 57}, '{50, 51, 54}};
      int session;
      session = 48;
      start_up();
      for (int s = 48; s < 80; s++)
        enable_session(s);
      seq_error_percent = 2;
      type_error_percent = 2;

      foreach (others[group])
        for (int lead = 0; lead <= 3; lead++)
          for (int between = 0; between <= 3; between++)
            for (int gap = 0; gap < 2; gap++) begin
              for (int n = 0; n < lead; n++)
                push_segment(others[group][(n + between) % 3], 1 + $urandom_range(31));
              push_segment(session, 33 + $urandom_range(31), gap);
              for (int n = 0; n < between; n++)
                push_segment(others[group][n], 1 + $urandom_range(31));
              push_segment(session, 65 + $urandom_range(31));

              // the session again from its bank
              for (int n = 0; n < 8; n++)
                push_segment(64 + n, 32);
              push_segment(session, 1 + $urandom_range(63));
              wait_drain(20);
              read_session(session);
            end
      seq_error_percent = 0;
      type_error_percent = 0;
    endtask

    // A SESSION_CONTROL or TYPE_ENTRY write crosses from APB while session PHASE_SESSION sends
    // whole messages in segments of their own, every third one of 64 bytes in two beats. The
    // request edge and cycle 0 are taken from the ports, and a beat accepted at cycle 3 or later
    // must see the write while one accepted at cycle 2 or earlier must not.
    localparam int PHASE_SESSION = 44;
    localparam int PHASE_TYPE = 13;
    localparam int PHASE_MESSAGES = 12;
    localparam int REFERENCE = 6;
    localparam int PHASE_BINS = 10;
    localparam int FIRST_OFFSET = -2;
    localparam int LAST_OFFSET = 6;

    int phase_lag = 0;
    int phase_latency = 0;
    int phase_misses = 0;

    function automatic int phase_length(int message);
      return message % 3 == 0 ? 64 : 32;
    endfunction

    // Passing, disabled, 40 to 64 bytes and 32 to 48 bytes: every step changes the verdict of
    // the 32-byte messages, the 64-byte ones or both. Bits 23:16 have no effect and keep the
    // entries apart from those of other types.
    function automatic logic [31:0] phase_type_value(int step);
      case (step % 4)
        0: return 32'h8011_4020;
        1: return 32'h0012_4020;
        2: return 32'h8013_4028;
        default: return 32'h8014_3020;
      endcase
    endfunction

    // The first and last bins hold request edges within 20 ps after and before a clk edge.
    function automatic int phase_bin(longint phase_ps);
      longint period_ps;
      period_ps = clk_high_ps + clk_low_ps;
      if (phase_ps <= 0 || phase_ps >= period_ps)
        return -1;
      if (phase_ps <= 20)
        return 0;
      if (phase_ps >= period_ps - 20)
        return PHASE_BINS - 1;
      return 1 + int'((phase_ps - 21) * (PHASE_BINS - 2) / (period_ps - 41));
    endfunction

    function automatic string kind_name(int kind);
      if (kind == K_CONTROL)
        return "control";
      return "type entry";
    endfunction

    function automatic longint to_ps(realtime value);
      return longint'(value * 1000.0);
    endfunction

    // An access queued just after a pclk edge has its setup phase at the next edge and raises
    // the request two edges after it.
    task automatic wait_request_phase(int bin, output longint predicted);
      longint period_ps;
      longint edge_ps;
      longint since;
      period_ps = clk_high_ps + clk_low_ps;
      forever begin
        @(posedge pclk);
        edge_ps = to_ps($realtime);
        #0.2;
        since = edge_ps + 6 * pclk_half_ps - to_ps(last_clk_time);
        if (phase_bin(since % period_ps) == bin) begin
          predicted = cycle + since / period_ps + 1;
          return;
        end
      end
    endtask

    // The cycle counter is read after the monitor has counted the edge.
    task automatic wait_for_cycle(longint target);
      while (cycle < target) begin
        @(posedge clk);
        #(clk_drive_ns / 4.0);
      end
    endtask

    function automatic void push_phase_message(int kind, int length, bit wrong_sequence);
      logic [31:0] sequence_number;
      sequence_number = gen_seq[PHASE_SESSION] + (wrong_sequence ? 32'h100 : 32'h0);
      gen_message(PHASE_SESSION, length, kind == K_TYPE ? PHASE_TYPE : 1, sequence_number, length);
      gen_seq[PHASE_SESSION] = sequence_number + 32'd1;
      push_raw_segment(PHASE_SESSION, length);
    endfunction

    // an ENABLE toggle with CLEAR, or the next type entry of the four
    function automatic void phase_operation(int kind, output logic [15:0] address, output logic [31:0] value);
      int step;
      if (kind == K_CONTROL) begin
        address = control_address(PHASE_SESSION);
        value = {30'b0, 1'b1, !sessions[PHASE_SESSION].enable};
      end else begin
        step = 0;
        for (int s = 0; s < 4; s++)
          if (phase_type_value(s) == types[PHASE_TYPE])
            step = s + 1;
        address = type_address(PHASE_TYPE);
        value = phase_type_value(step);
      end
    endfunction

    // Replays the held beats with the write ahead of beat place, or without it when place is
    // past the last beat, and counts the verdicts that differ from those seen.
    function automatic int replay_write(int kind, int index, logic [31:0] value, int place, longint cycle0,
                                        output session_t st, output string first);
      logic [31:0] old_type;
      int misses;
      st = race_start;
      misses = 0;
      first = "";
      old_type = types[PHASE_TYPE];
      for (int j = 0; j <= held_data.size(); j++) begin
        bit has_out;
        bit first_here;
        bit open_here;
        beat_t out;
        if (j == place) begin
          if (kind == K_CONTROL)
            model_control_write(st, value);
          else
            types[index] = value;
        end
        if (j == held_data.size())
          break;
        model_beat(st, held_data[j], held_nbytes[j], race_session[9:0], has_out, out, first_here, open_here);
        if (has_out && held_deferred[j] >= 0) begin
          logic [6:0] seen;
          seen = deferred_seen[held_deferred[j]];
          if (!seen[6] || seen[5:0] != out.user[15:10]) begin
            if (misses == 0)
              first = $sformatf("the message completing in cycle %0d has verdict %06b, expected %06b",
                                held_cycles[j] - cycle0, seen[5:0], out.user[15:10]);
            misses++;
          end
        end
      end
      types[PHASE_TYPE] = old_type;
      return misses;
    endfunction

    // places that explain the verdicts
    function automatic string fitting_places(int kind, int index, logic [31:0] value, longint cycle0);
      string text;
      session_t st;
      string first;
      text = "";
      for (int p = 0; p <= held_data.size(); p++)
        if (replay_write(kind, index, value, p, cycle0, st, first) == 0)
          text = {text, text == "" ? "" : " or", p == 0 ? " before every beat" : $sformatf(" after the beat of cycle %0d", held_cycles[p - 1] - cycle0)};
      return text == "" ? " nowhere" : text;
    endfunction

    task automatic phase_trial(int kind, int bin, int offset, int lead, int drop, int drop_length,
                               output int seen_bin, output int seen_offset);
      logic [15:0] address;
      logic [31:0] value;
      apb_result_t result;
      longint predicted;
      longint cycle0;
      int index;
      int beats;
      int reference_beat;
      int place;
      int misses;
      string first;
      string what;
      session_t st;

      // stream shape
      beats = lead;
      reference_beat = 0;
      for (int m = 0; m < PHASE_MESSAGES; m++) begin
        beats += phase_length(m) / 32;
        if (m == REFERENCE)
          reference_beat = beats - 1;
      end
      index = kind == K_TYPE ? PHASE_TYPE : PHASE_SESSION;
      phase_operation(kind, address, value);
      race_begin(PHASE_SESSION);
      wait_request_phase(bin, predicted);
      fork
        apb_access(1, address, value, 4'hF, result);
        begin
          longint start;
          longint first_beat;
          int position;
          start = predicted + offset - reference_beat - phase_lag;
          wait_for_cycle(start - 1);
          push_at_edge(first_beat);
          if (drop >= 0) begin
            ready_drop_edge = predicted + drop;
            ready_drop_length = drop_length;
          end

          // Messages completing in cycles 1 to 3 carry a wrong sequence number, so that the
          // sticky bit read back shows a CLEAR applied twice.
          position = int'(first_beat + phase_lag - predicted);
          for (int n = 0; n < lead; n++) begin
            push_phase_message(kind, 32, kind == K_CONTROL && position >= 1 && position <= 3);
            position++;
          end
          for (int m = 0; m < PHASE_MESSAGES; m++) begin
            position += phase_length(m) / 32;
            push_phase_message(kind, phase_length(m), kind == K_CONTROL && position >= 2 && position <= 4);
          end
        end
      join
      wait_drain(40);
      race_active = 1'b0;
      ready_drop_edge = -1;
      ready_drop_length = 1;

      // place of the write
      cycle0 = request_cycle;
      seen_bin = phase_bin(request_phase_ps);
      seen_offset = FIRST_OFFSET - 1;
      what = $sformatf("apb_phase: %s write with its request edge %0d ps after a clk edge",
                       kind_name(kind), request_phase_ps);
      if (drop >= 0)
        what = {what, $sformatf(" and m_axis_tready low for %0d cycles from cycle %0d", drop_length, drop)};
      if (result.aborted || result.slverr)
        fail({what, ": the write did not complete normally"});
      if (held_cycles.size() != beats) begin
        fail($sformatf("%s: %0d beats of session %0d accepted, %0d sent", what, held_cycles.size(), PHASE_SESSION,
                       beats));
      end else begin
        seen_offset = int'(held_cycles[reference_beat] - cycle0);
        place = 0;
        foreach (held_cycles[j])
          if (held_cycles[j] <= cycle0 + 2)
            place++;
        if (place == 0 || place == beats)
          fail($sformatf("%s: every beat of the stream landed on one side of cycle 3", what));
        misses = replay_write(kind, index, value, place, cycle0, st, first);
        phase_misses += misses > 0;
        if (misses > 0)
          fail($sformatf("%s, message %0d completing in cycle %0d: %0d verdicts differ from the write after cycle 2, %s; they fit the write%s",
                         what, REFERENCE, seen_offset, misses, first, fitting_places(kind, index, value, cycle0)));

        // The stream ahead of the write must have taken the bypass path for the rule to hold,
        // and the write takes one slot at HD, so every message behind it leaves a cycle later.
        if (drop < 0)
          foreach (held_cycles[j])
            if (held_deferred[j] >= 0) begin
              longint latency;
              longint expected;
              latency = deferred_egress[held_deferred[j]] - held_cycles[j];
              expected = held_cycles[j] <= cycle0 + 2 ? phase_latency : phase_latency + 1;
              if (latency != expected)
                fail($sformatf("%s: the message completing in cycle %0d left %0d cycles after its beat, not %0d",
                               what, held_cycles[j] - cycle0, latency, expected));
            end
      end

      // state read back
      sessions[PHASE_SESSION] = st;
      if (kind == K_TYPE)
        types[PHASE_TYPE] = value;
      apb_read(control_address(PHASE_SESSION));
      apb_read(sequence_address(PHASE_SESSION));
      if (kind == K_TYPE)
        apb_read(type_address(PHASE_TYPE));
    endtask

    // The east port stops while other sessions fill the pipeline, so the write waits at HD with
    // the session's messages in the ingress buffer. presetn falls in the middle of the pclk cycle
    // after the request edge, and the port runs for run cycles from cycle restart. The write
    // must take effect ahead of every waiting message or not at all. The next access starts
    // while the port is stopped again, so it reaches the core while a write that HD issued may
    // still be in the pipeline, and it must return the state with that write.
    task automatic abandon_trial(int kind, int restart, int run, output int outcome);
      logic [15:0] address;
      logic [15:0] read_address;
      logic [31:0] value;
      logic [31:0] expected;
      apb_result_t result;
      apb_result_t readback;
      int index;
      int requests;
      int misses_applied;
      int misses_dropped;
      string first;
      session_t applied;
      session_t dropped;

      // pipeline held full
      ready_force_low = 1'b1;
      for (int n = 0; n < 32; n++)
        push_message(64 + n, 1);
      wait_ingress_idle();
      wait_cycles(20);
      race_begin(PHASE_SESSION);
      for (int m = 0; m < 6; m++)
        push_phase_message(kind, phase_length(m), 1'b0);
      wait_ingress_idle();
      wait_cycles(4);

      index = kind == K_TYPE ? PHASE_TYPE : PHASE_SESSION;
      phase_operation(kind, address, value);
      read_address = address;
      @(posedge pclk);
      #0.2;
      requests = request_count;
      fork
        apb_access(1, address, value, 4'hF, result);
        begin
          realtime fall;
          wait (request_count != requests);
          #0.1;
          fall = request_edge_time + 1.5 * pclk_period_ns;
          reset_pulse(0, 1, fall - last_clk_time - period_ns);
        end
        begin
          wait (request_count != requests);
          wait_for_cycle(request_cycle + restart - 1);
          ready_force_low = 1'b0;
          wait_for_cycle(request_cycle + restart + run - 1);
          ready_force_low = 1'b1;
        end
      join
      fork
        apb_access(0, read_address, '0, 4'h0, readback);
        begin
          wait_for_cycle(request_cycle + 160);
          ready_force_low = 1'b0;
        end
      join
      wait_drain(40);
      race_active = 1'b0;

      // all or nothing
      misses_applied = replay_write(kind, index, value, 0, request_cycle, applied, first);
      misses_dropped = replay_write(kind, index, value, held_data.size() + 1, request_cycle, dropped, first);
      if (!result.aborted)
        fail($sformatf("apb_phase: %s write with presetn asserted in its access phase completed", kind_name(kind)));
      if (misses_applied == 0) begin
        outcome = 1;
      end else if (misses_dropped == 0) begin
        outcome = 0;
      end else begin
        outcome = -1;
        fail($sformatf("apb_phase: abandoned %s write, port run from cycle %0d: %0d verdicts differ from the write ahead of the waiting messages and %0d from no write",
                       kind_name(kind), restart, misses_applied, misses_dropped));
      end
      sessions[PHASE_SESSION] = outcome == 1 ? applied : dropped;
      if (kind == K_TYPE && outcome == 1)
        types[PHASE_TYPE] = value;

      // The next access reaches HD ahead of the waiting messages.
      if (kind == K_TYPE) begin
        expected = types[PHASE_TYPE];
      end else begin
        session_t st;
        st = race_start;
        if (outcome == 1)
          model_control_write(st, value);
        expected = model_control_read(st);
      end
      if (readback.aborted || readback.slverr || readback.rdata != expected)
        fail($sformatf("apb_phase: read of 0x%04h after an abandoned %s write %s, port run from cycle %0d: error %0d, data 0x%08h, expected 0x%08h",
                       read_address, kind_name(kind), outcome == 1 ? "that took effect" : "that was dropped", restart,
                       readback.slverr, readback.rdata, expected));
      apb_read(control_address(PHASE_SESSION));
      apb_read(sequence_address(PHASE_SESSION));
      if (kind == K_TYPE)
        apb_read(type_address(PHASE_TYPE));
    endtask

    task automatic test_apb_phase();
      bit reached [2][PHASE_BINS][LAST_OFFSET - FIRST_OFFSET + 1];
      int outcomes [2][2];
      int kinds [2] = '{K_CONTROL, K_TYPE};
      int lengths [3] = '{1, 4, 8};
      longint start;
      int trials;
      start_up();
      enable_session(PHASE_SESSION);
      apb_write(type_address(PHASE_TYPE), phase_type_value(0));

      // delay from a push to the handshake and the bypass latency, pipeline empty
      mark_pair(PHASE_SESSION, -1);
      push_at_edge(start);
      push_phase_message(K_CONTROL, 32, 1'b0);
      wait_drain(20);
      phase_lag = int'(pair_ingress[0] - start);
      phase_latency = int'(pair_egress[0] - pair_ingress[0]);
      mark_pair(-1, -1);
      $display("apb_phase: handshake %0d cycles after the push, bypass latency %0d cycles", phase_lag, phase_latency);

      // every offset and phase on the bypass path
      foreach (reached[k, b, o])
        reached[k][b][o] = 1'b0;
      trials = 0;
      phase_misses = 0;
      foreach (kinds[k])
        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
          for (int bin = 0; bin < PHASE_BINS; bin++) begin
            int seen_bin;
            int seen_offset;
            phase_trial(kinds[k], bin, offset, 0, -1, 1, seen_bin, seen_offset);
            trials++;
            if (seen_bin >= 0 && seen_offset >= FIRST_OFFSET && seen_offset <= LAST_OFFSET)
              reached[k][seen_bin][seen_offset - FIRST_OFFSET] = 1'b1;
          end
      foreach (reached[k, b, o])
        if (!reached[k][b][o])
          fail($sformatf("apb_phase: no %s write with its request edge in phase bin %0d and message %0d completing in cycle %0d",
                         kind_name(kinds[k]), b, REFERENCE, o + FIRST_OFFSET));
      $display("apb_phase: %0d trials on the bypass path, %0d phase bins, message %0d completing in cycles %0d to %0d, verdicts off the rule in %0d",
               trials, PHASE_BINS, REFERENCE, FIRST_OFFSET, LAST_OFFSET, phase_misses);

      // the east port stopped while the write is applied, with a lead-in that keeps it full
      trials = 0;
      phase_misses = 0;
      foreach (kinds[k])
        foreach (lengths[l])
          for (int drop = 3; drop <= 14; drop++) begin
            int seen_bin;
            int seen_offset;
            phase_trial(kinds[k], (drop + l) % PHASE_BINS, 4, 12, drop, lengths[l], seen_bin, seen_offset);
            trials++;
          end
      $display("apb_phase: %0d trials with m_axis_tready low for 1, 4 or 8 cycles from cycle 3 to 14, verdicts off the rule in %0d",
               trials, phase_misses);

      // presetn abandoning the write while it waits at HD, the port run for 1 to 4 cycles from cycles 14 to 28
      foreach (outcomes[k, o])
        outcomes[k][o] = 0;
      trials = 0;
      foreach (kinds[k])
        for (int run = 1; run <= 4; run++)
          for (int restart = 14; restart <= 28; restart++) begin
            int outcome;
            abandon_trial(kinds[k], restart, run, outcome);
            trials++;
            if (outcome >= 0)
              outcomes[k][outcome]++;
          end
      foreach (kinds[k]) begin
        $display("apb_phase: abandoned %s write applied %0d times and dropped %0d times in %0d trials",
                 kind_name(kinds[k]), outcomes[k][1], outcomes[k][0], trials / 2);
        if (outcomes[k][0] == 0 || outcomes[k][1] == 0)
          fail($sformatf("apb_phase: the abandoned %s write was never %s", kind_name(kinds[k]),
                         outcomes[k][0] == 0 ? "dropped" : "applied"));
      end
    endtask

    localparam int OTHER_SESSION = 45;
    localparam int OTHER_TYPE = 14;

    int withdraw_count = 0;

    // The bridge clears its request at the first pclk edge after presetn falls, and the core's
    // synchronizer shows it low from the second clk edge after that edge.
    function automatic int low_cycle(realtime fall, realtime request_edge, realtime edge0);
      longint pclk_ps;
      longint request_ps;
      longint clear_ps;
      pclk_ps = 2 * pclk_half_ps;
      request_ps = to_ps(request_edge);
      clear_ps = request_ps + ((to_ps(fall) - request_ps) / pclk_ps + 1) * pclk_ps;
      return int'((clear_ps - to_ps(edge0)) / (clk_high_ps + clk_low_ps)) + 2;
    endfunction

    // The acknowledge rises at the clk edge that begins cycle ack, passes the two synchronizer
    // stages at the next two pclk edges, and the bridge's registered ready is sampled at the
    // edge after them.
    function automatic longint completion_ps(realtime edge0, int ack);
      longint pclk_ps;
      longint request_ps;
      longint ack_ps;
      pclk_ps = 2 * pclk_half_ps;
      request_ps = to_ps(request_edge_time);
      ack_ps = to_ps(edge0) + longint'(ack) * (clk_high_ps + clk_low_ps);
      return request_ps + ((ack_ps - request_ps) / pclk_ps + 4) * pclk_ps;
    endfunction

    // Replays the first count held beats of the race session with control writes ahead of the
    // given beats, in order, and counts the verdicts that differ from those seen.
    function automatic int replay_controls(int places [$], logic [31:0] values [$], int count,
                                           output session_t st);
      int misses;
      st = race_start;
      misses = 0;
      for (int j = 0; j <= count; j++) begin
        bit has_out;
        bit first_here;
        bit open_here;
        beat_t out;
        foreach (places[i])
          if (places[i] == j)
            model_control_write(st, values[i]);
        if (j == count)
          break;
        model_beat(st, held_data[j], held_nbytes[j], race_session[9:0], has_out, out, first_here, open_here);
        if (has_out && held_deferred[j] >= 0) begin
          logic [6:0] seen;
          seen = deferred_seen[held_deferred[j]];
          if (!seen[6] || seen[5:0] != out.user[15:10])
            misses++;
        end
      end
      return misses;
    endfunction

    // the first place among the held beats where a read of the session returns data
    function automatic int read_place(int places [$], logic [31:0] values [$], int kind, logic [31:0] data);
      for (int p = 0; p <= held_data.size(); p++) begin
        session_t st;
        void'(replay_controls(places, values, p, st));
        if ((kind == K_SEQUENCE ? st.expected : model_control_read(st)) == data)
          return p;
      end
      return -1;
    endfunction

    // the east port held stopped with the pipeline full and six messages of the session waiting
    task automatic fill_stopped(int kind);
      ready_force_low = 1'b1;
      for (int n = 0; n < 32; n++)
        push_message(64 + n, 1);
      wait_ingress_idle();
      wait_cycles(20);
      race_begin(PHASE_SESSION);
      for (int m = 0; m < 6; m++)
        push_phase_message(kind, phase_length(m), kind == K_CONTROL && m % 2 == 1);
      wait_ingress_idle();
      wait_cycles(4);
    endtask

    // A session write in an idle pipeline. The acknowledge rises in cycle 9 with the operation
    // register, and would in cycle 8 without it.
    task automatic wait_state_trial(int bin, output int waits, output int expected, output int unregistered);
      apb_result_t result;
      longint predicted;
      longint request_ps;
      realtime edge0;
      int requests;
      wait_request_phase(bin, predicted);
      requests = request_count;
      withdraw_count++;
      fork
        apb_check(1, sequence_address(300), 32'h3000_0000 + 32'(withdraw_count), 4'hF, result);
        begin
          wait (request_count != requests);
          #0.1;
          edge0 = last_clk_time;
        end
      join
      request_ps = to_ps(request_edge_time);
      waits = int'((to_ps(result.end_time) - request_ps) / (2 * pclk_half_ps));
      expected = int'((completion_ps(edge0, 9) - request_ps) / (2 * pclk_half_ps));
      unregistered = int'((completion_ps(edge0, 8) - request_ps) / (2 * pclk_half_ps));
    endtask

    // An ENABLE write reaches HD in cycle 3 while m_axis_tready stops the port at edge drop,
    // behind a lead-in that keeps the port full with a beat arriving at OUT in every cycle. The
    // beats arriving in cycles drop - 1 and drop go to the skid buffer, so advance_far is low
    // from cycle drop and advance from drop + 2. In cycles drop and drop + 1 HD could issue a
    // beat that reads no context, but not the write. The session's 64-byte message comes as a
    // two-beat segment, its first beat at cycle first and its second gap + 1 cycles later, and
    // four 32-byte messages follow.
    task automatic rule_trial(int bin, int drop, int first, int gap, output int hold_cycle);
      logic [15:0] address;
      logic [31:0] value;
      apb_result_t result;
      longint predicted;
      longint cycle0;
      longint drop_edge;
      int ahead;
      int place;
      int seen_drop;
      int seen_first;
      int seen_second;
      bit port_running;
      string what;
      session_t st;

      phase_operation(K_CONTROL, address, value);
      race_begin(PHASE_SESSION);
      egress_cycles.delete();
      record_egress = 1'b1;
      wait_request_phase(bin, predicted);
      fork
        apb_access(1, address, value, 4'hF, result);
        begin
          longint start;
          longint pushed;
          start = predicted + first - LEAD_IN - phase_lag;
          wait_for_cycle(start - 1);
          push_at_edge(pushed);
          ready_drop_edge = predicted + drop;
          ready_drop_length = 6;
          push_lead_in();
          gen_message(PHASE_SESSION, 64, 1, gen_seq[PHASE_SESSION], 64);
          gen_seq[PHASE_SESSION] = gen_seq[PHASE_SESSION] + 32'd1;
          push_raw_segment(PHASE_SESSION, 64, gap);
          for (int m = 0; m < 4; m++)
            push_phase_message(K_CONTROL, 32, 1'b0);
        end
      join
      drop_edge = ready_drop_edge;
      wait_drain(40);
      race_active = 1'b0;
      record_egress = 1'b0;
      ready_drop_edge = -1;
      ready_drop_length = 1;

      cycle0 = request_cycle;
      hold_cycle = -1;
      what = $sformatf("apb_withdraw: ENABLE write with m_axis_tready low from edge %0d", drop_edge - cycle0);
      if (result.aborted || result.slverr)
        fail({what, ": the write did not complete normally"});
      if (held_cycles.size() != 6) begin
        fail($sformatf("%s: %0d beats of session %0d accepted, 6 sent", what, held_cycles.size(), PHASE_SESSION));
        return;
      end
      seen_drop = int'(drop_edge - cycle0);
      seen_first = int'(held_cycles[0] - cycle0);
      seen_second = int'(held_cycles[1] - cycle0);
      what = {what, $sformatf(", the message's beats at cycles %0d and %0d", seen_first, seen_second)};

      // The write goes ahead of every beat accepted at cycle 3 or later.
      ahead = 0;
      foreach (held_cycles[j])
        if (held_cycles[j] <= cycle0 + 2)
          ahead++;
      place = -1;
      for (int p = ahead; p >= 0; p--)
        if (place < 0 && replay_controls('{p}, '{value}, held_data.size(), st) == 0)
          place = p;
      if (place < 0) begin
        string places;
        places = "";
        for (int p = 0; p <= held_data.size(); p++)
          if (replay_controls('{p}, '{value}, held_data.size(), st) == 0)
            places = {places, $sformatf(" %0d", p)};
        fail($sformatf("%s: the verdicts do not fit the write ahead of beat %0d or earlier, they fit it ahead of beat%s",
                       what, ahead, places == "" ? " none" : places));
        void'(replay_controls('{ahead}, '{value}, held_data.size(), st));
      end
      sessions[PHASE_SESSION] = st;

      // The read rule holds the write in cycle c when c is drop or drop + 1 and 3 or later, and
      // no earlier cycle from 3 let it issue. The second beat is then HD's item if it was
      // accepted at cycle 3 or later and at c or earlier, and the first beat issued before it.
      port_running = drop_port_full;
      for (longint at = drop_edge - 3; at < drop_edge; at++) begin
        bit taken;
        taken = 1'b0;
        foreach (egress_cycles[k])
          if (egress_cycles[k] == at)
            taken = 1'b1;
        port_running &= taken;
      end
      if (port_running && seen_drop <= 3 && seen_first <= seen_drop - 1)
        for (int c = 3; c <= seen_drop + 1; c++)
          if (hold_cycle < 0 && c >= seen_drop && seen_second >= 3 && seen_second <= c)
            hold_cycle = c;

      apb_read(control_address(PHASE_SESSION));
      apb_read(sequence_address(PHASE_SESSION));
    endtask

    // The write waits at HD with the east port stopped. presetn falls in the middle of the second
    // pclk cycle after the request edge, so the core first sees the request low in cycle low. The
    // port takes a beat again at edge take, and with the skid buffer full HD can issue from
    // cycle take + 2, which is placed at low - offset. With held_read the port stops again after
    // three beats, which leaves a write issued in cycle take + 2 in CS, and the read of another
    // register that follows the reset at once must pass the core while that write is there.
    task automatic withdraw_trial(int kind, int bin, int offset, bit held_read, output int outcome);
      logic [15:0] address;
      logic [15:0] other;
      logic [31:0] value;
      logic [31:0] expected;
      apb_result_t result;
      apb_result_t readback;
      longint predicted;
      longint cycle0;
      longint take;
      longint first_take;
      realtime edge0;
      realtime release_time;
      realtime request_edge;
      int low;
      int index;
      int requests;
      int misses_applied;
      int misses_dropped;
      string first;
      string what;
      session_t applied;
      session_t dropped;

      withdraw_count++;
      if (kind == K_TYPE) begin
        other = type_address(OTHER_TYPE);
        apb_write(other, 32'h8000_4020 | 32'(withdraw_count) << 16);
      end else begin
        other = sequence_address(OTHER_SESSION);
        apb_write(other, 32'h4500_0000 + 32'(withdraw_count));
      end
      fill_stopped(kind);
      index = kind == K_TYPE ? PHASE_TYPE : PHASE_SESSION;
      phase_operation(kind, address, value);
      wait_request_phase(bin, predicted);
      requests = request_count;
      egress_cycles.delete();
      record_egress = 1'b1;
      fork
        apb_access(1, address, value, 4'hF, result);
        begin
          wait (request_count != requests);
          #0.1;
          reset_pulse(0, 1, request_edge_time + 1.5 * pclk_period_ns - last_clk_time - period_ns);
        end
        begin
          wait (request_count != requests);
          #0.1;
          cycle0 = request_cycle;
          edge0 = last_clk_time;
          request_edge = request_edge_time;
          low = low_cycle(request_edge + 1.5 * pclk_period_ns, request_edge, edge0);
          take = cycle0 + low - offset - 2;
          wait_for_cycle(take - 1);
          ready_force_low = 1'b0;
          if (held_read) begin
            wait_for_cycle(take + 2);
            ready_force_low = 1'b1;
          end
        end
      join
      release_time = $realtime;
      fork
        apb_access(0, other, '0, 4'h0, readback);
        if (held_read) begin
          wait_for_cycle(cycle0 + 160);
          release_time = $realtime;
          ready_force_low = 1'b0;
        end
      join
      wait_drain(40);
      race_active = 1'b0;
      record_egress = 1'b0;

      what = $sformatf("apb_withdraw: %s write with the request seen low in cycle %0d and HD free to issue from cycle %0d",
                       kind_name(kind), low, low - offset);
      if (held_read)
        what = {what, ", port stopped again"};
      first_take = -1;
      foreach (egress_cycles[k])
        if (first_take < 0 && egress_cycles[k] > cycle0)
          first_take = egress_cycles[k];
      if (first_take != take)
        fail($sformatf("%s: the port took its first beat at edge %0d, not %0d", what, first_take - cycle0, take - cycle0));
      if (low_cycle(apb_fall_time, request_edge, edge0) != low)
        fail($sformatf("%s: presetn fell at %0t, out of cycle %0d", what, apb_fall_time, low));
      if (!result.aborted)
        fail({what, ": the write completed across presetn"});

      // Once or not at all. Without metastability HD issues the write when it is free to in
      // cycle low + 1 or earlier, and finds its register empty from cycle low + 2.
      misses_applied = replay_write(kind, index, value, 0, cycle0, applied, first);
      misses_dropped = replay_write(kind, index, value, held_data.size() + 1, cycle0, dropped, first);
      if (misses_applied == 0) begin
        outcome = 1;
      end else if (misses_dropped == 0) begin
        outcome = 0;
      end else begin
        outcome = -1;
        fail($sformatf("%s: %0d verdicts differ from the write ahead of the waiting messages and %0d from no write",
                       what, misses_applied, misses_dropped));
      end
      if (outcome >= 0 && outcome != (offset >= -1))
        fail($sformatf("%s: the write was %s", what, outcome == 1 ? "applied" : "dropped"));
      sessions[PHASE_SESSION] = outcome == 1 ? applied : dropped;
      if (kind == K_TYPE && outcome == 1)
        types[PHASE_TYPE] = value;

      expected = model_read(kind == K_TYPE ? K_TYPE : K_SEQUENCE, kind == K_TYPE ? OTHER_TYPE : OTHER_SESSION);
      if (readback.aborted || readback.slverr || readback.rdata != expected)
        fail($sformatf("%s: read of 0x%04h after the reset: error %0d, data 0x%08h, expected 0x%08h",
                       what, other, readback.slverr, readback.rdata, expected));
      else if (readback.end_time < release_time)
        fail($sformatf("%s: the read of 0x%04h completed at %0t, before the port ran at %0t", what, other,
                       readback.end_time, release_time));
      apb_read(control_address(PHASE_SESSION));
      apb_read(sequence_address(PHASE_SESSION));
      if (kind == K_TYPE)
        apb_read(type_address(PHASE_TYPE));
    endtask

    // The write is withdrawn while the east port has been stopped long enough to hold the
    // pipeline, so HD cannot issue it in cycles low - 1 to low + 1, and the port stays stopped
    // until cycle low + 100. The write must never take effect, and a read of the same register
    // that starts as the port runs again must return the state without it.
    task automatic stopped_trial(int kind, int bin, int delay);
      logic [15:0] address;
      logic [31:0] value;
      apb_result_t result;
      apb_result_t second;
      longint predicted;
      longint cycle0;
      int low;
      int index;
      int requests;
      int misses;
      string first;
      string what;
      session_t dropped;

      fill_stopped(kind);
      index = kind == K_TYPE ? PHASE_TYPE : PHASE_SESSION;
      phase_operation(kind, address, value);
      wait_request_phase(bin, predicted);
      requests = request_count;
      fork
        apb_access(1, address, value, 4'hF, result);
        begin
          realtime fall;
          wait (request_count != requests);
          #0.1;
          cycle0 = request_cycle;
          fall = request_edge_time + (0.5 + delay) * pclk_period_ns;
          low = low_cycle(fall, request_edge_time, last_clk_time);
          reset_pulse(0, 1, fall - last_clk_time - period_ns);
        end
      join
      wait_for_cycle(cycle0 + low + 99);
      ready_force_low = 1'b0;
      apb_access(0, address, '0, 4'h0, second);
      wait_drain(40);
      race_active = 1'b0;

      what = $sformatf("apb_withdraw: %s write withdrawn in cycle %0d with the port stopped", kind_name(kind), low);
      if (!result.aborted)
        fail({what, ": the write completed across presetn"});
      misses = replay_write(kind, index, value, held_data.size() + 1, cycle0, dropped, first);
      if (misses > 0)
        fail($sformatf("%s: %0d verdicts differ from no write, %s; they fit the write%s", what, misses, first,
                       fitting_places(kind, index, value, cycle0)));
      sessions[PHASE_SESSION] = dropped;
      if (second.aborted || second.slverr)
        fail($sformatf("%s: the next read of 0x%04h did not complete normally", what, address));
      else if (kind == K_TYPE ? second.rdata != types[PHASE_TYPE] : read_place('{}, '{}, K_CONTROL, second.rdata) < 0)
        fail($sformatf("%s: the next read of 0x%04h returned 0x%08h, which no place among the messages without the write gives",
                       what, address, second.rdata));
      apb_read(control_address(PHASE_SESSION));
      if (kind == K_TYPE)
        apb_read(type_address(PHASE_TYPE));
    endtask

    // The session's 24 messages fill the stopped pipeline and the ingress buffer, and an ENABLE
    // write reaches HD in cycle 3. The port takes beats at edges 5 to 7, so HD issues the write
    // in cycle 7 and the pipeline stops again with the write in CS. presetn abandons it in cycle
    // 22 or 23, after its taken flag, so it takes effect. The next access follows the reset at
    // once, and the port runs again from cycle 160. That access must not be accepted before the
    // write has left VA, so waiting beats of the session come between the two.
    task automatic drain_trial(int bin, bit write_next, output int between);
      logic [15:0] address;
      logic [31:0] value;
      logic [31:0] next_value;
      apb_result_t result;
      apb_result_t second;
      longint predicted;
      longint cycle0;
      realtime release_time;
      int requests;
      int place;
      int next_place;
      string what;
      session_t st;

      ready_force_low = 1'b1;
      race_begin(PHASE_SESSION);
      for (int m = 0; m < 24; m++)
        push_phase_message(K_CONTROL, 32, 1'b0);
      wait_ingress_idle();
      wait_cycles(20);
      phase_operation(K_CONTROL, address, value);
      next_value = {31'b0, race_start.enable};
      wait_request_phase(bin, predicted);
      requests = request_count;
      fork
        apb_access(1, address, value, 4'hF, result);
        begin
          wait (request_count != requests);
          #0.1;
          reset_pulse(0, 1, request_edge_time + 1.5 * pclk_period_ns - last_clk_time - period_ns);
        end
        begin
          wait (request_count != requests);
          #0.1;
          cycle0 = request_cycle;
          wait_for_cycle(cycle0 + 4);
          ready_force_low = 1'b0;
          wait_for_cycle(cycle0 + 7);
          ready_force_low = 1'b1;
        end
      join
      fork
        if (write_next)
          apb_access(1, address, next_value, 4'hF, second);
        else
          apb_access(0, sequence_address(PHASE_SESSION), '0, 4'h0, second);
        begin
          wait_for_cycle(cycle0 + 160);
          release_time = $realtime;
          ready_force_low = 1'b0;
        end
      join
      wait_drain(40);
      race_active = 1'b0;

      what = "apb_withdraw: sequence read after an abandoned ENABLE write held in CS";
      if (write_next)
        what = "apb_withdraw: ENABLE write after an abandoned ENABLE write held in CS";
      between = -1;
      if (!result.aborted)
        fail({what, ": the first write completed across presetn"});
      if (second.aborted || second.slverr)
        fail({what, ": the access did not complete normally"});
      else if (second.end_time < release_time)
        fail($sformatf("%s: the access completed at %0t, before the port ran at %0t", what, second.end_time, release_time));

      place = -1;
      next_place = -1;
      if (write_next) begin
        for (int p = 0; p <= held_data.size(); p++)
          for (int q = p; q <= held_data.size(); q++)
            if (place < 0 && replay_controls('{p, q}, '{value, next_value}, held_data.size(), st) == 0) begin
              place = p;
              next_place = q;
            end
        if (place < 0)
          fail({what, ": the verdicts fit the two writes at no places in order"});
      end else begin
        for (int p = 0; p <= held_data.size(); p++)
          if (place < 0 && replay_controls('{p}, '{value}, held_data.size(), st) == 0)
            place = p;
        if (place < 0)
          fail({what, ": the verdicts fit the abandoned write at no place"});
      end
      if (!write_next && place >= 0) begin
        next_place = read_place('{place}, '{value}, K_SEQUENCE, second.rdata);
        if (next_place < place)
          fail($sformatf("%s: the read returned 0x%08h, which no place after beat %0d gives", what, second.rdata, place));
      end
      // The write needs three advance cycles to leave VA from CS, and HD issues a waiting beat in
      // each of them.
      if (place >= 0 && next_place >= place) begin
        between = next_place - place;
        if (write_next && between == 0)
          fail({what, ": the verdicts fit the two writes only with no waiting beat between them"});
        else if (between < 3)
          fail($sformatf("%s: %0d waiting beats between the abandoned write at beat %0d and the access, not 3 or more",
                         what, between, place));
      end
      if (write_next && next_place >= 0)
        void'(replay_controls('{place, next_place}, '{value, next_value}, held_data.size(), st));
      else
        void'(replay_controls('{place < 0 ? 0 : place}, '{value}, held_data.size(), st));
      sessions[PHASE_SESSION] = st;
      apb_read(control_address(PHASE_SESSION));
      apb_read(sequence_address(PHASE_SESSION));
    endtask

    // rst_n falls lead pclk cycles ahead of the predicted completion edge of an access in an
    // idle pipeline. The acknowledge has crossed two pclk edges before that edge.
    task automatic crossing_trial(bit write, bit type_target, real lead, output real seen);
      logic [15:0] address;
      logic [31:0] old_value;
      logic [31:0] new_value;
      apb_result_t result;
      longint end_ps;
      int requests;
      string what;
      withdraw_count++;
      address = type_target ? type_address(20) : sequence_address(200);
      old_value = type_target ? 32'h8000_4020 | 32'(withdraw_count) << 16 : 32'h5EC0_0000 + 32'(withdraw_count);
      new_value = ~old_value;
      apb_write(address, old_value);
      @(posedge pclk);
      #0.2;
      requests = request_count;
      fork
        apb_access(write, address, write ? new_value : '0, write ? 4'hF : 4'h0, result);
        begin
          realtime fall;
          wait (request_count != requests);
          #0.1;
          end_ps = completion_ps(last_clk_time, 9);
          fall = real'(end_ps) / 1000.0 - lead * pclk_period_ns;
          reset_pulse(1, 0, fall - last_clk_time - period_ns);
        end
      join
      seen = (result.end_time - core_fall_times[core_fall_times.size() - 1]) / pclk_period_ns;
      what = $sformatf("apb_withdraw: read of 0x%04h with rst_n falling %0.2f pclk cycles before its end", address, seen);
      if (write)
        what = $sformatf("apb_withdraw: write of 0x%04h with rst_n falling %0.2f pclk cycles before its end", address, seen);
      if (to_ps(result.end_time) != end_ps)
        fail($sformatf("%s: the access ended at %0t, not at the predicted %0.3f ns", what, result.end_time,
                       real'(end_ps) / 1000.0));
      if (result.aborted)
        fail({what, ": the access was abandoned"});
      else if (seen > 0.0 && seen < 2.0) begin
        if (result.slverr)
          fail({what, ": the access completed with an error"});
        else if (!write && result.rdata != old_value)
          fail($sformatf("%s: data 0x%08h, expected 0x%08h", what, result.rdata, old_value));
      end
      wait_ready();
      configure_types();
    endtask

    task automatic test_apb_withdraw();
      int kinds [2] = '{K_CONTROL, K_TYPE};
      int outcomes [2][5][2];
      int histogram [8];
      int holds [2][2];
      int trials;
      int caught;
      longint start;
      start_up();
      enable_session(PHASE_SESSION);
      apb_write(type_address(PHASE_TYPE), phase_type_value(0));

      mark_pair(PHASE_SESSION, -1);
      push_at_edge(start);
      push_phase_message(K_CONTROL, 32, 1'b0);
      wait_drain(20);
      phase_lag = int'(pair_ingress[0] - start);
      mark_pair(-1, -1);

      // wait states of a session write at every phase, pipeline idle
      begin
        int most;
        int added;
        int off;
        most = 0;
        added = 0;
        off = 0;
        for (int step = 0; step < 2 * PHASE_BINS; step++) begin
          int waits;
          int expected;
          int unregistered;
          wait_state_trial(step % PHASE_BINS, waits, expected, unregistered);
          if (waits > most)
            most = waits;
          added += expected - unregistered;
          if (waits != expected) begin
            off++;
            fail($sformatf("apb_withdraw: session write with its request edge %0d ps after a clk edge took %0d wait states, %0d expected",
                           request_phase_ps, waits, expected));
          end
          if (waits > unregistered + 1)
            fail($sformatf("apb_withdraw: session write with its request edge %0d ps after a clk edge took %0d wait states, %0d without the operation register",
                           request_phase_ps, waits, unregistered));
        end
        $display("apb_withdraw: %0d session writes in an idle pipeline, at most %0d wait states, %0d off the prediction, %0d with one more than without the operation register",
                 2 * PHASE_BINS, most, off, added);
      end

      // the read rule holding an ENABLE write while the head beat needs no read
      trials = 0;
      caught = 0;
      holds = '{'{0, 0}, '{0, 0}};
      for (int bin = 2; bin < PHASE_BINS; bin += 5)
        for (int drop = 1; drop <= 4; drop++)
          for (int first = 0; first <= 2; first++)
            for (int gap = 0; gap <= 2; gap++) begin
              int hold_cycle;
              rule_trial(bin, drop, first, gap, hold_cycle);
              trials++;
              if (hold_cycle >= 0) begin
                caught++;
                holds[hold_cycle - 3][drop - 2]++;
              end
            end
      $display("apb_withdraw: %0d ENABLE writes against a stopping port, the read rule holding the write with the message's second beat at HD in %0d (cycle 3 with the port stopped at edge 2: %0d, at edge 3: %0d; cycle 4 at edge 3: %0d)",
               trials, caught, holds[0][0], holds[0][1], holds[1][1]);
      if (holds[0][0] == 0 || holds[0][1] == 0 || holds[1][1] == 0)
        fail("apb_withdraw: the read rule did not hold the ENABLE write with the message's second beat at HD in each of its three cycles");

      // presetn at every offset from the cycle in which HD can issue the waiting write
      foreach (outcomes[k, o, r])
        outcomes[k][o][r] = 0;
      trials = 0;
      foreach (kinds[k])
        for (int offset = -2; offset <= 2; offset++)
          for (int held_read = 0; held_read < 2; held_read++)
            for (int bin = 1; bin < PHASE_BINS; bin += 3) begin
              int outcome;
              withdraw_trial(kinds[k], bin, offset, held_read, outcome);
              trials++;
              if (outcome >= 0)
                outcomes[k][offset + 2][outcome]++;
            end
      $display("apb_withdraw: %0d writes abandoned while waiting at HD, the request seen low in cycles t - 2 to t + 2 of HD's first chance t",
               trials);
      foreach (kinds[k])
        for (int offset = -2; offset <= 2; offset++)
          $display("apb_withdraw: abandoned %s write, request seen low in cycle t %s %0d: applied %0d, dropped %0d",
                   kind_name(kinds[k]), offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
                   outcomes[k][offset + 2][1], outcomes[k][offset + 2][0]);

      // withdrawn with the port stopped through the watch
      trials = 0;
      foreach (kinds[k])
        for (int delay = 0; delay < 4; delay++)
          for (int bin = 0; bin < 2; bin++) begin
            stopped_trial(kinds[k], 3 + 4 * bin, delay);
            trials++;
          end
      $display("apb_withdraw: %0d writes withdrawn with the port stopped", trials);

      // an access behind an abandoned write in the pipeline
      histogram = '{default: 0};
      for (int write_next = 0; write_next < 2; write_next++)
        for (int bin = 0; bin < PHASE_BINS; bin += 2) begin
          int between;
          drain_trial(bin, write_next, between);
          if (between >= 0)
            histogram[between > 7 ? 7 : between]++;
        end
      $display("apb_withdraw: beats between an abandoned write and the next access: %0d, %0d, %0d, %0d, %0d, %0d, %0d and %0d times 0 to 7 or more",
               histogram[0], histogram[1], histogram[2], histogram[3], histogram[4], histogram[5], histogram[6],
               histogram[7]);

      // rst_n after the acknowledge has crossed, before the access ends
      histogram = '{default: 0};
      trials = 0;
      for (int write = 0; write < 2; write++)
        for (int type_target = 0; type_target < 2; type_target++)
          for (int step = 0; step < 8; step++) begin
            real seen;
            crossing_trial(write, type_target, 0.1 + 0.25 * step, seen);
            if (seen > 0.0 && seen < 2.0) begin
              histogram[int'($floor(seen * 4.0))]++;
              trials++;
            end
          end
      foreach (histogram[b])
        if (histogram[b] == 0)
          fail($sformatf("apb_withdraw: no access with rst_n falling %0.2f to %0.2f pclk cycles before its end",
                         0.25 * b, 0.25 * (b + 1)));
      $display("apb_withdraw: %0d of 32 accesses with rst_n falling 0 to 2 pclk cycles before their end", trials);
    endtask

    // Sessions 1 to 9 in rotation, each segment one beat with one 32-byte message, a beat offered
    // in every cycle and the east port ready. The shares are taken over 2,000 cycles from 100
    // cycles after the ingress buffer has filled, shown by the first beat that waits, or from
    // 1,000 cycles after the first beat if none waits by then.
    task automatic test_depth_rate();
      real expected;
      real beat_rate;
      real message_rate;
      longint ingress_start;
      longint egress_start;
      longint cycle_start;
      longint beats;
      longint messages;
      longint cycles;
      start_up();
      for (int s = 1; s <= 9; s++)
        enable_session(s);
      fixed_length = 32;
      current_phase = 12;
      for (int n = 0; n < 4000; n++)
        push_segment(1 + n % 9, 32);

      while (phase_first_valid[12] < 0)
        @(posedge clk);
      while (phase_stall[12] == 0 && cycle - phase_first_valid[12] < 1000)
        @(posedge clk);
      wait_cycles(100);
      ingress_start = ingress_count;
      egress_start = egress_count;
      cycle_start = cycle;
      wait_cycles(2000);
      beats = ingress_count - ingress_start;
      messages = egress_count - egress_start;
      cycles = cycle - cycle_start;
      beat_rate = 100.0 * beats / cycles;
      message_rate = 100.0 * messages / cycles;
      if (!s_axis_tvalid)
        fail("depth_rate: the sender ran out of beats inside the measured phase");
      wait_drain();
      fixed_length = 0;

      case (window_depth)
        3: expected = 60.0;
        4: expected = 80.0;
        5, 6: expected = 100.0;
        default: expected = -1.0;
      endcase
      $display("depth_rate: WINDOW_DEPTH %0d, %0d beats in and %0d messages out in %0d cycles, %0.0f%% expected",
               window_depth, beats, messages, cycles, expected);
      $display("FIGURE depth_beat_rate_pct %0.1f", $floor(beat_rate * 10.0) / 10.0);
      $display("FIGURE depth_message_rate_pct %0.1f", $floor(message_rate * 10.0) / 10.0);
      if (expected < 0.0)
        fail($sformatf("depth_rate: STATUS.WINDOW_DEPTH %0d has no rate", window_depth));
      if (beat_rate < expected - 1.0 || beat_rate > expected + 1.0)
        fail($sformatf("depth_rate: %0.1f%% of cycles accepted a beat at WINDOW_DEPTH %0d, expected %0.0f%%",
                       beat_rate, window_depth, expected));
      if (message_rate < expected - 1.0 || message_rate > expected + 1.0)
        fail($sformatf("depth_rate: %0.1f%% of cycles sent a message at WINDOW_DEPTH %0d, expected %0.0f%%",
                       message_rate, window_depth, expected));
      for (int s = 1; s <= 9; s += 4)
        read_session(s);
    endtask

    function automatic void mark_pair(int first, int second);
      pair_session = '{first, second};
      pair_ingress = '{-1, -1};
      pair_egress = '{-1, -1};
      drop_port_full = 1'b0;
    endfunction

    // Pushes made between a clk edge and the ingress driver's update are taken in that cycle,
    // so the delay to the first handshake repeats.
    task automatic push_at_edge(output longint start);
      @(posedge clk);
      #(clk_drive_ns / 2.0);
      start = cycle;
    endtask

    task automatic run_traffic(int count, int low, int high);
      for (int n = 0; n < count; n++)
        push_segment(random_session(low, high), 1 + $urandom_range(95));
    endtask

    task automatic test_reset_core();
      apb_result_t result;
      start_up();
      for (int s = 1; s <= 8; s++)
        enable_session(s);

      // mid-traffic reset with the east port stopped through it, every beat a whole message
      for (int round = 0; round < 4; round++) begin
        fixed_length = round % 2 == 0 ? 32 : 0;
        for (int n = 0; n < 300; n++)
          push_segment(1 + n % 8, round % 2 == 0 ? 32 : 1 + $urandom_range(95));
        fixed_length = 0;
        wait_cycles(100 + 7 * round);
        ready_force_low = 1'b1;
        wait_cycles(40 + round);
        fork
          apb_access(0, control_address(3), '0, 4'h0, result);
          begin
            wait_cycles(60);
            reset_pulse(1, 0, 0.333 + 0.1 * round);
          end
        join
        if (!result.slverr || result.rdata != 0)
          fail("access pending across a core reset did not complete with an error");
        wait_cycles(10 + 20 * round);
        ready_force_low = 1'b0;
        wait_ready();
        configure_types();
        for (int s = 1; s <= 8; s++)
          enable_session(s);

        // the same sessions again after the sweep
        run_traffic(100, 1, 8);
        wait_drain();
        for (int s = 1; s <= 8; s += 3)
          read_session(s);
      end

      // reset asserted at several points within a cycle while both ports transfer
      for (int step = 0; step < 6; step++) begin
        run_traffic(60, 1, 8);
        wait_cycles(40 + step);
        reset_pulse(1, 0, period_ns * (0.11 + 0.15 * step));

        // access and beat in the first cycle after the reset ends
        if (step % 2 == 0) begin
          push_segment(2, 40);
          apb_read(control_address(2));
          apb_read(16'h0004);
        end else begin
          push_segment(3, 40);
          apb_write(type_address(1), 32'h8000_4020);
        end
        wait_ready();
        wait_drain(20);
        apb_write(type_address(1), 32'h8000_4020);
        apb_read(type_address(1));
      end
      configure_types();

      // core reset in each pclk cycle of a core access
      for (int step = 0; step < 8; step++) begin
        apb_result_t access;
        for (int s = 1; s <= 4; s++)
          enable_session(s);
        run_traffic(40, 1, 4);
        fork
          apb_check(step % 2, sequence_address(100 + step), 32'hC0DE_0000 + 32'(step), 4'hF, access);
          begin
            repeat (step) @(posedge pclk);
            #(1.3 + 0.7 * step);
            core_reset_pulse();
          end
        join
        wait_ready();
        configure_types();
        apb_read(sequence_address(1));

        // a write cut off by the reset must not appear once the sweep has ended
        apb_read(sequence_address(100 + step));
        wait_drain(20);
      end
    endtask

    // A core reset that falls after the core has acknowledged a read but before the bridge has
    // seen the acknowledge lets the read complete normally, so its data must be the read's own.
    task automatic test_reset_crossing();
      apb_result_t quiet;
      realtime latency;
      start_up();

      // an undisturbed read sets the time of the completion edge
      apb_write(sequence_address(200), 32'h5EC0_0200);
      apb_check(0, sequence_address(200), '0, 4'h0, quiet);
      latency = quiet.end_time - quiet.start_time;
      $display("undisturbed session read took %0.3f ns", latency);

      // the fall steps back from the completion edge by a quarter pclk cycle each time
      for (int step = 0; step < 16; step++) begin
        apb_result_t access;
        logic [15:0] address;
        address = step % 2 == 0 ? sequence_address(200) : type_address(1);
        apb_write(sequence_address(200), 32'h5EC0_0000 + 32'(step));
        fork
          apb_check(0, address, '0, 4'h0, access);
          begin
            @(posedge pclk);
            #(1.0 + latency - pclk_period_ns * (0.25 + 0.25 * step));
            core_reset_pulse();
          end
        join
        $display("read 0x%04h with the reset %0.2f pclk cycles before its end: error %0d, data 0x%08h",
                 address, (access.end_time - core_fall_times[core_fall_times.size() - 1]) / pclk_period_ns,
                 access.slverr, access.rdata);
        wait_ready();
        configure_types();
      end
    endtask

    task automatic test_reset_apb();
      start_up();
      for (int s = 1; s <= 8; s++)
        enable_session(s);
      apb_write(sequence_address(0), 32'hA5A5_0000);
      apb_write(sequence_address(100), 32'h0000_0100);
      apb_write(sequence_address(200), 32'h0000_0200);
      apb_write(type_address(0), 32'h0000_1111);

      // presetn in each cycle of an access held by egress backpressure
      for (int step = 0; step < 12; step++) begin
        apb_result_t first;
        apb_result_t second;
        logic [31:0] old_value;
        logic [31:0] new_value;
        bit write_first;
        write_first = step % 2 == 0;
        old_value = sessions[100].expected;
        new_value = 32'h0100_0000 + 32'(step);

        run_traffic(200, 1, 8);
        wait_cycles(30);
        ready_force_low = 1'b1;
        wait_cycles(250);
        fork
          apb_access(write_first, sequence_address(100), new_value, 4'hF, first);
          begin
            repeat (step / 2) @(posedge pclk);
            #(0.9 + 4.1 * (step % 2) + 0.37 * step);
            apb_reset_pulse();
          end
        join
        if (!first.aborted)
          fail($sformatf("access held by backpressure completed across an APB reset (step %0d)", step));

        // the next access at once, to another row
        fork
          apb_check(write_first, sequence_address(200), 32'h0200_0000 + 32'(step), 4'hF, second);
          begin
            wait_cycles(100);
            ready_force_low = 1'b0;
          end
        join
        ready_force_low = 1'b0;
        wait_drain(30);

        // the abandoned access takes effect in full or not at all
        begin
          apb_result_t check;
          apb_access(0, sequence_address(100), '0, 4'h0, check);
          if (check.rdata == new_value && write_first)
            sessions[100].expected = new_value;
          else if (check.rdata != old_value)
            fail($sformatf("abandoned write left session 100 sequence 0x%08h, neither 0x%08h nor 0x%08h",
                           check.rdata, old_value, new_value));
        end
        apb_read(sequence_address(200));
        apb_read(sequence_address(0));
        apb_read(type_address(0));
      end

      // presetn in each cycle of an access with the pipeline free
      for (int step = 0; step < 8; step++) begin
        apb_result_t first;
        apb_result_t check;
        logic [31:0] old_value;
        logic [31:0] new_value;
        old_value = sessions[100].expected;
        new_value = 32'h0300_0000 + 32'(step);
        run_traffic(40, 1, 8);
        fork
          apb_access(1, sequence_address(100), new_value, 4'hF, first);
          begin
            repeat (step) @(posedge pclk);
            #(2.3 + 0.9 * step);
            apb_reset_pulse();
          end
        join
        if (!first.aborted && !first.slverr)
          sessions[100].expected = new_value;
        apb_read(control_address(50));
        wait_drain(20);
        apb_access(0, sequence_address(100), '0, 4'h0, check);
        if (check.rdata == new_value)
          sessions[100].expected = new_value;
        else if (check.rdata != old_value)
          fail($sformatf("abandoned write left session 100 sequence 0x%08h, neither 0x%08h nor 0x%08h",
                         check.rdata, old_value, new_value));
        apb_read(sequence_address(0));
      end

      // a setup phase held through the end of the reset
      for (int step = 0; step < 3; step++) begin
        apb_result_t held;
        fork
          apb_reset_pulse();
          begin
            repeat (step + 1) @(posedge pclk);
            apb_access(0, 16'h0000, '0, 4'h0, held, 1);
          end
        join
        if (held.aborted || held.slverr || held.rdata != ID_VALUE)
          fail($sformatf("ID read held through the APB reset returned 0x%08h, error %0d", held.rdata, held.slverr));
        apb_read(sequence_address(200));
      end
      run_traffic(100, 1, 8);
      wait_drain();
    endtask

    task automatic test_reset_both();
      // both resets from the random start state at their minimum lengths
      reset_pulse(1, 1, 0.0);
      wait_ready();
      configure_types();
      for (int s = 1; s <= 8; s++)
        enable_session(s);
      run_traffic(200, 1, 8);
      wait_drain();
      read_session(1);

      // both together in each pclk cycle of a core access, mid-traffic
      for (int step = 0; step < 10; step++) begin
        apb_result_t access;
        run_traffic(80, 1, 8);
        wait_cycles(50);
        fork
          apb_access(step % 2, control_address(2), 32'h1, 4'hF, access);
          begin
            repeat (step / 2) @(posedge pclk);
            #(1.1 + 4.3 * (step % 2) + 0.29 * step);
            reset_pulse(1, 1, 0.1 + 0.08 * step);
          end
        join
        if (!access.aborted && !access.slverr && core_reset_count != access.resets_at_start &&
            core_fall_times[access.resets_at_start] < access.end_time - 3.0 * pclk_period_ns)
          fail("core access across both resets completed normally");

        // an access in the first cycle after both have ended
        if (step % 3 == 0)
          apb_read(control_address(2));
        else
          apb_read(16'h0004);
        wait_ready();
        configure_types();
        for (int s = 1; s <= 8; s++)
          enable_session(s);
        run_traffic(40, 1, 8);
        wait_drain(20);
        read_session(1 + step % 8);
      end
    endtask

    task automatic test_registers();
      apb_result_t result;
      logic [15:0] unmapped [$] = '{16'h0008, 16'h000C, 16'h0010, 16'h0100, 16'h3FFC, 16'h4008, 16'h400C,
                                     16'h7FF8, 16'h7FFC, 16'h8400, 16'h9000, 16'hC000, 16'hFFFC, 16'h4018};
      logic [3:0] strobes [5] = '{4'h0, 4'h1, 4'h7, 4'h8, 4'hE};

      // during the sweep
      reset_pulse(1, 1, 0.3, 56, 5);
      apb_read(16'h0004);
      apb_read(control_address(1));
      apb_write(type_address(1), 32'h8000_4020);
      apb_read(16'h0000);
      wait_ready();

      // identification and status, byte offsets ignored
      for (int offset = 0; offset < 4; offset++) begin
        apb_read(16'h0000 + 16'(offset));
        apb_read(16'h0004 + 16'(offset));
      end
      apb_write(16'h0000, 32'hFFFF_FFFF);
      apb_write(16'h0004, 32'hFFFF_FFFF);
      apb_read(16'h0000);
      apb_read(16'h0004);

      // reset values
      for (int t = 0; t < 256; t++)
        apb_read(type_address(t));
      for (int s = 0; s < 1024; s += 33)
        read_session(s);

      // unmapped addresses
      foreach (unmapped[i]) begin
        apb_read(unmapped[i]);
        apb_write(unmapped[i], 32'hDEAD_BEEF);
      end
      read_session(0);
      read_session(1);

      // type entries, every bit stored
      for (int n = 0; n < 24; n++) begin
        int t;
        t = $urandom_range(255);
        apb_write(type_address(t), $urandom);
        apb_read(type_address(t));
      end
      apb_write(type_address(255), 32'hFFFF_FFFF);
      apb_read(type_address(255));
      apb_write(type_address(254), 32'h0000_0000);
      apb_read(type_address(254));

      // session registers
      for (int n = 0; n < 16; n++) begin
        int s;
        s = $urandom_range(1023);
        apb_write(sequence_address(s), $urandom);
        apb_write(control_address(s), $urandom);
        read_session(s);
      end
      apb_write(sequence_address(1023), 32'hFFFF_FFFF);
      apb_write(control_address(1023), 32'hFFFF_FFF9);
      read_session(1023);

      // partial strobes change nothing
      foreach (strobes[i]) begin
        apb_write(type_address(20), 32'h8000_4020);
        apb_check(1, type_address(20), 32'h0000_0000, strobes[i], result);
        apb_read(type_address(20));
        apb_check(1, sequence_address(20), 32'h5555_5555, strobes[i], result);
        apb_check(1, control_address(20), 32'h1, strobes[i], result);
        read_session(20);
      end

      // read with strobes set is a plain read
      apb_access(0, 16'h0000, '0, 4'hF, result);
      if (result.slverr || result.rdata != ID_VALUE)
        fail("ID read with pstrb set failed");

      // accesses while rst_n is low, the bridge side unaffected
      fork
        reset_pulse(1, 0, 0.3, 300);
        begin
          wait_cycles(40);
          apb_read(control_address(1));
          apb_write(sequence_address(1), 32'h1);
          apb_read(type_address(1));
          apb_read(16'h0000);
          apb_read(16'h0004);
        end
      join
      wait_ready();

      // the registers act on traffic
      configure_types();
      enable_session(20);
      apb_write(sequence_address(20), 32'h0000_0100);
      gen_seq[20] = 32'h0000_0100;
      for (int n = 0; n < 40; n++)
        push_segment(20, 1 + $urandom_range(63));
      push_segment(21, 64);
      wait_drain();
      read_session(20);
      read_session(21);
    endtask

  endclass

  bench_tasks tasks;

  // Writes to ports from class methods do not wake the design's logic in the simulator, so
  // every port is driven from a process of the module.
  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              input logic [3:0] strobe, output apb_result_t result, input bit hold_in_reset);
    int waits;
    int kind;
    int index;
    result.aborted = 0;
    result.slverr = 0;
    result.rdata = '0;
    #1.0;
    result.start_time = $realtime;
    result.rst_at_start = rst_n;
    result.resets_at_start = core_reset_count;
    kind = tasks.decode(address, index);
    result.model_at_start = tasks.model_read(kind, index);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'($urandom);
    apb_pstrb = strobe;
    apb_pprot = 3'($urandom);
    @(posedge pclk);
    if (!smp_presetn && !hold_in_reset) begin
      result.aborted = 1;
    end else begin
      #1.0;
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        @(posedge pclk);
        if (!smp_presetn && !hold_in_reset) begin
          result.aborted = 1;
          break;
        end
        if (smp_pready && smp_presetn) begin
          result.rdata = smp_prdata;
          result.slverr = smp_pslverr;
          break;
        end
        waits++;
        if (waits > 3000) begin
          fail($sformatf("APB access to 0x%04h never completed", address));
          result.aborted = 1;
          break;
        end
      end
    end
    result.end_time = $realtime;
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    forever begin
      apb_request_t request;
      apb_result_t result;
      @(posedge pclk);
      if (apb_request_q.size() == 0)
        continue;
      request = apb_request_q.pop_front();
      apb_transfer(request.write, request.address, request.wdata, request.write ? request.strobe : 4'h0, result,
                   request.hold);
      if (request.checked)
        tasks.apb_judge(request.write, request.address, request.wdata, request.strobe, result);
      apb_result_table[apb_completed % 256] = result;
      apb_completed++;
    end
  end

  // reset driver
  initial begin
    // both resets fall just after time zero, so that the synchronizers clear before the
    // first clock edge whatever state the run starts from
    #0.001;
    rst_n = 1'b0;
    presetn = 1'b0;
    forever begin
      @(posedge clk);
      if (!reset_request)
        continue;
      reset_request = 1'b0;
      #(request_offset_ns);
      fork
        if (request_core) begin
          rst_n = 1'b0;
          #(real'(request_core_cycles) * period_ns + 0.013);
          rst_n = 1'b1;
        end
        if (request_apb) begin
          presetn = 1'b0;
          #(real'(request_apb_cycles) * pclk_period_ns + 0.017);
          presetn = 1'b1;
        end
      join
      reset_done++;
    end
  end

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (expect_q.size() != 0)
      fail($sformatf("%0d expected beats never left the east port", expect_q.size()));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s (%0d errors)", first_error, error_count);
    running = 1'b0;
  endtask

  initial begin
    tasks = new;
    #0.001;
    void'($urandom(seed));
    $display("test %s, clk %0.3f ns, pclk %0.3f ns, seed %0d", test_name, period_ns, pclk_period_ns, seed);
    // tests joined by '+' run in turn, each from its own reset
    begin
      string names [$];
      int from;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == "+") begin
          names.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
      foreach (names[i]) begin
        case (names[i])
          "workload": begin
            cycle_limit = 200000;
            tasks.test_workload();
          end
          "framing": tasks.test_framing();
          "same_session": tasks.test_same_session();
          "bank_rotation": tasks.test_bank_rotation();
          "malformed": tasks.test_malformed();
          "control_race": tasks.test_control_race();
          "backpressure": tasks.test_backpressure();
          "stall_phase": tasks.test_stall_phase();
          "type_stall": tasks.test_type_stall();
          "entry_overlap": tasks.test_entry_overlap();
          "apb_phase": tasks.test_apb_phase();
          "apb_withdraw": tasks.test_apb_withdraw();
          "depth_rate": tasks.test_depth_rate();
          "reset_core": tasks.test_reset_core();
          "reset_crossing": tasks.test_reset_crossing();
          "reset_apb": tasks.test_reset_apb();
          "reset_both": tasks.test_reset_both();
          "registers": tasks.test_registers();
          default: fail($sformatf("unknown test %s", names[i]));
        endcase
        tasks.wait_drain(20);
      end
    end
    finish_run();
  end

endmodule
