// ============================================================================
// hfe_ctx_ctrl.sv   Context fetch, write-back buffer and pipeline holds
// ============================================================================

module hfe_ctx_ctrl
  import hfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // R0 slot
  input  logic              r0_valid,
  input  logic              r0_cmd,
  input  logic [2:0]        r0_op,
  input  logic              r0_tag,
  input  logic [FLOW_W-1:0] r0_flow,
  input  logic              r0_fetch,
  input  logic [7:0]        r0_operand,

  input  logic              cmd_live,
  input  logic              cmd_tag,

  // hold sources
  input  logic              egress_full,
  input  logic              r6_more,
  input  logic              skid_full,

  // write-back from R5, and the slot behind it
  input  logic              r4_valid,
  input  logic              r4_wb,
  input  logic [FLOW_W-1:0] r4_flow,
  input  logic              r5_valid,
  input  logic              r5_wb,
  input  logic              r5_init,
  input  logic              r5_tag,
  input  logic [FLOW_W-1:0] r5_flow,
  input  logic [127:0]      wb_residue,
  input  logic [63:0]       wb_state,

  // stage advances
  output logic              r0_move,
  output logic              advance_front,
  output logic              advance_back,
  output logic              advance_lanes,
  output logic              load_r1,
  output logic              load_r2,

  // R2 slot and context mux
  output logic              r2_valid,
  output logic              r2_cmd,
  output logic [2:0]        r2_op,
  output logic              r2_tag,
  output logic              r2_fetch,
  output logic [FLOW_W-1:0] r2_flow,
  output logic [127:0]      r2_residue,
  output logic [63:0]       r2_state,

  output logic              init_done
);

  // ---------------------------------------------------------------------------
  // Holds
  // ---------------------------------------------------------------------------
  // Every hold comes from a register. The full-buffer hold of the write-back
  // is formed one cycle ahead from the buffer and R5 slot as they will be.
  logic       wb_block;
  logic [3:0] wb_hit;
  logic [3:0] buf_valid;

  assign advance_lanes = ~egress_full & ~wb_block;
  assign advance_back  = advance_lanes & ~r6_more;
  assign advance_front = advance_back & ~skid_full;

  // A fetch beat reads its bank in every cycle it waits in R0, and its last
  // read is the one of the cycle in which it moves. A full-buffer hold stops
  // the reads, so that the entries of that bank can drain.
  assign r0_move = advance_front & r0_valid;
  assign load_r1 = r0_move & ~r0_cmd;

  // ---------------------------------------------------------------------------
  // R1 and R2 slot control
  // ---------------------------------------------------------------------------
  logic              r1_valid;
  logic              r1_cmd;
  logic [2:0]        r1_op;
  logic              r1_tag;
  logic [FLOW_W-1:0] r1_flow;
  logic              r1_fetch;
  logic [7:0]        r1_operand;
  logic              r2_slot;
  logic [7:0]        r2_operand;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r2_slot  <= 1'b0;
    end else if (advance_front) begin
      r1_valid <= r0_move;
      r2_slot  <= r1_valid;
    end
  end

  logic ctl_gclk;

  hfe_clock_gate u_cg_ctl (.clk(clk), .en(advance_front), .scan_en(scan_en), .gclk(ctl_gclk));

  always_ff @(posedge ctl_gclk) begin
    r1_cmd     <= r0_cmd;
    r1_op      <= r0_op;
    r1_tag     <= r0_tag;
    r1_flow    <= r0_flow;
    r1_fetch   <= r0_fetch & ~r0_cmd;
    r1_operand <= r0_operand;
    r2_cmd     <= r1_cmd;
    r2_op      <= r1_op;
    r2_tag     <= r1_tag;
    r2_flow    <= r1_flow;
    r2_fetch   <= r1_fetch;
    r2_operand <= r1_operand;
  end

  assign load_r2 = advance_front & r1_valid & ~r1_cmd;

  // A bubble whose command was discarded by a ring reset leaves here.
  assign r2_valid = r2_slot & ~(r2_cmd & ~(cmd_live & (r2_tag == cmd_tag)));

  // ---------------------------------------------------------------------------
  // Bank reads
  // ---------------------------------------------------------------------------
  logic [3:0]   bank_rd;
  logic         read_any;
  logic         capture_q;
  logic [1:0]   bank_q;
  logic [127:0] bank_residue [4];
  logic [63:0]  bank_state   [4];
  logic [127:0] read_residue;
  logic [63:0]  read_state;

  always_comb begin
    for (int b = 0; b < 4; b++)
      bank_rd[b] = r0_valid & ~r0_cmd & r0_fetch & ~wb_block & (r0_flow[1:0] == b[1:0]);
  end

  assign read_any = |bank_rd;

  always_ff @(posedge clk) begin
    if (!rst_n)
      capture_q <= 1'b0;
    else
      capture_q <= read_any & r0_move;
  end

  always_ff @(posedge clk) begin
    bank_q <= r0_flow[1:0];
  end

  assign read_residue = bank_residue[bank_q];
  assign read_state   = bank_state[bank_q];

  // ---------------------------------------------------------------------------
  // Capture (C, ungated by holds) and R2 copy (D)
  // ---------------------------------------------------------------------------
  logic [127:0] cap_residue;
  logic [63:0]  cap_state;
  logic [127:0] d_residue;
  logic [63:0]  d_state;
  logic         d_load;
  logic         c_gclk;
  logic         d_gclk;

  assign d_load = advance_front & r1_valid & r1_fetch;

  hfe_clock_gate u_cg_cap (.clk(clk), .en(capture_q), .scan_en(scan_en), .gclk(c_gclk));
  hfe_clock_gate u_cg_d   (.clk(clk), .en(d_load),    .scan_en(scan_en), .gclk(d_gclk));

  always_ff @(posedge c_gclk) begin
    cap_residue <= read_residue;
    cap_state   <= read_state;
  end

  always_ff @(posedge d_gclk) begin
    if (capture_q) begin
      d_residue <= read_residue;
      d_state   <= read_state;
    end else begin
      d_residue <= cap_residue;
      d_state   <= cap_state;
    end
  end

  // ---------------------------------------------------------------------------
  // Write-back buffer
  // ---------------------------------------------------------------------------
  logic [FLOW_W-1:0] buf_flow    [4];
  logic [127:0]      buf_residue [4];
  logic [63:0]       buf_state   [4];
  logic              wb_do;
  logic [3:0]        wb_sel;
  logic [3:0]        drain;
  logic [3:0]        buf_gclk;

  always_comb begin
    for (int i = 0; i < 4; i++)
      wb_hit[i] = buf_valid[i] & (buf_flow[i] == r5_flow);
  end

  assign wb_do = advance_back & r5_valid & r5_wb;

  // replace the flow's own entry, else take the lowest free one
  always_comb begin
    logic taken;
    wb_sel = '0;
    taken  = 1'b0;
    if (|wb_hit) begin
      wb_sel = wb_hit;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (!buf_valid[i] && !taken) begin
          wb_sel[i] = 1'b1;
          taken     = 1'b1;
        end
      end
    end
    wb_sel = wb_sel & {4{wb_do}};
  end

  for (genvar i = 0; i < 4; i++) begin : g_entry
    hfe_clock_gate u_cg_entry (.clk(clk), .en(wb_sel[i]), .scan_en(scan_en), .gclk(buf_gclk[i]));

    logic [FLOW_W-1:0] flow_q;
    logic [127:0]      residue_q;
    logic [63:0]       state_q;

    always_ff @(posedge buf_gclk[i]) begin
      flow_q    <= r5_flow;
      residue_q <= wb_residue;
      state_q   <= wb_state;
    end

    assign buf_flow[i]    = flow_q;
    assign buf_residue[i] = residue_q;
    assign buf_state[i]   = state_q;

    always_ff @(posedge clk) begin
      if (!rst_n)
        buf_valid[i] <= 1'b0;
      else if (wb_sel[i])
        buf_valid[i] <= 1'b1;
      else if (drain[i])
        buf_valid[i] <= 1'b0;
    end
  end

  // full-buffer hold for the next cycle
  logic [3:0] valid_next;
  logic [3:0] hit_next;
  logic       r5_valid_next;
  logic       r5_wb_next;
  logic       flows_equal;

  assign r5_valid_next = advance_back ? r4_valid : r5_valid;
  assign r5_wb_next    = advance_back ? r4_wb    : r5_wb;
  assign flows_equal   = (r4_flow == r5_flow);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      valid_next[i] = wb_sel[i] | (buf_valid[i] & ~drain[i]);
      if (wb_sel[i])
        hit_next[i] = ~advance_back | flows_equal;
      else if (advance_back)
        hit_next[i] = valid_next[i] & (buf_flow[i] == r4_flow);
      else
        hit_next[i] = valid_next[i] & wb_hit[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      wb_block <= 1'b0;
    else
      wb_block <= r5_valid_next & r5_wb_next & (&valid_next) & ~(|hit_next);
  end

  // ---------------------------------------------------------------------------
  // Drains
  // ---------------------------------------------------------------------------
  // Each bank picks its next entry one cycle ahead, so that the macro write
  // data and address come from registers, and the pick is dropped in a
  // cycle in which the bank is read. An entry must not drain while a fetch
  // of its flow is in R1 or R2, so that the R2 mux of that fetch still
  // finds it. The pick therefore leaves out the entries whose flow will
  // have a fetch in R1 or R2 in the write's cycle: R0's and R1's fetches
  // when the front advances, R1's and R2's when it holds. The write needs
  // no check of its own, and in a full-buffer hold, in which no bank is
  // read, the picked entry always drains. The front's advance is a late
  // signal, so both picks are formed and it selects between them at the
  // registers.
  logic [3:0]   ok_advance;
  logic [3:0]   ok_hold;
  logic [3:0]   r0_next_hit;
  logic [3:0]   r1_next_hit;
  logic [3:0]   r2_next_hit;
  logic [3:0]   pick_advance [4];
  logic [3:0]   pick_hold    [4];
  logic [7:0]   addr_advance [4];
  logic [7:0]   addr_hold    [4];
  logic [3:0]   any_advance;
  logic [3:0]   any_hold;
  logic [3:0]   bank_wr;
  logic [3:0]   pick_q     [4];
  logic [7:0]   wr_addr    [4];
  logic [127:0] wr_residue [4];
  logic [63:0]  wr_state   [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      r0_next_hit[i] = r0_valid & ~r0_cmd & r0_fetch & (r0_flow == buf_flow[i]);
      r1_next_hit[i] = r1_valid & r1_fetch & (r1_flow == buf_flow[i]);
      r2_next_hit[i] = r2_slot  & r2_fetch & (r2_flow == buf_flow[i]);
      ok_advance[i]  = buf_valid[i] & ~drain[i] & ~r1_next_hit[i] & ~r0_next_hit[i];
      ok_hold[i]     = buf_valid[i] & ~drain[i] & ~r1_next_hit[i] & ~r2_next_hit[i];
    end
  end

  // lowest eligible entry of each bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pick_advance[b] = '0;
      pick_hold[b]    = '0;
      addr_advance[b] = '0;
      addr_hold[b]    = '0;
      any_advance[b]  = 1'b0;
      any_hold[b]     = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (ok_advance[i] && (buf_flow[i][1:0] == b[1:0]) && !any_advance[b]) begin
          any_advance[b]     = 1'b1;
          pick_advance[b][i] = 1'b1;
          addr_advance[b]    = buf_flow[i][9:2];
        end
        if (ok_hold[i] && (buf_flow[i][1:0] == b[1:0]) && !any_hold[b]) begin
          any_hold[b]     = 1'b1;
          pick_hold[b][i] = 1'b1;
          addr_hold[b]    = buf_flow[i][9:2];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++)
        pick_q[b] <= '0;
    end else begin
      for (int b = 0; b < 4; b++)
        pick_q[b] <= advance_front ? pick_advance[b] : pick_hold[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (advance_front ? any_advance[b] : any_hold[b])
        wr_addr[b] <= advance_front ? addr_advance[b] : addr_hold[b];
    end
  end

  always_comb begin
    drain = '0;
    for (int b = 0; b < 4; b++) begin
      bank_wr[b]    = |pick_q[b];
      wr_residue[b] = '0;
      wr_state[b]   = '0;
      for (int i = 0; i < 4; i++) begin
        wr_residue[b] = wr_residue[b] | ({128{pick_q[b][i]}} & buf_residue[i]);
        wr_state[b]   = wr_state[b]   | ({64{pick_q[b][i]}} & buf_state[i]);
        drain[i]      = drain[i] | (pick_q[b][i] & bank_wr[b] & ~bank_rd[b]);
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    hfe_ctx_bank u_bank (
      .clk        (clk),
      .rd_en      (bank_rd[b]),
      .rd_addr    (r0_flow[9:2]),
      .wr_en      (bank_wr[b]),
      .wr_addr    (wr_addr[b]),
      .wr_residue (wr_residue[b]),
      .wr_state   (wr_state[b]),
      .rd_residue (bank_residue[b]),
      .rd_state   (bank_state[b])
    );
  end

  // ---------------------------------------------------------------------------
  // R2 context mux: initialization, buffer entry, bank data
  // ---------------------------------------------------------------------------
  // The buffer compare of the R2 flow is made a cycle ahead, from the R2
  // flow and buffer as they will be, so that the mux select is a register.
  logic [3:0]        r2_hit;
  logic [FLOW_W-1:0] r2_flow_next;

  assign r2_flow_next = advance_front ? r1_flow : r2_flow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_hit <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (wb_sel[i])
          r2_hit[i] <= (r5_flow == r2_flow_next);
        else
          r2_hit[i] <= valid_next[i] & (buf_flow[i] == r2_flow_next);
      end
    end
  end

  always_comb begin
    r2_residue = d_residue;
    r2_state   = d_state;
    for (int i = 0; i < 4; i++) begin
      if (r2_hit[i]) begin
        r2_residue = buf_residue[i];
        r2_state   = buf_state[i];
      end
    end
    if (r2_cmd) begin
      r2_residue = '0;
      r2_state   = state_pack(r2_operand[1:0], r2_operand[7:2], 1'b0, 1'b0, 20'd0, 21'd0, 5'd0, 5'd0);
    end
  end

  assign init_done = wb_do & r5_init & cmd_live & (r5_tag == cmd_tag);

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // The checks also rest while the reset pin is low. The core reset follows
  // the pin three cycles later, and after power-up the registers hold
  // anything until then. The pin is read by name, so that the checks add
  // no port.
  for (genvar i = 0; i < 4; i++) begin : g_check
    for (genvar j = i + 1; j < 4; j++) begin : g_pair
      one_entry_per_flow: assert property (@(posedge clk) disable iff (!rst_n || !hfe.rst_n)
        !(buf_valid[i] && buf_valid[j] && (buf_flow[i] == buf_flow[j])));
    end
    no_drain_under_fetch: assert property (@(posedge clk) disable iff (!rst_n || !hfe.rst_n)
      !(drain[i] && ((r1_valid && r1_fetch && (r1_flow == buf_flow[i]))
                  || (r2_slot && r2_fetch && (r2_flow == buf_flow[i])))));
  end

  // Registered one cycle ahead, so the first clock edge after power-up,
  // with its random state, is not checked.
  hit_formed_ahead: assert property (@(posedge clk) disable iff (!rst_n || !hfe.rst_n)
    1'b1 |=> r2_hit == (buf_valid & {buf_flow[3] == r2_flow, buf_flow[2] == r2_flow,
                            buf_flow[1] == r2_flow, buf_flow[0] == r2_flow}));

  // A full-buffer hold reads no bank, and the entry picked for it has no
  // fetch in R1 or R2, so it drains and the hold ends after one cycle.
  hold_lasts_one_cycle: assert property (@(posedge clk) disable iff (!rst_n || !hfe.rst_n)
    wb_block |=> !wb_block);

  hold_formed_ahead: assert property (@(posedge clk) disable iff (!rst_n || !hfe.rst_n)
    1'b1 |=> wb_block == (r5_valid && r5_wb && (&buf_valid) && !(|wb_hit)));

  for (genvar i = 0; i < 4; i++) begin : g_check_bank
    no_read_and_drain: assert property (@(posedge clk) disable iff (!rst_n || !hfe.rst_n)
      !(drain[i] && bank_rd[buf_flow[i][1:0]]));
  end

endmodule
