// ----------------------------------------------------------------------
// cse_reset_ctrl.sv    Reset sequence and crossings of both clocks
// ----------------------------------------------------------------------

module cse_reset_ctrl (
  input  logic clk_core,
  input  logic clk_fab,
  input  logic rst_core_n,
  input  logic rst_fab_n,
  input  logic scan_mode,

  // clk_core
  output logic core_port_rst,
  output logic core_rst,
  output logic packet_rst,
  output logic core_clear,
  output logic core_block,

  // clk_fab
  output logic fab_port_rst,
  output logic core_port_rst_fab,
  output logic fab_clear,
  output logic fab_block
);

  logic fab_rst;
  logic core_rst_q;
  logic fab_rst_q;
  logic fab_port_rst_core;
  logic fab_rst_core;
  logic core_rst_fab;
  logic fab_port_rst_core_q;
  logic core_port_rst_fab_q;

  // ----------------------------------------------------------------------
  // Domain sequences
  // ----------------------------------------------------------------------

  cse_reset_seq u_core_seq (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .port_rst  (core_port_rst),
    .logic_rst (core_rst)
  );

  cse_reset_seq u_fab_seq (
    .clk       (clk_fab),
    .rst_n     (rst_fab_n),
    .scan_mode (scan_mode),
    .port_rst  (fab_port_rst),
    .logic_rst (fab_rst)
  );

  // ----------------------------------------------------------------------
  // Crossings
  // ----------------------------------------------------------------------

  // Registered sources, because a synchronizer takes one flop output
  always_ff @(posedge clk_core) begin
    core_rst_q <= core_rst;
  end

  always_ff @(posedge clk_fab) begin
    fab_rst_q <= fab_rst;
  end

  cse_sync #(
    .WIDTH (2)
  ) u_fab_to_core (
    .clk      (clk_core),
    .async_in ({fab_port_rst, fab_rst_q}),
    .sync_out ({fab_port_rst_core, fab_rst_core})
  );

  cse_sync #(
    .WIDTH (2)
  ) u_core_to_fab (
    .clk      (clk_fab),
    .async_in ({core_port_rst, core_rst_q}),
    .sync_out ({core_port_rst_fab, core_rst_fab})
  );

  // ----------------------------------------------------------------------
  // FIFO end clears
  // ----------------------------------------------------------------------

  // A reset clears the FIFO ends in the other domain from its port reset,
  // and the ends in its own domain 16 cycles later from its logic reset.
  // Each end then leaves its clear with the cleared pointers of the far
  // end already synchronized, even after the shortest legal reset.
  //
  // A port reset from the other domain clears those ends one cycle after
  // it closes the ports in front of them. The readies are registered, so a
  // clear raised with the close would meet one more transfer.
  always_ff @(posedge clk_core) begin
    fab_port_rst_core_q <= fab_port_rst_core;
  end

  always_ff @(posedge clk_fab) begin
    core_port_rst_fab_q <= core_port_rst_fab;
  end

  assign packet_rst = core_rst | fab_rst_core;
  assign core_block = packet_rst | fab_port_rst_core;
  assign core_clear = packet_rst | (fab_port_rst_core & fab_port_rst_core_q);

  assign fab_block = fab_port_rst | core_port_rst_fab | core_rst_fab;
  assign fab_clear = fab_rst | (core_port_rst_fab & core_port_rst_fab_q) | core_rst_fab;

endmodule
