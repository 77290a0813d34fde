// ============================================================================
// hfe_egress.sv   Record register and skid buffer
// ============================================================================

module hfe_egress
  import hfe_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_en,
  input  logic                   scan_en,

  // lanes
  input  logic                   in_pass,
  input  logic [LANES-1:0]       in_valid,
  input  logic [FLOW_W-1:0]      in_flow,
  input  logic [4*LANES-1:0]     in_field,
  input  logic [64*LANES-1:0]    in_chunk,
  input  logic [8*LANES-1:0]     in_mask,
  output logic                   egress_full,

  // record port
  output logic [LANES-1:0]       m_rec_valid,
  input  logic                   m_rec_ready,
  output logic [FLOW_W*LANES-1:0] m_rec_flow,
  output logic [4*LANES-1:0]     m_rec_field,
  output logic [64*LANES-1:0]    m_rec_chunk,
  output logic [8*LANES-1:0]     m_rec_mask
);

  localparam int DATA_W = FLOW_W + 4*LANES + 64*LANES + 7*LANES;

  // ---------------------------------------------------------------------------
  // Incoming record set
  // ---------------------------------------------------------------------------
  // Mask bit 7 marks the chunk's last byte, which is always the field's last
  // byte. It is 1 in every record, so it is driven as a constant, not stored.
  logic               in_push;
  logic [7*LANES-1:0] in_mask_low;
  logic [DATA_W-1:0]  in_data;

  for (genvar k = 0; k < LANES; k++) begin : g_mask
    assign in_mask_low[7*k +: 7] = in_mask[8*k +: 7];
  end

  assign in_push = in_pass & (|in_valid);
  assign in_data = {in_flow, in_field, in_chunk, in_mask_low};

  // ---------------------------------------------------------------------------
  // Record register and skid buffer
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]  rec_valid;
  logic [DATA_W-1:0] rec_data;
  logic [LANES-1:0]  skid_valid [2];
  logic [DATA_W-1:0] skid_data  [2];
  logic [1:0]        skid_count;
  logic [1:0]        skid_count_next;
  logic              skid_empty;
  logic              write_slot;
  logic              read_slot;
  logic              taken;
  logic              rec_free;
  logic              rec_load;
  logic              skid_push;
  logic              skid_pop;
  logic              rec_gclk;
  logic [1:0]        slot_gclk;

  assign skid_empty = (skid_count == 2'd0);
  assign taken      = m_rec_ready & port_en & (|rec_valid);
  assign rec_free   = ~(|rec_valid) | taken;
  assign rec_load   = rec_free & (~skid_empty | in_push);
  assign skid_pop   = rec_free & ~skid_empty;
  assign skid_push  = in_push & ~(rec_free & skid_empty);

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push && !skid_pop)
      skid_count_next = skid_count + 2'd1;
    else if (skid_pop && !skid_push)
      skid_count_next = skid_count - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count  <= 2'd0;
      write_slot  <= 1'b0;
      read_slot   <= 1'b0;
      egress_full <= 1'b0;
      rec_valid   <= '0;
    end else begin
      skid_count  <= skid_count_next;
      egress_full <= (skid_count_next == 2'd2);
      if (skid_push)
        write_slot <= ~write_slot;
      if (skid_pop)
        read_slot <= ~read_slot;
      if (rec_load)
        rec_valid <= skid_empty ? in_valid : skid_valid[read_slot];
      else if (taken)
        rec_valid <= '0;
    end
  end

  // the skid slots take the lane outputs in turn, without a data mux
  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic [LANES-1:0]  valid_q;
    logic [DATA_W-1:0] data_q;
    logic              write_k;

    assign write_k = skid_push & (write_slot == k[0]);

    always_ff @(posedge clk) begin
      if (write_k)
        valid_q <= in_valid;
    end

    hfe_clock_gate u_cg_slot (.clk(clk), .en(write_k), .scan_en(scan_en), .gclk(slot_gclk[k]));

    always_ff @(posedge slot_gclk[k]) begin
      data_q <= in_data;
    end

    assign skid_valid[k] = valid_q;
    assign skid_data[k]  = data_q;
  end

  // the record register takes the oldest record set; the choice rests on
  // registered state only
  hfe_clock_gate u_cg_rec (.clk(clk), .en(rec_load), .scan_en(scan_en), .gclk(rec_gclk));

  always_ff @(posedge rec_gclk) begin
    rec_data <= skid_empty ? in_data : skid_data[read_slot];
  end

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  assign m_rec_valid = rec_valid & {LANES{port_en}};

  // The checks also rest while the reset pin is low. The core reset follows
  // the pin three cycles later, and after power-up the registers hold
  // anything until then. The pin is read by name, so that the checks add
  // no port.
  skid_bound: assert property (@(posedge clk) disable iff (!rst_n || !hfe.rst_n)
    !(skid_push && !skid_pop && (skid_count == 2'd2)));

  for (genvar k = 0; k < LANES; k++) begin : g_rec_mask
    assign m_rec_mask[8*k +: 8] = {1'b1, rec_data[7*k +: 7]};
  end

  assign m_rec_chunk = rec_data[7*LANES +: 64*LANES];
  assign m_rec_field = rec_data[71*LANES +: 4*LANES];
  assign m_rec_flow  = {LANES{rec_data[75*LANES +: FLOW_W]}};

endmodule
