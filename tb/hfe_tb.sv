// ==================================================================
// hfe_tb.sv   self-checking testbench of the header field extractor
// ==================================================================

`timescale 1ns/1ps

module hfe_tb;

  import hfe_ref_pkg::*;
  import hfe_stim_pkg::*;

  localparam int  L           = LANES;
  localparam int  QUIET       = 120;
  localparam real RING_PERIOD = 8.0;
  localparam real RING_PHASE  = 3.217;

  localparam int K_TW  = 1;
  localparam int K_TR  = 2;
  localparam int K_CW  = 3;
  localparam int K_TM  = 4;
  localparam int K_CI  = 5;
  localparam int K_RAW = 9;

  localparam int ST_DONE = 1;
  localparam int ST_BUSY = 2;
  localparam int ST_PASS = 3;
  localparam int ST_LOST = 4;

  // ----------------------------------------------------------------
  // Device
  // ----------------------------------------------------------------

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            ring_clk = 1'b0;
  logic            ring_rst_n = 1'b0;
  logic            s_axis_tvalid = 1'b0;
  logic            s_axis_tready;
  logic [511:0]    s_axis_tdata = '0;
  logic [63:0]     s_axis_tkeep = '0;
  logic [11:0]     s_axis_tuser = '0;
  logic [L-1:0]    m_rec_valid;
  logic            m_rec_ready = 1'b1;
  logic [10*L-1:0] m_rec_flow;
  logic [4*L-1:0]  m_rec_field;
  logic [64*L-1:0] m_rec_chunk;
  logic [8*L-1:0]  m_rec_mask;
  logic [7:0]      ring_in_data = 8'h00;
  logic            ring_in_frame = 1'b0;
  logic [7:0]      ring_out_data;
  logic            ring_out_frame;
  logic            scan_en = 1'b0;
  logic [7:0]      scan_in = 8'h00;
  logic [7:0]      scan_out;

  hfe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tuser   (s_axis_tuser),
    .m_rec_valid    (m_rec_valid),
    .m_rec_ready    (m_rec_ready),
    .m_rec_flow     (m_rec_flow),
    .m_rec_field    (m_rec_field),
    .m_rec_chunk    (m_rec_chunk),
    .m_rec_mask     (m_rec_mask),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------
  // Run arguments
  // ----------------------------------------------------------------

  string    test_name = "workload";
  longint   seed = 1;
  real      period_ns = 0.909;
  real      min_reset_ns = 40.1;
  bit       args_read = 0;
  real      watchdog_ns = 600000.0;

  prng      rng;
  hfe_model model;
  tmpl_lib  lib;
  flow_gen  gens[int];

  function automatic void get_args();
    int s;
    if (args_read)
      return;
    args_read = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", s))
      seed = s;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    min_reset_ns = 40.0 * period_ns;
    if (5.0 * RING_PERIOD > min_reset_ns)
      min_reset_ns = 5.0 * RING_PERIOD;
    min_reset_ns = min_reset_ns + 0.1;
  endfunction

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------

  initial begin
    int  p_ps;
    int  hi_ps;
    real hi;
    real lo;
    get_args();
    p_ps = $rtoi(period_ns * 1000.0 + 0.5);
    hi_ps = p_ps / 2;
    hi = hi_ps / 1000.0;
    lo = (p_ps - hi_ps) / 1000.0;
    clk = 1'b0;
    forever begin
      #(lo);
      clk = 1'b1;
      #(hi);
      clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    get_args();
    #(watchdog_ns);
    $display("BENCH FAIL: watchdog at %0t in test %s (beats queued %0d, offered %0d, tready %b, m_rec_valid %b, records owed %0d)",
             $realtime, test_name, beat_q.size(), cur_valid, s_axis_tready, m_rec_valid, model.pending_records());
    $finish;
  end

  // ----------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------

  typedef struct {
    int           flow;
    bit           st;
    bit           en;
    int           idle;
    int           n;
    logic [511:0] compact;
    logic [63:0]  keep;
    logic [511:0] data;
    int           lat_mode;
  } beat_t;

  localparam int LAT_NONE     = 0;
  localparam int LAT_ALONE    = 1;
  localparam int LAT_BURST    = 2;
  localparam int LAT_BURST_END = 3;

  beat_t    beat_q[$];
  beat_t    cur;
  bit       cur_valid = 0;
  int       idle_count = 0;
  longint   cycle = 0;
  longint   rcycle = 0;

  // reset tracking, counted in edges of each clock
  int       core_low = 0;
  int       core_since_rise = 1000;
  int       ring_low_core = 0;
  int       ring_low = 0;
  int       ring_since_rise = 1000;
  int       core_low_ring = 0;
  int       core_quiet_ring = 0;
  int       ring_pulse = 0;
  bit       ring_armed = 0;
  int       reset_epoch = 0;
  bit       core_reset_seen = 0;

  // output monitor
  logic [L-1:0]    prev_valid = '0;
  logic [10*L-1:0] prev_flow;
  logic [4*L-1:0]  prev_field;
  logic [64*L-1:0] prev_chunk;
  logic [8*L-1:0]  prev_mask;
  bit              prev_hold = 0;
  longint          present_cycle = 0;
  int              idle_run = 0;
  bit              init_sent = 0;

  // records kept for the directed checks
  typedef struct {
    int          flow;
    int          field;
    logic [63:0] chunk;
    logic [7:0]  mask;
    int          lane;
  } seen_t;

  bit       capture_on = 0;
  seen_t    captured[$];
  int       residue_misses = 0;

  // ready pattern
  int       ready_mode = 0;
  int       ready_pct = 50;
  int       ready_run = 0;
  bit       ready_level = 1;
  bit       force_ready = 0;

  // measurements
  bit       meas_on = 0;
  longint   meas_offered = 0;
  longint   meas_accepted = 0;
  bit       refusal_on = 0;
  int       refusal_run = 0;
  int       refusal_longest = 0;
  bit       require_clean = 0;
  longint   burst_first_acc = -1;
  longint   burst_passes = 0;
  longint   meas_extra_passes = 0;
  longint   meas_multi_beats = 0;
  longint   meas_header_beats = 0;
  longint   meas_field_beats = 0;
  longint   meas_bytes = 0;

  function automatic void fail(string msg);
    model.fail(msg);
  endfunction

  // ----------------------------------------------------------------
  // Core clock: stream source, record sink, reset checks
  // ----------------------------------------------------------------

  always @(posedge clk) begin
    bit hs_in;
    bit in_reset;
    cycle = cycle + 1;

    // reset windows
    if (!rst_n) begin
      core_low = core_low + 1;
      core_since_rise = 0;
    end else begin
      core_low = 0;
      if (core_since_rise < 1000000)
        core_since_rise = core_since_rise + 1;
    end
    if (!ring_rst_n)
      ring_low_core = ring_low_core + 1;
    else
      ring_low_core = 0;
    in_reset = (core_low >= 4) || (core_reset_seen && core_since_rise >= 1 && core_since_rise <= 3);
    if (core_low == 4 && model != null)
      core_reset_event();
    if (ring_low_core == 6 && model != null)
      ring_reset_event();
    if (in_reset && s_axis_tready === 1'b1)
      fail($sformatf("cycle %0d: s_axis_tready high while the core is in reset", cycle));
    if (in_reset && m_rec_valid !== '0)
      fail($sformatf("cycle %0d: m_rec_valid high while the core is in reset", cycle));

    // beat accepted
    hs_in = s_axis_tvalid && s_axis_tready;
    if (cycle >= dbg_from && cycle <= dbg_to)
      $display("cycle %0d: tvalid %b tready %b flow %0d st %b en %b n %0d | valid %b ready %b flow %0d field %0d",
               cycle, s_axis_tvalid, s_axis_tready, s_axis_tuser[9:0], s_axis_tuser[10], s_axis_tuser[11],
               $countones(s_axis_tkeep), m_rec_valid, m_rec_ready, m_rec_flow[9:0], m_rec_field[3:0]);
    if (s_axis_tvalid && meas_on)
      meas_offered = meas_offered + 1;

    // longest run of refused offered cycles
    if (s_axis_tvalid && meas_on && refusal_on) begin
      if (s_axis_tready)
        refusal_run = 0;
      else
        refusal_run = refusal_run + 1;
      if (refusal_run > refusal_longest)
        refusal_longest = refusal_run;
    end

    if (hs_in && model != null) begin
      int p;
      if (!cur_valid)
        fail("bench error: handshake without a beat");
      p = model.accept_beat(cur.flow, cur.n, cur.compact, cur.st, cur.en, cycle);
      if (meas_on) begin
        meas_accepted = meas_accepted + 1;
        meas_bytes = meas_bytes + cur.n;
        meas_extra_passes = meas_extra_passes + p - 1;
        if (p > 1)
          meas_multi_beats = meas_multi_beats + 1;
        if (model.last_hdr_passes > 1)
          meas_header_beats = meas_header_beats + 1;
        if (p > model.last_hdr_passes)
          meas_field_beats = meas_field_beats + 1;
      end
      if (require_clean && p > 1)
        fail($sformatf("bench error: workload beat of flow %0d needs %0d passes", cur.flow, p));
      case (cur.lat_mode)
        LAT_ALONE:
          model.expect_present(cycle + 8);
        LAT_BURST: begin
          if (burst_first_acc < 0)
            burst_first_acc = cycle;
          burst_passes = burst_passes + p;
        end
        LAT_BURST_END: begin
          if (burst_first_acc < 0)
            burst_first_acc = cycle;
          model.expect_present(burst_first_acc + 8 + burst_passes);
          burst_passes = burst_passes + p;
          burst_first_acc = -1;
          burst_passes = 0;
        end
        default: ;
      endcase
      cur_valid = 0;
    end

    // records
    sink_records(in_reset);

    // pipeline empty and every write-back drained
    if (!hs_in && !init_sent && m_rec_ready && m_rec_valid == '0 && rst_n && core_since_rise > 20 && ring_low_core == 0)
      idle_run = idle_run + 1;
    else
      idle_run = 0;
    init_sent = 0;
    if (idle_run == QUIET && model != null)
      model.drained();

    // next beat
    if (!cur_valid) begin
      if (beat_q.size() > 0 && idle_count >= beat_q[0].idle) begin
        cur = beat_q.pop_front();
        cur_valid = 1;
        idle_count = 0;
      end else if (beat_q.size() > 0) begin
        idle_count = idle_count + 1;
      end
    end
    if (cur_valid) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= cur.data;
      s_axis_tkeep <= cur.keep;
      s_axis_tuser <= {cur.en, cur.st, 10'(cur.flow)};
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= {rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next()};
      s_axis_tkeep <= rng.next();
      s_axis_tuser <= 12'(rng.next());
    end

    // ready for the next cycle
    m_rec_ready <= next_ready();
  end

  function automatic bit next_ready();
    if (force_ready)
      return 1;
    case (ready_mode)
      1: return rng.chance(ready_pct);
      2: begin
        if (ready_run <= 0) begin
          ready_level = !ready_level;
          ready_run = ready_level ? rng.range(1, 60) : rng.range(1, 40);
        end
        ready_run = ready_run - 1;
        return ready_level;
      end
      3: return rng.chance(8);
      4: return 0;
      default: return 1;
    endcase
  endfunction

  task automatic sink_records(bit in_reset);
    logic [L-1:0] v;
    bit           hold_now;
    v = m_rec_valid;

    // nothing is judged before the first reset has acted
    if (model == null || !core_reset_seen)
      return;
    if ((v & (v + 1'b1)) != '0)
      fail($sformatf("cycle %0d: m_rec_valid %b does not use the lowest lanes", cycle, v));

    // a held record must not change
    if (prev_hold && rst_n && !in_reset && core_low == 0) begin
      if (v != prev_valid)
        fail($sformatf("cycle %0d: m_rec_valid changed from %b to %b while m_rec_ready was low", cycle, prev_valid, v));
      for (int k = 0; k < L; k++)
        if (prev_valid[k] && (m_rec_flow[10*k +: 10] != prev_flow[10*k +: 10] ||
                              m_rec_field[4*k +: 4] != prev_field[4*k +: 4] ||
                              m_rec_chunk[64*k +: 64] != prev_chunk[64*k +: 64] ||
                              m_rec_mask[8*k +: 8] != prev_mask[8*k +: 8]))
          fail($sformatf("cycle %0d: lane %0d record changed while m_rec_ready was low", cycle, k));
    end
    if (v != '0 && !prev_hold)
      present_cycle = cycle;

    if (v != '0 && m_rec_ready) begin
      for (int k = 0; k < L; k++)
        if (v[k]) begin
          if (capture_on)
            captured.push_back('{int'(m_rec_flow[10*k +: 10]), int'(m_rec_field[4*k +: 4]),
                                 m_rec_chunk[64*k +: 64], m_rec_mask[8*k +: 8], k});
          model.observe(m_rec_flow[10*k +: 10], m_rec_field[4*k +: 4], m_rec_chunk[64*k +: 64],
                        m_rec_mask[8*k +: 8], k, present_cycle, cycle);
        end
    end
    hold_now = (v != '0) && !m_rec_ready;
    prev_hold = hold_now;
    prev_valid = v;
    prev_flow = m_rec_flow;
    prev_field = m_rec_field;
    prev_chunk = m_rec_chunk;
    prev_mask = m_rec_mask;
  endtask

  // ----------------------------------------------------------------
  // Ring clock: frame checker
  // ----------------------------------------------------------------

  ring_rec  rframes[$];
  ring_rec  rcur;
  bit       prev_in_frame = 0;
  logic [7:0] prev_in_data = 8'h00;
  int       prev_core_low_ring = 0;
  bit       ring_reset_seen = 0;
  bit       cut_open = 0;
  logic [3:0] ring_pin_hist = '0;
  logic [2:0] core_pin_hist = '0;
  event     frame_start;

  always @(posedge ring_clk) begin
    bit disturbed;
    logic [7:0] out_expected;
    rcycle = rcycle + 1;
    if (!ring_rst_n) begin
      ring_low = ring_low + 1;
      ring_since_rise = 0;
      ring_reset_seen = 1;
    end else begin
      ring_low = 0;
      if (ring_since_rise < 1000000)
        ring_since_rise = ring_since_rise + 1;
    end
    if (!rst_n)
      core_low_ring = core_low_ring + 1;
    else
      core_low_ring = 0;
    disturbed = (ring_low > 0) || (ring_since_rise <= 6);

    // A ring reset alone clears the node. With both resets asserted the
    // node passes frames and marks its own busy.
    if (ring_low == 5)
      ring_armed = 1;
    if (!rst_n)
      core_quiet_ring = 0;
    else if (core_quiet_ring < 1000000)
      core_quiet_ring = core_quiet_ring + 1;
    if (!ring_rst_n)
      ring_pulse = ring_low;
    if (model != null && ring_armed && ring_out_frame === 1'b1 &&
        ((ring_low >= 5 && core_quiet_ring > ring_low + 8) ||
         (ring_reset_seen && ring_since_rise >= 1 && ring_since_rise <= 3 &&
          core_quiet_ring > ring_since_rise + ring_pulse + 8)))
      fail($sformatf("ring cycle %0d: ring_out_frame high while the ring node is in reset (ring reset low for %0d cycles, released %0d cycles ago)", rcycle, ring_low, ring_since_rise));

    // Data byte outside a frame. The node loads 0 while the ring reset,
    // three flops behind its pin, is low and the core reset, two flops
    // behind, is high. The byte read here was loaded at the previous edge.
    out_expected = (!ring_pin_hist[3] && core_pin_hist[2]) ? 8'h00 : prev_in_data;
    if (model != null && ring_armed && ring_out_frame === 1'b0 && ring_out_data !== out_expected)
      fail($sformatf("ring cycle %0d: ring_out_data %02h outside a frame, expected %02h", rcycle, ring_out_data, out_expected));

    if (debug_ring && (ring_in_frame || ring_out_frame))
      $display("ringedge %0d: in %b %02h out %b %02h", rcycle, ring_in_frame, ring_in_data, ring_out_frame, ring_out_data);

    // A ring reset alone cuts the frame in passage, and no later byte of
    // it leaves, before or after the release, until ring_in_frame falls.
    if (model != null && cut_open && prev_in_frame && ring_out_frame === 1'b1)
      fail($sformatf("ring cycle %0d: a byte of a frame cut by a ring reset left the node (ring reset released %0d cycles ago)", rcycle, ring_since_rise));
    if (!ring_in_frame || !rst_n)
      cut_open = 0;
    else if (ring_low >= 5 && core_quiet_ring > ring_low + 8)
      cut_open = 1;

    // pair the output with the input of the cycle before
    if (prev_in_frame) begin
      if (rcur == null)
        rcur = new();
      rcur.inb.push_back(prev_in_data);
      rcur.busy_req.push_back(prev_core_low_ring >= 4);
      if (ring_out_frame === 1'b1)
        rcur.outb.push_back(ring_out_data);
      else
        rcur.missing = 1;
      if (disturbed)
        rcur.disturbed = 1;
    end else begin
      if (rcur != null) begin
        rframes.push_back(rcur);
        rcur = null;
      end
      if (model != null && ring_armed && ring_out_frame === 1'b1 && !disturbed)
        fail($sformatf("ring cycle %0d: ring_out_frame high without a frame on ring_in", rcycle));
    end

    prev_in_frame = ring_in_frame;
    prev_in_data = ring_in_data;
    prev_core_low_ring = core_low_ring;
    ring_pin_hist = {ring_pin_hist[2:0], ring_rst_n};
    core_pin_hist = {core_pin_hist[1:0], rst_n};
  end

  // ----------------------------------------------------------------
  // Ring master
  // ----------------------------------------------------------------

  typedef struct packed {
    int           kind;
    int           hop;
    int           cmd_byte;
    int           tnum;
    logic [255:0] data;
    int           cls;
    logic [31:0]  entry;
    int           tidx;
    int           tval;
    int           flow;
    int           base;
    int           extra;
    int           shorten;
    bit           high;
    int           gap;
    bit           dropped;
  } cmd_t;

  cmd_t     unconfirmed;
  bit       unc_valid = 0;
  bit       unc_unsure = 0;
  int       tr_armed = -1;
  int       ring_frames_sent = 0;
  int       ring_busy_count = 0;
  bit       debug_ring = 0;
  longint   dbg_from = -1;
  longint   dbg_to = -1;

  function automatic cmd_t cmd_new(int kind);
    cmd_t c;
    c.kind = kind;
    c.hop = 0;
    c.cmd_byte = kind;
    c.tnum = 0;
    c.data = '0;
    c.cls = 0;
    c.entry = '0;
    c.tidx = 0;
    c.tval = 0;
    c.flow = 0;
    c.base = 0;
    c.extra = 0;
    c.shorten = 0;
    c.high = 0;
    c.gap = 1;
    c.dropped = 0;
    return c;
  endfunction

  function automatic int frame_len(int kind);
    case (kind)
      K_TW, K_TR: return 36;
      K_CW: return 8;
      K_TM: return 6;
      K_CI: return 7;
      default: return 6;
    endcase
  endfunction

  function automatic logic [7:0] high_bits(bit en, int keep_bits, logic [7:0] v);
    logic [7:0] m;
    m = 8'hFF << keep_bits;
    if (!en)
      return v & ~m;
    return (v & ~m) | (rng.byte8() & m);
  endfunction

  function automatic void build_frame(cmd_t c, ref logic [7:0] fr[$]);
    fr = {};
    fr.push_back(8'(c.hop));
    fr.push_back(8'(c.cmd_byte));
    case (c.kind)
      K_TW, K_TR: begin
        fr.push_back(high_bits(c.high, 6, 8'(c.tnum)));
        for (int i = 0; i < 32; i++)
          fr.push_back(c.kind == K_TW ? c.data[8*i +: 8] : rng.byte8());
      end
      K_CW: begin
        fr.push_back(high_bits(c.high, 2, 8'(c.cls)));
        for (int i = 0; i < 4; i++)
          fr.push_back(c.entry[8*i +: 8]);
      end
      K_TM: begin
        fr.push_back(high_bits(c.high, 2, 8'(c.cls)));
        fr.push_back(high_bits(c.high, 5, 8'(c.tidx)));
        fr.push_back(high_bits(c.high, 6, 8'(c.tval)));
      end
      K_CI: begin
        fr.push_back(8'(c.flow));
        fr.push_back(high_bits(c.high, 2, 8'(c.flow >> 8)));
        fr.push_back(high_bits(c.high, 2, 8'(c.cls)));
        fr.push_back(high_bits(c.high, 6, 8'(c.base)));
      end
      default: begin
        for (int i = 2; i < 5; i++)
          fr.push_back(rng.byte8());
      end
    endcase
    fr.push_back(8'h00);
    for (int i = 0; i < c.extra; i++)
      fr.push_back(rng.byte8());
    for (int i = 0; i < c.shorten && fr.size() > 1; i++)
      void'(fr.pop_back());
  endfunction

  task automatic ring_send(logic [7:0] fr[$], int gap, output ring_rec res);
    int waited;
    // Inputs change 1 ns after the edge, away from the node's sampling edge.
    repeat (gap) @(posedge ring_clk);
    foreach (fr[i]) begin
      #(1.0);
      ring_in_frame = 1'b1;
      ring_in_data = fr[i];
      @(posedge ring_clk);
      if (i == 0)
        -> frame_start;
    end
    #(1.0);
    ring_in_frame = 1'b0;
    ring_in_data = rng.byte8();
    waited = 0;
    while (rframes.size() == 0 && waited < 8) begin
      @(posedge ring_clk);
      waited++;
    end
    ring_frames_sent++;
    if (rframes.size() == 0) begin
      fail("ring checker lost a frame");
      res = new();
      return;
    end
    res = rframes.pop_front();
  endtask

  function automatic void confirm_prev();
    if (!unc_valid)
      return;
    case (unconfirmed.kind)
      K_CI:
        if (unc_unsure)
          model.init_unsure(unconfirmed.flow);
        else
          model.init_confirm(unconfirmed.flow);
      K_TW:
        if (!unc_unsure)
          model.tmpl_confirm(unconfirmed.tnum);
      K_CW:
        if (!unc_unsure)
          model.cls_unsettled[unconfirmed.cls] = 0;
      K_TM:
        if (!unc_unsure)
          model.tmap_unsettled[unconfirmed.cls][unconfirmed.tidx] = 0;
      default: ;
    endcase
    unc_valid = 0;
  endfunction

  // Entry of a table write: an unchanged settled value stays settled.
  function automatic void table_write(cmd_t c, bit sure);
    if (c.kind == K_CW) begin
      if (!(sure && model.cls_tab[c.cls] == c.entry && !model.cls_unsettled[c.cls]))
        model.class_set(c.cls, c.entry, 0);
    end else begin
      if (!(sure && model.tmap[c.cls][c.tidx] == 6'(c.tval) && !model.tmap_unsettled[c.cls][c.tidx]))
        model.tmap_set(c.cls, c.tidx, 6'(c.tval), 0);
    end
  endfunction

  // One frame, with the model told what it did. Only the ring server
  // below runs it, so that its body is built once.
  task automatic ring_frame(cmd_t c, output int st);
    logic [7:0] fr[$];
    ring_rec    res;
    bit         addressed;
    bit         affected;
    int         len;
    int         ep0;
    logic [7:0] status;
    logic [255:0] rd;

    len = frame_len(c.kind);
    addressed = (c.hop == 0) && (c.kind != K_RAW) && (c.shorten == 0);
    build_frame(c, fr);
    ep0 = reset_epoch;
    if (addressed && c.kind == K_CI && !c.dropped)
      model.init_start(c.flow, 2'(c.cls), 6'(c.base));
    ring_send(fr, c.gap, res);
    affected = res.disturbed || (reset_epoch != ep0);

    // A context initialization writes back with nothing seen at the ports.
    // Where the model tracks the banks, its frame restarts the idle count,
    // so that the new context is later taken as drained.
    if (addressed && c.kind == K_CI && model.track_bank)
      init_sent = 1;
    st = ST_PASS;
    status = 8'h00;

    // frame shape
    if (!res.disturbed) begin
      if (res.missing || res.outb.size() != fr.size())
        fail($sformatf("ring frame of %0d bytes came back with %0d bytes", fr.size(), res.outb.size()));
      if (res.outb[0] != fr[0] - 8'd1)
        fail($sformatf("ring command %02h: hop count %02h came back as %02h (frame in %p, out %p)", fr[1], fr[0], res.outb[0], fr, res.outb));
      if (addressed) begin
        status = res.outb[len - 1];
        if (status != 8'h01 && status != 8'h02)
          fail($sformatf("ring command %02h: status byte %02h, expected done or busy", fr[1], status));
        if (res.busy_req[len - 1] && status != 8'h02)
          fail($sformatf("ring command %02h marked done while the core was in reset", fr[1]));
        st = (status == 8'h01) ? ST_DONE : ST_BUSY;
      end
      for (int i = 1; i < fr.size(); i++) begin
        bit data_byte;
        data_byte = addressed && c.kind == K_TR && st == ST_DONE && i >= 3 && i <= 34;
        if (!(addressed && i == len - 1) && !data_byte && res.outb[i] != fr[i])
          fail($sformatf("ring command %02h: byte %0d changed from %02h to %02h", fr[1], i, fr[i], res.outb[i]));
      end
      for (int i = 0; i < 32; i++)
        rd[8*i +: 8] = res.outb.size() > 3 + i ? res.outb[3 + i] : 8'h00;
    end else if (addressed) begin
      st = ST_LOST;
      if (!res.missing && res.outb.size() == fr.size()) begin
        status = res.outb[len - 1];
        if (status == 8'h02)
          st = ST_BUSY;
      end
    end
    if (st == ST_BUSY)
      ring_busy_count++;
    if (debug_ring)
      $display("ring %0t: cmd %0d hop %0d len %0d status %0d affected %0d", $realtime, c.kind, c.hop, fr.size(), st, affected);
    if (!addressed || c.dropped)
      return;

    if (!affected) begin
      if (st == ST_DONE) begin
        confirm_prev();
        case (c.kind)
          K_TW: model.tmpl_done(c.tnum, c.data);
          K_TR: begin
            if (tr_armed != c.tnum)
              fail($sformatf("template read %0d returned data without an earlier read of it", c.tnum));
            if (!model.tmpl_read_ok(c.tnum, rd))
              fail($sformatf("template read %0d returned %064h, expected %064h", c.tnum, rd, model.tmpl[c.tnum]));
          end
          K_CW, K_TM: table_write(c, 1);
          default: ;
        endcase
        tr_armed = -1;
        if (c.kind != K_TR) begin
          unconfirmed = c;
          unc_valid = 1;
          unc_unsure = 0;
        end
      end else begin
        if (c.kind == K_CI)
          model.init_busy(c.flow);
        if (c.kind == K_TR)
          tr_armed = c.tnum;
      end
    end else begin
      tr_armed = (c.kind == K_TR && st == ST_BUSY) ? c.tnum : -1;
      if (st != ST_BUSY) begin
        case (c.kind)
          K_TW: model.tmpl_maybe(c.tnum, c.data);
          K_CW, K_TM: table_write(c, 0);
          K_CI:
            if (!model.init_pending(c.flow))
              model.init_start(c.flow, 2'(c.cls), 6'(c.base));
          default: ;
        endcase
        if (c.kind != K_TR) begin
          confirm_prev();
          unconfirmed = c;
          unc_valid = 1;
          unc_unsure = 1;
        end
      end else if (c.kind == K_CI && model.init_pending(c.flow)) begin
        model.init_busy(c.flow);
      end
    end
  endtask

  // Ring server: frames are sent one at a time, in order of request
  cmd_t     ring_req_q[$];
  int       ring_req_count = 0;
  int       ring_done_count = 0;
  int       ring_result;
  event     ring_req_event;
  event     ring_done_event;

  initial begin
    cmd_t c;
    int   st;
    forever begin
      while (ring_req_q.size() == 0)
        @(ring_req_event);
      c = ring_req_q.pop_front();
      ring_frame(c, st);
      ring_result = st;
      ring_done_count++;
      -> ring_done_event;
    end
  end

  task automatic ring_do(cmd_t c, output int st);
    int id;
    ring_req_q.push_back(c);
    ring_req_count++;
    id = ring_req_count;
    -> ring_req_event;
    while (ring_done_count < id)
      @(ring_done_event);
    st = ring_result;
  endtask

  // Repeats a command until it is done; a reset in between is reported.
  task automatic ring_exec(cmd_t c, output int st);
    int tries;
    tries = 0;

    // an earlier init of the flow is settled first by a spare write
    if (c.kind == K_CI && model.init_pending(c.flow)) begin
      cmd_t n;
      n = nop_cmd();
      do begin
        ring_do(n, st);
        tries++;
        if (tries > 400) begin
          fail("spare ring write still busy after 400 frames");
          return;
        end
        n.gap = rng.range(1, 4);
      end while (st != ST_DONE);
      tries = 0;
    end
    forever begin
      ring_do(c, st);
      if (st != ST_BUSY)
        return;
      tries++;
      if (tries > 400) begin
        fail($sformatf("ring command %0d still busy after %0d frames", c.kind, tries));
        return;
      end
      c.gap = rng.range(1, 4);
    end
  endtask

  // A type map write to the spare entry settles every earlier command.
  function automatic cmd_t nop_cmd();
    cmd_t c;
    c = cmd_new(K_TM);
    c.cls = NOP_CLASS;
    c.tidx = NOP_INDEX;
    c.tval = 0;
    return c;
  endfunction

  task automatic ring_sync();
    cmd_t c;
    int   st;
    c = nop_cmd();
    do
      ring_exec(c, st);
    while (st != ST_DONE);
  endtask

  task automatic write_template(int t, logic [255:0] d);
    cmd_t c;
    int   st;
    c = cmd_new(K_TW);
    c.tnum = t;
    c.data = d;
    c.high = rng.chance(30);
    do
      ring_exec(c, st);
    while (st != ST_DONE);
  endtask

  task automatic read_template(int t);
    cmd_t c;
    int   st;
    int   tries;
    c = cmd_new(K_TR);
    c.tnum = t;
    c.high = rng.chance(30);
    tries = 0;
    forever begin
      ring_do(c, st);
      if (st == ST_DONE)
        return;
      tries++;
      if (tries > 200) begin
        fail($sformatf("template read %0d never returned data", t));
        return;
      end
      c.gap = rng.range(1, 3);
    end
  endtask

  task automatic write_class(int k, logic [31:0] e);
    cmd_t c;
    int   st;
    c = cmd_new(K_CW);
    c.cls = k;
    c.entry = e;
    c.high = rng.chance(30);
    do
      ring_exec(c, st);
    while (st != ST_DONE);
  endtask

  task automatic write_type(int k, int i, int t);
    cmd_t c;
    int   st;
    c = cmd_new(K_TM);
    c.cls = k;
    c.tidx = i;
    c.tval = t;
    c.high = rng.chance(30);
    do
      ring_exec(c, st);
    while (st != ST_DONE);
  endtask

  task automatic init_flow(int f, int k, int base, output int st);
    cmd_t c;
    c = cmd_new(K_CI);
    c.flow = f;
    c.cls = k;
    c.base = base;
    c.high = rng.chance(30);
    ring_exec(c, st);
  endtask

  // ----------------------------------------------------------------
  // Reset events, a few cycles after the pin falls; the ring one late
  // enough to cover a bubble that entered before the crossing was cleared
  // ----------------------------------------------------------------

  function automatic void settle_on_reset();
    reset_epoch++;
    tr_armed = -1;
    if (unc_valid && !unc_unsure) begin
      case (unconfirmed.kind)
        K_TW: model.tmpl_unsettle(unconfirmed.tnum);
        K_CW: model.cls_unsettled[unconfirmed.cls] = 1;
        K_TM: model.tmap_unsettled[unconfirmed.cls][unconfirmed.tidx] = 1;
        default: ;
      endcase
    end
    unc_valid = 0;
  endfunction

  function automatic void core_reset_event();
    settle_on_reset();
    model.core_reset();
    core_reset_seen = 1;
    burst_first_acc = -1;
    burst_passes = 0;
  endfunction

  function automatic void ring_reset_event();
    settle_on_reset();
    model.ring_reset();
  endfunction

  task automatic reset_pulse(bit core, bit ring, real len);
    #(0.137);
    if (core)
      rst_n = 1'b0;
    if (ring)
      ring_rst_n = 1'b0;
    #(len);
    if (core)
      rst_n = 1'b1;
    if (ring)
      ring_rst_n = 1'b1;
  endtask

  // ----------------------------------------------------------------
  // Stream tasks
  // ----------------------------------------------------------------

  function automatic void add_flow(int f, int k, int base, int mode);
    flow_gen g;
    g = new(f, k, base, lib, rng);
    g.mode = mode;
    gens[f] = g;
  endfunction

  function automatic void push_beat(int f, bit st, bit en, int idle, int lat_mode);
    beat_t b;
    int n;
    logic [511:0] cp;
    gens[f].next_beat(n, cp);
    b.flow = f;
    b.st = st;
    b.en = en;
    b.idle = idle;
    b.n = n;
    b.compact = cp;
    spread(rng, n, cp, b.keep, b.data);
    b.lat_mode = lat_mode;
    beat_q.push_back(b);
  endfunction

  function automatic void push_seg(int f, int nbeats, int idle);
    for (int i = 0; i < nbeats; i++)
      push_beat(f, i == 0, i == nbeats - 1, i == 0 ? idle : 0, LAT_NONE);
  endfunction

  task automatic wait_q(int below);
    while (beat_q.size() > below)
      @(posedge clk);
  endtask

  task automatic wait_sent();
    while (beat_q.size() > 0 || cur_valid)
      @(posedge clk);
  endtask

  // Pipeline empty, every record out and every write-back drained.
  task automatic wait_quiet();
    int n;
    bit fr;
    fr = force_ready;
    wait_sent();
    force_ready = 1;
    n = 0;
    while (idle_run < QUIET + 2) begin
      @(posedge clk);
      n++;
      if (n > 200000) begin
        fail("pipeline never went quiet");
        return;
      end
    end
    force_ready = fr;
  endtask

  task automatic wait_empty(int cycles);
    bit fr;
    fr = force_ready;
    wait_sent();
    force_ready = 1;
    while (idle_run < cycles)
      @(posedge clk);
    force_ready = fr;
  endtask

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // ----------------------------------------------------------------
  // Common setup
  // ----------------------------------------------------------------

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(min_reset_ns + 0.37);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    cycles(10);
  endtask

  task automatic load_templates(int list[$]);
    foreach (list[i])
      write_template(list[i], lib.word[list[i]]);
    ring_sync();
  endtask

  task automatic load_classes(bit all_types);
    for (int k = 0; k < 4; k++)
      write_class(k, lib.centry[k]);
    for (int k = 0; k < 4; k++) begin
      if (k == 2 && !all_types) begin
        write_type(k, 0, lib.tmap[k][0]);
        continue;
      end
      for (int i = 0; i < 32; i++) begin
        bit used;
        used = all_types;
        foreach (lib.clean_types[k][j])
          if (lib.clean_types[k][j] == i)
            used = 1;
        foreach (lib.heavy_types[k][j])
          if (lib.heavy_types[k][j] == i)
            used = 1;
        foreach (lib.odd_types[k][j])
          if (lib.odd_types[k][j] == i)
            used = 1;
        if (k == NOP_CLASS && i == NOP_INDEX)
          used = 1;
        if (used)
          write_type(k, i, lib.tmap[k][i]);
      end
    end
    ring_sync();
  endtask

  function automatic void std_template_list(ref int list[$]);
    list = '{0, 1, 2, 3, 4, 5, 6, 8, 9, 10, 11, 12, 16, 17, 20, 21, 22, 23, 30, 31, 32, 33, 40, 41, 42, 43};
  endfunction

  task automatic init_all(int fl[$]);
    int st;
    foreach (fl[i]) begin
      do
        init_flow(fl[i], gens[fl[i]].cls, gens[fl[i]].base, st);
      while (st != ST_DONE);
      gens[fl[i]].restart();
    end
    ring_sync();
  endtask

  // Flows of one bank, distinct and not yet used.
  function automatic int pick_new_flow(int bank, ref bit taken[int]);
    int f;
    do
      f = 4 * rng.below(256) + bank;
    while (taken.exists(f));
    taken[f] = 1;
    return f;
  endfunction

  task automatic finish_test();
    wait_quiet();
    model.final_check("end of test");
    if (m_rec_valid !== '0)
      fail("records left on the ports at the end");
    if (model.failed)
      return;
    $display("beats %0d, records %0d, ring frames %0d (busy %0d), cycles %0d",
             model.beats_seen, model.records_seen, ring_frames_sent, ring_busy_count, cycle);
  endtask

  task automatic print_rate(real least_pct);
    real pct;
    if (meas_offered == 0) begin
      fail("no beat offered in the measured phase");
      return;
    end
    pct = 100.0 * meas_accepted / meas_offered;
    $display("measured: %0d beats accepted over %0d offered cycles", meas_accepted, meas_offered);
    $display("FIGURE beat_rate_pct %0.2f", pct);
    if (pct < least_pct)
      fail($sformatf("beat rate %0.2f%% is below the %0.0f%% that this traffic must reach", pct, least_pct));
  endtask

  // ----------------------------------------------------------------
  // Test: sustained workload, rate and latency
  // ----------------------------------------------------------------

  task automatic test_workload();
    bit taken[int];
    int fl[$];
    int bank_flows[4][$];
    int tl[$];
    int b;
    int nseg;
    for (int bk = 0; bk < 4; bk++)
      for (int i = 0; i < 8; i++) begin
        int f;
        int k;
        f = pick_new_flow(bk, taken);
        k = (i < 4) ? 0 : (i < 6) ? 1 : (i == 6) ? 2 : 3;
        add_flow(f, k, rng.chance(50) ? 16 : 17, MODE_CLEAN);
        bank_flows[bk].push_back(f);
        fl.push_back(f);
      end
    power_up();
    tl = '{0, 1, 2, 3, 4, 5, 6, 8, 9, 10, 11, 12, 16, 17, 20, 21, 22, 23};
    load_templates(tl);
    load_classes(0);
    init_all(fl);
    wait_quiet();

    // segments of 1 to 8 beats, starts and ends rotating over the banks
    ready_mode = 0;
    require_clean = 1;
    model.lat_enable = 1;
    meas_on = 1;
    b = 0;
    nseg = 0;
    while (model.beats_seen + beat_q.size() < 14000) begin
      int f;
      int nb;
      b = (b + 1) % 4;
      f = bank_flows[b][rng.below(8)];
      nb = rng.chance(30) ? 1 : rng.range(1, 8);
      push_seg(f, nb, 0);
      nseg++;
      wait_q(64);
    end

    // one-beat segments of distinct flows over the four banks
    for (int i = 0; i < 2400; i++) begin
      push_seg(bank_flows[i % 4][(i / 4) % 8], 1, 0);
      wait_q(64);
    end
    wait_sent();
    meas_on = 0;
    finish_test();
    if (model.failed)
      return;
    $display("segments %0d, beats with extra passes %0d", nseg, model.contention_beats);
    print_rate(100.0);
    $display("FIGURE latency_cycles %0d", model.max_latency);
    if (model.max_latency > 8)
      fail($sformatf("latency of %0d cycles without contention, where 8 is the most", model.max_latency));
  endtask

  // ----------------------------------------------------------------
  // Test: every fetch and write-back in bank 0
  // ----------------------------------------------------------------

  function automatic void open_phase();
    meas_offered = 0;
    meas_accepted = 0;
    refusal_run = 0;
    meas_on = 1;
  endfunction

  function automatic real phase_rate(string name);
    real pct;
    meas_on = 0;
    if (meas_offered == 0) begin
      fail($sformatf("no beat offered in the %s phase", name));
      return 0.0;
    end
    pct = 100.0 * meas_accepted / meas_offered;
    $display("one-bank %s: %0d beats accepted over %0d offered cycles, %0.2f%%",
             name, meas_accepted, meas_offered, pct);
    return pct;
  endfunction

  // The returning phase takes a few flows in turn, so a beat can find its
  // flow's last write-back still in the buffer. With returning set, only
  // that phase is measured.
  task automatic test_one_bank(bit returning);
    bit taken[int];
    int fl[$];
    int order[$];
    int recent[$];
    int tl[$];
    int flows;
    int random_pct;
    int segments;
    real distinct_pct;
    real returning_pct;
    real least_pct;
    for (int i = 0; i < 64; i++) begin
      int f;
      f = pick_new_flow(0, taken);
      add_flow(f, (i % 3 == 2) ? 1 : 0, 0, MODE_CLEAN);
      fl.push_back(f);
    end
    flows = 6;
    random_pct = 3;
    segments = 3000;
    void'($value$plusargs("flows=%d", flows));
    void'($value$plusargs("random_pct=%d", random_pct));
    void'($value$plusargs("segments=%d", segments));
    if (flows < 1 || flows > fl.size()) begin
      fail($sformatf("flows=%0d is outside 1 to %0d", flows, fl.size()));
      return;
    end
    power_up();
    std_template_list(tl);
    load_templates(tl);
    load_classes(0);
    init_all(fl);
    wait_quiet();

    // one-beat segments
    require_clean = 1;
    refusal_on = 1;
    refusal_longest = 0;
    if (!returning) begin
      // distinct flows, none of the last eight again
      open_phase();
      for (int round = 0; round < 50; round++) begin
        order = fl;
        order.shuffle();
        while (order.size() > 0) begin
          int f;
          f = order.pop_front();
          if (f inside {recent}) begin
            order.push_back(f);
            continue;
          end
          push_seg(f, 1, 0);
          recent.push_back(f);
          if (recent.size() > 8)
            void'(recent.pop_front());
          wait_q(64);
        end
      end
      wait_sent();
      distinct_pct = phase_rate("distinct flows");
      wait_quiet();
    end

    // flows in turn, a few picked at random
    open_phase();
    for (int i = 0; i < segments; i++) begin
      int k;
      k = i % flows;
      if (random_pct > 0 && rng.chance(random_pct))
        k = rng.below(flows);
      push_seg(fl[k], 1, 0);
      wait_q(64);
    end
    wait_sent();
    returning_pct = phase_rate("returning flows");
    refusal_on = 0;
    $display("longest run of refused offered cycles: %0d", refusal_longest);
    require_clean = 0;
    wait_quiet();

    // full buffer under held stages
    foreach (fl[i])
      gens[fl[i]].mode = MODE_RANDOM;
    ready_mode = 2;
    for (int i = 0; i < 900; i++) begin
      int f;
      f = rng.chance(30) ? fl[rng.below(4)] : fl[rng.below(64)];
      push_seg(f, rng.chance(50) ? 1 : rng.range(1, 4), rng.chance(90) ? 0 : rng.range(1, 4));
      wait_q(32);
    end
    ready_mode = 0;
    finish_test();
    if (model.failed)
      return;

    // figure and limits
    least_pct = returning_pct;
    if (!returning && distinct_pct < least_pct)
      least_pct = distinct_pct;
    $display("FIGURE beat_rate_pct %0.2f", least_pct);
    if (!returning && distinct_pct < 50.0)
      fail($sformatf("one-bank rate %0.2f%% over distinct flows, where 50%% is the least", distinct_pct));
    if (returning_pct < 50.0)
      fail($sformatf("one-bank rate %0.2f%% over returning flows, where 50%% is the least", returning_pct));
    if (refusal_longest > 1)
      fail($sformatf("%0d offered cycles in a row refused, where one is the most", refusal_longest));
  endtask

  // ----------------------------------------------------------------
  // Test: same-flow segments at short gaps and the forwarding paths
  // ----------------------------------------------------------------

  task automatic test_gaps();
    bit taken[int];
    int fl[$];
    int bank_flows[4][$];
    int tl[$];
    int full_a;
    int full_b;
    int heavy_x;
    int heavy_y;
    int alias_base;
    bit alias_free;
    taken[0] = 1;
    taken[4] = 1;
    add_flow(0, 0, 0, MODE_CLEAN);
    add_flow(4, 1, 0, MODE_CLEAN);
    fl = '{0, 4};
    bank_flows[0] = '{0, 4};
    for (int bk = 0; bk < 4; bk++)
      while (bank_flows[bk].size() < 6) begin
        int f;
        f = pick_new_flow(bk, taken);
        add_flow(f, rng.chance(70) ? 0 : 1, 0, MODE_CLEAN);
        bank_flows[bk].push_back(f);
        fl.push_back(f);
      end
    full_a = pick_new_flow(3, taken);
    full_b = pick_new_flow(2, taken);
    add_flow(full_a, 0, 0, MODE_FULL64);
    add_flow(full_b, 0, 0, MODE_FULL64);
    heavy_x = pick_new_flow(1, taken);
    heavy_y = pick_new_flow(2, taken);
    add_flow(heavy_x, 0, 0, MODE_HEAVY);
    add_flow(heavy_y, 0, 0, MODE_HEAVY);
    fl.push_back(full_a);
    fl.push_back(full_b);
    fl.push_back(heavy_x);
    fl.push_back(heavy_y);

    // one flow and the ten flows whose IDs differ from it in one bit
    do begin
      alias_base = rng.below(1024);
      alias_free = !taken.exists(alias_base);
      for (int b = 0; b < 10; b++)
        if (taken.exists(alias_base ^ (1 << b)))
          alias_free = 0;
    end while (!alias_free);
    for (int b = -1; b < 10; b++) begin
      int f;
      f = (b < 0) ? alias_base : alias_base ^ (1 << b);
      taken[f] = 1;
      add_flow(f, (b < 0) ? 0 : 1, 0, MODE_RANDOM);
      fl.push_back(f);
    end
    power_up();
    std_template_list(tl);
    load_templates(tl);
    load_classes(0);
    init_all(fl);
    wait_quiet();

    for (int rep = 0; rep < 2; rep++) begin
      ready_mode = (rep == 0) ? 0 : 2;

      // gaps 1 to 8, fillers in the same bank or rotating
      for (int g = 1; g <= 8; g++)
        for (int pat = 0; pat < 2; pat++) begin
          int a;
          int ab;
          ab = rng.below(4);
          a = bank_flows[ab][rng.below(6)];
          for (int link = 0; link < 6; link++) begin
            int nb;
            nb = (link % 3 == 2) ? rng.range(2, 3) : 1;
            push_seg(a, nb, 0);
            for (int j = 0; j < g - 1; j++) begin
              int fb;
              int f;
              fb = (pat == 0) ? ab : (ab + 1 + j) % 4;
              do
                f = bank_flows[fb][rng.below(6)];
              while (f == a);
              push_seg(f, 1, 0);
            end
          end
          wait_q(16);
        end
      wait_sent();
      cycles(20);

      // full 64-byte PDUs back to back
      push_seg(full_a, 16, 0);
      for (int i = 0; i < 16; i++)
        push_seg(full_a, 1, 0);
      for (int i = 0; i < 16; i++) begin
        push_seg(full_a, 1, 0);
        push_seg(full_b, 1, 0);
      end
      for (int i = 0; i < 8; i++) begin
        push_seg(full_a, 2, 0);
        push_seg(full_b, 1, 0);
      end
      wait_sent();
      cycles(20);

      // A, B, C, A
      for (int i = 0; i < 40; i++) begin
        int a;
        int bb;
        int cc;
        int kb;
        kb = rng.below(4);
        a = bank_flows[kb][rng.below(6)];
        do
          bb = bank_flows[rng.chance(50) ? kb : rng.below(4)][rng.below(6)];
        while (bb == a);
        do
          cc = bank_flows[rng.chance(50) ? kb : rng.below(4)][rng.below(6)];
        while (cc == a || cc == bb);
        push_seg(a, 1, 0);
        push_seg(bb, 1, 0);
        push_seg(cc, 1, 0);
        push_seg(a, 1, 0);
        if (rng.chance(30))
          push_seg(a, 1, 0);
        wait_q(16);
      end
      wait_sent();
      cycles(20);

      // flows 0 and 4 behind a window that needs more passes
      for (int i = 0; i < 12; i++) begin
        case (i % 4)
          0: begin
            push_seg(heavy_x, 1, 0);
            push_seg(0, 1, 0);
            push_seg(4, 1, 0);
          end
          1: begin
            push_seg(heavy_x, 1, 0);
            push_seg(heavy_y, 1, 0);
            push_seg(0, 1, 0);
            push_seg(4, 1, 0);
          end
          2: begin
            push_seg(0, 1, 0);
            push_seg(4, 1, 0);
            push_seg(heavy_x, 1, 0);
            push_seg(0, 1, 0);
            push_seg(4, 1, 0);
          end
          default: begin
            push_seg(heavy_x, 2, 0);
            push_seg(4, 1, 0);
            push_seg(0, 1, 0);
            push_seg(4, 1, 0);
          end
        endcase
        push_seg(bank_flows[rng.below(4)][rng.below(6)], rng.range(1, 3), rng.range(0, 6));
        wait_q(16);
      end
      wait_sent();
      wait_quiet();
    end
    ready_mode = 0;

    // A segment start enters R2 while a flow one ID bit away writes back,
    // and its own context has long drained to the bank. The two flows
    // differ in class and stop in the middle of their PDUs, so that their
    // contexts always differ. Up to three write-backs of the same bank wait
    // ahead of the first flow's, because every cycle of the pattern reads
    // that bank, so its write-back lands in each buffer entry in turn.
    for (int ahead = 0; ahead < 4; ahead++)
      for (int b = 0; b < 10; b++) begin
        int early;
        int late;
        int bk;
        early = (b % 2) ? alias_base : alias_base ^ (1 << b);
        late = early ^ (1 << b);
        bk = early % 4;
        wait_quiet();
        for (int j = 0; j < ahead; j++)
          push_seg(bank_flows[bk][j], 1, 0);
        push_seg(early, 1, 0);
        for (int j = 3; j < 6; j++)
          push_seg(bank_flows[bk][j], 1, 0);
        push_seg(late, rng.range(1, 2), 0);
      end
    finish_test();
  endtask

  // ----------------------------------------------------------------
  // Test: windows that need more passes, exact cycles
  // ----------------------------------------------------------------

  // One PDU of the flow, cut into the given beat sizes.
  function automatic void direct_pdu(int f, int ti, int len, int cuts[$]);
    int got;
    got = gens[f].put_pdu(ti, len);
    if (got != len)
      fail($sformatf("bench error: PDU of %0d bytes came out as %0d", len, got));
    foreach (cuts[i])
      gens[f].cuts.push_back(cuts[i]);
  endfunction

  task automatic alone(int f, bit st, bit en);
    wait_empty(30);
    push_beat(f, st, en, 0, LAT_ALONE);
    wait_sent();
  endtask

  // A record that the directed cases did not expect is reported, and the
  // case goes on, so that every mismatch of the run is seen.
  function automatic void residue_miss(string msg);
    $display("BENCH FAIL: %s", msg);
    residue_misses++;
  endfunction

  function automatic void push_residue_beat(residue_case rc, int first, int n);
    beat_t b;
    b.flow = RES_FLOW;
    b.st = 1;
    b.en = 1;
    b.idle = 0;
    b.n = n;
    b.compact = '0;
    for (int k = 0; k < n; k++)
      b.compact[8*k +: 8] = rc.bytes[first + k];
    spread(rng, n, b.compact, b.keep, b.data);
    b.lat_mode = LAT_ALONE;
    beat_q.push_back(b);
  endfunction

  // The beat's records against the case's own list, apart from the model.
  // Each of these beats has records of one header only, so record k of
  // the beat is on lane k mod L.
  function automatic void check_residue_beat(residue_case rc, int beat);
    int    want[$];
    string fields;
    string ends;
    foreach (rc.exp_beat[i])
      if (rc.exp_beat[i] == beat)
        want.push_back(i);
    fields = "";
    ends = "";
    foreach (want[i]) begin
      fields = {fields, (i > 0) ? ", " : "", $sformatf("%0d", rc.exp_field[want[i]])};
      ends = {ends, (i > 0) ? ", " : "", $sformatf("%0d", rc.exp_end[want[i]])};
    end
    if (captured.size() != want.size())
      residue_miss($sformatf("%s case, beat %0d: %0d records of flow %0d, expected %0d (fields %s ending at stream bytes %s)",
                             rc.name, beat, captured.size(), RES_FLOW, want.size(), fields, ends));
    foreach (captured[k]) begin
      logic [63:0] chunk;
      int          last;
      if (k >= want.size()) begin
        residue_miss($sformatf("%s case, beat %0d: extra record flow %0d field %0d chunk %016h lane %0d",
                               rc.name, beat, captured[k].flow, captured[k].field, captured[k].chunk,
                               captured[k].lane));
        continue;
      end
      last = rc.exp_end[want[k]];
      for (int j = 0; j < 8; j++)
        chunk[8*j +: 8] = rc.bytes[last - 7 + j];

      // one-byte fields: mask bit 7 alone
      if (captured[k].flow != RES_FLOW || captured[k].field != rc.exp_field[want[k]] ||
          captured[k].chunk != chunk || captured[k].mask != 8'h80 || captured[k].lane != k % L)
        residue_miss($sformatf("%s case, beat %0d, record %0d: got flow %0d field %0d chunk %016h mask %02h lane %0d; expected flow %0d field %0d chunk %016h (stream bytes %0d to %0d) mask 80 lane %0d",
                               rc.name, beat, k, captured[k].flow, captured[k].field, captured[k].chunk,
                               captured[k].mask, captured[k].lane, RES_FLOW, rc.exp_field[want[k]], chunk,
                               last - 7, last, k % L));
    end
  endfunction

  task automatic run_residue_case(residue_case rc);
    int st;
    int first;
    power_up();
    write_template(RES_NEAR, rc.near_word);
    write_template(RES_FAR, rc.far_word);
    write_class(RES_CLASS, rc.entry);
    for (int i = 0; i < 32; i++)
      write_type(RES_CLASS, i, (i == RES_TYPE) ? RES_NEAR : RES_FAR);
    ring_sync();
    do
      init_flow(RES_FLOW, RES_CLASS, RES_FAR, st);
    while (st != ST_DONE);
    ring_sync();

    // The class write has acted once the next frame is done, so beat 2
    // is behind its bubble.
    first = 0;
    foreach (rc.cuts[i]) begin
      if (i == 1) begin
        write_class(RES_CLASS, rc.moved_entry);
        ring_sync();
      end
      wait_quiet();
      captured = {};
      capture_on = 1;
      push_residue_beat(rc, first, rc.cuts[i]);
      wait_quiet();
      capture_on = 0;
      check_residue_beat(rc, i + 1);
      first = first + rc.cuts[i];
    end
  endtask

  // Each case starts from reset, so a miss in the first leaves the model
  // nothing owed in the second.
  task automatic residue_cases();
    residue_case rc;
    for (int c = 0; c < 2; c++) begin
      rc = new(c == 1, rng);
      run_residue_case(rc);
    end
    if (residue_misses > 0)
      fail($sformatf("%0d mismatches in the residue cases", residue_misses));
    else
      $display("residue cases: %0d records as listed", model.records_seen);
  endtask

  task automatic test_passes();
    bit taken[int];
    int fl[$];
    int tl[$];
    int fa;
    int fb;
    int fc;
    int fd;
    int fh[$];

    // type byte and length field in the residue, from reset
    residue_cases();
    if (model.failed)
      return;

    fa = pick_new_flow(0, taken);
    fb = pick_new_flow(1, taken);
    fc = pick_new_flow(2, taken);
    fd = pick_new_flow(3, taken);
    add_flow(fa, 0, 0, MODE_CLEAN);
    add_flow(fb, 0, 0, MODE_CLEAN);
    add_flow(fc, 1, 0, MODE_CLEAN);
    add_flow(fd, 3, 0, MODE_CLEAN);
    fl = '{fa, fb, fc, fd};
    for (int i = 0; i < 4; i++) begin
      int f;
      f = pick_new_flow(i, taken);
      add_flow(f, 0, 0, MODE_HEAVY);
      fh.push_back(f);
      fl.push_back(f);
    end
    power_up();
    std_template_list(tl);
    load_templates(tl);
    load_classes(0);
    init_all(fl);
    wait_quiet();
    ready_mode = 0;

    // single windows, each alone in the pipeline
    direct_pdu(fa, 11, 64, '{64});
    alone(fa, 1, 1);
    direct_pdu(fa, 14, 64, '{64});
    alone(fa, 1, 1);
    direct_pdu(fa, 15, 128, '{64, 64});
    alone(fa, 1, 0);
    alone(fa, 0, 1);
    direct_pdu(fa, 5, 24, '{});
    direct_pdu(fa, 5, 24, '{});
    direct_pdu(fa, 5, 40, '{64, 24});
    alone(fa, 1, 0);
    alone(fa, 0, 1);
    direct_pdu(fa, 5, 24, '{24});
    alone(fa, 1, 1);
    direct_pdu(fa, 7, 24, '{24});
    alone(fa, 1, 1);
    direct_pdu(fa, 13, 300, '{64, 64, 64, 64, 44});
    for (int i = 0; i < 5; i++)
      alone(fa, i == 0, i == 4);
    direct_pdu(fc, 30, 40, '{40});
    alone(fc, 1, 1);
    direct_pdu(fd, 3, 64, '{64});
    alone(fd, 1, 1);
    for (int i = 0; i < 24; i++) begin
      int f;
      f = (i % 3 == 0) ? fh[i % 4] : fl[i % 4];
      alone(f, 1, 1);
    end

    // bursts: the output must take one pass per cycle. At most four flows
    // take part in a burst, so the write-back buffer never fills.
    for (int i = 0; i < 8; i++)
      direct_pdu(fb, 11, 64, '{64});
    wait_empty(30);
    for (int i = 0; i < 8; i++)
      push_beat(fb, i == 0, i == 7, 0, i == 7 ? LAT_BURST_END : LAT_BURST);
    wait_sent();
    for (int i = 0; i < 8; i++)
      direct_pdu(fl[i % 4] == fd ? fa : fl[i % 4], 11, 64, '{64});
    wait_empty(30);
    for (int i = 0; i < 8; i++)
      push_beat(fl[i % 4] == fd ? fa : fl[i % 4], 1, 1, 0, i == 7 ? LAT_BURST_END : LAT_BURST);
    wait_sent();
    for (int rep = 0; rep < 6; rep++) begin
      wait_empty(30);
      for (int i = 0; i < 12; i++)
        push_beat(fh[rng.below(4)], 1, 1, 0, i == 11 ? LAT_BURST_END : LAT_BURST);
      wait_sent();
      wait_empty(30);
      for (int i = 0; i < 12; i++)
        push_beat(rng.chance(50) ? fh[rng.below(2)] : fl[2 + rng.below(2)], 1, 1, 0, i == 11 ? LAT_BURST_END : LAT_BURST);
      wait_sent();
    end

    // the same windows under back-pressure
    wait_empty(30);
    ready_mode = 2;
    for (int i = 0; i < 400; i++) begin
      push_seg(rng.chance(50) ? fh[rng.below(4)] : fl[rng.below(4)], rng.range(1, 3), rng.chance(80) ? 0 : rng.range(1, 5));
      wait_q(16);
    end
    ready_mode = 0;
    finish_test();
    if (!model.failed)
      $display("cycle checks on %0d windows", model.lat_checked);
  endtask

  // ----------------------------------------------------------------
  // Test: back-pressure, held stages and ring writes in traffic
  // ----------------------------------------------------------------

  task automatic test_backpressure();
    bit taken[int];
    int fl[$];
    int hot[$];
    int tl[$];
    int spare_idx[$];
    bit traffic_done;
    for (int bk = 0; bk < 4; bk++)
      for (int i = 0; i < 8; i++) begin
        int f;
        int k;
        int m;
        f = pick_new_flow(bk, taken);
        k = rng.below(4);
        m = (i < 3) ? MODE_RANDOM : (i < 5) ? MODE_HEAVY : MODE_CLEAN;
        add_flow(f, k, rng.chance(50) ? 16 : 17, m);
        fl.push_back(f);
        if (bk < 2 && i < 2)
          hot.push_back(f);
      end
    power_up();
    std_template_list(tl);
    load_templates(tl);
    load_classes(0);
    init_all(fl);
    wait_quiet();
    spare_idx = '{1, 2, 3, 5, 6, 7, 8, 9, 11, 13, 14, 15, 18, 19, 20, 21};
    traffic_done = 0;

    fork
      begin
        for (int i = 0; i < 1400; i++) begin
          int f;
          if (i % 100 == 0) begin
            ready_mode = rng.below(4);
            ready_pct = rng.range(30, 90);
          end
          f = rng.chance(50) ? hot[rng.below(hot.size())] : fl[rng.below(fl.size())];
          push_seg(f, rng.range(1, 8), rng.chance(85) ? 0 : rng.range(1, 5));
          wait_q(24);
        end
        wait_sent();
        traffic_done = 1;
      end
      begin
        int t;
        int n;
        t = 44;
        n = 0;
        while (!traffic_done) begin
          int what;
          what = rng.below(5);
          if (what == 0 && t < 64 && n < spare_idx.size()) begin
            // new template, read back, then mapped to an unused type
            write_template(t, lib.word[t]);
            read_template(t);
            write_type(1, spare_idx[n], t);
            ring_sync();
            lib.tmap[1][spare_idx[n]] = 6'(t);
            lib.clean_types[1].push_back(spare_idx[n]);
            t++;
            n++;
          end else if (what == 1) begin
            int u;
            u = tl[rng.below(tl.size())];
            write_template(u, lib.word[u]);
          end else if (what == 2) begin
            int k;
            k = rng.below(4);
            write_class(k, lib.centry[k]);
          end else if (what == 3) begin
            read_template(tl[rng.below(tl.size())]);
          end else begin
            write_type(0, 4, lib.tmap[0][4]);
          end
        end
      end
    join
    ready_mode = 0;
    finish_test();
  endtask

  // ----------------------------------------------------------------
  // Test: context initialization against write-backs and segments
  // ----------------------------------------------------------------

  // Mostly class 2, whose short lengths keep a flow busy after an init
  // that landed in the middle of its generated PDUs.
  function automatic int init_class(int f);
    int k;
    k = rng.chance(70) ? 2 : rng.below(2);
    gens[f].cls = k;
    return k;
  endfunction

  task automatic test_ctxinit();
    bit taken[int];
    int fl[$];
    int tl[$];
    bit traffic_done;
    int st;
    for (int bk = 0; bk < 4; bk++)
      for (int i = 0; i < 4; i++) begin
        int f;
        f = pick_new_flow(bk, taken);
        add_flow(f, rng.below(3), rng.chance(50) ? 16 : 17, rng.chance(50) ? MODE_RANDOM : MODE_CLEAN);
        fl.push_back(f);
      end
    power_up();
    std_template_list(tl);
    load_templates(tl);
    load_classes(0);
    init_all(fl);
    wait_quiet();

    // initializations at random points of dense traffic
    traffic_done = 0;
    fork
      begin
        for (int i = 0; i < 1300; i++) begin
          if (i % 150 == 0)
            ready_mode = rng.below(3);
          push_seg(fl[rng.below(16)], rng.range(1, 4), rng.chance(80) ? 0 : rng.range(1, 6));
          wait_q(8);
        end
        wait_sent();
        traffic_done = 1;
      end
      begin
        while (!traffic_done) begin
          int f;
          int k;
          f = fl[rng.below(16)];
          k = init_class(f);
          init_flow(f, k, rng.chance(50) ? 16 : 17, st);
          cycles(rng.range(0, 60));
        end
        ring_sync();
      end
    join
    ready_mode = 0;
    wait_quiet();

    // an init while its flow has a segment open, and a one-beat
    // segment of that flow right behind the init
    for (int i = 0; i < 12; i++) begin
      int f;
      int k;
      int g;
      f = fl[rng.below(16)];
      g = fl[rng.below(16)];
      push_beat(f, 1, 0, 0, LAT_NONE);
      push_beat(f, 0, 0, 0, LAT_NONE);
      wait_sent();
      k = init_class(f);
      init_flow(f, k, 16, st);
      cycles(rng.range(0, 40));
      push_beat(f, 0, 1, 0, LAT_NONE);
      push_beat(f, 1, 1, 0, LAT_NONE);
      if (g != f)
        push_seg(g, 2, 0);
      push_beat(f, 1, 1, 0, LAT_NONE);
      ring_sync();
      wait_sent();
      cycles(20);
    end
    wait_quiet();

    // the init's bubble swept over a flow's segments and write-backs
    for (int d = 20; d < 110; d++) begin
      int f;
      int g;
      int k;
      cmd_t c;
      f = fl[d % 16];
      g = fl[(d + 5) % 16];
      k = init_class(f);
      c = cmd_new(K_CI);
      c.flow = f;
      c.cls = k;
      c.base = 17;
      ready_mode = (d % 3 == 0) ? 2 : 0;
      fork
        ring_exec(c, st);
        begin
          cycles(d - 8);
          push_seg(f, 1, 0);
          push_seg(g, 1, 0);
          push_seg(f, 1, 0);
          cycles(8);
          push_seg(f, 2, 0);
          push_seg(f, 1, 3);
        end
      join
      ring_sync();
      wait_sent();
    end
    ready_mode = 0;
    finish_test();
  endtask

  // ----------------------------------------------------------------
  // Test: ring frames and commands
  // ----------------------------------------------------------------

  // One PDU of the given type index, cut as in the clean streams; gives
  // the number of beats it takes.
  function automatic int typed_pdu(int f, int ti);
    int t;
    int len;
    int cuts_had;
    t = gens[f].template_of(ti);
    cuts_had = gens[f].cuts.size();
    len = gens[f].put_pdu(ti, lib.hdr_len[t] + rng.range(0, 40));
    gens[f].clean_cuts(t, len, type_off(lib.centry[gens[f].cls]) + 1);
    return gens[f].cuts.size() - cuts_had;
  endfunction

  task automatic test_ring();
    bit taken[int];
    int fl[$];
    int table_flows[$];
    int st;
    cmd_t c;
    int unknown_cmds[$];
    for (int i = 0; i < 8; i++) begin
      int f;
      f = pick_new_flow(i % 4, taken);
      add_flow(f, i % 2, 0, MODE_CLEAN);
      fl.push_back(f);
    end
    power_up();

    // every template written and read back, every table entry written
    for (int t = 0; t < 64; t++)
      write_template(t, lib.word[t]);
    ring_sync();
    for (int t = 0; t < 64; t += 9)
      read_template(t);
    load_classes(1);
    init_all(fl);
    for (int i = 0; i < 150; i++)
      push_seg(fl[rng.below(8)], rng.range(1, 3), 0);
    wait_quiet();

    // unknown commands pass with only the hop count changed
    unknown_cmds = '{8'h00, 8'h06, 8'h07, 8'h10, 8'h41, 8'h81, 8'h85, 8'hFF};
    foreach (unknown_cmds[i]) begin
      c = cmd_new(K_RAW);
      c.cmd_byte = unknown_cmds[i];
      c.extra = rng.range(0, 40);
      ring_do(c, st);
      if (st != ST_PASS)
        fail("unknown ring command was not passed");
    end

    // short frames are passed and not executed
    for (int i = 0; i < 24; i++) begin
      int kinds[$];
      int k;
      kinds = '{K_TW, K_CW, K_TM, K_CI};
      k = kinds[i % 4];
      c = cmd_new(k);
      c.shorten = rng.range(1, frame_len(k) - 1);
      c.tnum = 44 + (i % 8);
      c.data = {rng.next(), rng.next(), rng.next(), rng.next()};
      c.cls = rng.below(4);
      c.entry = rng.next();
      c.tidx = rng.below(32);
      c.tval = rng.below(64);
      c.flow = fl[rng.below(8)];
      c.base = rng.below(64);
      ring_do(c, st);
      if (st != ST_PASS)
        fail("short ring frame was not passed");
    end

    // frames for other nodes are passed and not executed
    for (int i = 0; i < 24; i++) begin
      int kinds[$];
      int k;
      kinds = '{K_TW, K_CW, K_TM, K_CI, K_TR};
      k = kinds[i % 5];
      c = cmd_new(k);
      c.hop = rng.range(1, 255);
      c.tnum = 44 + (i % 8);
      c.data = {rng.next(), rng.next(), rng.next(), rng.next()};
      c.cls = rng.below(4);
      c.entry = rng.next();
      c.tidx = rng.below(32);
      c.tval = rng.below(64);
      c.flow = fl[rng.below(8)];
      c.base = rng.below(64);
      ring_do(c, st);
      if (st != ST_PASS)
        fail("ring frame for another node was not passed");
    end
    for (int t = 44; t < 52; t++)
      read_template(t);
    for (int i = 0; i < 150; i++)
      push_seg(fl[rng.below(8)], rng.range(1, 3), 0);
    wait_quiet();

    // long frames, and every operand with its unused bits set
    for (int i = 0; i < 16; i++) begin
      int t;
      t = 52 + (i % 12);
      c = cmd_new(K_TW);
      c.tnum = t;
      c.data = lib.word[t] ^ {4{rng.next() & 64'h0000_0000_0000_00FF}};
      lib.word[t] = c.data;
      c.extra = rng.range(1, 6);
      c.high = 1;
      do
        ring_exec(c, st);
      while (st != ST_DONE);
      c = cmd_new(K_TM);
      c.cls = 3;
      c.tidx = 6 + (i % 8);
      c.tval = t;
      c.extra = rng.range(1, 6);
      c.high = 1;
      do
        ring_exec(c, st);
      while (st != ST_DONE);
      lib.tmap[3][6 + (i % 8)] = 6'(t);
      c = cmd_new(K_CW);
      c.cls = 3;
      c.entry = lib.centry[3];
      c.entry[31:24] = rng.byte8();
      c.extra = rng.range(1, 6);
      c.high = 1;
      do
        ring_exec(c, st);
      while (st != ST_DONE);
    end
    for (int t = 52; t < 64; t++)
      read_template(t);

    // context inits with long frames and high bits
    foreach (fl[i]) begin
      c = cmd_new(K_CI);
      c.flow = fl[i];
      c.cls = 3;
      c.base = 0;
      c.extra = rng.range(1, 6);
      c.high = 1;
      gens[fl[i]].cls = 3;
      gens[fl[i]].restart();
      do
        ring_exec(c, st);
      while (st != ST_DONE);
    end
    ring_sync();
    for (int i = 0; i < 12; i++)
      lib.clean_types[3].push_back(6 + (i % 8));
    for (int i = 0; i < 200; i++)
      push_seg(fl[rng.below(8)], rng.range(1, 3), 0);
    wait_quiet();

    // template read order: data only for a repeat of the same read
    for (int i = 0; i < 8; i++) begin
      int a;
      int b;
      a = rng.below(64);
      b = (a + 1 + rng.below(62)) % 64;
      c = cmd_new(K_TR);
      c.tnum = a;
      ring_do(c, st);
      if (st != ST_BUSY)
        fail("first template read was not marked busy");
      c.tnum = b;
      ring_do(c, st);
      if (st != ST_BUSY)
        fail("template read of another template was not marked busy");
      write_class(1, lib.centry[1]);
      read_template(b);
      c.tnum = b;
      ring_do(c, st);
      if (st != ST_BUSY)
        fail("template read after its data was taken was not marked busy");
      read_template(a);
    end

    // A short frame between a template read and its repeat is not
    // executed, so the repeat still finds the data.
    for (int i = 0; i < 8; i++) begin
      cmd_t sc;
      int   a;
      int   kinds[$];
      kinds = '{K_TW, K_CW, K_TM, K_CI};
      a = rng.range(4, 63);
      c = cmd_new(K_TR);
      c.tnum = a;
      ring_do(c, st);
      if (st != ST_BUSY)
        fail("first template read was not marked busy");
      repeat (30) @(posedge ring_clk);
      sc = cmd_new(kinds[i % 4]);
      sc.shorten = rng.range(1, frame_len(sc.kind) - 3);
      sc.tnum = a ^ 1;
      sc.data = {rng.next(), rng.next(), rng.next(), rng.next()};
      sc.cls = rng.below(4);
      sc.entry = rng.next();
      sc.tidx = (a + 1 + rng.below(30)) % 32;
      sc.tval = rng.below(64);
      sc.flow = (rng.below(16) << 6) | ((a ^ 1) & 63);
      sc.base = rng.below(64);
      ring_do(sc, st);
      if (st != ST_PASS)
        fail("short ring frame was not passed");
      ring_do(c, st);
      if (st != ST_DONE)
        fail($sformatf("template read %0d after a short frame did not return its data", a));
    end

    // frames back to back, with traffic
    fork
      begin
        for (int i = 0; i < 300; i++) begin
          push_seg(fl[rng.below(8)], rng.range(1, 4), 0);
          wait_q(8);
        end
      end
      begin
        for (int i = 0; i < 60; i++) begin
          c = cmd_new(K_TM);
          c.cls = 0;
          c.tidx = 4;
          c.tval = lib.tmap[0][4];
          c.gap = 0;
          ring_do(c, st);
          c = cmd_new(K_TR);
          c.tnum = rng.below(64);
          c.gap = 0;
          ring_do(c, st);
          ring_do(c, st);
        end
        ring_sync();
      end
    join
    if (ring_busy_count == 0)
      fail("no ring frame was ever marked busy");
    for (int t = 0; t < 64; t++)
      read_template(t);
    wait_quiet();

    // Every class entry and type map entry gets its own value and is then
    // used by traffic, so that a write that lands on a second entry shows.
    // The classes cover the four length forms (little- and big-endian, one
    // to four bytes) and all of them select templates by type byte.
    lib.centry[0] = class_entry(0, 1, 0, 1, 3, 9, 8'h11);
    lib.centry[1] = class_entry(7, 1, 1, 2, 4, -6, 8'h00);
    lib.centry[2] = class_entry(3, 1, 0, 4, 1, 2, 8'hA5);
    lib.centry[3] = class_entry(0, 1, 1, 1, 2, 0, 8'h00);
    for (int k = 0; k < 4; k++)
      write_class(k, lib.centry[k]);
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 32; i++) begin
        if (k == NOP_CLASS && i == NOP_INDEX)
          lib.tmap[k][i] = 6'd0;
        else
          lib.tmap[k][i] = 6'(1 + (37 * (32 * k + i)) % 63);
        write_type(k, i, lib.tmap[k][i]);
      end
    ring_sync();
    for (int k = 0; k < 4; k++) begin
      int f;
      f = pick_new_flow(k, taken);
      add_flow(f, k, 0, MODE_CLEAN);
      table_flows.push_back(f);
    end
    init_all(table_flows);

    // Every ring_sync writes the spare entry last, with 0, and no other
    // entry maps to template 0.
    for (int i = 0; i < 32; i++) begin
      for (int k = 0; k < 4; k++)
        if (!(k == NOP_CLASS && i == NOP_INDEX))
          push_seg(table_flows[k], typed_pdu(table_flows[k], i), 0);
      wait_q(16);
    end
    wait_quiet();

    // Now the last class write is to class 0 and the last type map write is
    // to another entry than the spare one, both with unchanged values.
    write_class(0, lib.centry[0]);
    write_type(0, 5, lib.tmap[0][5]);
    cycles(300);
    push_seg(table_flows[NOP_CLASS], typed_pdu(table_flows[NOP_CLASS], NOP_INDEX), 0);
    for (int i = 0; i < 8; i++)
      push_seg(table_flows[NOP_CLASS], typed_pdu(table_flows[NOP_CLASS], rng.below(32)), 0);
    finish_test();
  endtask

  // ----------------------------------------------------------------
  // Test: each reset in each cycle of a ring command's handshake
  // ----------------------------------------------------------------

  // Flows whose context is still one of several are initialized again.
  task automatic settle_flows(int fl[$]);
    int st;
    bit any;
    wait_quiet();
    any = 0;
    foreach (fl[i])
      if (model.hyp_count(fl[i]) > 1) begin
        do
          init_flow(fl[i], gens[fl[i]].cls, gens[fl[i]].base, st);
        while (st != ST_DONE);
        gens[fl[i]].restart();
        any = 1;
      end
    if (any) begin
      ring_sync();
      wait_quiet();
    end
  endtask

  task automatic reload_after_core_reset(int fl[$]);
    int st;
    for (int k = 0; k < 4; k++)
      write_class(k, lib.centry[k]);
    foreach (fl[i])
      if (!model.usable(fl[i])) begin
        do
          init_flow(fl[i], gens[fl[i]].cls, gens[fl[i]].base, st);
        while (st != ST_DONE);
      end
    ring_sync();
  endtask

  task automatic test_handshake();
    bit    taken[int];
    int    fl[$];
    int    tl[$];
    int    kinds[$];
    string kind_arg;
    int    it;
    if (!$value$plusargs("kinds=%s", kind_arg))
      kind_arg = "012";
    for (int i = 0; i < kind_arg.len(); i++)
      kinds.push_back(kind_arg[i] - "0");
    for (int i = 0; i < 8; i++) begin
      int f;
      f = pick_new_flow(i % 4, taken);
      add_flow(f, 2, (i % 2) ? 16 : 17, MODE_CLEAN);
      fl.push_back(f);
    end
    model.track_bank = 1;
    power_up();
    tl = '{0, 16, 17};
    load_templates(tl);
    write_template(44, lib.word[44]);
    load_classes(0);
    init_all(fl);
    wait_quiet();
    it = 0;

    foreach (kinds[ki]) begin
      bit core;
      bit ring;
      core = (kinds[ki] != 1);
      ring = (kinds[ki] != 0);
      for (int d = -16; d < 112; d += (d < 64) ? 1 : 3) begin
        int   g;
        int   st;
        bit   is_tw;
        bit   pulse_started;
        bit   pulse_done;
        bit   hold_output;
        cmd_t c;
        logic [255:0] nd;
        g = fl[it % 8];
        is_tw = (it % 8 == 7);
        it++;

        // start from drained contexts
        push_seg(g, rng.range(1, 2), 0);
        push_seg(fl[rng.below(8)], 1, 0);
        if (core)
          wait_quiet();
        else
          wait_empty(10);

        if (is_tw) begin
          c = cmd_new(K_TW);
          c.tnum = 44;
          nd = lib.word[44];
          nd[7:0] = rng.byte8();
          c.data = nd;
        end else begin
          c = cmd_new(K_CI);
          c.flow = g;
          c.cls = 2;
          c.base = (gens[g].base == 16) ? 17 : 16;
          gens[g].base = c.base;
        end

        // The command's flow keeps sending through the handshake and the
        // reset, so that a command run twice changes its records. Held
        // records keep the command's bubble in the pipeline across the reset.
        ready_mode = (it % 3 == 0) ? 3 : 0;
        hold_output = (it % 3 == 1);
        pulse_started = 0;
        pulse_done = 0;
        fork
          begin
            @(frame_start);
            #((frame_len(c.kind) - 1) * RING_PERIOD + d * period_ns + rng.range(1, 900) / 1000.0);
            pulse_started = 1;
            if (hold_output)
              ready_mode = 4;
            reset_pulse(core, ring, min_reset_ns + (rng.chance(25) ? rng.range(0, 30) : 0));
            pulse_done = 1;
            if (hold_output) begin
              cycles(40);
              ready_mode = 0;
            end
          end
          begin
            ring_do(c, st);
          end
          begin
            @(frame_start);
            while (!pulse_started) begin
              push_seg(g, 1, core ? rng.range(4, 12) : rng.range(0, 3));
              if (rng.chance(30))
                push_seg(fl[rng.below(8)], 1, 0);
              wait_q(0);
              @(posedge clk);
            end
            if (core)
              push_seg(g, 4, 0);
            while (!pulse_done) begin
              if (!core)
                push_seg(g, 1, rng.range(0, 2));
              wait_q(0);
              @(posedge clk);
            end
            for (int j = 0; j < 12; j++) begin
              push_seg(g, 1, rng.range(0, 6));
              if (rng.chance(30))
                push_seg(fl[rng.below(8)], 1, 0);
            end
          end
        join
        ready_mode = 0;
        wait_sent();
        wait_empty(20);

        // tables come back at zero after a core reset
        if (core)
          reload_after_core_reset(fl);
        if (is_tw) begin
          read_template(44);
          write_template(44, lib.word[44]);
          ring_sync();
        end
        for (int j = 0; j < 4; j++)
          push_seg(g, 1, rng.range(0, 20));
        settle_flows(fl);
      end
    end
    finish_test();
  endtask

  // ----------------------------------------------------------------
  // Test: resets alone and together, in traffic
  // ----------------------------------------------------------------

  task automatic test_resets();
    bit taken[int];
    int fl[$];
    int tl[$];
    int st;
    for (int i = 0; i < 16; i++) begin
      int f;
      f = pick_new_flow(i % 4, taken);
      add_flow(f, 2, (i % 2) ? 16 : 17, (i < 8) ? MODE_CLEAN : MODE_RANDOM);
      fl.push_back(f);
    end
    if (!taken.exists(0)) begin
      add_flow(0, 2, 16, MODE_CLEAN);
      fl.push_back(0);
    end
    model.track_bank = 1;

    // both resets at their minimum length, from a random state
    power_up();
    tl = '{0, 16, 17, 44, 45};
    load_templates(tl);
    load_classes(0);
    init_all(fl);
    wait_quiet();

    for (int ep = 0; ep < 36; ep++) begin
      int  kind;
      bit  core;
      bit  ring;
      bit  quiet_first;
      real len;
      kind = ep % 6;
      core = (kind == 0 || kind == 2 || kind == 3 || kind == 4 || kind == 5);
      ring = (kind == 1 || kind == 2 || kind == 4);
      quiet_first = (kind == 3);
      len = (kind == 5) ? 300.0 : min_reset_ns;
      ready_mode = rng.below(3);

      if (quiet_first) begin
        for (int j = 0; j < 20; j++)
          push_seg(fl[rng.below(16)], rng.range(1, 3), 0);
        wait_quiet();
      end

      fork
        // stream offered through the reset
        begin
          for (int j = 0; j < 40; j++) begin
            push_seg(fl[rng.below(16)], rng.range(1, 3), rng.chance(80) ? 0 : rng.range(1, 4));
            wait_q(4);
          end
        end
        // ring commands through the reset
        begin
          for (int j = 0; j < 6; j++) begin
            cmd_t c;
            case (rng.below(4))
              0: begin
                c = cmd_new(K_TW);
                c.tnum = 45;
                c.data = lib.word[45];
              end
              1: begin
                c = cmd_new(K_CI);
                c.flow = fl[rng.below(16)];
                c.cls = 2;
                c.base = gens[c.flow].base;
              end
              2: begin
                c = cmd_new(K_TM);
                c.cls = NOP_CLASS;
                c.tidx = NOP_INDEX;
              end
              default: begin
                c = cmd_new(K_TW);
                c.tnum = 45;
                c.data = lib.word[45];
                c.hop = rng.range(1, 3);
              end
            endcase
            if (c.kind == K_CI && model.init_pending(c.flow))
              c.flow = -1;
            if (c.flow >= 0)
              ring_do(c, st);
          end
        end
        // the reset itself, at a random point
        begin
          #(rng.range(30, 700) * period_ns + rng.range(1, 900) / 1000.0);
          if (kind == 4) begin
            fork
              reset_pulse(1, 0, len + 13.3);
              begin
                #(rng.range(1, 12) * 1.0);
                reset_pulse(0, 1, len);
              end
            join
          end else begin
            reset_pulse(core, ring, len);
          end

        end
      join
      wait_sent();
      wait_empty(20);
      if (core)
        reload_after_core_reset(fl);
      write_template(45, lib.word[45]);
      ring_sync();
      for (int j = 0; j < 16; j++)
        push_seg(fl[rng.below(16)], rng.range(1, 3), 0);
      settle_flows(fl);
    end

    // a ring frame right after the ring reset, with the ring idle
    for (int ep = 0; ep < 8; ep++) begin
      cmd_t c;
      reset_pulse(ep % 2, 1, min_reset_ns);
      for (int j = 0; j < (ep / 2) % 4; j++)
        @(posedge ring_clk);
      c = cmd_new(K_TW);
      c.tnum = 45;
      c.data = lib.word[45];
      c.gap = 0;
      ring_do(c, st);
      wait_empty(20);
      if (ep % 2)
        reload_after_core_reset(fl);
      write_template(45, lib.word[45]);
      read_template(45);
      for (int j = 0; j < 10; j++)
        push_seg(fl[rng.below(16)], rng.range(1, 3), 0);
      settle_flows(fl);
    end

    // a ring reset alone in the middle of a frame, released before its end
    for (int ep = 0; ep < 4; ep++) begin
      cmd_t c;
      c = cmd_new(K_TW);
      c.tnum = 45;
      c.data = lib.word[45];
      fork
        ring_do(c, st);
        begin
          @(frame_start);
          #((4 + 6 * ep) * RING_PERIOD + 0.9);
          reset_pulse(0, 1, min_reset_ns);
        end
      join
      write_template(45, lib.word[45]);
      ring_sync();
    end

    // A context initialization whose bubble waits behind a window of
    // sixteen 4-byte PDUs, while R3 takes a pass for each header, is
    // discarded by a ring reset, so its flow keeps its context. The
    // command frame goes out while the window's beat is being accepted,
    // and the reset falls a few cycles after the frame's status byte,
    // long before the last header pass.
    for (int ep = 0; ep < 4; ep++) begin
      cmd_t c;
      int   window_flow;
      int   target;
      window_flow = pick_new_flow(ep, taken);
      add_flow(window_flow, 3, 0, MODE_CLEAN);
      do
        init_flow(window_flow, 3, 0, st);
      while (st != ST_DONE);
      gens[window_flow].restart();
      ring_sync();
      for (int i = 0; i < 15; i++)
        direct_pdu(window_flow, 0, 4, '{});
      direct_pdu(window_flow, 0, 4, '{64});
      target = fl[4 + ep];
      push_seg(target, 1, 0);
      wait_quiet();
      c = cmd_new(K_CI);
      c.flow = target;
      c.cls = 3;
      c.base = 17;
      c.dropped = 1;
      fork
        ring_do(c, st);
        begin
          @(frame_start);
          repeat (5) @(posedge ring_clk);
          #(RING_PERIOD - 6.0 * period_ns);
          push_seg(window_flow, 1, 0);
          @(posedge ring_clk);
          #((3 + 2 * ep) * period_ns + 0.3);
          reset_pulse(0, 1, min_reset_ns);
        end
      join
      wait_empty(20);
      ring_sync();
      for (int j = 0; j < 3; j++) begin
        push_seg(target, 1, 0);
        push_seg(window_flow, 1, 0);
      end
      settle_flows(fl);
    end

    // The first beat after a core reset is a segment start whatever its
    // flags. Flow 0 matches the cleared previous flow, and the last fetch
    // before the reset is of another flow.
    for (int ep = 0; ep < 4; ep++) begin
      for (int j = 0; j < 8; j++)
        push_seg(fl[rng.below(16)], rng.range(1, 3), 0);
      push_seg((fl[1] != 0) ? fl[1] : fl[2], 1, 0);
      wait_quiet();
      reset_pulse(1, 0, min_reset_ns);
      wait_empty(20);
      reload_after_core_reset(fl);
      push_beat(0, 0, ep % 2, 0, LAT_NONE);
      push_beat(0, 0, 1, 0, LAT_NONE);
      for (int j = 0; j < 6; j++)
        push_seg(fl[rng.below(fl.size())], rng.range(1, 3), 0);
      settle_flows(fl);
    end
    ready_mode = 0;
    finish_test();
  endtask

  // ----------------------------------------------------------------
  // Test: random traffic, rule breaks and ring commands
  // ----------------------------------------------------------------

  task automatic test_random();
    bit taken[int];
    int fl[$];
    int tl[$];
    int st;
    bit traffic_done;
    for (int bk = 0; bk < 4; bk++)
      for (int i = 0; i < 10; i++) begin
        int f;
        int m;
        f = pick_new_flow(bk, taken);
        m = rng.below(3);
        add_flow(f, rng.below(4), rng.chance(50) ? 16 : 17, m == 0 ? MODE_RANDOM : m == 1 ? MODE_HEAVY : MODE_CLEAN);
        gens[f].any_type = 1;
        fl.push_back(f);
      end
    power_up();
    std_template_list(tl);
    load_templates(tl);
    load_classes(1);
    init_all(fl);
    wait_quiet();

    for (int phase = 0; phase < 6; phase++) begin
      ready_mode = rng.below(4);
      ready_pct = rng.range(20, 95);
      if (phase % 2 == 0) begin
        // segment rules broken: missing flags, both flags, empty beats
        for (int i = 0; i < 500; i++) begin
          int f;
          int nb;
          f = fl[rng.below(40)];
          nb = rng.range(1, 5);
          for (int j = 0; j < nb; j++) begin
            bit s;
            bit e;
            s = (j == 0) ? !rng.chance(25) : rng.chance(5);
            e = (j == nb - 1) ? !rng.chance(25) : rng.chance(5);
            push_beat(f, s, e, rng.chance(90) ? 0 : rng.range(1, 3), LAT_NONE);
          end
          wait_q(16);
        end
        push_seg(fl[0], 1, 0);
        wait_sent();
      end else begin
        // well-formed segments with context inits
        traffic_done = 0;
        fork
          begin
            for (int i = 0; i < 500; i++) begin
              push_seg(fl[rng.below(40)], rng.range(1, 6), rng.chance(90) ? 0 : rng.range(1, 4));
              wait_q(12);
            end
            wait_sent();
            traffic_done = 1;
          end
          begin
            while (!traffic_done) begin
              int f;
              f = fl[rng.below(40)];
              gens[f].cls = rng.chance(60) ? 2 : rng.below(4);
              init_flow(f, gens[f].cls, rng.chance(50) ? 16 : 17, st);
              if (rng.chance(30))
                read_template(tl[rng.below(tl.size())]);
              cycles(rng.range(0, 200));
            end
            ring_sync();
          end
        join
      end
    end
    ready_mode = 0;
    finish_test();
  endtask

  // ----------------------------------------------------------------
  // Test: full beats of NVMe/TCP and RoCEv2 traffic
  // ----------------------------------------------------------------

  // Traffic mix, by unit of a flow's traffic (one segment unless noted).
  // Every segment ends at a PDU or packet end, and every beat but the
  // last of a segment carries 64 bytes. No digests, no in-capsule data.
  //
  //   flows   kind                  unit                                share
  //   8       NVMe/TCP, host to     1 to 4 CapsuleCmd (72 B each)         60%
  //           controller            H2CData, 24 B + I/O size              40%
  //   8       NVMe/TCP, controller  C2HData + CapsuleResp in one          50%
  //           to host               R2T (24 B)                            20%
  //                                 1 to 4 CapsuleResp (24 B each)        30%
  //   16      RoCEv2 RC, from the   SEND Only, 64 B payload (88 B)        30%
  //           UDP header            RDMA WRITE, 4 KiB (one packet)        20%
  //                                 RDMA WRITE, 16 KiB (four packets)     10%
  //                                 RDMA READ Request (40 B)              10%
  //                                 RDMA READ Response Only, 4 KiB        15%
  //                                 ACK (28 B)                            15%
  //
  // I/O size is 4 KiB (80%), 512 B (10%) or 16 KiB (10%), the RoCEv2 path
  // MTU 4 KiB, and each RoCEv2 packet its own segment. Templates take 11
  // fields of a CapsuleCmd, 7 of an H2CData, 6 of the other NVMe/TCP PDUs,
  // 8 of a packet with a RETH, 7 with an AETH and 5 of a bare BTH.

  function automatic void push_full_segment(full_beat_flow g);
    int sizes[$];
    g.next_segment(sizes);
    foreach (sizes[i]) begin
      beat_t b;
      b.flow = g.flow;
      b.st = (i == 0);
      b.en = (i == sizes.size() - 1);
      b.idle = 0;
      b.n = sizes[i];
      g.take(b.n, b.compact);
      b.keep = (b.n == 64) ? '1 : (64'd1 << b.n) - 64'd1;
      for (int k = 0; k < 8; k++)
        b.data[64*k +: 64] = rng.next();
      for (int k = 0; k < b.n; k++)
        b.data[8*k +: 8] = b.compact[8*k +: 8];
      b.lat_mode = LAT_NONE;
      beat_q.push_back(b);
    end
  endfunction

  task automatic test_full_beats();
    bit            taken[int];
    int            fl[$];
    full_beat_mix  mix;
    full_beat_flow fb[int];
    int            st;
    int            segments;
    longint        pdus;
    real           rate;
    real           extra;
    real           gbps;
    mix = new();
    for (int bk = 0; bk < 4; bk++)
      for (int i = 0; i < 8; i++) begin
        int f;
        int kind;
        f = pick_new_flow(bk, taken);
        kind = (i < 2) ? FB_NVME_H2C : (i < 4) ? FB_NVME_C2H : FB_ROCE;
        fb[f] = new(f, kind, rng);
        fl.push_back(f);
      end
    power_up();

    // templates, classes and type maps
    foreach (mix.tnums[i])
      write_template(mix.tnums[i], mix.word[mix.tnums[i]]);
    write_class(FB_NVME_CLASS, mix.centry[FB_NVME_CLASS]);
    write_class(FB_ROCE_CLASS, mix.centry[FB_ROCE_CLASS]);
    foreach (mix.map_class[i])
      write_type(mix.map_class[i], mix.map_index[i], mix.map_tmpl[i]);
    ring_sync();
    foreach (fl[i])
      do
        init_flow(fl[i], fb[fl[i]].cls, fb[fl[i]].base, st);
      while (st != ST_DONE);
    ring_sync();
    wait_quiet();

    // segments of flows drawn at random, offered back to back
    ready_mode = 0;
    meas_on = 1;
    segments = 0;
    while (model.beats_seen + beat_q.size() < 24000) begin
      push_full_segment(fb[fl[rng.below(fl.size())]]);
      segments++;
      wait_q(64);
    end
    wait_sent();
    meas_on = 0;
    finish_test();
    if (model.failed)
      return;

    if (meas_offered == 0 || meas_accepted == 0) begin
      fail("no beat offered in the measured phase");
      return;
    end
    pdus = 0;
    foreach (fb[f])
      pdus = pdus + fb[f].pdus;
    rate = 100.0 * meas_accepted / meas_offered;
    extra = 100.0 * meas_multi_beats / meas_accepted;
    gbps = 8.0 * meas_bytes / (meas_offered * period_ns);
    $display("measured: %0d beats accepted over %0d offered cycles, %0d segments, %0d PDUs and packets",
             meas_accepted, meas_offered, segments, pdus);
    $display("extra passes %0d; beats with extra passes %0d (header passes %0d, field passes %0d)",
             meas_extra_passes, meas_multi_beats, meas_header_beats, meas_field_beats);
    $display("%0d bytes, %0.2f bytes a beat, %0.1f Gb/s at the clock period", meas_bytes,
             1.0 * meas_bytes / meas_accepted, gbps);
    $display("FIGURE full_beat_rate_pct %0.2f", rate);
    $display("FIGURE full_beat_extra_pass_pct %0.2f", extra);

    // Every extra pass holds the input for one cycle. The margin covers
    // the skid buffer and the passes still owed when the stream stops.
    if (meas_accepted + meas_extra_passes > meas_offered + 40)
      fail($sformatf("%0d beats and %0d extra passes in %0d offered cycles", meas_accepted, meas_extra_passes, meas_offered));
  endtask

  // ----------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------

  // Each test runs in its own process, which keeps every one of them a
  // separate function for the simulator's compiler.
  bit run_started = 0;

  task automatic end_run();
    if (!model.failed)
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    string known[$];
    bit    found;
    get_args();
    rng = new(seed);
    lib = new(rng);
    model = new();
    void'($value$plusargs("trace_flow=%d", model.trace_flow));
    debug_ring = $test$plusargs("debug_ring");
    void'($value$plusargs("dbg_from=%d", dbg_from));
    void'($value$plusargs("dbg_to=%d", dbg_to));
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    known = '{"workload", "one_bank", "one_bank_return", "gaps", "passes", "backpressure", "ctxinit", "ring", "handshake", "resets", "random", "full_beats"};
    found = 0;
    foreach (known[i])
      if (known[i] == test_name)
        found = 1;
    if (!found) begin
      fail($sformatf("unknown test %s", test_name));
      $finish;
    end
    run_started = 1;
  end

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "one_bank" || test_name == "one_bank_return") begin
      test_one_bank(test_name == "one_bank_return");
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "gaps") begin
      test_gaps();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "passes") begin
      test_passes();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "ctxinit") begin
      test_ctxinit();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "ring") begin
      test_ring();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "handshake") begin
      test_handshake();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "resets") begin
      test_resets();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "random") begin
      test_random();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "full_beats") begin
      test_full_beats();
      end_run();
    end
  end

endmodule
