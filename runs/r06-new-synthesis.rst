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
