.. ----------------------------------------------------------------------
.. r05-stitch-order.rst    Run r05, scan order at a crossing
.. ----------------------------------------------------------------------

===================================
Run r05: scan order at a crossing
===================================

1. Result
=========

The whole sign-off run of r04 failed one synchronizer item of the
crossings check::

    fail synchroniser/*u_cmd_stage.wr_gray: u_bridge.u_cmd_stage.wr_gray[1]
      to u_bridge.u_cmd_stage.u_wr_gray_sync.stage1[1]: stage 1 of 2 must
      feed one flip-flop of its own clock and nothing else, and feeds
      scan_lockup_8_0, u_bridge.u_cmd_stage.u_wr_gray_sync.stage2[1]

Chain 8 leaves the clk_core run on that first stage, so the lockup latch
takes its output. The latch is no flop behind scan_en, so func mode sees
it as a second load.

2. Trial
========

The stitch stage was changed so that a first stage before a change of
domain trades places with the nearest flop of its own run that is no
first stage. The lockup latch then took its data from stage2[1], and the
placed netlist proved equal to the RTL.

The new scan order moved the placement, and with it the reference
store's tree. At the end of the flow the fast corner missed hold at an
SRAM input::

    u_ref_store.write_data[170]$_DFFE_PP_/CLK at 155.58 ps,
    u_ref_store.u_sram_root2.u_macro/clk at 156.05 ps, hold 50 ps
    slack -6.38 ps (func and shift, FF)

Global routing had shown that input with slack to spare, so hold repair
had not padded it. A second trial with a hold margin of 20 ps added
13,986 hold cells in all (58,314 cells) and still ended at -1.7 ps.

3. Decision
===========

Both trials were dropped, and the flow is that of r04, which passed the
slack check. The stitch change stays the fix for the crossing item, and
it needs the lead of the far reference macros raised first (see r04).

4. Figures
==========

The figures are those of the flow's own extraction at the end.

==========================  ============  ============  ============
Figure                      r04           r05           r05, 20 ps
==========================  ============  ============  ============
Hold WNS, FF                +3.0 ps       -6.4 ps       -1.7 ps
Hold cells                  4,905         5,253         13,986
Cells                       49,195        49,583        58,314
SRAM lead at FF, least      24.0 ps       15.2 ps       17.0 ps
Setup WNS, func SS          +39.5 ps      +34.7 ps      +33.4 ps
==========================  ============  ============  ============

Neither trial went to sign-off.
