// ----------------------------------------------------------------------
// cse_scan_tb.sv    Shift test through every scan chain
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module cse_scan_tb;

  localparam int  CHAINS = 16;
  localparam real PERIOD = 10.0;

  logic        clk = 1'b0;
  logic        smp_tready;
  logic        pkt_in_tready;
  logic        pkt_out_tvalid;
  logic        pkt_out_tlast;
  logic [63:0] pkt_out_tdata;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Both clocks take the tester's one waveform in shift mode
  cse_top dut (
    .clk_core       (clk),
    .rst_core_n     (1'b1),
    .smp_tvalid     (1'b0),
    .smp_tready     (smp_tready),
    .smp_tdata      (48'h0),
    .smp_hf_strobe  (1'b0),
    .clk_fab        (clk),
    .rst_fab_n      (1'b1),
    .pkt_in_tvalid  (1'b0),
    .pkt_in_tready  (pkt_in_tready),
    .pkt_in_tlast   (1'b0),
    .pkt_in_tdata   (64'h0),
    .pkt_out_tvalid (pkt_out_tvalid),
    .pkt_out_tready (1'b0),
    .pkt_out_tlast  (pkt_out_tlast),
    .pkt_out_tdata  (pkt_out_tdata),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // ====================================================================
  // Chain lengths and pattern
  // ====================================================================

  int          length [CHAINS];
  int          longest = 0;
  int          cycles;
  logic [15:0] shifted [$];
  int          mismatches [CHAINS];
  int          unknowns [CHAINS];
  int          compared [CHAINS];
  logic [31:0] lfsr = 32'h1ACE_5EED;

  function automatic logic [15:0] next_pattern();
    for (int i = 0; i < 16; i++) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    end
    return lfsr[15:0];
  endfunction

  initial begin
    int failed;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c])) begin
        $display("SCAN FAIL no length given for chain %0d", c);
        $finish;
      end
      if (length[c] > longest) longest = length[c];
      mismatches[c] = 0;
      unknowns[c] = 0;
      compared[c] = 0;
    end
    cycles = 2 * longest + 64;

    // scan_in changes on the falling edge, and scan_out is read a quarter
    // period after each rising edge
    @(negedge clk);
    for (int k = 0; k < cycles; k++) begin
      scan_in = next_pattern();
      shifted.push_back(scan_in);
      @(posedge clk);
      #(PERIOD / 4.0);
      for (int c = 0; c < CHAINS; c++) begin
        int entered;
        logic expected;
        entered = k - length[c] + 1;
        if (entered < 0) continue;
        expected = shifted[entered][c] ^ length[c][0];
        compared[c]++;
        if ($isunknown(scan_out[c])) begin
          unknowns[c]++;
        end else if (scan_out[c] !== expected) begin
          mismatches[c]++;
        end
      end
      @(negedge clk);
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d  length %4d  compared %5d  mismatches %5d  unknown %5d",
               c, length[c], compared[c], mismatches[c], unknowns[c]);
      if (mismatches[c] || unknowns[c] || compared[c] < length[c]) failed++;
    end
    if (failed == 0) begin
      $display("SCAN PASS %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);
    end else begin
      $display("SCAN FAIL %0d of %0d chains, %0d shift cycles", failed, CHAINS, cycles);
    end
    $finish;
  end

endmodule
