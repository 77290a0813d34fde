// ==================================================================
// scan_shift_tb.sv   shift through every scan chain of a netlist
// ==================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS       = 8;
  localparam int  MAX_CYCLES   = 16384;
  localparam int  FLUSH_MARGIN = 64;
  localparam real HALF_PERIOD  = 5.0;

  // ================================================================
  // Chains from the stitch report
  // ================================================================

  int    chain_length [CHAINS];
  string chain_clock  [CHAINS];
  int    longest;
  int    total_cycles;
  longint unsigned seed;
  int    length_arg;
  string clock_arg;

  // $value$plusargs takes a plain variable only, not an array element.
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length_arg)) begin
        $display("chain %0d missing from the plusargs", chain);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      chain_length[chain] = length_arg;
      if (!$value$plusargs($sformatf("chain%0d_clock=%%s", chain), clock_arg)) begin
        clock_arg = "unknown";
      end
      chain_clock[chain] = clock_arg;
      if (chain_length[chain] < 1) begin
        $display("chain %0d has no flops", chain);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    total_cycles = longest + FLUSH_MARGIN;
    if (total_cycles > MAX_CYCLES) begin
      $display("chains longer than %0d flops are not supported", MAX_CYCLES - FLUSH_MARGIN);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 64'h9e37_79b9_7f4a_7c15;
    end
  end

  // ================================================================
  // Design in shift mode
  // ================================================================

  // Both clocks come from one tester clock, so they are exactly in phase.
  logic             tester_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(HALF_PERIOD) tester_clock = ~tester_clock;

  hfe dut (
    .clk           (tester_clock),
    .ring_clk      (tester_clock),
    .rst_n         (1'b1),
    .ring_rst_n    (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tvalid (1'b0),
    .s_axis_tdata  (512'd0),
    .s_axis_tkeep  (64'd0),
    .s_axis_tuser  (12'd0),
    .m_rec_ready   (1'b0),
    .ring_in_data  (8'd0),
    .ring_in_frame (1'b0)
  );

  // ================================================================
  // Shift
  // ================================================================

  // scan_in changes on the falling edge and scan_out is sampled just
  // before that change. The sample of cycle m then shows the chain after
  // rising edge m-1, and a chain of N flops gives back bit m-N.
  logic [CHAINS-1:0] applied  [MAX_CYCLES];
  logic [CHAINS-1:0] observed [MAX_CYCLES];
  longint unsigned   pattern;

  initial begin
    #1;
    pattern = seed;
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge tester_clock);
      observed[cycle] = scan_out;
      pattern = pattern ^ (pattern << 13);
      pattern = pattern ^ (pattern >> 7);
      pattern = pattern ^ (pattern << 17);
      applied[cycle] = pattern[CHAINS-1:0];
      scan_in = applied[cycle];
    end
    check_chains();
    $finish;
  end

  // ================================================================
  // Check
  // ================================================================

  // Expected bit of chain at cycle m for a length and an inversion
  function automatic logic expected_bit(int chain, int cycle, int length, logic invert);
    return applied[cycle - length][chain] ^ invert;
  endfunction

  function automatic string polarity_name(logic invert);
    return invert ? "inverted" : "not inverted";
  endfunction

  // Length and inversion that explain the last samples of a failing
  // chain, or a length of -1 when none does
  task automatic find_length(input int chain, output int found, output logic invert);
    int first;
    bit match;
    first = total_cycles - FLUSH_MARGIN;
    found = -1;
    invert = 1'b0;
    for (int length = 1; length <= first && found < 0; length++) begin
      for (int polarity = 0; polarity < 2 && found < 0; polarity++) begin
        match = 1'b1;
        for (int cycle = first; cycle < total_cycles && match; cycle++) begin
          if (observed[cycle][chain] !== expected_bit(chain, cycle, length, polarity[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          found = length;
          invert = polarity[0];
        end
      end
    end
  endtask

  task automatic check_chains();
    int   failures;
    int   length;
    logic invert;
    logic expected;
    logic seen;
    int   found;
    logic found_invert;
    bit   failed;

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_length[chain];
      invert = length[0];
      failed = 1'b0;

      for (int cycle = length; cycle < total_cycles && !failed; cycle++) begin
        expected = expected_bit(chain, cycle, length, invert);
        seen     = observed[cycle][chain];
        if (seen !== expected) begin
          failed = 1'b1;
          find_length(chain, found, found_invert);
          if (found > 0) begin
            $display("chain %0d clock %s length %0d FAIL at cycle %0d: scan_out[%0d] is %b, expected %b (shifts as %0d flops, %s)",
                     chain, chain_clock[chain], length, cycle, chain, seen, expected,
                     found, polarity_name(found_invert));
          end else begin
            $display("chain %0d clock %s length %0d FAIL at cycle %0d: scan_out[%0d] is %b, expected %b",
                     chain, chain_clock[chain], length, cycle, chain, seen, expected);
          end
        end
      end

      if (failed) begin
        failures++;
      end else begin
        $display("chain %0d clock %s length %0d PASS (%0d cycles checked, %s)",
                 chain, chain_clock[chain], length, total_cycles - length,
                 polarity_name(invert));
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
  endtask

endmodule
