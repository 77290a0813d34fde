// ==================================================================
// hfe_ref_pkg.sv   reference model of the header field extractor
// ==================================================================

package hfe_ref_pkg;

  localparam int LANES  = 3;
  localparam int NFLOWS = 1024;

  // ----------------------------------------------------------------
  // Types
  // ----------------------------------------------------------------

  // Positions are kept relative to the flow's next stream byte, as in
  // the parse state word, but without its saturation.
  typedef struct packed {
    logic         defined;
    logic [127:0] residue;
    logic [4:0]   res_count;
    logic [1:0]   cls;
    logic [5:0]   tmpl;
    logic         tmpl_ok;
    logic         len_ok;
    longint       hdr_rel;
    longint       next_rel;
    logic [4:0]   field_idx;
  } context_t;

  typedef struct packed {
    logic [9:0]  flow;
    logic [3:0]  field;
    logic [63:0] chunk;
    logic [7:0]  mask;
    int          lane;
    longint      seq;
    longint      accepted;
    logic        last;
  } record_t;

  // ----------------------------------------------------------------
  // Random numbers
  // ----------------------------------------------------------------

  class prng;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'd1;
      repeat (4) void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int n);
      logic [63:0] r;
      if (n <= 1)
        return 0;
      r = next();
      return int'(r % 64'(n));
    endfunction

    function int range(int lo, int hi);
      return lo + below(hi - lo + 1);
    endfunction

    function bit chance(int pct);
      return below(100) < pct;
    endfunction

    function logic [7:0] byte8();
      logic [63:0] r;
      r = next();
      return r[39:32];
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Class table entry fields
  // ----------------------------------------------------------------

  function automatic int type_off(logic [31:0] e);
    return int'(e[5:0]);
  endfunction

  function automatic bit type_en(logic [31:0] e);
    return e[6];
  endfunction

  function automatic bit len_be(logic [31:0] e);
    return e[7];
  endfunction

  function automatic int len_off(logic [31:0] e);
    return int'(e[13:8]);
  endfunction

  function automatic int len_size(logic [31:0] e);
    return int'(e[15:14]);
  endfunction

  function automatic int len_adj(logic [31:0] e);
    logic signed [7:0] a;
    a = e[23:16];
    return int'(a);
  endfunction

  function automatic logic [31:0] class_entry(int toff, bit ten, bit be, int loff, int lsize, int adj,
                                              logic [7:0] reserved);
    logic [31:0] e;
    logic [7:0]  a;
    a = 8'(adj);
    e = {reserved, a, 2'(lsize - 1), 6'(loff), be, ten, 6'(toff)};
    return e;
  endfunction

  function automatic logic [15:0] descriptor(int offset, int size);
    return {1'b1, 4'b0, 3'(size - 1), 8'(offset)};
  endfunction

  // ----------------------------------------------------------------
  // Per-flow hypotheses
  // ----------------------------------------------------------------

  // One way the flow's context can stand, with the records it still
  // owes and the contexts its bank may hold.
  class flow_hyp;
    context_t ctx;
    record_t  pending[$];
    context_t bank[$];
    bit       cut;

    function flow_hyp clone();
      flow_hyp c;
      c = new();
      c.ctx     = ctx;
      c.pending = pending;
      c.bank    = bank;
      c.cut     = cut;
      return c;
    endfunction

    function bit same(flow_hyp o);
      if (ctx != o.ctx || cut != o.cut)
        return 0;
      if (pending.size() != o.pending.size() || bank.size() != o.bank.size())
        return 0;
      foreach (pending[i])
        if (pending[i] != o.pending[i])
          return 0;
      foreach (bank[i])
        if (bank[i] != o.bank[i])
          return 0;
      return 1;
    endfunction
  endclass

  class flow_state;
    flow_hyp    hyps[$];
    bit         pend_active;
    bit         pend_boundary;
    logic [1:0] pend_cls;
    logic [5:0] pend_base;
  endclass

  // ----------------------------------------------------------------
  // Model
  // ----------------------------------------------------------------

  class hfe_model;

    // tables
    logic [255:0] tmpl[64];
    logic [255:0] tmpl_old[64];
    bit           tmpl_unconfirmed[64];
    bit           tmpl_unsure[64];
    logic [31:0]  cls_tab[4];
    bit           cls_unsettled[4];
    logic [5:0]   tmap[4][32];
    bit           tmap_unsettled[4][32];

    // flows
    flow_state    flows[NFLOWS];
    int           pend_flows[$];
    bit           active[int];
    bit           track_bank;

    // stream order
    longint       seq;
    bit           last_end;
    longint       last_out_seq;

    // results
    bit           failed;
    longint       records_seen;
    longint       beats_seen;
    int           max_latency;
    bit           lat_enable;
    longint       lat_expect[longint];
    int           lat_checked;
    int           last_rec_pass;
    int           parse_rec_pass;
    int           parse_hdr_passes;
    int           last_hdr_passes;
    int           contention_beats;
    int           trace_flow = -1;   // flow to trace, -2 for every beat

    function new();
      for (int t = 0; t < 64; t++) begin
        tmpl[t] = '0;
        tmpl_old[t] = '0;
        tmpl_unconfirmed[t] = 0;
        tmpl_unsure[t] = 1;
      end
      for (int c = 0; c < 4; c++) begin
        cls_tab[c] = '0;
        cls_unsettled[c] = 0;
        for (int i = 0; i < 32; i++) begin
          tmap[c][i] = '0;
          tmap_unsettled[c][i] = 0;
        end
      end
      for (int f = 0; f < NFLOWS; f++)
        flows[f] = new();
      seq = 0;
      last_end = 1;
      last_out_seq = -1;
      failed = 0;
      records_seen = 0;
      beats_seen = 0;
      max_latency = 0;
      lat_enable = 0;
      lat_checked = 0;
      track_bank = 0;
      contention_beats = 0;
    endfunction

    function void fail(string msg);
      if (!failed) begin
        failed = 1;
        $display("BENCH FAIL: %s", msg);
        $finish;
      end
    endfunction

    // ----------------------------------------------------------------
    // Flow status for the stimulus
    // ----------------------------------------------------------------

    function bit usable(int f);
      if (flows[f].hyps.size() == 0)
        return 0;
      foreach (flows[f].hyps[i])
        if (!flows[f].hyps[i].ctx.defined)
          return 0;
      return 1;
    endfunction

    function bit init_pending(int f);
      return flows[f].pend_active;
    endfunction

    function int hyp_count(int f);
      return flows[f].hyps.size();
    endfunction

    function int pending_records();
      int n;
      n = 0;
      foreach (active[f])
        foreach (flows[f].hyps[i])
          if (flows[f].hyps[i].pending.size() > n)
            n = flows[f].hyps[i].pending.size();
      return n;
    endfunction

    // ----------------------------------------------------------------
    // Window parse (sections 2.3 to 2.6)
    // ----------------------------------------------------------------

    function context_t init_context(logic [1:0] c, logic [5:0] base);
      context_t x;
      x = '0;
      x.defined = 1;
      x.cls = c;
      x.tmpl = base;
      x.tmpl_ok = !type_en(cls_tab[c]);
      if (cls_unsettled[c])
        fail($sformatf("bench error: context init used class %0d while its entry was unsettled", c));
      return x;
    endfunction

    function void use_template(int t);
      if (tmpl_unconfirmed[t] || tmpl_unsure[t])
        fail($sformatf("bench error: traffic used template %0d while it was unsettled", t));
    endfunction

    function void parse(ref context_t c, input int n, input logic [511:0] data, input logic [9:0] flow,
                        input longint bseq, input longint acc, ref record_t out[$], output int passes);
      logic [7:0]  win[80];
      logic [31:0] ce;
      longint      hr;
      longint      nr;
      int          taken;
      int          pass_base;
      int          groups;
      bit          known;

      if (!c.defined)
        fail($sformatf("bench error: beat of flow %0d with an undefined context", flow));
      for (int k = 0; k < 16; k++)
        win[k] = c.residue[8*k +: 8];
      for (int k = 0; k < 64; k++)
        win[16 + k] = (k < n) ? data[8*k +: 8] : 8'h00;

      hr = c.hdr_rel;
      nr = c.next_rel;
      passes = 0;
      pass_base = 0;
      parse_rec_pass = -1;
      parse_hdr_passes = 0;

      forever begin
        ce = cls_tab[c.cls];
        if (cls_unsettled[c.cls])
          fail($sformatf("bench error: traffic used class %0d while its entry was unsettled", c.cls));

        // template of the current header
        if (!c.tmpl_ok && type_en(ce)) begin
          longint t;
          t = hr + type_off(ce);
          if (t < n) begin
            logic [7:0] tb;
            if (t < -16)
              fail($sformatf("model: type byte of flow %0d outside the window", flow));
            tb = win[t + 16];
            if (tmap_unsettled[c.cls][tb[4:0]])
              fail($sformatf("bench error: traffic used type map %0d/%0d while unsettled", c.cls, tb[4:0]));
            c.tmpl = tmap[c.cls][tb[4:0]];
            c.tmpl_ok = 1;
          end
        end
        known = c.tmpl_ok || !type_en(ce);

        // PDU length
        if (!c.len_ok) begin
          longint first;
          longint lastb;
          first = hr + len_off(ce);
          lastb = first + len_size(ce);
          if (lastb < n) begin
            longint v;
            longint p;
            longint endo;
            if (first < -16)
              fail($sformatf("model: length field of flow %0d outside the window", flow));
            v = 0;
            for (int i = 0; i <= len_size(ce); i++) begin
              longint b;
              b = longint'(win[first + i + 16]);
              if (len_be(ce))
                v = (v << 8) | b;
              else
                v = v | (b << (8 * i));
            end
            p = (v > 524287 ? 524287 : v) + len_adj(ce);
            endo = len_off(ce) + len_size(ce) + 1;
            nr = hr + (p > endo ? p : endo);
            c.len_ok = 1;
          end
        end

        // fields that end in this window
        taken = 0;
        if (known) begin
          use_template(c.tmpl);
          while (c.field_idx < 16) begin
            logic [15:0] d;
            longint      e;
            d = tmpl[c.tmpl][16*c.field_idx +: 16];
            if (!d[15])
              break;
            e = hr + longint'(d[7:0]) + longint'(d[10:8]);
            if (e >= n)
              break;
            if (e >= 0) begin
              record_t r;
              r = '0;
              r.flow = flow;
              r.field = c.field_idx[3:0];
              for (int k = 0; k < 8; k++)
                r.chunk[8*k +: 8] = win[e + 16 - 7 + k];
              for (int k = 0; k < 8; k++)
                r.mask[k] = (k >= 7 - int'(d[10:8]));
              r.lane = taken % LANES;
              parse_rec_pass = pass_base + taken / LANES;
              r.seq = bseq;
              r.accepted = acc;
              r.last = 0;
              out.push_back(r);
              taken++;
            end
            c.field_idx = c.field_idx + 5'd1;
          end
        end
        if (int'(flow) == trace_flow)
          $display("trace %0d:   header pass at %0d, next %0d (known %0d), template %0d (known %0d), %0d fields taken, window end %0d",
                   flow, hr, nr, c.len_ok, c.tmpl, known, taken, n);
        groups = (taken + LANES - 1) / LANES;
        if (groups < 1)
          groups = 1;
        passes = passes + groups;
        pass_base = pass_base + groups;
        parse_hdr_passes = parse_hdr_passes + 1;

        // header closure
        if (c.len_ok && nr <= n) begin
          hr = nr;
          c.tmpl_ok = !type_en(ce);
          c.len_ok = 0;
          c.field_idx = 0;
          if (hr < n)
            continue;
        end
        break;
      end

      // residue and positions after the beat
      for (int k = 0; k < 16; k++)
        c.residue[8*k +: 8] = win[n + k];
      c.res_count = (int'(c.res_count) + n > 16) ? 5'd16 : 5'(int'(c.res_count) + n);
      c.hdr_rel = hr - n;
      c.next_rel = c.len_ok ? nr - n : 0;
    endfunction

    // ----------------------------------------------------------------
    // Beats
    // ----------------------------------------------------------------

    function void fork_cut(flow_state fs);
      int m;
      m = fs.hyps.size();
      for (int i = 0; i < m; i++) begin
        if (!fs.hyps[i].cut) begin
          flow_hyp h;
          h = fs.hyps[i].clone();
          h.cut = 1;
          h.ctx = init_context(fs.pend_cls, fs.pend_base);
          if (track_bank)
            h.bank.push_back(h.ctx);
          fs.hyps.push_back(h);
        end
      end
      dedupe(fs);
    endfunction

    function void dedupe(flow_state fs);
      flow_hyp kept[$];
      foreach (fs.hyps[i]) begin
        bit dup;
        dup = 0;
        foreach (kept[j])
          if (kept[j].same(fs.hyps[i]))
            dup = 1;
        if (!dup)
          kept.push_back(fs.hyps[i]);
      end
      fs.hyps = kept;
      if (fs.hyps.size() > 400) begin
        foreach (fs.hyps[i])
          if (i < 12)
            $display("hyp %0d: cut %0d owes %0d bank %0d hdr %0d next %0d ok %0d/%0d fi %0d", i, fs.hyps[i].cut, fs.hyps[i].pending.size(),
                     fs.hyps[i].bank.size(), fs.hyps[i].ctx.hdr_rel, fs.hyps[i].ctx.next_rel, fs.hyps[i].ctx.tmpl_ok, fs.hyps[i].ctx.len_ok, fs.hyps[i].ctx.field_idx);
      end
      if (fs.hyps.size() > 400)
        fail($sformatf("model: more than 400 open hypotheses for one flow"));
    endfunction

    // Returns the number of passes of the beat under the first hypothesis.
    function int accept_beat(int f, int n, logic [511:0] data, bit seg_start, bit seg_end, longint cycle);
      flow_state fs;
      int passes;
      int p0;
      fs = flows[f];
      seq++;
      beats_seen++;
      if (fs.hyps.size() == 0)
        fail($sformatf("bench error: beat of flow %0d, which has no defined context", f));
      if (fs.pend_active && fs.pend_boundary)
        fork_cut(fs);
      p0 = 1;
      foreach (fs.hyps[i]) begin
        record_t recs[$];
        recs = {};
        if (f == trace_flow)
          $display("trace %0d: beat %0d cycle %0d n %0d hyp %0d ctx %p", f, seq, cycle, n, i, fs.hyps[i].ctx);
        parse(fs.hyps[i].ctx, n, data, 10'(f), seq, cycle, recs, passes);
        if (f == trace_flow)
          foreach (recs[k])
            $display("trace %0d:   %s", f, rec_text(recs[k]));
        if (i == 0) begin
          p0 = passes;
          last_rec_pass = parse_rec_pass;
          last_hdr_passes = parse_hdr_passes;
        end
        if (recs.size() > 0) begin
          recs[recs.size() - 1].last = 1;
          foreach (recs[k])
            fs.hyps[i].pending.push_back(recs[k]);
          if (f == trace_flow)
            $display("trace %0d:   hyp %0d owes %0d", f, i, fs.hyps[i].pending.size());
          active[f] = 1;
        end
        if (track_bank)
          fs.hyps[i].bank.push_back(fs.hyps[i].ctx);
      end
      if (fs.hyps.size() > 1)
        dedupe(fs);
      if (fs.pend_active)
        fs.pend_boundary = seg_end;
      if (seg_end)
        foreach (pend_flows[i])
          flows[pend_flows[i]].pend_boundary = 1;
      last_end = seg_end;
      if (trace_flow == -2)
        $display("beat %0d flow %0d cycle %0d n %0d passes %0d last record pass %0d", seq, f, cycle, n, p0, last_rec_pass);
      if (p0 > 1)
        contention_beats++;
      return p0;
    endfunction

    // Cycle in which the last record of the beat just accepted must
    // first be on the ports, given the cycle of its first pass.
    function void expect_present(longint first_pass_cycle);
      if (last_rec_pass >= 0)
        lat_expect[seq] = first_pass_cycle + last_rec_pass;
    endfunction

    // ----------------------------------------------------------------
    // Records from the device
    // ----------------------------------------------------------------

    function string rec_text(record_t r);
      return $sformatf("flow %0d field %0d chunk %016h mask %02h lane %0d (beat %0d)",
                       r.flow, r.field, r.chunk, r.mask, r.lane, r.seq);
    endfunction

    function void observe(logic [9:0] flow, logic [3:0] field, logic [63:0] chunk, logic [7:0] mask,
                          int lane, longint present, longint now);
      flow_state fs;
      flow_hyp   keep[$];
      longint    sq;
      record_t   head;
      bit        have;
      fs = flows[flow];
      have = 0;
      sq = 0;
      records_seen++;
      if (int'(flow) == trace_flow)
        $display("trace %0d: cycle %0d observed field %0d chunk %016h lane %0d present %0d", flow, now, field, chunk, lane, present);
      foreach (fs.hyps[i]) begin
        if (fs.hyps[i].pending.size() > 0) begin
          record_t e;
          e = fs.hyps[i].pending[0];
          if (e.field == field && e.chunk == chunk && e.mask == mask && e.lane == lane) begin
            void'(fs.hyps[i].pending.pop_front());
            keep.push_back(fs.hyps[i]);
            if (!have || e.seq < sq) begin
              sq = e.seq;
              head = e;
            end
            have = 1;
          end
        end
      end
      if (!have) begin
        string s;
        s = $sformatf("record at cycle %0d: got flow %0d field %0d chunk %016h mask %02h lane %0d; ",
                      now, flow, field, chunk, mask, lane);
        if (fs.hyps.size() == 0)
          s = {s, "no record expected for this flow"};
        foreach (fs.hyps[i])
          if (fs.hyps[i].pending.size() > 0)
            s = {s, $sformatf("expected %s", rec_text(fs.hyps[i].pending[0])), (i + 1 < fs.hyps.size()) ? " or " : ""};
          else
            s = {s, "expected nothing", (i + 1 < fs.hyps.size()) ? " or " : ""};
        foreach (fs.hyps[i])
          if (fs.hyps[i].pending.size() > 0 && fs.hyps[i].pending[0].field == field &&
              fs.hyps[i].pending[0].chunk == chunk && fs.hyps[i].pending[0].lane != lane)
            s = {s, $sformatf("; only the lane differs, so check that the device has %0d lanes", LANES)};
        fail(s);
        return;
      end
      fs.hyps = keep;
      if (keep.size() > 1)
        dedupe(fs);

      // records leave in beat order across flows
      if (sq < last_out_seq)
        fail($sformatf("record of beat %0d left after a record of beat %0d", sq, last_out_seq));
      last_out_seq = sq;
      foreach (active[g]) begin
        if (g != int'(flow)) begin
          flow_hyp ok[$];
          flow_state gs;
          string s;
          gs = flows[g];
          foreach (gs.hyps[i])
            if (gs.hyps[i].pending.size() == 0 || gs.hyps[i].pending[0].seq >= sq)
              ok.push_back(gs.hyps[i]);
          if (ok.size() == 0) begin
            s = $sformatf("cycle %0d: %s left while %s is still missing", now, rec_text(head),
                          rec_text(gs.hyps[0].pending[0]));
            fail(s);
            return;
          end
          gs.hyps = ok;
        end
      end
      refresh_active(int'(flow));

      // latency of the beat's last record
      if (head.last) begin
        int lat;
        lat = int'(present - head.accepted);
        if (lat_enable && lat > max_latency)
          max_latency = lat;
        if (lat_expect.exists(head.seq)) begin
          lat_checked++;
          if (present != lat_expect[head.seq])
            fail($sformatf("beat %0d of flow %0d: last record on the ports in cycle %0d (%0d after acceptance), expected cycle %0d",
                           head.seq, flow, present, lat, lat_expect[head.seq]));
          lat_expect.delete(head.seq);
        end
      end
    endfunction

    function void refresh_active(int f);
      bit any;
      any = 0;
      foreach (flows[f].hyps[i])
        if (flows[f].hyps[i].pending.size() > 0)
          any = 1;
      if (!any && active.exists(f))
        active.delete(f);
    endfunction

    // Every record must have left: keep the hypotheses that owe nothing.
    function void final_check(string where);
      int fl[$];
      foreach (active[f])
        fl.push_back(f);
      foreach (fl[k]) begin
        flow_hyp ok[$];
        flow_state fs;
        fs = flows[fl[k]];
        foreach (fs.hyps[i])
          if (fs.hyps[i].pending.size() == 0)
            ok.push_back(fs.hyps[i]);
        if (ok.size() == 0) begin
          fail($sformatf("%s: %0d records never left, first %s", where, fs.hyps[0].pending.size(),
                         rec_text(fs.hyps[0].pending[0])));
          return;
        end
        fs.hyps = ok;
        active.delete(fl[k]);
      end
      if (lat_expect.size() != 0) begin
        longint s;
        void'(lat_expect.first(s));
        fail($sformatf("%s: latency of beat %0d was never measured", where, s));
      end
    endfunction

    // ----------------------------------------------------------------
    // Context initialization (sections 7.2 and 7.4)
    // ----------------------------------------------------------------

    function void init_start(int f, logic [1:0] c, logic [5:0] base);
      flow_state fs;
      fs = flows[f];
      if (fs.pend_active)
        fail($sformatf("bench error: second context init of flow %0d before the first settled", f));
      if (fs.hyps.size() == 0) begin
        flow_hyp h;
        h = new();
        h.ctx = '0;
        if (track_bank)
          h.bank.push_back(h.ctx);
        fs.hyps.push_back(h);
      end
      foreach (fs.hyps[i])
        fs.hyps[i].cut = 0;
      fs.pend_active = 1;
      fs.pend_boundary = last_end;
      fs.pend_cls = c;
      fs.pend_base = base;
      pend_flows.push_back(f);
    endfunction

    function void drop_pending(int f);
      foreach (pend_flows[i])
        if (pend_flows[i] == f) begin
          pend_flows.delete(i);
          break;
        end
      flows[f].pend_active = 0;
      foreach (flows[f].hyps[i])
        flows[f].hyps[i].cut = 0;
    endfunction

    function void init_busy(int f);
      flow_hyp keep[$];
      flow_state fs;
      fs = flows[f];
      foreach (fs.hyps[i])
        if (!fs.hyps[i].cut)
          keep.push_back(fs.hyps[i]);
      fs.hyps = keep;
      drop_pending(f);
      tidy_undefined(f);
    endfunction

    // The command has acted: the bubble lies behind every beat seen so far.
    function void init_confirm(int f);
      flow_hyp keep[$];
      flow_state fs;
      fs = flows[f];
      if (!fs.pend_active)
        return;
      if (fs.pend_boundary)
        fork_cut(fs);
      foreach (fs.hyps[i])
        if (fs.hyps[i].cut)
          keep.push_back(fs.hyps[i]);
      if (keep.size() == 0)
        fail($sformatf("context init of flow %0d acted, but no segment boundary allowed its bubble", f));
      fs.hyps = keep;
      drop_pending(f);
      dedupe(fs);
    endfunction

    // A reset may have discarded the command: keep both outcomes.
    function void init_unsure(int f);
      flow_state fs;
      fs = flows[f];
      if (!fs.pend_active)
        return;
      if (fs.pend_boundary)
        fork_cut(fs);
      drop_pending(f);
      tidy_undefined(f);
    endfunction

    // A flow that was never initialized stays unusable until a hypothesis
    // without its init is ruled out.
    function void tidy_undefined(int f);
      flow_state fs;
      bit any_def;
      fs = flows[f];
      any_def = 0;
      foreach (fs.hyps[i])
        if (fs.hyps[i].ctx.defined)
          any_def = 1;
      if (!any_def)
        fs.hyps = {};
    endfunction

    // ----------------------------------------------------------------
    // Templates and tables
    // ----------------------------------------------------------------

    function void tmpl_done(int t, logic [255:0] d);
      if (tmpl_unsure[t] || d != tmpl[t]) begin
        tmpl_old[t] = tmpl[t];
        tmpl[t] = d;
        tmpl_unconfirmed[t] = 1;
        tmpl_unsure[t] = 0;
      end
    endfunction

    // Used when the frame status is unknown after a reset.
    function void tmpl_maybe(int t, logic [255:0] d);
      if (d != tmpl[t] || tmpl_unsure[t]) begin
        if (!tmpl_unsure[t])
          tmpl_old[t] = tmpl[t];
        tmpl[t] = d;
        tmpl_unsure[t] = 1;
        tmpl_unconfirmed[t] = 0;
      end
    endfunction

    function void tmpl_confirm(int t);
      tmpl_unconfirmed[t] = 0;
    endfunction

    function void tmpl_unsettle(int t);
      if (tmpl_unconfirmed[t]) begin
        tmpl_unconfirmed[t] = 0;
        tmpl_unsure[t] = 1;
      end
    endfunction

    function bit tmpl_read_ok(int t, logic [255:0] d);
      if (d == tmpl[t])
        return 1;
      if (tmpl_unsure[t] && d == tmpl_old[t])
        return 1;
      return 0;
    endfunction

    function void class_set(int c, logic [31:0] e, bit settled);
      cls_tab[c] = e;
      cls_unsettled[c] = !settled;
    endfunction

    function void tmap_set(int c, int i, logic [5:0] t, bit settled);
      tmap[c][i] = t;
      tmap_unsettled[c][i] = !settled;
    endfunction

    // ----------------------------------------------------------------
    // Resets and drains (table 9)
    // ----------------------------------------------------------------

    // Every write-back has reached its bank.
    function void drained();
      if (!track_bank)
        return;
      foreach (flows[f])
        foreach (flows[f].hyps[i]) begin
          flows[f].hyps[i].bank = {};
          flows[f].hyps[i].bank.push_back(flows[f].hyps[i].ctx);
        end
    endfunction

    function void ring_reset();
      int pf[$];
      pf = pend_flows;
      foreach (pf[i])
        init_unsure(pf[i]);
    endfunction

    // Records and beats in flight are lost, and so is the write-back
    // buffer; the bank keeps whatever had drained.
    function void core_reset();
      int pf[$];
      pf = pend_flows;
      foreach (pf[i])
        init_unsure(pf[i]);
      foreach (flows[f]) begin
        flow_state fs;
        flow_hyp   nh[$];
        bit        lost;
        fs = flows[f];
        if (fs.hyps.size() == 0)
          continue;
        lost = !track_bank;
        foreach (fs.hyps[i])
          foreach (fs.hyps[i].bank[k]) begin
            flow_hyp h;
            if (!fs.hyps[i].bank[k].defined)
              lost = 1;
            h = new();
            h.ctx = fs.hyps[i].bank[k];
            h.bank.push_back(h.ctx);
            nh.push_back(h);
          end
        if (lost || nh.size() == 0)
          fs.hyps = {};
        else begin
          fs.hyps = nh;
          dedupe(fs);
        end
      end
      active.delete();
      last_out_seq = seq;
      last_end = 1;
      for (int c = 0; c < 4; c++) begin
        cls_tab[c] = '0;
        cls_unsettled[c] = 0;
        for (int i = 0; i < 32; i++) begin
          tmap[c][i] = '0;
          tmap_unsettled[c][i] = 0;
        end
      end
    endfunction

  endclass

endpackage
