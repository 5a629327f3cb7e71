// ----------------------------------------------------------------------
// cse_reset_seq.sv    Port and logic resets of one clock
// ----------------------------------------------------------------------

module cse_reset_seq #(
  parameter int DELAY = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic port_rst,
  output logic logic_rst
);

  logic [DELAY-1:0] delay_line;

  cse_reset_sync u_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (port_rst)
  );

  // Logic reset delay
  // Ones shift in behind the port reset, so a line that powers up unknown
  // is defined after DELAY cycles in reset.
  always_ff @(posedge clk) begin
    delay_line <= port_rst ? {delay_line[DELAY-2:0], 1'b1} : '0;
  end

  // Released with the synchronizer output, not a cycle after it
  assign logic_rst = port_rst & delay_line[DELAY-1];

endmodule
