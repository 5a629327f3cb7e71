.. ----------------------------------------------------------------------
.. r04-gate-copies.rst    Run r04, gate copies and whole sign-off
.. ----------------------------------------------------------------------

=================================
Run r04: gate copies, whole run 2
=================================

1. Result
=========

This is the layout of the flow as it stands: 49,195 cells, 8,718.3 um2
of cells, routed with no marker. The whole sign-off run passed every
check but crossings, where two of eight items failed::

    fail synchroniser/*u_cmd_stage.wr_gray: ... stage 1 of 2
      (u_bridge.u_cmd_stage.u_wr_gray_sync.stage1[1]) must feed one
      flip-flop of its own clock and nothing else, and feeds
      scan_lockup_8_0, u_bridge.u_cmd_stage.u_wr_gray_sync.stage2[1]
    fail reset/rst_core_n: rst_core_n reaches sram_clock_gate_0.ENA, which
      is no flip-flop, ... and 706 more

The run ended with::

    SIGNOFF FAIL cse_top (not signed off): 27 passed; failed: crossings

The slack check met setup by 48.2 ps (func, SS) and hold by 1.3 ps
(FF, both modes). Static drop was 0.96% (6.75 mV), fed at the M9 pins,
and the deck and the router's checker found no marker. The figures went
to runs/signoff.csv (--record).

2. Causes
=========

The first item is the scan order: chain 8 leaves the clk_core run on a
first synchronizer stage, and the lockup latch that follows takes its
output. r05 tried the fix.

The second is the RTL. rst_core_n asserts the reset synchronizers
asynchronously, and their outputs go on into logic: 748 endpoints in
all, among them the enables of every unit gate (u_gate_*.u_icg.ENA), of
the gate copies and of synthesis's own gates, and data pins in u_array,
u_pkt_rx, u_pkt_tx and u_regs. The reset entry of the sign-off
configuration allows it to reach synchronizer chains only.

3. Clock figures
================

The flop clock arrivals at the end of the flow are listed below, from
the flow's own extraction.

==========  ======  ==========================  ============
Clock       Corner  Insertion, min to max (ps)  Spread (ps)
==========  ======  ==========================  ============
clk_core    SS      283.6 to 328.4              44.8
clk_core    FF      145.0 to 163.5              18.6
clk_fab     SS      303.1 to 314.3              11.2
clk_fab     FF      155.9 to 159.7              3.8
==========  ======  ==========================  ============

The SRAM clocks lead the mean of the registers that drive their inputs
by the amounts in the next table, at the fast corner. Three stay under
the 40 ps that the architecture asks for. No hold cell stands ahead of
any SRAM input, and hold at every SRAM pin is met.

==================  ==========  ==================  ==========
SRAM                Lead (ps)   SRAM                Lead (ps)
==================  ==========  ==================  ==========
capture 0           40.6        reference root 0    59.5
capture 1           53.2        reference root 1    51.7
map 0               59.5        reference root 2    32.1
map 1               49.5        reference amb       24.0
map 2               39.2
==================  ==========  ==================  ==========

The two far reference macros sit about 190 um of wire from the root,
where the unit gates are. A double-width wire and a second buffer
halfway gained a few picoseconds; a triple width gained nothing more.
