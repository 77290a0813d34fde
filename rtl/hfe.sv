// ============================================================================
// hfe.sv   Header field extractor top level
// ============================================================================

module hfe
  import hfe_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,

  input  logic                    s_axis_tvalid,
  output logic                    s_axis_tready,
  input  logic [511:0]            s_axis_tdata,
  input  logic [63:0]             s_axis_tkeep,
  input  logic [11:0]             s_axis_tuser,

  output logic [LANES-1:0]        m_rec_valid,
  input  logic                    m_rec_ready,
  output logic [10*LANES-1:0]     m_rec_flow,
  output logic [4*LANES-1:0]      m_rec_field,
  output logic [64*LANES-1:0]     m_rec_chunk,
  output logic [8*LANES-1:0]      m_rec_mask,

  input  logic [7:0]              ring_in_data,
  input  logic                    ring_in_frame,
  output logic [7:0]              ring_out_data,
  output logic                    ring_out_frame,

  input  logic                    scan_en,
  input  logic [7:0]              scan_in,
  output logic [7:0]              scan_out
);

  assign scan_out = 8'd0;

  // ===========================================================================
  // Resets
  // ===========================================================================
  logic core_rst_pre_n;
  logic core_rst_n;
  logic ring_rst_pre_n;
  logic ring_rst_n_sync;
  logic ring_rst_seen_n;
  logic core_rst_seen_n;
  logic cdc_core_rst_n;
  logic ring_side_rst_n;
  logic port_en;

  hfe_reset_sync u_core_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_pre_n   (core_rst_pre_n),
    .rst_n       (core_rst_n)
  );

  hfe_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_async_n (ring_rst_n),
    .rst_pre_n   (ring_rst_pre_n),
    .rst_n       (ring_rst_n_sync)
  );

  hfe_sync #(.WIDTH(1)) u_ring_reset_to_core (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (ring_rst_seen_n)
  );

  hfe_sync #(.WIDTH(1)) u_core_reset_to_ring (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_rst_seen_n)
  );

  assign cdc_core_rst_n  = core_rst_n & ring_rst_seen_n;
  assign ring_side_rst_n = ring_rst_n_sync & core_rst_seen_n;
  assign port_en         = core_rst_pre_n & core_rst_n;

  // ===========================================================================
  // Ring node and crossing
  // ===========================================================================
  logic         cmd_req;
  logic         cmd_ack_ring;
  logic [2:0]   cmd_op;
  logic [9:0]   cmd_index;
  logic [255:0] cmd_data;
  logic [255:0] rd_data;
  logic         cmd_valid;
  logic         cmd_done;
  logic         cmd_live;
  logic         cmd_tag;
  logic         table_done;
  logic         read_done;
  logic         init_done;

  hfe_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .rst_n          (ring_side_rst_n),
    .core_in_reset  (~core_rst_seen_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .cmd_req        (cmd_req),
    .cmd_ack        (cmd_ack_ring),
    .cmd_op         (cmd_op),
    .cmd_index      (cmd_index),
    .cmd_data       (cmd_data),
    .rd_data        (rd_data)
  );

  hfe_ring_cdc u_ring_cdc (
    .clk          (clk),
    .core_rst_n   (cdc_core_rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_side_rst_n),
    .cmd_req      (cmd_req),
    .cmd_ack_ring (cmd_ack_ring),
    .cmd_valid    (cmd_valid),
    .cmd_done     (cmd_done)
  );

  assign cmd_done = table_done | read_done | init_done;

  // ===========================================================================
  // R0: ingress
  // ===========================================================================
  logic              r0_move;
  logic              r0_valid;
  logic              r0_cmd;
  logic [2:0]        r0_op;
  logic              r0_tag;
  logic [FLOW_W-1:0] r0_flow;
  logic              r0_fetch;
  logic [7:0]        r0_operand;
  logic [511:0]      r0_data;
  logic [63:0]       r0_keep;

  hfe_ingress u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_en       (port_en),
    .scan_en       (scan_en),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tuser  (s_axis_tuser),
    .cmd_rst_n     (cdc_core_rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_index     (cmd_index),
    .cmd_operand   (cmd_data[7:0]),
    .cmd_done      (cmd_done),
    .cmd_live      (cmd_live),
    .cmd_tag       (cmd_tag),
    .r0_move       (r0_move),
    .r0_valid      (r0_valid),
    .r0_cmd        (r0_cmd),
    .r0_op         (r0_op),
    .r0_tag        (r0_tag),
    .r0_flow       (r0_flow),
    .r0_fetch      (r0_fetch),
    .r0_operand    (r0_operand),
    .r0_data       (r0_data),
    .r0_keep       (r0_keep)
  );

  // ===========================================================================
  // R1, R2: aligner and context control
  // ===========================================================================
  logic              advance_front;
  logic              advance_back;
  logic              advance_lanes;
  logic              load_r1;
  logic              load_r2;
  logic [6:0]        r2_count;
  logic [511:0]      beat_packed;
  logic              egress_full;
  logic              r6_more;
  logic              r3_repass;
  logic              advance_r3;
  logic              skid_full;
  logic              r3_in_cmd;
  logic [63:0]       r3_in_state;
  logic [63:0]       skid_state;
  logic              r2_valid;
  logic              r2_cmd;
  logic [2:0]        r2_op;
  logic              r2_tag;
  logic              r2_fetch;
  logic [FLOW_W-1:0] r2_flow;
  logic [127:0]      r2_residue;
  logic [63:0]       r2_state;
  logic              r4_valid;
  logic              r4_wb;
  logic [FLOW_W-1:0] r4_flow;
  logic              r5_valid;
  logic              r5_wb;
  logic              r5_init;
  logic              r5_tag;
  logic [FLOW_W-1:0] r5_flow;
  logic [127:0]      wb_residue;
  logic [63:0]       wb_state;

  hfe_aligner u_aligner (
    .clk         (clk),
    .scan_en     (scan_en),
    .r0_data     (r0_data),
    .r0_keep     (r0_keep),
    .load_r1     (load_r1),
    .load_r2     (load_r2),
    .r2_count    (r2_count),
    .beat_packed (beat_packed)
  );

  hfe_ctx_ctrl u_ctx_ctrl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .r0_valid      (r0_valid),
    .r0_cmd        (r0_cmd),
    .r0_op         (r0_op),
    .r0_tag        (r0_tag),
    .r0_flow       (r0_flow),
    .r0_fetch      (r0_fetch),
    .r0_operand    (r0_operand),
    .cmd_live      (cmd_live),
    .cmd_tag       (cmd_tag),
    .egress_full   (egress_full),
    .r6_more       (r6_more),
    .skid_full     (skid_full),
    .r4_valid      (r4_valid),
    .r4_wb         (r4_wb),
    .r4_flow       (r4_flow),
    .r5_valid      (r5_valid),
    .r5_wb         (r5_wb),
    .r5_init       (r5_init),
    .r5_tag        (r5_tag),
    .r5_flow       (r5_flow),
    .wb_residue    (wb_residue),
    .wb_state      (wb_state),
    .r0_move       (r0_move),
    .advance_front (advance_front),
    .advance_back  (advance_back),
    .advance_lanes (advance_lanes),
    .load_r1       (load_r1),
    .load_r2       (load_r2),
    .r2_valid      (r2_valid),
    .r2_cmd        (r2_cmd),
    .r2_op         (r2_op),
    .r2_tag        (r2_tag),
    .r2_fetch      (r2_fetch),
    .r2_flow       (r2_flow),
    .r2_residue    (r2_residue),
    .r2_state      (r2_state),
    .init_done     (init_done)
  );

  // ===========================================================================
  // R3: merge and header
  // ===========================================================================
  logic                 sel_forward;
  logic                 sel_recent;
  logic [HIST-1:0]      sel_history;
  logic                 hist_load;
  logic [127:0]         r4_residue;
  logic [63:0]          r4_state;
  logic [20:0]          r4_next_base;
  logic [18:0]          r4_next_add;
  logic                 r3_valid;
  logic                 r3_new;
  logic                 r3_cmd;
  logic [2:0]           r3_op;
  logic                 r3_tag;
  logic [FLOW_W-1:0]    r3_flow;
  logic [6:0]           r3_count;
  logic [1:0]           r3_class;
  logic [4:0]           r3_field_idx;
  logic [639:0]         window;
  logic [8*LWIN_B-1:0]  lane_window;
  logic [127:0]         residue_next;
  logic [4:0]           res_count_next;
  logic [127:0]         class_table;
  logic [1:0]           class_entering;
  logic [767:0]         type_map;
  logic [H_W-1:0]       pass_hdr;
  logic                 pass_tmpl_ok;
  logic                 pass_closed;
  logic                 pass_first;
  logic                 pass_wb;
  logic [5:0]           out_tmpl;
  logic                 out_tmpl_ok;
  logic                 out_len_ok;
  logic [H_W-1:0]       out_hdr_pos;
  logic [20:0]          out_next_base;
  logic [18:0]          out_next_add;
  logic                 tmpl_rd;
  logic [5:0]           tmpl_addr;

  assign advance_r3 = advance_back & ~r3_repass;

  hfe_merge u_merge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .advance_front  (advance_front),
    .advance_r3     (advance_r3),
    .cmd_live       (cmd_live),
    .cmd_tag        (cmd_tag),
    .r2_valid       (r2_valid),
    .r2_cmd         (r2_cmd),
    .r2_op          (r2_op),
    .r2_tag         (r2_tag),
    .r2_fetch       (r2_fetch),
    .r2_flow        (r2_flow),
    .r2_residue     (r2_residue),
    .r2_state       (r2_state),
    .r2_count       (r2_count),
    .beat_packed    (beat_packed),
    .r4_flow        (r4_flow),
    .r4_residue     (r4_residue),
    .r4_state       (r4_state),
    .skid_full      (skid_full),
    .skid_state     (skid_state),
    .in_cmd         (r3_in_cmd),
    .in_state       (r3_in_state),
    .sel_forward    (sel_forward),
    .sel_recent     (sel_recent),
    .sel_history    (sel_history),
    .hist_load      (hist_load),
    .class_entering (class_entering),
    .r3_valid       (r3_valid),
    .r3_new         (r3_new),
    .r3_cmd         (r3_cmd),
    .r3_op          (r3_op),
    .r3_tag         (r3_tag),
    .r3_flow        (r3_flow),
    .r3_count       (r3_count),
    .r3_class       (r3_class),
    .r3_field_idx   (r3_field_idx),
    .window         (window),
    .lane_window    (lane_window),
    .residue_next   (residue_next),
    .res_count_next (res_count_next)
  );

  hfe_header u_header (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .advance_r3    (advance_r3),
    .advance_back  (advance_back),
    .in_cmd        (r3_in_cmd),
    .in_state      (r3_in_state),
    .skid_full     (skid_full),
    .skid_state    (skid_state),
    .r2_state      (r2_state),
    .sel_forward   (sel_forward),
    .sel_recent    (sel_recent),
    .sel_history   (sel_history),
    .hist_load     (hist_load),
    .class_entering (class_entering),
    .r4_state      (r4_state),
    .r4_next_base  (r4_next_base),
    .r4_next_add   (r4_next_add),
    .r3_valid      (r3_valid),
    .r3_cmd        (r3_cmd),
    .r3_op         (r3_op),
    .r3_class      (r3_class),
    .r3_count      (r3_count),
    .window        (window),
    .class_table   (class_table),
    .type_map      (type_map),
    .r3_repass     (r3_repass),
    .pass_hdr      (pass_hdr),
    .pass_tmpl_ok  (pass_tmpl_ok),
    .pass_closed   (pass_closed),
    .pass_first    (pass_first),
    .pass_wb       (pass_wb),
    .out_tmpl      (out_tmpl),
    .out_tmpl_ok   (out_tmpl_ok),
    .out_len_ok    (out_len_ok),
    .out_hdr_pos   (out_hdr_pos),
    .out_next_base (out_next_base),
    .out_next_add  (out_next_add),
    .tmpl_rd       (tmpl_rd),
    .tmpl_addr     (tmpl_addr)
  );

  // ===========================================================================
  // Template macro and tables
  // ===========================================================================
  logic         r4_new;
  logic         r4_cmd;
  logic [2:0]   r4_op;
  logic         r4_tag;
  logic [255:0] tmpl_data;

  hfe_tmpl_ctrl u_tmpl_ctrl (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .advance_front (advance_front),
    .r2_valid    (r2_valid),
    .r2_cmd      (r2_cmd),
    .r2_op       (r2_op),
    .r3_valid    (r3_valid),
    .r3_new      (r3_new),
    .r3_cmd      (r3_cmd),
    .r3_op       (r3_op),
    .r3_tag      (r3_tag),
    .tmpl_rd     (tmpl_rd),
    .tmpl_addr   (tmpl_addr),
    .r4_valid    (r4_valid),
    .r4_new      (r4_new),
    .r4_cmd      (r4_cmd),
    .r4_op       (r4_op),
    .r4_tag      (r4_tag),
    .cmd_live    (cmd_live),
    .cmd_tag     (cmd_tag),
    .cmd_index   (cmd_index),
    .cmd_data    (cmd_data),
    .rd_data     (rd_data),
    .table_done  (table_done),
    .read_done   (read_done),
    .class_table (class_table),
    .type_map    (type_map),
    .tmpl_data   (tmpl_data)
  );

  // ===========================================================================
  // R4 to R6: descriptors and field select
  // ===========================================================================
  logic                r6_valid;
  logic [FLOW_W-1:0]   r6_flow;
  logic [8*LWIN_B-1:0] r6_window;
  logic [LANES-1:0]    lane_valid;
  logic [4*LANES-1:0]  lane_field;
  logic [6*LANES-1:0]  lane_offset;
  logic [3*LANES-1:0]  lane_size;

  hfe_desc #(.LANES(LANES)) u_desc (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .advance_back   (advance_back),
    .advance_lanes  (advance_lanes),
    .r3_valid       (r3_valid),
    .r3_cmd         (r3_cmd),
    .r3_op          (r3_op),
    .r3_tag         (r3_tag),
    .r3_flow        (r3_flow),
    .r3_count       (r3_count),
    .r3_class       (r3_class),
    .r3_field_idx   (r3_field_idx),
    .pass_hdr       (pass_hdr),
    .pass_tmpl_ok   (pass_tmpl_ok),
    .pass_closed    (pass_closed),
    .pass_first     (pass_first),
    .pass_wb        (pass_wb),
    .lane_window    (lane_window),
    .residue_next   (residue_next),
    .res_count_next (res_count_next),
    .out_tmpl       (out_tmpl),
    .out_tmpl_ok    (out_tmpl_ok),
    .out_len_ok     (out_len_ok),
    .out_hdr_pos    (out_hdr_pos),
    .out_next_base  (out_next_base),
    .out_next_add   (out_next_add),
    .tmpl_data      (tmpl_data),
    .r4_valid       (r4_valid),
    .r4_new         (r4_new),
    .r4_cmd         (r4_cmd),
    .r4_op          (r4_op),
    .r4_tag         (r4_tag),
    .r4_wb          (r4_wb),
    .r4_flow        (r4_flow),
    .r4_residue     (r4_residue),
    .r4_state       (r4_state),
    .r4_next_base   (r4_next_base),
    .r4_next_add    (r4_next_add),
    .r5_valid       (r5_valid),
    .r5_wb          (r5_wb),
    .r5_init        (r5_init),
    .r5_tag         (r5_tag),
    .r5_flow        (r5_flow),
    .wb_residue     (wb_residue),
    .wb_state       (wb_state),
    .r6_more        (r6_more),
    .r6_valid       (r6_valid),
    .r6_flow        (r6_flow),
    .r6_window      (r6_window),
    .lane_valid     (lane_valid),
    .lane_field     (lane_field),
    .lane_offset    (lane_offset),
    .lane_size      (lane_size)
  );

  // ===========================================================================
  // Lanes and record port
  // ===========================================================================
  logic [64*LANES-1:0] lane_chunk;
  logic [8*LANES-1:0]  lane_mask;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    hfe_lane u_lane (
      .window (r6_window),
      .offset (lane_offset[6*k +: 6]),
      .size   (lane_size[3*k +: 3]),
      .chunk  (lane_chunk[64*k +: 64]),
      .mask   (lane_mask[8*k +: 8])
    );
  end

  hfe_egress #(.LANES(LANES)) u_egress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .port_en     (port_en),
    .scan_en     (scan_en),
    .in_pass     (advance_lanes & r6_valid),
    .in_valid    (lane_valid),
    .in_flow     (r6_flow),
    .in_field    (lane_field),
    .in_chunk    (lane_chunk),
    .in_mask     (lane_mask),
    .egress_full (egress_full),
    .m_rec_valid (m_rec_valid),
    .m_rec_ready (m_rec_ready),
    .m_rec_flow  (m_rec_flow),
    .m_rec_field (m_rec_field),
    .m_rec_chunk (m_rec_chunk),
    .m_rec_mask  (m_rec_mask)
  );

endmodule
