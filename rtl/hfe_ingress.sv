// ============================================================================
// hfe_ingress.sv   Input register, skid buffer and command bubbles
// ============================================================================

module hfe_ingress
  import hfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_en,
  input  logic              scan_en,

  // stream port
  input  logic              s_axis_tvalid,
  output logic              s_axis_tready,
  input  logic [511:0]      s_axis_tdata,
  input  logic [63:0]       s_axis_tkeep,
  input  logic [11:0]       s_axis_tuser,

  // ring command
  input  logic              cmd_rst_n,
  input  logic              cmd_valid,
  input  logic [2:0]        cmd_op,
  input  logic [9:0]        cmd_index,
  input  logic [7:0]        cmd_operand,
  input  logic              cmd_done,
  output logic              cmd_live,
  output logic              cmd_tag,

  // R0 slot
  input  logic              r0_move,
  output logic              r0_valid,
  output logic              r0_cmd,
  output logic [2:0]        r0_op,
  output logic              r0_tag,
  output logic [FLOW_W-1:0] r0_flow,
  output logic              r0_fetch,
  output logic [7:0]        r0_operand,
  output logic [511:0]      r0_data,
  output logic [63:0]       r0_keep
);

  // ---------------------------------------------------------------------------
  // Segment tracking at the port
  // ---------------------------------------------------------------------------
  logic              tready_q;
  logic              accept;
  logic              any_accepted;
  logic              seg_closed;
  logic              init_since;
  logic [FLOW_W-1:0] prev_flow;
  logic              in_seg_start;
  logic              in_fetch;
  logic              bubble_ins;
  logic              bubble_init;

  assign s_axis_tready = tready_q & port_en;
  assign accept        = s_axis_tvalid & s_axis_tready;

  assign in_seg_start = s_axis_tuser[10] | ~any_accepted | (s_axis_tuser[9:0] != prev_flow);
  assign in_fetch     = in_seg_start | init_since | (bubble_ins & bubble_init);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_accepted <= 1'b0;
      seg_closed   <= 1'b1;
      init_since   <= 1'b0;
      prev_flow    <= '0;
    end else begin
      if (accept) begin
        any_accepted <= 1'b1;
        seg_closed   <= s_axis_tuser[11];
        prev_flow    <= s_axis_tuser[9:0];
        init_since   <= 1'b0;
      end else if (bubble_ins && bubble_init) begin
        init_since   <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Command admission
  // ---------------------------------------------------------------------------
  // A context initialization waits for a segment boundary. Any other command
  // may go between two beats. The port ready drops while a bubble waits, so
  // the skid buffer empties and the bubble cannot starve.
  logic cmd_pend;
  logic want_bubble;
  logic skid_empty;
  logic r0_load;

  assign bubble_init = (cmd_op == OP_CTX_INIT);
  assign want_bubble = cmd_valid & ~cmd_pend & (~bubble_init | seg_closed);
  assign bubble_ins  = r0_load & skid_empty & want_bubble;

  always_ff @(posedge clk) begin
    if (!rst_n || !cmd_rst_n) begin
      cmd_pend <= 1'b0;
      cmd_live <= 1'b0;
    end else begin
      if (bubble_ins)
        cmd_pend <= 1'b1;
      else if (!cmd_valid)
        cmd_pend <= 1'b0;
      if (bubble_ins)
        cmd_live <= 1'b1;
      else if (cmd_done)
        cmd_live <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cmd_tag <= 1'b0;
    else if (bubble_ins)
      cmd_tag <= ~cmd_tag;
  end

  // ---------------------------------------------------------------------------
  // Skid buffer (two beats)
  // ---------------------------------------------------------------------------
  logic [1:0]        skid_count;
  logic [1:0]        skid_count_next;
  logic              skid_push;
  logic              skid_pop;
  logic              to_r0;
  logic              write_slot;
  logic              read_slot;
  logic [FLOW_W-1:0] skid_flow  [2];
  logic              skid_fetch [2];
  logic [511:0]      skid_data  [2];
  logic [63:0]       skid_keep  [2];
  logic [1:0]        slot_gclk;

  assign skid_empty = (skid_count == 2'd0);
  assign r0_load    = ~r0_valid | r0_move;
  assign skid_pop   = r0_load & ~skid_empty;
  assign to_r0      = accept & r0_load & skid_empty & ~want_bubble;
  assign skid_push  = accept & ~to_r0;

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push && !skid_pop)
      skid_count_next = skid_count + 2'd1;
    else if (skid_pop && !skid_push)
      skid_count_next = skid_count - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_push)
        write_slot <= ~write_slot;
      if (skid_pop)
        read_slot <= ~read_slot;
    end
  end

  // The checks also rest while the reset pin is low. The core reset follows
  // the pin three cycles later, and after power-up the registers hold
  // anything until then. The pin is read by name, so that the checks add
  // no port.
  skid_bound: assert property (@(posedge clk) disable iff (!rst_n || !hfe.rst_n)
    !(skid_push && !skid_pop && (skid_count == 2'd2)));

  // Every accepted beat is written into the free slot straight from the
  // port, and counts only when it did not go on into R0. This keeps the hold
  // away from the slot clock gates.
  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic [FLOW_W-1:0] flow_q;
    logic              fetch_q;
    logic [511:0]      data_q;
    logic [63:0]       keep_q;

    hfe_clock_gate u_cg_slot (
      .clk     (clk),
      .en      (accept & (write_slot == k[0])),
      .scan_en (scan_en),
      .gclk    (slot_gclk[k])
    );

    always_ff @(posedge slot_gclk[k]) begin
      flow_q  <= s_axis_tuser[9:0];
      fetch_q <= in_fetch;
      data_q  <= s_axis_tdata;
      keep_q  <= s_axis_tkeep;
    end

    assign skid_flow[k]  = flow_q;
    assign skid_fetch[k] = fetch_q;
    assign skid_data[k]  = data_q;
    assign skid_keep[k]  = keep_q;
  end

  // ---------------------------------------------------------------------------
  // Port ready
  // ---------------------------------------------------------------------------
  logic pend_next;
  logic seg_closed_next;

  assign pend_next       = bubble_ins | (cmd_pend & cmd_valid);
  assign seg_closed_next = accept ? s_axis_tuser[11] : seg_closed;

  always_ff @(posedge clk) begin
    if (!rst_n)
      tready_q <= 1'b0;
    else
      tready_q <= (skid_count_next != 2'd2)
                & ~(cmd_valid & cmd_rst_n & ~pend_next & (~bubble_init | seg_closed_next));
  end

  // ---------------------------------------------------------------------------
  // R0 register
  // ---------------------------------------------------------------------------
  logic r0_beat_load;
  logic r0_gclk;

  assign r0_beat_load = skid_pop | to_r0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
      r0_cmd   <= 1'b0;
    end else if (r0_load) begin
      r0_valid <= r0_beat_load | bubble_ins;
      r0_cmd   <= ~r0_beat_load & bubble_ins;
    end
  end

  always_ff @(posedge clk) begin
    if (r0_load) begin
      if (!skid_empty) begin
        r0_flow  <= skid_flow[read_slot];
        r0_fetch <= skid_fetch[read_slot];
      end else if (bubble_ins) begin
        r0_flow  <= cmd_index;
        r0_fetch <= 1'b0;
      end else begin
        r0_flow  <= s_axis_tuser[9:0];
        r0_fetch <= in_fetch;
      end
    end
    if (bubble_ins) begin
      r0_op      <= cmd_op;
      r0_tag     <= ~cmd_tag;
      r0_operand <= cmd_operand;
    end
  end

  hfe_clock_gate u_cg_r0 (.clk(clk), .en(r0_beat_load), .scan_en(scan_en), .gclk(r0_gclk));

  always_ff @(posedge r0_gclk) begin
    if (!skid_empty) begin
      r0_data <= skid_data[read_slot];
      r0_keep <= skid_keep[read_slot];
    end else begin
      r0_data <= s_axis_tdata;
      r0_keep <= s_axis_tkeep;
    end
  end

endmodule
