// ----------------------------------------------------------------------
// cse_reset_sync.sv    Asynchronous-assert reset synchronizer
// ----------------------------------------------------------------------

module cse_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic stage1;
  logic stage2;
  logic pin_rst;
  logic functional;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  // Test mode bypass
  // The select is built from kit cells that synthesis keeps, so that case
  // analysis on scan_mode cuts the pin's path in functional mode. A mux
  // left to synthesis gained a consensus term through which the raw pin
  // reached every synchronous reset.
  INVx1_ASAP7_75t_L u_pin_invert (
    .A (rst_n),
    .Y (pin_rst)
  );

  INVx1_ASAP7_75t_L u_mode_invert (
    .A (scan_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (pin_rst),
    .B1 (functional),
    .B2 (stage2),
    .Y  (rst)
  );

endmodule
