// ----------------------------------------------------------------------
// cse_pkt_bridge.sv    Packet port, clock crossing and reset control
// ----------------------------------------------------------------------

module cse_pkt_bridge (
  input  logic        clk_core,
  input  logic        clk_fab,
  input  logic        rst_core_n,
  input  logic        rst_fab_n,
  input  logic        scan_mode,
  input  logic        scan_en,

  // Fabric packet ports
  input  logic        pkt_in_tvalid,
  output logic        pkt_in_tready,
  input  logic        pkt_in_tlast,
  input  logic [63:0] pkt_in_tdata,
  output logic        pkt_out_tvalid,
  input  logic        pkt_out_tready,
  output logic        pkt_out_tlast,
  output logic [63:0] pkt_out_tdata,

  // Core resets
  output logic        core_port_rst,
  output logic        core_rst,
  output logic        packet_rst,

  // Core command stream
  output logic        in_valid,
  input  logic        in_ready,
  output logic [63:0] in_data,
  output logic        in_last,

  // Core report stream
  input  logic        out_valid,
  output logic        out_ready,
  input  logic [63:0] out_data,
  input  logic        out_last
);

  localparam int         STAGE_DEPTH  = 4;
  localparam int         REPORT_DEPTH = 16;
  localparam logic [4:0] REPORT_FULL  = 5'(REPORT_DEPTH);

  logic        core_clear;
  logic        core_block;
  logic        fab_port_rst;
  logic        core_port_rst_fab;
  logic        fab_clear;
  logic        fab_block;

  logic        stage_wr_en;
  logic [64:0] stage_wr_data;
  logic [2:0]  stage_used;
  logic        stage_rd_en;
  logic        stage_empty;
  logic [64:0] stage_rd_data;
  logic        land_block;
  logic        queue_ready;
  logic [64:0] queue_head;

  logic        report_wr_en;
  logic [4:0]  report_used;
  logic [4:0]  report_used_next;
  logic        report_ready;
  logic        report_rd_en;
  logic        report_empty;
  logic [64:0] report_rd_data;

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  cse_reset_ctrl u_reset (
    .clk_core          (clk_core),
    .clk_fab           (clk_fab),
    .rst_core_n        (rst_core_n),
    .rst_fab_n         (rst_fab_n),
    .scan_mode         (scan_mode),
    .core_port_rst     (core_port_rst),
    .core_rst          (core_rst),
    .packet_rst        (packet_rst),
    .core_clear        (core_clear),
    .core_block        (core_block),
    .fab_port_rst      (fab_port_rst),
    .core_port_rst_fab (core_port_rst_fab),
    .fab_clear         (fab_clear),
    .fab_block         (fab_block)
  );

  // ----------------------------------------------------------------------
  // Command path
  // ----------------------------------------------------------------------

  cse_pkt_fab_rx #(
    .DEPTH (STAGE_DEPTH)
  ) u_fab_rx (
    .clk           (clk_fab),
    .fab_reset     (fab_port_rst),
    .core_reset    (core_port_rst_fab),
    .closed        (fab_block),
    .pkt_in_tvalid (pkt_in_tvalid),
    .pkt_in_tready (pkt_in_tready),
    .pkt_in_tlast  (pkt_in_tlast),
    .pkt_in_tdata  (pkt_in_tdata),
    .fifo_used     (stage_used),
    .fifo_wr_en    (stage_wr_en),
    .fifo_wr_data  (stage_wr_data)
  );

  // Only four beats are held on clk_fab. The command FIFO proper is the
  // queue on clk_core, which keeps the fabric clock tree small.
  cse_async_fifo #(
    .DEPTH (STAGE_DEPTH),
    .WIDTH (65)
  ) u_cmd_stage (
    .wr_clk   (clk_fab),
    .wr_clear (fab_clear),
    .wr_en    (stage_wr_en),
    .wr_data  (stage_wr_data),
    .wr_used  (stage_used),
    .rd_clk   (clk_core),
    .rd_clear (core_clear),
    .rd_en    (stage_rd_en),
    .rd_empty (stage_empty),
    .rd_data  (stage_rd_data)
  );

  // Landing stops at the core port reset, well before the far pointers
  // jump, and a cycle ahead of the read end's clear. The stop is
  // registered to keep the reset tree off the queue enables.
  always_ff @(posedge clk_core) begin
    land_block <= core_block | core_port_rst;
  end

  assign stage_rd_en = !stage_empty & !land_block & queue_ready;

  cse_cmd_queue #(
    .DEPTH (16),
    .WIDTH (65)
  ) u_cmd_queue (
    .clk        (clk_core),
    .clear      (packet_rst),
    .push       (stage_rd_en),
    .push_data  (stage_rd_data),
    .push_ready (queue_ready),
    .head_valid (in_valid),
    .head_ready (in_ready),
    .head_data  (queue_head)
  );

  assign in_last = queue_head[64];
  assign in_data = queue_head[63:0];

  // ----------------------------------------------------------------------
  // Report path
  // ----------------------------------------------------------------------

  // The ready is registered, and packet_rst masks only the copy that the
  // core sees. A write in the first cycle of packet_rst is dropped by the
  // FIFO clear, so the storage enables stay off the reset tree.
  assign report_used_next = report_used + {4'd0, report_wr_en};

  always_ff @(posedge clk_core) begin
    report_ready <= !core_block & (report_used_next < REPORT_FULL);
  end

  assign out_ready    = report_ready & !packet_rst;
  assign report_wr_en = out_valid & report_ready;

  cse_async_fifo #(
    .DEPTH (REPORT_DEPTH),
    .WIDTH (65)
  ) u_report_fifo (
    .wr_clk   (clk_core),
    .wr_clear (core_clear),
    .wr_en    (report_wr_en),
    .wr_data  ({out_last, out_data}),
    .wr_used  (report_used),
    .rd_clk   (clk_fab),
    .rd_clear (fab_clear),
    .rd_en    (report_rd_en),
    .rd_empty (report_empty),
    .rd_data  (report_rd_data)
  );

  cse_pkt_fab_tx u_fab_tx (
    .clk            (clk_fab),
    .fab_reset      (fab_port_rst),
    .core_reset     (core_port_rst_fab),
    .read_block     (fab_block),
    .pkt_out_tvalid (pkt_out_tvalid),
    .pkt_out_tready (pkt_out_tready),
    .pkt_out_tlast  (pkt_out_tlast),
    .pkt_out_tdata  (pkt_out_tdata),
    .fifo_empty     (report_empty),
    .fifo_rd_data   (report_rd_data),
    .fifo_rd_en     (report_rd_en)
  );

endmodule
