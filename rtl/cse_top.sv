// ----------------------------------------------------------------------
// cse_top.sv    LTE cell-search correlator macro
// ----------------------------------------------------------------------

module cse_top (
  // West edge, sample stream
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        smp_tvalid,
  output logic        smp_tready,
  input  logic [47:0] smp_tdata,
  input  logic        smp_hf_strobe,

  // North edge, packet pair
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  input  logic        pkt_in_tvalid,
  output logic        pkt_in_tready,
  input  logic        pkt_in_tlast,
  input  logic [63:0] pkt_in_tdata,
  output logic        pkt_out_tvalid,
  input  logic        pkt_out_tready,
  output logic        pkt_out_tlast,
  output logic [63:0] pkt_out_tdata,

  // South edge, test
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
