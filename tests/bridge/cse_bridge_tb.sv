// ----------------------------------------------------------------------
// cse_bridge_tb.sv    Reset order of the packet bridge
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module cse_bridge_tb;

  import cse_pkg::*;

  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime FAB_PERIOD  = 2.0;
  localparam int      STEP_PS     = 10;
  localparam int      PHASES      = 2000 / STEP_PS;
  localparam int      RESET_EDGES = 20;
  localparam int      SHOWN       = 5;

  localparam logic [64:0] ABORT_BEAT = {1'b1, OP_ABORT, 56'd0};

  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fab_n = 1'b0;

  logic        pkt_in_tvalid = 1'b0;
  logic        pkt_in_tready;
  logic        pkt_in_tlast = 1'b1;
  logic [63:0] pkt_in_tdata = '0;
  logic        pkt_out_tvalid;
  logic        pkt_out_tready = 1'b0;
  logic        pkt_out_tlast;
  logic [63:0] pkt_out_tdata;

  logic        core_port_rst;
  logic        core_rst;
  logic        packet_rst;
  logic        in_valid;
  logic        in_ready = 1'b1;
  logic [63:0] in_data;
  logic        in_last;
  logic        out_valid = 1'b0;
  logic        out_ready;
  logic [63:0] out_data = '0;
  logic        out_last = 1'b0;

  cse_pkt_bridge dut (
    .clk_core       (clk_core),
    .clk_fab        (clk_fab),
    .rst_core_n     (rst_core_n),
    .rst_fab_n      (rst_fab_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .pkt_in_tvalid  (pkt_in_tvalid),
    .pkt_in_tready  (pkt_in_tready),
    .pkt_in_tlast   (pkt_in_tlast),
    .pkt_in_tdata   (pkt_in_tdata),
    .pkt_out_tvalid (pkt_out_tvalid),
    .pkt_out_tready (pkt_out_tready),
    .pkt_out_tlast  (pkt_out_tlast),
    .pkt_out_tdata  (pkt_out_tdata),
    .core_port_rst  (core_port_rst),
    .core_rst       (core_rst),
    .packet_rst     (packet_rst),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_last        (in_last),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_last       (out_last)
  );

  // clk_fab rises 130 ps ahead of every other clk_core rising edge
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #0.37;
    forever #(FAB_PERIOD / 2) clk_fab = ~clk_fab;
  end

  string test_name;
  int    phase_ps = 0;

  // ----------------------------------------------------------------------
  // Router
  // ----------------------------------------------------------------------

  logic        commands_on = 1'b0;
  logic [7:0]  command_tag = 8'd0;
  logic [64:0] router_seen [$];
  int          commands_sent = 0;

  // The first beat taken after a reset is followed to the core
  logic        follow_next = 1'b0;
  logic        following = 1'b0;
  logic        arrived = 1'b0;
  logic [7:0]  followed_tag;

  // One-beat CFG_READ packets back to back
  always @(posedge clk_fab) begin
    if (pkt_in_tvalid === 1'b1 && pkt_in_tready === 1'b1) begin
      commands_sent++;
      if (follow_next) begin
        followed_tag = pkt_in_tdata[55:48];
        following    = 1'b1;
        follow_next  = 1'b0;
      end
      command_tag = command_tag + 8'd1;
      pkt_in_tdata <= {OP_CFG_READ, command_tag, 8'd0, REG_ID, 32'd0};
    end
    pkt_in_tvalid <= commands_on;
  end

  always @(posedge clk_fab) begin
    if (pkt_out_tvalid === 1'b1 && pkt_out_tready === 1'b1) begin
      router_seen.push_back({pkt_out_tlast, pkt_out_tdata});
    end
  end

  // ----------------------------------------------------------------------
  // Core side
  // ----------------------------------------------------------------------

  logic        reports_on = 1'b0;
  logic        report_started = 1'b0;
  logic [7:0]  report_tag = 8'd0;
  logic [64:0] report_beats [$];
  int          reports_sent = 0;
  int          commands_taken = 0;

  task automatic queue_report(input logic [63:0] beats [$]);
    foreach (beats[i]) begin
      report_beats.push_back({i == beats.size() - 1, beats[i]});
    end
  endtask

  // The encoder is reset by packet_rst, which drops the packet that it
  // presents. Packets not yet begun wait for the reset to end.
  always @(posedge clk_core) begin
    logic [64:0] beat;

    if (in_valid === 1'b1 && in_ready) begin
      commands_taken++;
      if (following && in_data[55:48] == followed_tag) arrived = 1'b1;
    end

    if (reports_on && report_beats.size() < 4) begin
      report_tag = report_tag + 8'd1;
      report_beats.push_back({1'b0, OP_CANDIDATES, report_tag, 48'd0});
      report_beats.push_back({1'b0, 32'd0, 8'h5A, report_tag, 16'd1});
      report_beats.push_back({1'b1, 32'd0, 8'h5A, report_tag, 16'd2});
    end

    if (packet_rst !== 1'b0) begin
      out_valid <= 1'b0;
      while (report_started && report_beats.size() > 0) begin
        beat = report_beats.pop_front();
        report_started = !beat[64];
      end
      report_started = 1'b0;
    end else begin
      if (out_valid && out_ready === 1'b1) begin
        reports_sent++;
        beat = report_beats.pop_front();
        report_started = !beat[64];
      end
      if (!out_valid || out_ready === 1'b1) begin
        if (report_beats.size() > 0) begin
          out_valid <= 1'b1;
          {out_last, out_data} <= report_beats[0];
          report_started = 1'b1;
        end else begin
          out_valid <= 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // FIFO ends in clear
  // ----------------------------------------------------------------------

  logic  watching = 1'b0;
  int    clashes = 0;

  // Edges seen with each end in clear, so that a check that never meets
  // a clear cannot pass
  int    cleared [4] = '{default: 0};
  string ends [4] = '{"u_cmd_stage.wr_clear", "u_cmd_stage.rd_clear", "u_report_fifo.wr_clear",
                      "u_report_fifo.rd_clear"};

  task automatic clash(string what);
    clashes++;
    if (clashes <= SHOWN) begin
      $display("  pin at +%0d ps: %s at %.3f ns", phase_ps, what, $realtime);
    end
  endtask

  // Values before the edge, as the flops take them
  always @(posedge clk_fab) begin
    if (watching) begin
      cleared[0] += dut.u_cmd_stage.wr_clear === 1'b1;
      cleared[3] += dut.u_report_fifo.rd_clear === 1'b1;
      if ((pkt_in_tvalid & pkt_in_tready & dut.u_cmd_stage.wr_clear) !== 1'b0) begin
        clash("pkt_in beat taken with u_cmd_stage.wr_clear high");
      end
      if ((dut.u_report_fifo.rd_en & dut.u_report_fifo.rd_clear) !== 1'b0) begin
        clash("u_report_fifo read with rd_clear high");
      end
    end
  end

  always @(posedge clk_core) begin
    if (watching) begin
      cleared[1] += dut.u_cmd_stage.rd_clear === 1'b1;
      cleared[2] += dut.u_report_fifo.wr_clear === 1'b1;
      if ((out_valid & out_ready & dut.u_report_fifo.wr_clear) !== 1'b0) begin
        clash("report beat taken with u_report_fifo.wr_clear high");
      end
      if ((dut.u_cmd_stage.rd_en & dut.u_cmd_stage.rd_clear) !== 1'b0) begin
        clash("u_cmd_stage read with rd_clear high");
      end
    end
  end

  // ----------------------------------------------------------------------
  // Steps
  // ----------------------------------------------------------------------

  // Both pins together clear the framing flags as well
  task automatic reset_both();
    rst_core_n = 1'b0;
    rst_fab_n  = 1'b0;
    repeat (25) @(posedge clk_fab);
    #0.71;
    rst_core_n = 1'b1;
    rst_fab_n  = 1'b1;
    repeat (40) @(posedge clk_fab);
  endtask

  function automatic string beats_text(logic [64:0] beats [$]);
    string text = "";
    foreach (beats[i]) begin
      text = {text, $sformatf(" %h%s", beats[i][63:56], beats[i][64] ? "/last" : "")};
    end
    return text.len() > 0 ? text : " none";
  endfunction

  // A is cut after its first beat by rst_fab_n alone, B follows the reset
  task automatic abort_trial(output bit passed, output string seen);
    logic [63:0] report_a [$];
    logic [63:0] report_b [$];
    logic [64:0] expected [$];
    int          edges;

    report_a = '{{OP_CANDIDATES, 8'hA5, 48'd0}, {8'hA1, 56'd1}, {8'hA2, 56'd2}};
    report_b = '{{OP_CFG_DATA, 8'hB5, 8'd0, REG_ID, 32'd0}, {8'hB1, 56'd1}};
    expected = '{{1'b0, report_a[0]}, ABORT_BEAT, {1'b0, report_b[0]}, {1'b1, report_b[1]}};

    router_seen.delete();
    report_beats.delete();
    reset_both();

    pkt_out_tready <= 1'b1;
    queue_report(report_a);
    for (edges = 0; edges < 100; edges++) begin
      @(posedge clk_fab);
      if (pkt_out_tvalid === 1'b1 && pkt_out_tready === 1'b1) break;
    end
    pkt_out_tready <= 1'b0;

    repeat (5) @(posedge clk_fab);
    #(phase_ps * 1ps);
    rst_fab_n = 1'b0;
    #(RESET_EDGES * FAB_PERIOD);
    rst_fab_n = 1'b1;

    @(posedge clk_fab);
    pkt_out_tready <= 1'b1;
    queue_report(report_b);
    repeat (60) @(posedge clk_fab);

    passed = router_seen.size() == expected.size();
    foreach (expected[i]) begin
      if (passed && router_seen[i] !== expected[i]) passed = 1'b0;
    end
    seen = beats_text(router_seen);
  endtask

  // The pins fall at phase_ps after a clk_fab edge while both ports run
  task automatic clear_trial(bit core_pin, bit fab_pin, output bit stalled, output bit lost);
    int commands_before;
    int taken_before;
    int reports_before;
    int router_before;

    @(posedge clk_fab);
    #(phase_ps * 1ps);
    if (core_pin) rst_core_n = 1'b0;
    if (fab_pin) rst_fab_n = 1'b0;
    #(RESET_EDGES * FAB_PERIOD);
    rst_core_n = 1'b1;
    rst_fab_n  = 1'b1;
    following   = 1'b0;
    arrived     = 1'b0;
    follow_next = 1'b1;

    commands_before = commands_sent;
    taken_before    = commands_taken;
    reports_before  = reports_sent;
    router_before   = router_seen.size();
    repeat (30) @(posedge clk_fab);
    stalled = commands_sent == commands_before || commands_taken == taken_before ||
              reports_sent == reports_before || router_seen.size() == router_before;
    lost = !arrived;
  endtask

  // ----------------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------------

  task automatic run_abort();
    bit    passed;
    string seen;
    int    failed = 0;
    int    first = -1;

    for (int phase = 0; phase < PHASES; phase++) begin
      phase_ps = phase * STEP_PS;
      abort_trial(passed, seen);
      if (!passed) begin
        failed++;
        if (first < 0) first = phase_ps;
        if (failed <= SHOWN) $display("  pin at +%0d ps: router saw%s", phase_ps, seen);
      end
    end

    if (failed == 0) begin
      $display("BRIDGE PASS abort: A0, ABORT, B0, B1 at all %0d phases of rst_fab_n (step %0d ps)", PHASES, STEP_PS);
    end else begin
      $display("BRIDGE FAIL abort: ABORT lost or packets misframed at %0d of %0d phases of rst_fab_n, first at +%0d ps",
               failed, PHASES, first);
    end
  endtask

  task automatic run_clear(string name, bit core_pin, bit fab_pin);
    bit    stalled;
    bit    lost;
    int    stalls = 0;
    int    losses = 0;
    int    unseen = 0;
    string pins = core_pin && fab_pin ? "both pins" : core_pin ? "rst_core_n" : "rst_fab_n";

    reset_both();
    commands_on = 1'b1;
    reports_on = 1'b1;
    pkt_out_tready <= 1'b1;
    repeat (30) @(posedge clk_fab);
    watching = 1'b1;

    for (int phase = 0; phase < PHASES; phase++) begin
      phase_ps = phase * STEP_PS;
      clear_trial(core_pin, fab_pin, stalled, lost);
      if (stalled) begin
        stalls++;
        if (stalls <= SHOWN) $display("  pin at +%0d ps: a port still stopped 30 clk_fab cycles after the reset", phase_ps);
      end
      if (lost) begin
        losses++;
        if (losses <= SHOWN) $display("  pin at +%0d ps: the first beat taken after the reset never reached the core", phase_ps);
      end
    end
    watching = 1'b0;

    foreach (cleared[i]) begin
      if (cleared[i] == 0) begin
        $display("  %s never high", ends[i]);
        unseen++;
      end
    end

    if (clashes == 0 && stalls == 0 && losses == 0 && unseen == 0) begin
      $display("BRIDGE PASS %s: no transfer at a FIFO end in clear in %0d resets by %s (step %0d ps), %0d and %0d beats in, %0d and %0d out",
               name, PHASES, pins, STEP_PS, commands_sent, commands_taken, reports_sent, router_seen.size());
    end else begin
      $display("BRIDGE FAIL %s: %0d transfers at a FIFO end in clear, %0d resets with a port stopped after them, %0d with the first beat lost, %0d ends never in clear, in %0d resets by %s",
               name, clashes, stalls, losses, unseen, PHASES, pins);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    case (test_name)
      "abort":      run_abort();
      "clear_core": run_clear(test_name, 1'b1, 1'b0);
      "clear_fab":  run_clear(test_name, 1'b0, 1'b1);
      "clear_both": run_clear(test_name, 1'b1, 1'b1);
      default:      $display("BRIDGE FAIL %s: no such test", test_name);
    endcase
    $finish;
  end

  initial begin
    #200us;
    $display("BRIDGE FAIL %s: watchdog at %.0f ns", test_name, $realtime);
    $finish;
  end

endmodule
