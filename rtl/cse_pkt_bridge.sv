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

endmodule
