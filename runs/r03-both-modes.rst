.. ----------------------------------------------------------------------
.. r03-both-modes.rst    Run r03, both modes timed in the flow
.. ----------------------------------------------------------------------

================================
Run r03: both modes, whole run 1
================================

1. Result
=========

The fixes of r02 gave a layout that met setup and hold in both modes at
every corner, and the first whole sign-off run on it. Slack, electrical,
placement, grid, routing, macros, LVS, corners, the SDC checks and the
bench passed. These items failed or could not run::

    ERROR rtl, structure, crossings, equiv, power, ir, gatesim:
      final.v:168862: ERROR: Cannot add cell `\clk_fab_delay_0' because a
      signal with the same name was already created
    fail parasitics SS, TT, FF: 25 of 55627 loaded nets have no or partial
      parasitics: clk_fab_delay_0, clk_fab_delay_1, ...
    fail port_skew/func/SS/clk_core: 0.063203 ns (at most 0.05),
      u_ref_store.write_data[130]$_DFFE_PP_/CLK at 0.3474, mean 0.2842;
      2 of 83 port registers over

2. Causes
=========

The buffers that the tree stage added (the clk_fab delay chain and the
SRAM clock branches) had nets of their own instance names. The netlist
reader refuses such a netlist, and the parasitics of those nets were not
matched to them.

The port registers include the first and last flop of each scan chain,
83 in all, and not only the 51 of the sample port that the flow watched.
The reference store's gate drove its own tree and four SRAM branch
buffers, which slowed its whole tree; a chain end in it came 63 ps after
the mean.

3. Fix
======

New nets take the suffix ``_out``. The SRAM branches hang on a copy of
their unit's gate (ICGx4, with the gate's clock, enable and test enable),
so that the unit's own tree carries no extra load. The flow reports the
scan chain ends among the port registers.

4. Figures
==========

The figures of this run and of the fixed layout (r04, on the same
netlist) are compared below, from the flow's extraction at the end.

================================  ============  ============
Figure                            r03           r04
================================  ============  ============
Port registers, clk_core, SS      +22 to +32    -19 to +17
Hold cells, stage 9               5,334         4,550
SRAM lead at FF, least            24.3 ps       24.0 ps
Setup WNS func SS                 +55.2 ps      +39.5 ps
Hold WNS func FF                  +4.4 ps       +3.0 ps
================================  ============  ============

The port register spread of r03 is over the 51 sample-port registers;
r04 counts all 83.
