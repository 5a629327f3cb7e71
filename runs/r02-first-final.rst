.. ----------------------------------------------------------------------
.. r02-first-final.rst    Run r02, first final database and slack
.. ----------------------------------------------------------------------

=====================================
Run r02: first final database, slack
=====================================

1. Result
=========

The floorplan of r01 routed with no marker and gave the first final
database, GDS and netlist (50,001 cells, 8,810.0 um2). The sign-off run
of the slack and electrical checks alone failed these items::

    fail port_buffers: 3 ports meet logic with no buffer or pad between:
      pkt_in_tlast, pkt_in_tvalid, pkt_out_tready
    fail hold/func/SS: -0.015071 ns, u_map2.u_sram.u_macro/rd_out[201] to
      u_map2.read_stage[201]$_DFFE_PP_/D; 221 of 28740 endpoints miss
    fail hold/shift/SS: -0.17582 ns, u_bridge.u_cmd_stage.wr_gray[0] to
      u_bridge.u_cmd_stage.u_wr_gray_sync.stage1[0]/D; 1271 of 28762 miss
    fail removal/shift/SS: -0.039307 ns, rst_fab_n to
      u_bridge.u_reset.u_fab_seq.u_sync.stage2$_DFF_PN1_/SETN

The shift items failed at TT and FF as well. Setup passed in both modes,
with 50 ps to spare in func at SS.

2. Causes
=========

Only the ports that hold repair had buffered met a buffer; the three
listed fed logic straight from the pin.

The map2 macro was clocked 215 ps ahead of its read-data registers at SS.
The read data leaves 196 ps after the clock there (218 ps less the 10%
early derate), so the lead overtook it. The flow had seen that lead as
smaller on global-route parasitics and padded nothing.

In shift mode the tester drives both clocks with one waveform, and the
functional paths between the domains are timed. The clk_fab tree reached
its registers at 135 ps and the clk_core tree at 335 ps, so every
crossing path missed hold by the difference. The flow timed the func
mode alone and never saw these paths, nor the removal check of the
fabric reset synchronizer, which func cuts as asynchronous.

3. Fix
======

Placement buffers every switching port (buffer_ports). Stage 8 puts a
chain of buffers ahead of the clk_fab tree until its mean arrival is
within 10 ps of clk_core's (seven BUFx4 cells). Stages 9 to 12 time both
modes at both corners as four scenes, and repair setup and hold in all of
them. The SDC is read again once parasitics exist, because the mean
arrival that port delays count from is picked when it is read.

4. Figures
==========

The sign-off items before and after the fix are compared below; the
after column is the whole sign-off run of r03.

==================  =====================  =====================
Item                r02                    r03
==================  =====================  =====================
electrical          12 of 13               13 of 13
slack               38 of 45               45 of 45
hold/func/SS        -15.1 ps               met
hold/shift/SS       -175.8 ps              met
removal/shift/SS    -39.3 ps               met
==================  =====================  =====================

The SRAM clock leads at the fast corner of r02 were not yet reported by
the flow; see r03.
