.. ----------------------------------------------------------------------
.. release-1.0.rst    Release 1.0, built from a fresh clone
.. ----------------------------------------------------------------------

=============================================
Release 1.0: fresh clone, make signoff, r07
=============================================

1. Run
======

Commit b7db414 was cloned into an empty folder, with ``build/`` a new
link to an empty folder, and ``make signoff THREADS=8`` ran there. It
built synthesis, every layout stage, the GDS, the hand-off views and the
own checks, and then ran the whole sign-off without ``--record``, so
that the record check compared its figures with those of run r07 in
``runs/signoff.csv``. It took 73 minutes 42 s of wall time.

2. Result
=========

The sign-off ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  crossings    8 of 8 items passed, 256 s
    PASS  slack        45 of 45 items passed, 658 s
    PASS  ir           2 of 2 items passed, 1503 s
    PASS  drc          3 of 3 items passed, 2025 s
    PASS  faults       7 of 7 items passed, 371 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cse_top: 31 passed; not applicable: frozen, antenna, levels

3. Figures
==========

The layout is the same as that of run r07. The final DEF, the final netlist, the placed DEF and the ECO stage's DEF
of the release run are equal byte for byte to those of the working build
of run r07, and so are the abstract and the three timing models, which
equal the committed copies in ``views/``. Of the 107 figures in the
sign-off report, 106 are equal to those of the run that wrote the record.
The one that differs is the wall time of the RTL simulation (2.3 s against
3.3 s). The main figures are given below.

.. table:: Release run against run r07

   ==============================  ============  ============
   Figure                          r07 record    Release 1.0
   ==============================  ============  ============
   Setup slack, func SS            +116.2 ps     +116.2 ps
   Hold slack, FF                  +10.9 ps      +10.9 ps
   Hold slack, SS                  +27.1 ps      +27.1 ps
   Shift setup slack, SS           +4.78 ns      +4.78 ns
   Placed cells                    53,997        53,997
   Cell area                       9,164.0 um2   9,164.0 um2
   utilisation_pct                 74.2%         74.2%
   Static IR drop                  1.05%         1.05%
   Power, TT workload              80.2 mW       80.2 mW
   DRC violations                  0             0
   Window latency                  59 cycles     59 cycles
   ==============================  ============  ============

The own checks of the release run gave the following.

- Four-state check: no unknown control output in 600 cycles after reset,
  on the RTL and on the final netlist.
- Scan shift: 16 chains, longest 798 flops, 1,660 shift cycles.
- Power ratio: 2.0494 mW idle over 21.3110 mW full load, 9.62%, at most
  14% (estimate).
- SLVT share 0%, floorplan and scan check 9 of 9, and the placed netlist
  proved equal to the RTL.

4. Not Checked
==============

- The release run took its activity, views and checks from its own
  build, and nothing from the working build of run r07. The byte
  comparison above covers the final DEF, the final netlist and the
  committed views. The GDS was not compared byte for byte, because the
  merge writes dates into it; the sign-off's drc and lvs checks read it.
- The SRAM timing views are typical only, so every path through an SRAM
  is an estimate, and so are the SRAM shares of the power figures.
