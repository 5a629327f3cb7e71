.. ----------------------------------------------------------------------
.. release-1.1.rst    Release 1.1, built from a fresh clone
.. ----------------------------------------------------------------------

=============================================
Release 1.1: fresh clone, make signoff, r08
=============================================

1. Run
======

Commit 1a5752f was cloned into an empty folder, with ``build/`` a new
link to an empty folder, and ``make signoff THREADS=8`` ran there. It
built synthesis, every layout stage, the GDS, the hand-off views and the
own checks, and then ran the whole sign-off without ``--record``, so
that the record check compared its figures with those of run r08 in
``runs/signoff.csv``. It took 68 minutes 15 s of wall time.

2. Result
=========

The sign-off ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  crossings    8 of 8 items passed, 206 s
    PASS  slack        45 of 45 items passed, 370 s
    PASS  lvs          7 of 7 items passed, 405 s
    PASS  power        4 of 4 items passed, 1377 s
    PASS  ir           2 of 2 items passed, 1519 s
    PASS  drc          3 of 3 items passed, 1627 s
    PASS  faults       7 of 7 items passed, 341 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cse_top: 31 passed; not applicable: frozen, antenna, levels

3. Figures
==========

The layout is the same as that of run r08. The placed DEF, the ECO
stage's DEF, the final DEF and the final netlist of the release run are
equal byte for byte to those of the working build of run r08, and so are
the abstract, the three timing models and the parasitics, which equal
the committed copies in ``views/`` where those are committed. Of the 107
figures in the sign-off report, 106 are equal to those of the run that
wrote the record. The one that differs is the wall time of the RTL
simulation (3.1 s against 2.7 s).
The main figures are given below.

.. table:: Release run against run r08

   ==============================  ============  ============
   Figure                          r08 record    Release 1.1
   ==============================  ============  ============
   Setup slack, func SS            +115.4 ps     +115.4 ps
   Hold slack, FF                  +11.9 ps      +11.9 ps
   Hold slack, SS                  +34.2 ps      +34.2 ps
   Shift setup slack, SS           +4.64 ns      +4.64 ns
   Placed cells                    47,224        47,224
   Hold cells                      2,828         2,828
   Cell area                       8,567.6 um2   8,567.6 um2
   utilisation_pct                 72.5%         72.5%
   Static IR drop                  1.10%         1.10%
   Power, TT workload              79.3 mW       79.3 mW
   DRC violations                  0             0
   Window latency                  59 cycles     59 cycles
   ==============================  ============  ============

The own checks of the release run gave the following.

- Four-state check: no unknown control output in 600 cycles after reset,
  on the RTL and on the final netlist.
- Scan shift: 16 chains, longest 798 flops, 1,660 shift cycles.
- Power ratio: 2.0148 mW idle over 20.3641 mW full load, 9.89%, at most
  14% (estimate).
- SLVT share 0%, floorplan and scan check 9 of 9, and the placed netlist
  proved equal to the RTL.

4. Not Checked
==============

- The release run took its activity, views and checks from its own
  build, and nothing from the working build of run r08. The byte
  comparison above covers the placed, ECO and final DEFs, the final
  netlist and the views. The GDS was not compared byte for byte, because
  the merge writes dates into it; the sign-off's drc and lvs checks read
  it.
- A fresh clone of the same commit also ran ``.ci/run``, which calls the
  README's ``make test``, with an empty HOME. It exited 0 in 458 s, beside
  the release run.
