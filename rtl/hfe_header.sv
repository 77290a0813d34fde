// ============================================================================
// hfe_header.sv   Header passes, type map and PDU length
// ============================================================================

module hfe_header
  import hfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              advance_r3,
  input  logic              advance_back,

  // slot entering R3: the waiting slot while skid_full, else the R2 slot
  input  logic              in_cmd,
  input  logic [63:0]       in_state,
  input  logic              skid_full,
  input  logic [63:0]       skid_state,
  input  logic [63:0]       r2_state,

  // lookup from the residue history
  input  logic              sel_forward,
  input  logic              sel_recent,
  input  logic [HIST-1:0]   sel_history,
  input  logic              hist_load,
  input  logic [1:0]        class_entering,

  // slot that left R3 in the last cycle, held in R4
  input  logic [63:0]       r4_state,
  input  logic [20:0]       r4_next_base,
  input  logic [18:0]       r4_next_add,

  // R3 slot
  input  logic              r3_valid,
  input  logic              r3_cmd,
  input  logic [2:0]        r3_op,
  input  logic [1:0]        r3_class,
  input  logic [6:0]        r3_count,
  input  logic [639:0]      window,

  // tables
  input  logic [127:0]      class_table,
  input  logic [767:0]      type_map,

  // pass result
  output logic              r3_repass,
  output logic [H_W-1:0]    pass_hdr,
  output logic              pass_tmpl_ok,
  output logic              pass_closed,
  output logic              pass_first,
  output logic              pass_wb,

  // context after the beat; next header start is next_base + next_add
  output logic [5:0]        out_tmpl,
  output logic              out_tmpl_ok,
  output logic              out_len_ok,
  output logic [H_W-1:0]    out_hdr_pos,
  output logic [20:0]       out_next_base,
  output logic [18:0]       out_next_add,

  // template read
  output logic              tmpl_rd,
  output logic [5:0]        tmpl_addr
);

  // ===========================================================================
  // Pass state
  // ===========================================================================
  // The header start and the last length byte are relative to the first
  // byte of the beat, and lie before it (negative) where the header began in
  // an earlier beat. The type byte and the first length byte are kept as
  // window indices (beat position + 16), so that both are read from the
  // residue too, and all three are kept beside the header start, so that a
  // pass begins with the byte selects and not with an add. Of the first
  // length byte only its decoded index (len_hot) and its sign (len_gone)
  // are kept, because nothing else of it is read.
  logic signed [H_W-1:0] hdr;
  logic signed [8:0]     type_win;
  logic                  len_gone;
  logic signed [8:0]     last_pos;
  logic [5:0]            tmpl;
  logic                  tmpl_ok;
  logic                  len_ok;
  logic signed [20:0]    next_base;
  logic [18:0]           next_add;
  logic                  first;

  // class constants of the slot
  logic [5:0]            type_off;
  logic                  type_en;
  logic                  len_be;
  logic [5:0]            len_off;
  logic [1:0]            len_size;
  logic [7:0]            len_adj;
  logic [6:0]            len_end;
  logic signed [9:0]     step_min;

  // ===========================================================================
  // Class constants and positions for a slot entering R3
  // ===========================================================================
  // Every lookup source gets its byte positions and class constants before
  // the flow compare picks one, so that the compare is not followed by adds.

  // header starts far behind the beat are clamped for the byte positions
  function automatic logic signed [8:0] clamp_pos(input logic signed [H_W-1:0] start);
    if (start < -13'sd128)
      return -9'sd128;
    else
      return {start[H_W-1], start[7:0]};
  endfunction

  // type byte (window index), first length byte (window index) and last
  // length byte (beat position)
  function automatic logic [26:0] start_pos(input logic signed [H_W-1:0] start,
                                            input logic [31:0]           cls);
    logic signed [8:0] base;
    logic [6:0]        last;
    base = clamp_pos(start);
    last = {1'b0, cls[13:8]} + {5'd0, cls[15:14]};
    return {base + {2'd0, last}, base + {3'd0, cls[13:8]} + 9'sd16, base + {3'd0, cls[5:0]} + 9'sd16};
  endfunction

  logic [31:0]       class_entry [4];
  logic [6:0]        class_end   [4];
  logic signed [9:0] class_step  [4];
  logic [31:0]       entry;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      class_entry[c] = class_table[32*c +: 32];
      class_end[c]   = {1'b0, class_entry[c][13:8]} + {5'd0, class_entry[c][15:14]} + 7'd1;
      class_step[c]  = {3'd0, class_end[c]} - {{2{class_entry[c][23]}}, class_entry[c][23:16]};
    end
  end

  assign entry = class_entry[class_entering];

  logic signed [H_W-1:0] enter_hdr;
  logic [5:0]            enter_tmpl;
  logic                  enter_tmpl_ok;
  logic                  enter_len_ok;
  logic [20:0]           enter_base;
  logic [18:0]           enter_add;
  logic [26:0]           enter_pos;

  // Two histories are packed, so that the netlist names each flop after its
  // own entry. Synthesis numbers the flops of an unpacked array from its last
  // entry, and sign-off's RTL check paired these by name with the wrong one.
  logic [5:0]      hist_tmpl    [HIST];
  logic [HIST-1:0] hist_tmpl_ok;
  logic [HIST-1:0] hist_len_ok;
  logic [H_W-1:0]  hist_hdr     [HIST];
  logic [20:0]     hist_base    [HIST];
  logic [18:0]     hist_add     [HIST];
  logic [1:0]      hist_class   [HIST];

  // positions of both possible entering slots, picked after the adds
  logic [26:0] wait_pos;
  logic [26:0] r2_pos;

  assign wait_pos = start_pos(skid_state[ST_HDR +: H_W], class_entry[skid_state[ST_CLASS +: 2]]);
  assign r2_pos   = start_pos(r2_state[ST_HDR +: H_W], class_entry[r2_state[ST_CLASS +: 2]]);

  // The flow compare gives at most one of sel_recent and sel_history
  // (hfe_merge sets each only when no younger source matched), so the
  // entering slot's fields are an AND-OR of the sources rather than a
  // priority chain, and the first length byte of each source is decoded
  // ahead of the select, so that no decode follows the flow compare.
  logic [26:0] hist_pos [HIST];
  logic [26:0] recent_pos;
  logic        sel_none;
  logic [79:0] hot_enter;

  always_comb begin
    for (int k = 0; k < HIST; k++)
      hist_pos[k] = start_pos(hist_hdr[k], class_entry[hist_class[k]]);
  end

  assign recent_pos = start_pos(r4_state[ST_HDR +: H_W], class_entry[r4_state[ST_CLASS +: 2]]);
  assign sel_none   = ~sel_recent & ~(|sel_history);

  always_comb begin
    enter_hdr     = {H_W{sel_none}} & in_state[ST_HDR +: H_W];
    enter_tmpl    = {6{sel_none}} & in_state[ST_TMPL +: 6];
    enter_tmpl_ok = sel_none & in_state[ST_TOK] & ~in_cmd;
    enter_len_ok  = sel_none & in_state[ST_LOK] & ~in_cmd;
    enter_base    = {21{sel_none}} & {1'b0, in_state[ST_NEXT +: 20]};
    enter_add     = '0;
    enter_pos     = {27{sel_none}} & (skid_full ? wait_pos : r2_pos);
    hot_enter     = {80{sel_none}} & (skid_full ? decode80(wait_pos[17:9]) : decode80(r2_pos[17:9]));
    for (int k = 0; k < HIST; k++) begin
      enter_hdr     = enter_hdr     | ({H_W{sel_history[k]}} & hist_hdr[k]);
      enter_tmpl    = enter_tmpl    | ({6{sel_history[k]}} & hist_tmpl[k]);
      enter_tmpl_ok = enter_tmpl_ok | (sel_history[k] & hist_tmpl_ok[k]);
      enter_len_ok  = enter_len_ok  | (sel_history[k] & hist_len_ok[k]);
      enter_base    = enter_base    | ({21{sel_history[k]}} & hist_base[k]);
      enter_add     = enter_add     | ({19{sel_history[k]}} & hist_add[k]);
      enter_pos     = enter_pos     | ({27{sel_history[k]}} & hist_pos[k]);
      hot_enter     = hot_enter     | ({80{sel_history[k]}} & decode80(hist_pos[k][17:9]));
    end
    enter_hdr     = enter_hdr     | ({H_W{sel_recent}} & r4_state[ST_HDR +: H_W]);
    enter_tmpl    = enter_tmpl    | ({6{sel_recent}} & r4_state[ST_TMPL +: 6]);
    enter_tmpl_ok = enter_tmpl_ok | (sel_recent & r4_state[ST_TOK]);
    enter_len_ok  = enter_len_ok  | (sel_recent & r4_state[ST_LOK]);
    enter_base    = enter_base    | ({21{sel_recent}} & r4_next_base);
    enter_add     = enter_add     | ({19{sel_recent}} & r4_next_add);
    enter_pos     = enter_pos     | ({27{sel_recent}} & recent_pos);
    hot_enter     = hot_enter     | ({80{sel_recent}} & decode80(recent_pos[17:9]));
  end

  // ===========================================================================
  // Type byte and template
  // ===========================================================================
  logic signed [8:0] count9;
  logic signed [8:0] count16;
  logic              type_in;
  logic [7:0]        type_byte;
  logic [191:0]      map_row;
  logic [5:0]        tmpl_mapped;
  logic              type_hit;
  logic [5:0]        tmpl_new;
  logic              tmpl_ok_new;

  // The type byte is read anywhere in the window, residue included: a class
  // write can move it behind the beat's first byte before it was read.
  assign count9      = {2'd0, r3_count};
  assign count16     = count9 + 9'sd16;
  assign type_in     = (type_win >= 9'sd0) && (type_win < count16);
  assign type_byte   = window[8*type_win[6:0] +: 8];
  assign map_row     = type_map[192*r3_class +: 192];
  assign tmpl_mapped = map_row[6*type_byte[4:0] +: 6];
  assign type_hit    = ~tmpl_ok & type_en & type_in;
  assign tmpl_new    = type_hit ? tmpl_mapped : tmpl;
  assign tmpl_ok_new = tmpl_ok | type_hit | ~type_en;

  // ===========================================================================
  // Length field bytes
  // ===========================================================================
  logic       len_in;
  logic [7:0] lb [4];

  assign len_in = ~len_ok && (last_pos < count9) && ~len_gone;

  // Four bytes from the window byte of the first length byte. Its position
  // is kept decoded (len_hot), because decoding it here would put the
  // select bits, with their large fanout, at the start of the header loop.
  function automatic logic [79:0] decode80(input logic [8:0] pos);
    logic [79:0] hot;
    for (int j = 0; j < 80; j++)
      hot[j] = (pos[6:0] == j[6:0]);
    return hot;
  endfunction

  logic [79:0] len_hot;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lb[k] = 8'd0;
      for (int j = 0; j + k < 80; j++)
        lb[k] = lb[k] | ({8{len_hot[j]}} & window[8*(j+k) +: 8]);
    end
  end

  logic [31:0] len_value;
  logic [18:0] len_sat;
  logic        len_big;
  logic [8:0]  len_low;
  logic        len_ge;
  logic signed [9:0] low10;

  always_comb begin
    case ({len_be, len_size})
      3'b000:  len_value = {24'd0, lb[0]};
      3'b001:  len_value = {16'd0, lb[1], lb[0]};
      3'b010:  len_value = {8'd0, lb[2], lb[1], lb[0]};
      3'b011:  len_value = {lb[3], lb[2], lb[1], lb[0]};
      3'b100:  len_value = {24'd0, lb[0]};
      3'b101:  len_value = {16'd0, lb[0], lb[1]};
      3'b110:  len_value = {8'd0, lb[0], lb[1], lb[2]};
      default: len_value = {lb[0], lb[1], lb[2], lb[3]};
    endcase
  end

  // step = max(min(v, 2^19 - 1) + adj, end); v from 512 up always takes the
  // first term and puts the next header beyond the window
  assign len_sat = (|len_value[31:19]) ? 19'h7FFFF : len_value[18:0];
  assign len_big = |len_value[31:9];
  assign len_low = len_value[8:0];
  assign low10   = {1'b0, len_low};
  assign len_ge  = len_big | (low10 >= step_min);

  // ===========================================================================
  // Next header: early terms from the registers, the length value added late
  // ===========================================================================
  logic signed [13:0] hdr14;
  logic signed [13:0] adj14;
  logic signed [13:0] left_ge;
  logic signed [13:0] left_lt;
  logic signed [20:0] ok_left;
  logic signed [20:0] next_left;
  logic signed [13:0] hdr_left;

  assign hdr14     = {hdr[H_W-1], hdr};
  assign adj14     = {{6{len_adj[7]}}, len_adj};
  assign left_ge   = hdr14 + adj14 - {7'd0, r3_count};
  assign left_lt   = hdr14 + {7'd0, len_end} - {7'd0, r3_count};
  assign ok_left   = next_base - {14'd0, r3_count};
  assign next_left = ok_left + {2'd0, next_add};
  assign hdr_left  = hdr14 - {7'd0, r3_count};

  // The length value is compared with what it must reach rather than added
  // to the start, which keeps an add off the re-pass decision.
  logic signed [13:0] need_ge;
  logic               ge_close;
  logic               ge_repass;

  assign need_ge = {7'd0, r3_count} - hdr14 - adj14;

  always_comb begin
    if (need_ge < 14'sd0) begin
      ge_close  = 1'b0;
      ge_repass = 1'b0;
    end else if (|need_ge[12:9]) begin
      ge_close  = 1'b1;
      ge_repass = 1'b1;
    end else begin
      ge_close  = ({1'b0, len_low} <= need_ge[9:0]);
      ge_repass = ({1'b0, len_low} <  need_ge[9:0]);
    end
  end

  logic close;
  logic repass;
  logic len_known;

  always_comb begin
    if (len_in) begin
      if (len_ge) begin
        close  = ~len_big & ge_close;
        repass = ~len_big & ge_repass;
      end else begin
        close  = (left_lt <= 14'sd0);
        repass = (left_lt <  14'sd0);
      end
    end else begin
      close  = len_ok & (next_left <= 21'sd0);
      repass = len_ok & (next_left <  21'sd0);
    end
  end

  assign len_known = len_ok | len_in;

  // Start and positions of the next header in the same window. The start
  // lies from -15 to 63: a length read from the residue after a class write
  // can put it before the beat's first byte, after the length field's last
  // byte, so it is kept signed.
  logic [8:0] hdr9;
  logic [8:0] base_ge  [4];
  logic [8:0] base_lt  [4];
  logic [8:0] base_ok  [4];
  logic [8:0] pass_new [4];
  logic [8:0] offs     [4];

  assign hdr9    = hdr[8:0];
  assign offs[0] = 9'd0;
  assign offs[1] = {3'd0, type_off} + 9'd16;
  assign offs[2] = {3'd0, len_off} + 9'd16;
  assign offs[3] = {2'd0, len_off + {5'd0, len_size}};

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      base_ge[q]  = hdr9 + {len_adj[7], len_adj} + offs[q];
      base_lt[q]  = hdr9 + {2'd0, len_end} + offs[q];
      base_ok[q]  = next_base[8:0] + offs[q];
      if (!len_in)
        pass_new[q] = base_ok[q] + next_add[8:0];
      else if (len_ge)
        pass_new[q] = base_ge[q] + len_low;
      else
        pass_new[q] = base_lt[q];
    end
  end

  // decoded first length byte of the next header pass
  logic [79:0] hot_new;

  always_comb begin
    if (!len_in)
      hot_new = decode80(base_ok[2] + next_add[8:0]);
    else if (len_ge)
      hot_new = decode80(base_ge[2] + len_low);
    else
      hot_new = decode80(base_lt[2]);
  end

  // ===========================================================================
  // Pass result
  // ===========================================================================
  logic init_slot;

  assign init_slot    = r3_cmd & (r3_op == OP_CTX_INIT);
  assign r3_repass    = r3_valid & ~r3_cmd & repass;
  assign pass_hdr     = hdr;
  assign pass_tmpl_ok = tmpl_ok_new;
  assign pass_closed  = close;
  assign pass_first   = first;
  assign pass_wb      = r3_cmd | ~repass;
  assign tmpl_rd      = r3_valid & ~r3_cmd;
  assign tmpl_addr    = tmpl_new;

  // ===========================================================================
  // Context after the beat
  // ===========================================================================
  logic signed [H_W-1:0] keep_hdr;

  assign keep_hdr = (hdr_left < -14'sd2048) ? -13'sd2048 : hdr_left[H_W-1:0];

  always_comb begin
    out_tmpl      = tmpl_new;
    out_tmpl_ok   = tmpl_ok_new;
    out_len_ok    = len_known;
    out_hdr_pos   = keep_hdr;
    out_next_base = '0;
    out_next_add  = '0;
    if (len_in) begin
      out_next_base = len_ge ? {{7{left_ge[13]}}, left_ge} : {{7{left_lt[13]}}, left_lt};
      out_next_add  = len_ge ? len_sat : 19'd0;
    end else if (len_ok) begin
      out_next_base = next_left;
    end
    if (close || init_slot) begin
      out_tmpl_ok   = ~type_en;
      out_len_ok    = 1'b0;
      out_hdr_pos   = '0;
      out_next_base = '0;
      out_next_add  = '0;
    end
    if (init_slot)
      out_tmpl = tmpl;
  end

  // positions for the same flow's next beat, taken when it enters R3 now
  logic signed [8:0] keep_clamp;
  logic signed [8:0] fwd_pos [4];

  assign keep_clamp = clamp_pos(keep_hdr);

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (close || init_slot)
        fwd_pos[q] = offs[q];
      else
        fwd_pos[q] = keep_clamp + offs[q];
    end
  end

  logic [79:0] hot_offs;
  logic [79:0] hot_keep;

  assign hot_offs  = decode80(offs[2]);
  assign hot_keep  = decode80(keep_clamp + offs[2]);

  // ===========================================================================
  // History of the last beats that left R3, shifted in from R4
  // ===========================================================================
  logic hist_gclk;

  hfe_clock_gate u_cg_hist (.clk(clk), .en(hist_load), .scan_en(scan_en), .gclk(hist_gclk));

  always_ff @(posedge hist_gclk) begin
    hist_tmpl[0]    <= r4_state[ST_TMPL +: 6];
    hist_tmpl_ok[0] <= r4_state[ST_TOK];
    hist_len_ok[0]  <= r4_state[ST_LOK];
    hist_hdr[0]     <= r4_state[ST_HDR +: H_W];
    hist_base[0]    <= r4_next_base;
    hist_add[0]     <= r4_next_add;
    hist_class[0]   <= r4_state[ST_CLASS +: 2];
    for (int k = 1; k < HIST; k++) begin
      hist_tmpl[k]    <= hist_tmpl[k-1];
      hist_tmpl_ok[k] <= hist_tmpl_ok[k-1];
      hist_len_ok[k]  <= hist_len_ok[k-1];
      hist_hdr[k]     <= hist_hdr[k-1];
      hist_base[k]    <= hist_base[k-1];
      hist_add[k]     <= hist_add[k-1];
      hist_class[k]   <= hist_class[k-1];
    end
  end

  // ===========================================================================
  // Pass state load: new slot or next header of the same window
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= 1'b1;
    end else if (advance_r3) begin
      first <= 1'b1;
    end else if (advance_back && r3_repass) begin
      first <= 1'b0;
    end
  end

  logic class_gclk;
  logic pass_gclk;

  hfe_clock_gate u_cg_class (.clk(clk), .en(advance_r3), .scan_en(scan_en), .gclk(class_gclk));

  always_ff @(posedge class_gclk) begin
    type_off <= entry[5:0];
    type_en  <= entry[6];
    len_be   <= entry[7];
    len_off  <= entry[13:8];
    len_size <= entry[15:14];
    len_adj  <= entry[23:16];
    len_end  <= class_end[class_entering];
    step_min <= class_step[class_entering];
  end

  // Every advance either loads a new slot or starts the next header pass,
  // so the gate takes the earlier advance and the re-pass only picks the data.
  hfe_clock_gate u_cg_pass (.clk(clk), .en(advance_back), .scan_en(scan_en), .gclk(pass_gclk));

  always_ff @(posedge pass_gclk) begin
    if (r3_repass) begin
      hdr       <= {{(H_W-9){pass_new[0][8]}}, pass_new[0]};
      type_win  <= pass_new[1];
      len_gone  <= pass_new[2][8];
      len_hot   <= hot_new;
      last_pos  <= pass_new[3];
      tmpl      <= tmpl_new;
      tmpl_ok   <= ~type_en;
      len_ok    <= 1'b0;
    end else if (sel_forward) begin
      hdr       <= out_hdr_pos;
      type_win  <= fwd_pos[1];
      len_gone  <= fwd_pos[2][8];
      len_hot   <= (close || init_slot) ? hot_offs : hot_keep;
      last_pos  <= fwd_pos[3];
      tmpl      <= out_tmpl;
      tmpl_ok   <= out_tmpl_ok;
      len_ok    <= out_len_ok;
      next_base <= out_next_base;
      next_add  <= out_next_add;
    end else begin
      hdr       <= enter_hdr;
      type_win  <= enter_pos[8:0];
      len_gone  <= enter_pos[17];
      len_hot   <= hot_enter;
      last_pos  <= enter_pos[26:18];
      tmpl      <= enter_tmpl;
      tmpl_ok   <= enter_tmpl_ok;
      len_ok    <= enter_len_ok;
      next_base <= enter_base;
      next_add  <= enter_add;
    end
  end

endmodule
