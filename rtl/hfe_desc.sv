// ============================================================================
// hfe_desc.sv   Descriptor decode, field select and write-back
// ============================================================================

module hfe_desc
  import hfe_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   advance_back,
  input  logic                   advance_lanes,

  // R3 pass
  input  logic                   r3_valid,
  input  logic                   r3_cmd,
  input  logic [2:0]             r3_op,
  input  logic                   r3_tag,
  input  logic [FLOW_W-1:0]      r3_flow,
  input  logic [6:0]             r3_count,
  input  logic [1:0]             r3_class,
  input  logic [4:0]             r3_field_idx,
  input  logic [H_W-1:0]         pass_hdr,
  input  logic                   pass_tmpl_ok,
  input  logic                   pass_closed,
  input  logic                   pass_first,
  input  logic                   pass_wb,
  input  logic [8*LWIN_B-1:0]    lane_window,
  input  logic [127:0]           residue_next,
  input  logic [4:0]             res_count_next,
  input  logic [5:0]             out_tmpl,
  input  logic                   out_tmpl_ok,
  input  logic                   out_len_ok,
  input  logic [H_W-1:0]         out_hdr_pos,
  input  logic [20:0]            out_next_base,
  input  logic [18:0]            out_next_add,

  // template data in the first R4 cycle or its held copy
  input  logic [255:0]           tmpl_data,

  // R4 slot for the template control
  output logic                   r4_valid,
  output logic                   r4_new,
  output logic                   r4_cmd,
  output logic [2:0]             r4_op,
  output logic                   r4_tag,
  output logic                   r4_wb,
  output logic [FLOW_W-1:0]      r4_flow,
  output logic [127:0]           r4_residue,
  output logic [63:0]            r4_state,
  output logic [20:0]            r4_next_base,
  output logic [18:0]            r4_next_add,

  // write-back
  output logic                   r5_valid,
  output logic                   r5_wb,
  output logic                   r5_init,
  output logic                   r5_tag,
  output logic [FLOW_W-1:0]      r5_flow,
  output logic [127:0]           wb_residue,
  output logic [63:0]            wb_state,

  // lanes
  output logic                   r6_more,
  output logic                   r6_valid,
  output logic [FLOW_W-1:0]      r6_flow,
  output logic [8*LWIN_B-1:0]    r6_window,
  output logic [LANES-1:0]       lane_valid,
  output logic [4*LANES-1:0]     lane_field,
  output logic [6*LANES-1:0]     lane_offset,
  output logic [3*LANES-1:0]     lane_size
);

  // ===========================================================================
  // R4 register
  // ===========================================================================
  logic              r4_first;
  logic              r4_closed;
  logic              r4_tmpl_ok;
  logic [9:0]        r4_limit;
  logic [9:0]        r4_start;
  logic [5:0]        r4_hdr_low;
  logic [4:0]        r4_field_idx;
  logic [8*LWIN_B-1:0] r4_window;
  logic [63:0]       r4_state_full;
  logic              r3_init;
  logic              r3_ctx_wb;
  logic              r4_win_gclk;
  logic              r4_ctx_gclk;

  assign r3_init   = r3_cmd & (r3_op == OP_CTX_INIT);
  assign r3_ctx_wb = pass_wb & (~r3_cmd | r3_init);

  // Field end bounds relative to the header start, clamped to 0..511, so
  // that the decode behind the template macro compares offset + size only.
  logic signed [14:0] limit_full;
  logic signed [14:0] start_full;
  logic [9:0]         pass_limit;
  logic [9:0]         pass_start;

  assign limit_full = {8'd0, r3_count} - {{2{pass_hdr[H_W-1]}}, pass_hdr};
  assign start_full = -{{2{pass_hdr[H_W-1]}}, pass_hdr};
  assign pass_limit = limit_full[14] ? 10'd0 : ((|limit_full[13:9]) ? 10'd511 : limit_full[9:0]);
  assign pass_start = start_full[14] ? 10'd0 : ((|start_full[13:9]) ? 10'd511 : start_full[9:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r4_valid <= 1'b0;
      r4_new   <= 1'b0;
    end else begin
      if (advance_back)
        r4_valid <= r3_valid;
      r4_new <= advance_back & r3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_back) begin
      r4_cmd       <= r3_cmd;
      r4_op        <= r3_op;
      r4_tag       <= r3_tag;
      r4_flow      <= r3_flow;
      r4_limit     <= pass_limit;
      r4_start     <= pass_start;
      r4_hdr_low   <= pass_hdr[5:0];
      r4_tmpl_ok   <= pass_tmpl_ok & ~r3_cmd;
      r4_closed    <= pass_closed | r3_cmd;
      r4_first     <= pass_first & ~r3_cmd;
      r4_wb        <= r3_ctx_wb;
      r4_field_idx <= r3_field_idx;
    end
  end

  // The context is taken on every pass of a beat, so that the gate does not
  // wait for the re-pass decision. The last pass leaves the right value.
  hfe_clock_gate u_cg_r4_win (.clk(clk), .en(advance_back & r3_valid & ~r3_cmd), .scan_en(scan_en), .gclk(r4_win_gclk));
  hfe_clock_gate u_cg_r4_ctx (.clk(clk), .en(advance_back & r3_valid & (~r3_cmd | r3_init)), .scan_en(scan_en), .gclk(r4_ctx_gclk));

  always_ff @(posedge r4_win_gclk) begin
    r4_window <= lane_window;
  end

  always_ff @(posedge r4_ctx_gclk) begin
    r4_residue   <= residue_next;
    r4_state     <= state_pack(r3_class, out_tmpl, out_tmpl_ok, out_len_ok, 20'd0,
                               {{(21-H_W){out_hdr_pos[H_W-1]}}, out_hdr_pos}, 5'd0, res_count_next);
    r4_next_base <= out_next_base;
    r4_next_add  <= out_next_add;
  end

  // next header start, added up here off the R3 loop
  logic [20:0] r4_next_pos;

  assign r4_next_pos = r4_next_base + {2'd0, r4_next_add};

  always_comb begin
    r4_state_full                 = r4_state;
    r4_state_full[ST_NEXT +: 20]  = r4_next_pos[19:0];
  end

  // ===========================================================================
  // R4: descriptor decode
  // ===========================================================================
  logic [NFIELD-1:0] dec_ok;
  logic [NFIELD-1:0] dec_keep;
  logic [5:0]        dec_end  [NFIELD];
  logic [2:0]        dec_size [NFIELD];

  always_comb begin
    logic       chain;
    logic [9:0] span;
    chain = 1'b1;
    for (int i = 0; i < NFIELD; i++) begin
      chain       = chain & tmpl_data[16*i+15];
      span        = {2'd0, tmpl_data[16*i +: 8]} + {7'd0, tmpl_data[16*i+8 +: 3]};
      dec_ok[i]   = chain & (span < r4_limit);
      dec_keep[i] = (span >= r4_start);
      dec_end[i]  = r4_hdr_low + span[5:0];
      dec_size[i] = tmpl_data[16*i+8 +: 3];
    end
  end

  // ===========================================================================
  // R5 register
  // ===========================================================================
  logic              r5_closed;
  logic              r5_tmpl_ok;
  logic [NFIELD-1:0] r5_ok;
  logic [NFIELD-1:0] r5_keep;
  logic [5:0]        r5_end  [NFIELD];
  logic [2:0]        r5_size [NFIELD];
  logic [NFIELD-1:0] r5_below;
  logic [8*LWIN_B-1:0] r5_window;
  logic [127:0]      r5_residue;
  logic [63:0]       r5_state;
  logic              r5_win_gclk;
  logic              r5_ctx_gclk;
  logic              r4_init;
  logic              wb_do;
  logic [NFIELD-1:0] fidx_out;

  assign r4_init = r4_cmd & (r4_op == OP_CTX_INIT);
  assign wb_do   = advance_back & r5_valid & r5_wb;

  // ---------------------------------------------------------------------------
  // Field index history
  // ---------------------------------------------------------------------------
  logic              fh_valid [HIST];
  logic [FLOW_W-1:0] fh_flow  [HIST];
  logic [4:0]        fh_idx   [HIST];
  logic [4:0]        fidx_bin;
  logic [NFIELD-1:0] below_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < HIST; k++)
        fh_valid[k] <= 1'b0;
    end else if (wb_do) begin
      fh_valid[0] <= 1'b1;
      for (int k = 1; k < HIST; k++)
        fh_valid[k] <= fh_valid[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (wb_do) begin
      fh_flow[0] <= r5_flow;
      fh_idx[0]  <= fidx_bin;
      for (int k = 1; k < HIST; k++) begin
        fh_flow[k] <= fh_flow[k-1];
        fh_idx[k]  <= fh_idx[k-1];
      end
    end
  end

  // first header of a beat: leaving beat, history, then the R2 mux value
  always_comb begin
    logic [4:0] idx;
    logic       found;
    idx   = r4_field_idx;
    found = 1'b0;
    for (int k = 0; k < HIST; k++) begin
      if (!found && fh_valid[k] && (fh_flow[k] == r4_flow)) begin
        idx   = fh_idx[k];
        found = 1'b1;
      end
    end
    for (int i = 0; i < NFIELD; i++)
      below_next[i] = (i < idx);
    if (r5_valid && r5_wb && (r5_flow == r4_flow))
      below_next = fidx_out;
    if (!r4_first)
      below_next = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r5_valid <= 1'b0;
    end else if (advance_back) begin
      r5_valid <= r4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_back) begin
      r5_wb      <= r4_wb;
      r5_init    <= r4_init;
      r5_tag     <= r4_tag;
      r5_flow    <= r4_flow;
      r5_closed  <= r4_closed;
      r5_tmpl_ok <= r4_tmpl_ok;
    end
  end

  hfe_clock_gate u_cg_r5_win (.clk(clk), .en(advance_back & r4_valid & ~r4_cmd), .scan_en(scan_en), .gclk(r5_win_gclk));
  hfe_clock_gate u_cg_r5_ctx (.clk(clk), .en(advance_back & r4_valid & r4_wb), .scan_en(scan_en), .gclk(r5_ctx_gclk));

  always_ff @(posedge r5_win_gclk) begin
    r5_window <= r4_window;
    r5_ok     <= dec_ok;
    r5_keep   <= dec_keep;
    r5_end    <= dec_end;
    r5_size   <= dec_size;
    r5_below  <= below_next;
  end

  always_ff @(posedge r5_ctx_gclk) begin
    r5_residue <= r4_residue;
    r5_state   <= r4_state_full;
  end

  // ===========================================================================
  // R5: field range, record order, next field index
  // ===========================================================================
  logic [NFIELD-1:0] reach;
  logic [NFIELD-1:0] in_range;
  logic [NFIELD-1:0] rec;
  logic [NFIELD-1:0] kept;
  logic [3:0]        rec_rank [NFIELD];

  // reach[i]: every field from the next index up to i has arrived. The
  // prefix AND is written as a four-level tree because a serial chain put
  // sixteen gates in front of the lane registers.
  localparam int REACH_LEVELS = $clog2(NFIELD);

  logic [NFIELD-1:0] arrived;
  logic [NFIELD-1:0] prefix [REACH_LEVELS+1];

  assign arrived   = r5_ok | r5_below;
  assign prefix[0] = arrived;

  for (genvar l = 0; l < REACH_LEVELS; l++) begin : g_reach
    for (genvar i = 0; i < NFIELD; i++) begin : g_bit
      if (i >= (1 << l)) begin : g_and
        assign prefix[l+1][i] = prefix[l][i] & prefix[l][i-(1<<l)];
      end else begin : g_pass
        assign prefix[l+1][i] = prefix[l][i];
      end
    end
  end

  assign reach = prefix[REACH_LEVELS];

  assign in_range = reach & ~r5_below & {NFIELD{r5_tmpl_ok}};
  assign rec      = in_range & r5_keep;

  always_comb begin
    if (r5_closed)
      fidx_out = '0;
    else if (r5_tmpl_ok)
      fidx_out = reach;
    else
      fidx_out = r5_below;
  end

  // thermometer to count
  always_comb begin
    logic [NFIELD-1:0] t;
    t           = fidx_out;
    fidx_bin[4] = t[15];
    fidx_bin[3] = t[7] & ~t[15];
    fidx_bin[2] = (t[3] & ~t[7]) | (t[11] & ~t[15]);
    fidx_bin[1] = (t[1] & ~t[3]) | (t[5] & ~t[7]) | (t[9] & ~t[11]) | (t[13] & ~t[15]);
    fidx_bin[0] = 1'b0;
    for (int i = 0; i < NFIELD; i += 2)
      fidx_bin[0] = fidx_bin[0] | (t[i] & ~t[i+1]);
  end

  // Rank of every record among the records before it. The fields below the
  // next index form a prefix, so counting the kept fields above it gives
  // the rank within this window without subtracting the fields below.
  assign kept = r5_keep & ~r5_below;

  always_comb begin
    logic [1:0] pair [8];
    logic [2:0] quad [4];
    logic [3:0] oct;
    for (int j = 0; j < 8; j++)
      pair[j] = {1'b0, kept[2*j]} + {1'b0, kept[2*j+1]};
    for (int j = 0; j < 4; j++)
      quad[j] = {1'b0, pair[2*j]} + {1'b0, pair[2*j+1]};
    oct = {1'b0, quad[0]} + {1'b0, quad[1]};
    for (int i = 0; i < NFIELD; i++) begin
      logic [3:0] a;
      logic [3:0] b;
      logic [3:0] c;
      logic [3:0] d;
      a           = (i & 8) != 0 ? oct : 4'd0;
      b           = (i & 4) != 0 ? {1'b0, quad[(i >> 3) << 1]} : 4'd0;
      c           = (i & 2) != 0 ? {2'b0, pair[(i >> 2) << 1]} : 4'd0;
      d           = (i & 1) != 0 ? {3'b0, kept[(i >> 1) << 1]} : 4'd0;
      rec_rank[i] = a + b + c + d;
    end
  end

  // ---------------------------------------------------------------------------
  // Write-back word
  // ---------------------------------------------------------------------------
  always_comb begin
    wb_residue                 = r5_residue;
    wb_state                   = r5_state;
    wb_state[ST_FIDX +: 5]     = fidx_bin;
  end

  // ===========================================================================
  // R6 register and field passes
  // ===========================================================================
  logic              r6_more_q;
  logic [NFIELD-1:0] r6_rec;
  logic [3:0]        r6_rank [NFIELD];
  logic [5:0]        r6_end  [NFIELD];
  logic [2:0]        r6_size [NFIELD];
  logic [4:0]        r6_next [LANES];
  logic [NFIELD-1:0] rec_beyond;
  logic [NFIELD-1:0] r6_beyond;
  logic              advance6;
  logic              load6;
  logic              r6_new;
  logic              r6_gclk;

  assign advance6 = advance_lanes;
  assign load6    = advance6 & ~r6_more_q;
  assign r6_new   = advance_back & r5_valid & (|rec);
  assign r6_more  = r6_valid & r6_more_q;

  // Another pass follows when a field ranks past the lanes of the pass
  // being loaded. r6_next holds the ranks of the pass after the current one.
  always_comb begin
    for (int i = 0; i < NFIELD; i++) begin
      rec_beyond[i] = rec[i] & (rec_rank[i] >= 4'(LANES));
      r6_beyond[i]  = r6_rec[i] & ({1'b0, r6_rank[i]} >= r6_next[0] + 5'(LANES));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r6_valid  <= 1'b0;
      r6_more_q <= 1'b0;
    end else if (advance6) begin
      if (r6_more_q) begin
        r6_more_q <= |r6_beyond;
      end else begin
        r6_valid  <= r6_new;
        r6_more_q <= r6_new & (|rec_beyond);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance6) begin
      for (int k = 0; k < LANES; k++) begin
        if (r6_more_q)
          r6_next[k] <= r6_next[k] + 5'(LANES);
        else
          r6_next[k] <= 5'(LANES + k);
      end
    end
  end

  // The field set is taken whenever R6 is free and R5 holds a slot, with or
  // without records, so that the gate does not wait for the field range.
  // Without records r6_valid and every lane valid fall, and the set is unused.
  hfe_clock_gate u_cg_r6 (.clk(clk), .en(load6 & r5_valid), .scan_en(scan_en), .gclk(r6_gclk));

  always_ff @(posedge r6_gclk) begin
    r6_flow   <= r5_flow;
    r6_rec    <= rec;
    r6_rank   <= rec_rank;
    r6_end    <= r5_end;
    r6_size   <= r5_size;
    r6_window <= r5_window;
  end

  // ---------------------------------------------------------------------------
  // Lane assignment of each pass
  // ---------------------------------------------------------------------------
  // Offset, size and field of every lane are registered with the pass, so
  // that the byte select behind them starts from flops. The first pass is
  // chosen from R5, each further pass from the R6 field set. In the first
  // pass lane k takes the kept field of rank k whether or not it is in
  // range, and only its valid waits for the range; the lane outputs are
  // then forced to zero while the lane is not valid.
  logic [LANES-1:0]   lane_valid_q;
  logic [6*LANES-1:0] lane_offset_q;
  logic [3*LANES-1:0] lane_size_q;
  logic [4*LANES-1:0] lane_field_q;
  logic [NFIELD-1:0]  pick_more  [LANES];
  logic [NFIELD-1:0]  pick_first [LANES];
  logic [12:0]        take_more  [LANES];
  logic [12:0]        take_first [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < NFIELD; i++) begin
        pick_more[k][i]  = r6_rec[i] & ({1'b0, r6_rank[i]} == r6_next[k]);
        pick_first[k][i] = kept[i] & (rec_rank[i] == 4'(k));
      end
    end
  end

  // offset, size and field of the picked field, each bit an OR tree
  always_comb begin
    logic [NFIELD-1:0] more_bit;
    logic [NFIELD-1:0] first_bit;
    for (int k = 0; k < LANES; k++) begin
      for (int b = 0; b < 13; b++) begin
        for (int i = 0; i < NFIELD; i++) begin
          if (b < 6) begin
            more_bit[i]  = r6_end[i][b];
            first_bit[i] = r5_end[i][b];
          end else if (b < 9) begin
            more_bit[i]  = r6_size[i][b-6];
            first_bit[i] = r5_size[i][b-6];
          end else begin
            more_bit[i]  = ((i >> (b - 9)) & 1) != 0;
            first_bit[i] = ((i >> (b - 9)) & 1) != 0;
          end
        end
        take_more[k][b]  = |(pick_more[k] & more_bit);
        take_first[k][b] = |(pick_first[k] & first_bit);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_valid_q <= '0;
    else if (advance6) begin
      for (int k = 0; k < LANES; k++) begin
        if (r6_more_q)
          lane_valid_q[k] <= |pick_more[k];
        else
          lane_valid_q[k] <= r5_valid & r5_tmpl_ok & (|(pick_first[k] & reach));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance6) begin
      for (int k = 0; k < LANES; k++) begin
        if (r6_more_q)
          {lane_field_q[4*k +: 4], lane_size_q[3*k +: 3], lane_offset_q[6*k +: 6]} <= take_more[k];
        else
          {lane_field_q[4*k +: 4], lane_size_q[3*k +: 3], lane_offset_q[6*k +: 6]} <= take_first[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_valid[k]         = lane_valid_q[k];
      lane_offset[6*k +: 6] = lane_offset_q[6*k +: 6] & {6{lane_valid_q[k]}};
      lane_size[3*k +: 3]   = lane_size_q[3*k +: 3]   & {3{lane_valid_q[k]}};
      lane_field[4*k +: 4]  = lane_field_q[4*k +: 4]  & {4{lane_valid_q[k]}};
    end
  end

endmodule
