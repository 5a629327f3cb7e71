// ----------------------------------------------------------------------
// cse_xcheck_rows.sv    Row count of the RTL against the product
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// The netlist has no package, so this is bound in the RTL run only. The
// product's row count comes as +rows=N.
module cse_xcheck_rows;

  int expected;

  initial begin
    if (!$value$plusargs("rows=%d", expected)) begin
      $display("XCHECK FAIL rows not given, +rows=N is needed");
      $finish;
    end else if (cse_pkg::ROWS != expected) begin
      $display("XCHECK FAIL rows %0d in the RTL against %0d for the product, so CSE_ROWS did not reach the simulator",
               cse_pkg::ROWS, expected);
      $finish;
    end
  end

endmodule

bind cse_top cse_xcheck_rows rows_check ();
