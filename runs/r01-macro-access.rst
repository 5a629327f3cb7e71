.. ----------------------------------------------------------------------
.. r01-macro-access.rst    Run r01, macro pin access and hold basis
.. ----------------------------------------------------------------------

========================================
Run r01: macro pin access and hold basis
========================================

1. Result
=========

The first layout past the clock tree met timing at global route and
stopped in detailed routing, before the first iteration::

    [ERROR DRT-0073] No access point for u_map0.u_sram.u_macro/rd_out[0]
      (fakeram7_256x256). 3899 pins have none ... 3899 pins of blocks lie
      on no track of their layer

Its hold repair, done on placement estimates, had added 8,939 cells.

2. Cause
========

The macro pins lie on M4 at 0.012 um plus a whole number of 0.048 um
pitches from the macro origin. The core starts 1.08 um from the die
origin, which is 22.5 pitches, so every macro flush with the bottom or
top band had its pins halfway between the platform's M4 tracks (offset
0.012 um from the die origin).

Most hold cells went to the inputs of the reference and map macros. The
SRAM clock branches are single long wires, which the placement estimate
prices at the signal layers' resistance, so the SRAM clocks looked about
40 ps later than they are once routed.

3. Fix
======

The floorplan moves the M4 tracks to the macros' phase (offset 0.036 um)
and rounds the core height up to steps of 2.16 um, eight rows and also 45
M4 pitches, so that the top band shares the phase of the bottom band.

Stage 9 repairs on global-route parasitics instead of placement
estimates. The same netlist then needed 4,481 hold cells.

A later route of this floorplan left one M4 spacing marker where the
upper capture macro's lowest pin meets the lower macro's obstruction at
(17.78, 43.08). The capture macros now stand 0.48 um (ten M4 pitches)
apart.

4. Figures
==========

The figures before and after the fixes are listed below; timing is at
global route, setup at the slow corner and hold at the fast one.

====================  ===============  ===============
Figure                Before           After (r02)
====================  ===============  ===============
Macro pins on track   none             all
Detailed route        stopped          0 markers
Hold cells, stage 9   8,939            4,481
Setup WNS             +62.7 ps         +31.8 ps
Hold WNS              +15.0 ps         +10.0 ps
Overflow (derated)    4 gcell edges    1 gcell edge
====================  ===============  ===============

The overflow counts gcell edges over the derated capacity; the router
reported free tracks on all of them (GRT-9010).
