.. ----------------------------------------------------------------------
.. r06-new-synthesis.rst    Run r06, new netlist and whole sign-off
.. ----------------------------------------------------------------------

=====================================
Run r06: flow of r04 on a new netlist
=====================================

1. Result
=========

The synthesis script changed after r04 (the reset bypass cells of the
reset synchronizers are kept as drawn), and the RTL now instantiates
INVx1 and AO22x1 there. The unchanged flow took the new netlist (41,561
cells from synthesis) to a routed final database of 49,277 cells and
8,769.0 um2, with no router marker. The sign-off run of the slack and
electrical checks alone passed::

    PASS  electrical   13 of 13 items passed
    PASS  slack        45 of 45 items passed
    figures: period_ns=1 setup_slack_ns=0.11252 hold_slack_ns=3.2e-05

The reference for the equivalence check failed at first, because it
read only the sequential library::

    ERROR: [SV-001] rtl/cse_reset_sync.sv:32: there is no module,
      interface, program or primitive 'INVx1_ASAP7_75t_L'

It now reads every LVT library at SS, and the placed netlist proved
equal to the RTL.

2. Figures
==========

The flow's figures at the end compare with those of r04 as follows.

==========================  ============  ============
Figure                      r04           r06
==========================  ============  ============
Setup WNS, func SS          +39.5 ps      +107.6 ps
Hold WNS, FF                +3.0 ps       +2.0 ps
Hold cells                  4,905         4,801
SRAM lead at FF, least      24.0 ps       25.2 ps
Overflow (derated)          1 edge        2 edges
==========================  ============  ============

Sign-off's own hold slack is 0.03 ps, which leaves no margin. No whole
sign-off run was made on this layout.

3. Whole Sign-off Run
=====================

The whole sign-off run of this layout, with ``--record``, ended::

    PASS  crossings    8 of 8 items passed, 221 s
    PASS  lvs          7 of 7 items passed, 444 s
    PASS  slack        45 of 45 items passed, 484 s
    PASS  drc          3 of 3 items passed, 1593 s
    PASS  ir           2 of 2 items passed, 1600 s
            note: static, with ideal supplies: VDD over its 10 pin shapes
            on M9; VSS over its 10 pin shapes on M9
    SIGNOFF PASS cse_top: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

The deck found no violation beyond the 39,388 markers that stock blocks
also have, and the static drop was 0.99% (6.93 mV).

Both crossings items that failed in r04 pass. The reset pins now stop at
the kept bypass cells under case analysis, and the scan order of this
placement leaves no clock domain on a synchronizer's first stage. The
second holds by chance of the placement and not by a rule of the stitch
stage (r05).

The worst path of each mode, corner and check is listed below, from the
sign-off timing run.

=====  ======  =====  ==========  =====================================================================
Mode   Corner  Check  Slack (ps)  Endpoint and startpoint
=====  ======  =====  ==========  =====================================================================
func   SS      setup  +112.5      u_sort.combined[0][16] from u_sort.oldest[0][1]
func   SS      hold   +22.0       u_array.g_row[4].g_column[1].u_mac.acc_q[4]/SI from u_ref_store
func   TT      setup  +278.5      u_array.g_row[5].g_column[3].u_mac.hold_i[8]/SI from scan_in[6]
func   TT      hold   +13.2       u_ambiguity.g_antenna[0].u_mac.hold_i[10]/SI, scan neighbour
func   FF      setup  +321.4      u_array.g_row[5].g_column[3].u_mac.hold_i[8]/SI from scan_in[6]
func   FF      hold   +0.03       u_ref_store.u_sram_amb.u_macro/wd_in[184] from write_data[184]
shift  SS      setup  +4,731.4    u_bridge.u_fab_tx.pkt_out_tdata[60]/SI from scan_lockup_9_0
shift  SS      hold   +14.2       u_bridge.u_fab_tx.pkt_out_tdata[24] from the report FIFO
shift  TT      setup  +4,790.0    u_bridge.u_fab_tx.pkt_out_tdata[60]/SI from scan_lockup_9_0
shift  TT      hold   +9.6        u_bridge.u_fab_tx.pkt_out_tdata[24] from the report FIFO
shift  FF      setup  +4,822.3    u_bridge.u_fab_tx.pkt_out_tdata[60]/SI from scan_lockup_9_0
shift  FF      hold   +0.03       u_ref_store.u_sram_amb.u_macro/wd_in[184] from write_data[184]
=====  ======  =====  ==========  =====================================================================

The fast-corner hold of 0.03 ps sits at the ambiguity reference macro,
whose clock branch leads its registers by 25.2 ps at that corner against
the plan's 40 ps. The leads of all nine macros at the end of the flow are
given below.

==========================  ===============  ===============
SRAM                        Lead at SS (ps)  Lead at FF (ps)
==========================  ===============  ===============
capture, u_sram0            113.6            51.5
capture, u_sram1            124.7            61.9
map 0                       141.1            61.5
map 1                       106.5            44.3
map 2                       119.1            47.1
reference, ambiguity        77.0             25.2
reference, root 0           131.8            61.6
reference, root 1           122.6            53.6
reference, root 2           88.0             34.7
==========================  ===============  ===============
