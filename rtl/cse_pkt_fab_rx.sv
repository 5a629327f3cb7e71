// ----------------------------------------------------------------------
// cse_pkt_fab_rx.sv    Fabric command port and input framing
// ----------------------------------------------------------------------

module cse_pkt_fab_rx #(
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   fab_reset,
  input  logic                   core_reset,
  input  logic                   closed,

  // Fabric port
  input  logic                   pkt_in_tvalid,
  output logic                   pkt_in_tready,
  input  logic                   pkt_in_tlast,
  input  logic [63:0]            pkt_in_tdata,

  // FIFO write side
  input  logic [$clog2(DEPTH):0] fifo_used,
  output logic                   fifo_wr_en,
  output logic [64:0]            fifo_wr_data
);

  localparam int            ADDR = $clog2(DEPTH);
  localparam logic [ADDR:0] FULL = (ADDR + 1)'(DEPTH);

  logic          accept;
  logic          in_open;
  logic          in_open_next;
  logic          discard;
  logic          discard_next;
  logic          any_reset;
  logic          both_reset;
  logic [ADDR:0] used_next;
  logic          full_next;

  assign accept     = pkt_in_tvalid & pkt_in_tready;
  assign any_reset  = fab_reset | core_reset;
  assign both_reset = fab_reset & core_reset;

  // ----------------------------------------------------------------------
  // Framing flags
  // ----------------------------------------------------------------------

  // A packet still open when a reset arrives is discarded through its
  // tlast, because the beats before the reset were lost with the FIFO.
  assign in_open_next = accept ? !pkt_in_tlast : in_open;
  assign discard_next = (discard & !(accept & pkt_in_tlast)) | (any_reset & in_open_next);

  always_ff @(posedge clk) begin
    if (both_reset) begin
      in_open <= 1'b0;
      discard <= 1'b0;
    end else begin
      in_open <= in_open_next;
      discard <= discard_next;
    end
  end

  // ----------------------------------------------------------------------
  // FIFO write
  // ----------------------------------------------------------------------

  assign fifo_wr_en   = accept & !discard;
  assign fifo_wr_data = {pkt_in_tlast, pkt_in_tdata};

  // ----------------------------------------------------------------------
  // Ready
  // ----------------------------------------------------------------------

  // Discarded beats need no room in the FIFO
  assign used_next = fifo_used + {{ADDR{1'b0}}, fifo_wr_en};
  assign full_next = used_next >= FULL;

  always_ff @(posedge clk) begin
    pkt_in_tready <= !closed & (discard_next | !full_next);
  end

endmodule
