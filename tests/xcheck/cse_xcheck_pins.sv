// ----------------------------------------------------------------------
// cse_xcheck_pins.sv    Known control pins of macros and clock gates
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module cse_xcheck_macro #(
  parameter int ADDRESS_BITS = 8
) (
  input logic                    clk,
  input logic                    ce_in,
  input logic                    we_in,
  input logic [ADDRESS_BITS-1:0] addr_in
);

  always @(posedge clk) begin
    if (cse_xcheck_tb.checking) begin
      if ($isunknown(ce_in) || ce_in === 1'b1 && $isunknown({we_in, addr_in})) begin
        $error("unknown macro control at %m: ce_in=%b we_in=%b addr_in=%b", ce_in, we_in, addr_in);
        cse_xcheck_tb.errors++;
      end
    end
  end

endmodule

module cse_xcheck_gate (
  input logic CLK,
  input logic ENA,
  input logic SE
);

  // The enable is sampled where the gate's latch closes
  always @(posedge CLK) begin
    if (cse_xcheck_tb.checking && $isunknown({ENA, SE})) begin
      $error("unknown clock gate enable at %m: ENA=%b SE=%b", ENA, SE);
      cse_xcheck_tb.errors++;
    end
  end

endmodule


// Macros
bind fakeram_256x64   cse_xcheck_macro #(.ADDRESS_BITS(8)) u_xcheck (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
bind fakeram7_64x256  cse_xcheck_macro #(.ADDRESS_BITS(6)) u_xcheck (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
bind fakeram7_256x256 cse_xcheck_macro #(.ADDRESS_BITS(8)) u_xcheck (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));

// Every size of the clock-gate cell, as timing repair may resize them
bind ICGx1_ASAP7_75t_L        cse_xcheck_gate u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx2_ASAP7_75t_L        cse_xcheck_gate u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx2p67DC_ASAP7_75t_L   cse_xcheck_gate u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx3_ASAP7_75t_L        cse_xcheck_gate u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx4_ASAP7_75t_L        cse_xcheck_gate u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx4DC_ASAP7_75t_L      cse_xcheck_gate u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx5_ASAP7_75t_L        cse_xcheck_gate u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx5p33DC_ASAP7_75t_L   cse_xcheck_gate u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx6p67DC_ASAP7_75t_L   cse_xcheck_gate u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx8DC_ASAP7_75t_L      cse_xcheck_gate u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx1_ASAP7_75t_SL       cse_xcheck_gate u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx2_ASAP7_75t_SL       cse_xcheck_gate u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx2p67DC_ASAP7_75t_SL  cse_xcheck_gate u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx3_ASAP7_75t_SL       cse_xcheck_gate u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx4_ASAP7_75t_SL       cse_xcheck_gate u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx4DC_ASAP7_75t_SL     cse_xcheck_gate u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx5_ASAP7_75t_SL       cse_xcheck_gate u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx5p33DC_ASAP7_75t_SL  cse_xcheck_gate u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx6p67DC_ASAP7_75t_SL  cse_xcheck_gate u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx8DC_ASAP7_75t_SL     cse_xcheck_gate u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
