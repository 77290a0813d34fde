// ============================================================================
// hfe_lockstep.sv   Candidate and reference extractor in lock-step
// ============================================================================

module hfe #(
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

  // ===========================================================================
  // Candidate, driving the ports
  // ===========================================================================
  cand_hfe #(.LANES(LANES)) u_cand (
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

  // ===========================================================================
  // Reference
  // ===========================================================================
  logic                gold_s_axis_tready;
  logic [LANES-1:0]    gold_m_rec_valid;
  logic [10*LANES-1:0] gold_m_rec_flow;
  logic [4*LANES-1:0]  gold_m_rec_field;
  logic [64*LANES-1:0] gold_m_rec_chunk;
  logic [8*LANES-1:0]  gold_m_rec_mask;
  logic [7:0]          gold_ring_out_data;
  logic                gold_ring_out_frame;
  logic [7:0]          gold_scan_out;

  gold_hfe #(.LANES(LANES)) u_gold (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (gold_s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tuser   (s_axis_tuser),
    .m_rec_valid    (gold_m_rec_valid),
    .m_rec_ready    (m_rec_ready),
    .m_rec_flow     (gold_m_rec_flow),
    .m_rec_field    (gold_m_rec_field),
    .m_rec_chunk    (gold_m_rec_chunk),
    .m_rec_mask     (gold_m_rec_mask),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (gold_ring_out_data),
    .ring_out_frame (gold_ring_out_frame),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (gold_scan_out)
  );

  // ===========================================================================
  // Comparison
  // ===========================================================================
  // Nothing is compared before the first clock edge that samples rst_n low,
  // because until then both copies hold their start values. Every port is
  // compared on the rising edge of its own clock, as the bench samples it.
  // Record fields that differ while neither copy shows a valid record are
  // also counted apart, because registers without reset start at different
  // random values in the two copies when the run randomizes them.
  localparam int PRINT_LIMIT = 20;
  localparam int ERROR_LIMIT = 3;
  localparam int WIDTH       = 64 * LANES;

  bit      core_armed = 1'b0;
  bit      ring_armed = 1'b0;
  longint  core_cycles = 0;
  longint  ring_cycles = 0;
  longint  mismatches = 0;
  longint  idle_mismatches = 0;
  longint  port_mismatches [string];
  realtime first_time [string];
  realtime last_time [string];

  task automatic compare(string port, logic [WIDTH-1:0] cand, logic [WIDTH-1:0] gold, bit idle = 1'b0);
    if (cand !== gold) begin
      mismatches++;
      if (idle)
        idle_mismatches++;
      if (!port_mismatches.exists(port)) begin
        port_mismatches[port] = 0;
        first_time[port] = $realtime;
      end
      port_mismatches[port]++;
      last_time[port] = $realtime;
      if (mismatches <= PRINT_LIMIT)
        $display("LOCKSTEP MISMATCH %0t %s %0h %0h", $realtime, port, cand, gold);
      if (mismatches <= ERROR_LIMIT)
        $error("lock-step mismatch on %s at %0t", port, $realtime);
    end
  endtask

  // core clock ports
  always @(posedge clk) begin
    bit idle;
    if (core_armed) begin
      core_cycles++;
      idle = (m_rec_valid == '0) && (gold_m_rec_valid == '0);
      compare("s_axis_tready", WIDTH'(s_axis_tready), WIDTH'(gold_s_axis_tready));
      compare("m_rec_valid",   WIDTH'(m_rec_valid),   WIDTH'(gold_m_rec_valid));
      compare("m_rec_flow",    WIDTH'(m_rec_flow),    WIDTH'(gold_m_rec_flow),  idle);
      compare("m_rec_field",   WIDTH'(m_rec_field),   WIDTH'(gold_m_rec_field), idle);
      compare("m_rec_chunk",   WIDTH'(m_rec_chunk),   WIDTH'(gold_m_rec_chunk), idle);
      compare("m_rec_mask",    WIDTH'(m_rec_mask),    WIDTH'(gold_m_rec_mask),  idle);
      compare("scan_out",      WIDTH'(scan_out),      WIDTH'(gold_scan_out));
    end
    if (!rst_n)
      core_armed = 1'b1;
  end

  // ring clock ports
  always @(posedge ring_clk) begin
    if (ring_armed) begin
      ring_cycles++;
      compare("ring_out_data",  WIDTH'(ring_out_data),  WIDTH'(gold_ring_out_data));
      compare("ring_out_frame", WIDTH'(ring_out_frame), WIDTH'(gold_ring_out_frame));
    end
    if (!rst_n)
      ring_armed = 1'b1;
  end

  // summary
  final begin
    foreach (port_mismatches[port])
      $display("LOCKSTEP PORT %s MISMATCHES %0d FIRST %0t LAST %0t", port, port_mismatches[port],
               first_time[port], last_time[port]);
    $display("LOCKSTEP RING CYCLES %0d", ring_cycles);
    $display("LOCKSTEP IDLE MISMATCHES %0d", idle_mismatches);
    $display("LOCKSTEP CYCLES %0d MISMATCHES %0d", core_cycles, mismatches);
  end

endmodule
