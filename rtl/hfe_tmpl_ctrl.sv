// ============================================================================
// hfe_tmpl_ctrl.sv   Template macro, class table and type map
// ============================================================================

module hfe_tmpl_ctrl
  import hfe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // R2 slot
  input  logic         advance_front,
  input  logic         r2_valid,
  input  logic         r2_cmd,
  input  logic [2:0]   r2_op,

  // R3 slot
  input  logic         r3_valid,
  input  logic         r3_new,
  input  logic         r3_cmd,
  input  logic [2:0]   r3_op,
  input  logic         r3_tag,
  input  logic         tmpl_rd,
  input  logic [5:0]   tmpl_addr,

  // R4 slot
  input  logic         r4_valid,
  input  logic         r4_new,
  input  logic         r4_cmd,
  input  logic [2:0]   r4_op,
  input  logic         r4_tag,

  // ring command
  input  logic         cmd_live,
  input  logic         cmd_tag,
  input  logic [9:0]   cmd_index,
  input  logic [255:0] cmd_data,
  output logic [255:0] rd_data,
  output logic         table_done,
  output logic         read_done,

  // to the header and descriptor stages
  output logic [127:0] class_table,
  output logic [767:0] type_map,
  output logic [255:0] tmpl_data
);

  // ---------------------------------------------------------------------------
  // Commands at R3
  // ---------------------------------------------------------------------------
  logic r3_act;
  logic tmpl_write;
  logic tmpl_read_cmd;
  logic class_write;
  logic tmap_write;

  assign r3_act        = r3_valid & r3_cmd & cmd_live & (r3_tag == cmd_tag);
  assign tmpl_write    = r3_act & r3_new & (r3_op == OP_TMPL_WR);
  assign tmpl_read_cmd = r3_act & (r3_op == OP_TMPL_RD);
  assign tmap_write    = r3_act & r3_new & (r3_op == OP_TMAP_WR);
  assign table_done    = tmpl_write | tmap_write | class_write;

  // A class write acts as its bubble leaves R2, so that every slot behind it
  // reads the registered table and no bypass sits in front of the header.
  assign class_write = advance_front & r2_valid & r2_cmd & (r2_op == OP_CLASS_WR);

  // ---------------------------------------------------------------------------
  // Class table and type map
  // ---------------------------------------------------------------------------
  // Entries are written through a decode of the index. A part-select with a
  // variable base becomes a shift in Yosys, and the design as Yosys reads it,
  // written back for the mutant check, then simulates in Verilator with only
  // entry 0 ever written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_table <= '0;
    end else if (class_write) begin
      for (int c = 0; c < 4; c++) begin
        if (cmd_index[1:0] == 2'(c))
          class_table[32*c +: 32] <= cmd_data[31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      type_map <= '0;
    end else if (tmap_write) begin
      for (int t = 0; t < 128; t++) begin
        if (cmd_index[6:0] == 7'(t))
          type_map[6*t +: 6] <= cmd_data[5:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Template macro
  // ---------------------------------------------------------------------------
  logic         macro_ce;
  logic [5:0]   macro_addr;
  logic [255:0] macro_rdata;

  assign macro_ce   = tmpl_rd | tmpl_read_cmd | tmpl_write;
  assign macro_addr = r3_cmd ? cmd_index[5:0] : tmpl_addr;

  hfe_sram_64x256 u_tmpl (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (tmpl_write),
    .addr  (macro_addr),
    .wdata (cmd_data),
    .rdata (macro_rdata)
  );

  // ---------------------------------------------------------------------------
  // Capture in the first R4 cycle, held for the rest of the slot
  // ---------------------------------------------------------------------------
  logic [255:0] tmpl_hold;
  logic         hold_gclk;
  logic         read_capture;
  logic         rd_gclk;

  hfe_clock_gate u_cg_hold (.clk(clk), .en(r4_new), .scan_en(scan_en), .gclk(hold_gclk));

  always_ff @(posedge hold_gclk) begin
    tmpl_hold <= macro_rdata;
  end

  assign tmpl_data = r4_new ? macro_rdata : tmpl_hold;

  // ---------------------------------------------------------------------------
  // Template read data for the ring node
  // ---------------------------------------------------------------------------
  assign read_capture = r4_valid & r4_new & r4_cmd & (r4_op == OP_TMPL_RD) & cmd_live & (r4_tag == cmd_tag);
  assign read_done    = read_capture;

  hfe_clock_gate u_cg_rd (.clk(clk), .en(read_capture), .scan_en(scan_en), .gclk(rd_gclk));

  always_ff @(posedge rd_gclk) begin
    rd_data <= macro_rdata;
  end

endmodule
