// ============================================================================
// hfe_merge.sv   Window merge, residue update and residue history
// ============================================================================

module hfe_merge
  import hfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              advance_front,
  input  logic              advance_r3,
  input  logic              cmd_live,
  input  logic              cmd_tag,

  // R2 slot
  input  logic              r2_valid,
  input  logic              r2_cmd,
  input  logic [2:0]        r2_op,
  input  logic              r2_tag,
  input  logic              r2_fetch,
  input  logic [FLOW_W-1:0] r2_flow,
  input  logic [127:0]      r2_residue,
  input  logic [63:0]       r2_state,
  input  logic [6:0]        r2_count,
  input  logic [511:0]      beat_packed,

  // slot that left R3 in the last cycle, held in R4
  input  logic [FLOW_W-1:0] r4_flow,
  input  logic [127:0]      r4_residue,
  input  logic [63:0]       r4_state,

  // R3 input slot
  output logic              skid_full,
  output logic [63:0]       skid_state,
  output logic              in_cmd,
  output logic [63:0]       in_state,

  // context lookup, shared with the header history
  output logic              sel_forward,
  output logic              sel_recent,
  output logic [HIST-1:0]   sel_history,
  output logic              hist_load,
  output logic [1:0]        class_entering,

  // R3 slot
  output logic              r3_valid,
  output logic              r3_new,
  output logic              r3_cmd,
  output logic [2:0]        r3_op,
  output logic              r3_tag,
  output logic [FLOW_W-1:0] r3_flow,
  output logic [6:0]        r3_count,
  output logic [1:0]        r3_class,
  output logic [4:0]        r3_field_idx,
  output logic [639:0]      window,
  output logic [8*LWIN_B-1:0] lane_window,
  output logic [127:0]      residue_next,
  output logic [4:0]        res_count_next
);

  // ---------------------------------------------------------------------------
  // R3 input slot
  // ---------------------------------------------------------------------------
  // A slot that leaves R2 while R3 takes another header pass waits here, so
  // that the R0 to R2 hold comes from the registered skid_full and not from
  // the re-pass decision. The R2 context mux value is taken with the slot,
  // and the history lookup is made as it enters R3. A waiting bubble whose
  // command was discarded by a ring reset leaves here, as it would in R2.
  logic              in_valid;
  logic [2:0]        in_op;
  logic              in_tag;
  logic              in_fetch;
  logic [FLOW_W-1:0] in_flow;
  logic [127:0]      in_residue;
  logic [6:0]        in_count;
  logic [511:0]      in_beat;
  logic              skid_load;
  logic              skid_capture;
  logic              skid_gclk;
  logic              skid_cmd;
  logic [2:0]        skid_op;
  logic              skid_tag;
  logic              skid_fetch;
  logic [FLOW_W-1:0] skid_flow;
  logic [127:0]      skid_residue;
  logic [6:0]        skid_count;
  logic [511:0]      skid_beat;

  assign skid_load    = advance_front & r2_valid & ~advance_r3;
  assign skid_capture = advance_front & r2_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      skid_full <= 1'b0;
    else if (skid_full)
      skid_full <= ~advance_r3;
    else
      skid_full <= skid_load;
  end

  // The slot's data registers take every slot that leaves R2, whether or
  // not R3 takes it as well, because skid_full alone says whether the data
  // is used. Their clock gate's enable then leaves out advance_r3, which
  // arrives too late for a gating check.
  hfe_clock_gate u_cg_skid (.clk(clk), .en(skid_capture), .scan_en(scan_en), .gclk(skid_gclk));

  always_ff @(posedge skid_gclk) begin
    skid_cmd     <= r2_cmd;
    skid_op      <= r2_op;
    skid_tag     <= r2_tag;
    skid_fetch   <= r2_fetch;
    skid_flow    <= r2_flow;
    skid_residue <= r2_residue;
    skid_state   <= r2_state;
    skid_count   <= r2_count;
    skid_beat    <= beat_packed;
  end

  assign in_valid   = skid_full ? ~(skid_cmd & ~(cmd_live & (skid_tag == cmd_tag))) : r2_valid;
  assign in_cmd     = skid_full ? skid_cmd     : r2_cmd;
  assign in_op      = skid_full ? skid_op      : r2_op;
  assign in_tag     = skid_full ? skid_tag     : r2_tag;
  assign in_fetch   = skid_full ? skid_fetch   : r2_fetch;
  assign in_flow    = skid_full ? skid_flow    : r2_flow;
  assign in_residue = skid_full ? skid_residue : r2_residue;
  assign in_state   = skid_full ? skid_state   : r2_state;
  assign in_count   = skid_full ? skid_count   : r2_count;
  assign in_beat    = skid_full ? skid_beat    : beat_packed;

  // ---------------------------------------------------------------------------
  // R3 register
  // ---------------------------------------------------------------------------
  logic [511:0] r3_beat;
  logic [127:0] r3_residue;
  logic [4:0]   r3_res_count;
  logic         ctx_slot;
  logic         r3_ctx;
  logic         load_beat;
  logic         load_ctx;
  logic         beat_gclk;
  logic         ctx_gclk;
  logic         hist_shift;

  assign ctx_slot   = in_valid & (~in_cmd | (in_op == OP_CTX_INIT));
  assign r3_ctx     = r3_valid & (~r3_cmd | (r3_op == OP_CTX_INIT));
  assign hist_shift = advance_r3 & r3_ctx;
  assign load_beat  = advance_r3 & in_valid & ~in_cmd;
  assign load_ctx   = advance_r3 & ctx_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3_valid <= 1'b0;
      r3_new   <= 1'b0;
    end else begin
      if (advance_r3)
        r3_valid <= in_valid;
      r3_new <= advance_r3 & in_valid;
    end
  end

  logic ctl_gclk;

  hfe_clock_gate u_cg_ctl (.clk(clk), .en(advance_r3), .scan_en(scan_en), .gclk(ctl_gclk));

  always_ff @(posedge ctl_gclk) begin
    r3_cmd       <= in_cmd;
    r3_op        <= in_op;
    r3_tag       <= in_tag;
    r3_flow      <= in_flow;
    r3_count     <= in_cmd ? 7'd0 : in_count;
    r3_field_idx <= in_state[ST_FIDX +: 5];
  end

  hfe_clock_gate u_cg_beat (.clk(clk), .en(load_beat), .scan_en(scan_en), .gclk(beat_gclk));
  hfe_clock_gate u_cg_ctx  (.clk(clk), .en(load_ctx),  .scan_en(scan_en), .gclk(ctx_gclk));

  always_ff @(posedge beat_gclk) begin
    r3_beat <= in_beat;
  end

  // ---------------------------------------------------------------------------
  // History of the last beats that left R3
  // ---------------------------------------------------------------------------
  // A beat that leaves R3 stays one cycle in R4, where it is looked up as
  // the youngest entry, and is shifted in from there. The shift then comes
  // from a register and not from the re-pass decision. While a beat waits
  // in R4 the oldest entry is already out of the history and is not looked up.
  // The count history is packed, so that the netlist names each flop after
  // its own entry and bit. Synthesis numbers the flops of an unpacked array
  // from its last entry, and sign-off's RTL check left bit 3 of these
  // counts unpaired.
  logic                 hist_valid     [HIST];
  logic [FLOW_W-1:0]    hist_flow      [HIST];
  logic [127:0]         hist_residue   [HIST];
  logic [HIST-1:0][4:0] hist_res_count;
  logic [1:0]           hist_class     [HIST];
  logic                 hist_gclk;
  logic                 recent;

  always_ff @(posedge clk) begin
    if (!rst_n)
      recent <= 1'b0;
    else
      recent <= hist_shift;
  end

  assign hist_load = recent;

  // Every flow compare is made for the R2 slot and the waiting slot, and
  // skid_full picks the result, so the compare does not wait for the mux.
  logic              match_fwd;
  logic              match_recent;
  logic [HIST-1:0]   match_hist;

  always_comb begin
    match_fwd    = skid_full ? (r3_flow == skid_flow) : (r3_flow == r2_flow);
    match_recent = skid_full ? (r4_flow == skid_flow) : (r4_flow == r2_flow);
    for (int k = 0; k < HIST; k++)
      match_hist[k] = skid_full ? (hist_flow[k] == skid_flow) : (hist_flow[k] == r2_flow);
  end

  always_comb begin
    logic younger;
    // the slot in R3 leaves whenever a new one is loaded, so the compare
    // does not wait for the advance
    sel_forward = ~in_cmd & r3_ctx & match_fwd;
    younger     = sel_forward | in_cmd;
    sel_recent  = ~younger & recent & match_recent;
    younger     = younger | sel_recent;
    for (int k = 0; k < HIST; k++) begin
      sel_history[k] = ~younger & hist_valid[k] & match_hist[k];
      if (k == HIST - 1)
        sel_history[k] = sel_history[k] & ~recent;
      younger        = younger | sel_history[k];
    end
  end

  hfe_clock_gate u_cg_hist (.clk(clk), .en(recent), .scan_en(scan_en), .gclk(hist_gclk));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < HIST; k++)
        hist_valid[k] <= 1'b0;
    end else if (recent) begin
      hist_valid[0] <= 1'b1;
      for (int k = 1; k < HIST; k++)
        hist_valid[k] <= hist_valid[k-1];
    end
  end

  always_ff @(posedge hist_gclk) begin
    hist_flow[0]      <= r4_flow;
    hist_residue[0]   <= r4_residue;
    hist_res_count[0] <= r4_state[ST_RCNT +: 5];
    hist_class[0]     <= r4_state[ST_CLASS +: 2];
    for (int k = 1; k < HIST; k++) begin
      hist_flow[k]      <= hist_flow[k-1];
      hist_residue[k]   <= hist_residue[k-1];
      hist_res_count[k] <= hist_res_count[k-1];
      hist_class[k]     <= hist_class[k-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Residue, count and class at R3 entry
  // ---------------------------------------------------------------------------
  always_comb begin
    class_entering = in_state[ST_CLASS +: 2];
    for (int k = 0; k < HIST; k++) begin
      if (sel_history[k])
        class_entering = hist_class[k];
    end
    if (sel_recent)
      class_entering = r4_state[ST_CLASS +: 2];
    if (sel_forward)
      class_entering = r3_class;
  end

  always_ff @(posedge ctx_gclk) begin
    r3_class <= class_entering;
    if (sel_forward) begin
      r3_residue   <= residue_next;
      r3_res_count <= res_count_next;
    end else begin
      r3_residue   <= in_residue;
      r3_res_count <= in_state[ST_RCNT +: 5];
      for (int k = 0; k < HIST; k++) begin
        if (sel_history[k]) begin
          r3_residue   <= hist_residue[k];
          r3_res_count <= hist_res_count[k];
        end
      end
      if (sel_recent) begin
        r3_residue   <= r4_residue;
        r3_res_count <= r4_state[ST_RCNT +: 5];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window and residue update
  // ---------------------------------------------------------------------------
  logic [6:0] count_sum;

  // a bubble has count 0, so its beat bytes are never looked at
  assign window      = {r3_beat, r3_residue};
  assign lane_window = window[639:72];

  // window bytes count to count + 15, largest step first
  always_comb begin
    logic [7:0] stage [80];
    logic [7:0] next  [80];
    for (int j = 0; j < 80; j++)
      stage[j] = window[8*j +: 8];
    for (int k = 6; k >= 0; k--) begin
      for (int j = 0; j < 80; j++) begin
        next[j] = 8'd0;
        if (j < 16 + (1 << k) - 1) begin
          if (!r3_count[k])
            next[j] = stage[j];
          else if (j + (1 << k) < 80)
            next[j] = stage[j + (1 << k)];
        end
      end
      stage = next;
    end
    for (int j = 0; j < 16; j++)
      residue_next[8*j +: 8] = stage[j];
  end

  assign count_sum      = {2'b0, r3_res_count} + r3_count;
  assign res_count_next = (count_sum >= 7'd16) ? 5'd16 : count_sum[4:0];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // The checks also rest while the reset pin is low. The core reset follows
  // the pin three cycles later, and after power-up the registers hold
  // anything until then. The pin is read by name, so that the checks add
  // no port.
  // A beat that did not fetch continues its flow's previous beat, which must
  // still be in R3 or in the history.
  continuation_found: assert property (@(posedge clk) disable iff (!rst_n || !hfe.rst_n)
    !(advance_r3 && in_valid && !in_cmd && !in_fetch && !sel_forward && !sel_recent && (sel_history == '0)));

endmodule
