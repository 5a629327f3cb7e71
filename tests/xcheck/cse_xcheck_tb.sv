// ----------------------------------------------------------------------
// cse_xcheck_tb.sv    Four-state check of outputs after reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module cse_xcheck_tb;

  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fab_n = 1'b0;
  logic        smp_tvalid = 1'b0;
  logic        smp_tready;
  logic [47:0] smp_tdata = '0;
  logic        smp_hf_strobe = 1'b0;
  logic        pkt_in_tvalid = 1'b0;
  logic        pkt_in_tready;
  logic        pkt_in_tlast = 1'b0;
  logic [63:0] pkt_in_tdata = '0;
  logic        pkt_out_tvalid;
  logic        pkt_out_tready = 1'b0;
  logic        pkt_out_tlast;
  logic [63:0] pkt_out_tdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  int          errors = 0;
  int          replies = 0;
  int          samples = 0;
  logic        checking = 1'b0;

  cse_top dut (.*);

  always #0.5 clk_core = ~clk_core;

  initial begin
    #0.37;
    forever #1.0 clk_fab = ~clk_fab;
  end

  // scan_out is left out: after stitching it shows the last flop of a
  // chain, which may be a datapath register without reset.
  task automatic check_outputs(string where);
    if ($isunknown({smp_tready, pkt_in_tready, pkt_out_tvalid})) begin
      $error("unknown handshake output %s: smp_tready=%b pkt_in_tready=%b pkt_out_tvalid=%b",
             where, smp_tready, pkt_in_tready, pkt_out_tvalid);
      errors++;
    end
    if (pkt_out_tvalid === 1'b1 && $isunknown({pkt_out_tlast, pkt_out_tdata})) begin
      $error("unknown report beat %s: tlast=%b tdata=%h", where, pkt_out_tlast, pkt_out_tdata);
      errors++;
    end
  endtask

  // Accepted beats on both ports
  always @(posedge clk_core) begin
    if (smp_tvalid === 1'b1 && smp_tready === 1'b1) begin
      samples++;
    end
  end

  always @(posedge clk_fab) begin
    if (pkt_out_tvalid === 1'b1 && pkt_out_tready === 1'b1) begin
      replies++;
    end
  end

  initial begin
    repeat (40) @(posedge clk_fab);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;

    // Settle time after the synchronizers; pkt_out is held back first, so
    // that an output register without reset cannot recover through it.
    repeat (24) @(posedge clk_core);
    checking = 1'b1;
    @(negedge clk_core);
    smp_tvalid = 1'b1;
    smp_tdata = 48'h5A5_A5A5_A5A5;
    repeat (200) begin
      @(negedge clk_core);
      check_outputs("after reset");
    end

    // One register read must come back without unknown bits
    pkt_out_tready = 1'b1;
    @(negedge clk_fab);
    while (pkt_in_tready !== 1'b1) @(negedge clk_fab);
    pkt_in_tvalid = 1'b1;
    pkt_in_tlast = 1'b1;
    pkt_in_tdata = {8'h02, 8'h5A, 8'h00, 8'h00, 32'h0};
    @(posedge clk_fab);
    while (pkt_in_tready !== 1'b1) @(posedge clk_fab);
    @(negedge clk_fab);
    pkt_in_tvalid = 1'b0;
    repeat (400) begin
      @(negedge clk_core);
      check_outputs("after a register read");
    end

    if (samples == 0) begin
      $error("the sample port accepted no beat");
      errors++;
    end
    if (replies != 1) begin
      $error("expected one reply beat to CFG_READ, saw %0d", replies);
      errors++;
    end
    if (errors == 0) begin
      $display("XCHECK PASS 0 unknown control values in 600 clk_core cycles after reset, %0d samples, %0d reply beats",
               samples, replies);
    end else begin
      $display("XCHECK FAIL %0d unknown control values or missing replies in 600 clk_core cycles after reset", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $error("watchdog");
    $finish;
  end

endmodule
