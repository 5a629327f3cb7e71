.. ----------------------------------------------------------------------
.. release-1.2.rst    Release 1.2, built from a fresh clone
.. ----------------------------------------------------------------------

=============================================
Release 1.2: fresh clone, make signoff, r09
=============================================

1. Run
======

Commit 0d6f256 was cloned into an empty folder, with ``build/`` a new
link to an empty folder, and ``make signoff THREADS=8`` ran there. It
built synthesis, every layout stage with the spare cells, the GDS, the
hand-off views and the own checks, and then ran the whole sign-off
without ``--record``, so that the record check compared its figures with
those of run r09 in ``runs/signoff.csv``. It took 88 minutes 38 s of wall
time (10:40:56 to 12:09:34 UTC). For its first 9 minutes a second clone
of the same commit ran ``.ci/run`` beside it at 8 threads (section 4),
so that the machine's 15 cores were shared by 16 threads for that time.

2. Result
=========

The sign-off ended (excerpt)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  placement    4 of 4 items passed, 120 s
    PASS  crossings    8 of 8 items passed, 268 s
    PASS  slack        45 of 45 items passed, 505 s
    PASS  lvs          7 of 7 items passed, 606 s
    PASS  equiv        6 of 6 items passed, 1249 s
    PASS  power        4 of 4 items passed, 1412 s
    PASS  ir           2 of 2 items passed, 1576 s
    PASS  drc          3 of 3 items passed, 1741 s
    PASS  faults       8 of 8 items passed, 399 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cse_top: 31 passed; not applicable: frozen, antenna, levels

3. Figures
==========

The record check compared the 20 figures of ``runs/signoff.csv`` and
passed. Read against the record, all 20 are equal; five differ only in
the record's rounding (cell area 8,805.68 against 8,805.678 um2, core
and die area, power 79.8124 mW and wire length 412,313 um). The working
build of run r09 was not kept on this machine, so the DEFs, the netlist
and the sign-off report's other figures were not compared with it byte
for byte. The hand-off views of the release run are equal to the
committed copies in ``views/`` (``rebuilt``, 4 of 4). The main figures
are given below, from the release run's sign-off report and logs.

.. table:: Release run against run r09

   ==============================  ============  ============
   Figure                          r09 record    Release 1.2
   ==============================  ============  ============
   Setup slack, func SS            +116.3 ps     +116.3 ps
   Hold slack, FF                  +11.8 ps      +11.8 ps
   Hold slack, TT                  +19.0 ps      +19.0 ps
   Hold slack, SS                  +33.8 ps      +33.8 ps
   Shift setup slack, SS           +4.80 ns      +4.80 ns
   SRAM clock lead, FF             42.7-50.9 ps  42.7-50.9 ps
   Placed cells                    48,756        48,756
   Spare cells, groups             1,325, 53     1,325, 53
   Cell area                       8,805.7 um2   8,805.7 um2
   utilisation_pct                 73.2%         73.2%
   Static IR drop, VSS             0.96%         0.96%
   Power, TT workload              79.8 mW       79.8 mW
   DRC violations                  0             0
   Window latency                  59 cycles     59 cycles
   Channel margin at the mouth     H 0, V 2      H 0, V 2
   ==============================  ============  ============

The own checks of the release run gave the following.

- Four-state check: no unknown control value in 600 cycles after reset,
  on the RTL and on the final netlist.
- Scan shift: 16 chains of 797 to 798 flops, 1,660 shift cycles, no
  mismatch.
- Power ratio: 2.2723 mW idle over 20.8469 mW full load, 10.90%, at most
  14% (estimate: typical corner, SRAM macros left out).
- Spare report: 1,325 cells in 53 groups, 183.9 um2 (2.13% of
  standard-cell area), 159 free flops, connectivity clean, reach met.
- SLVT share 0%, floorplan and scan check 9 of 9, and the placed netlist
  proved equal to the RTL.
- ``make channel-margin``, run after the sign-off in the same build:
  fewest free tracks at the mouth H 0 and V 2, against 2; missed, as in
  ``signoff/pending``.

4. Not Checked
==============

- The release run took its activity, views and checks from its own
  build. No layout file was compared byte for byte with run r09, whose
  working build was lost with its machine; the record check and the
  views' ``rebuilt`` check are the comparison. The GDS was not compared,
  because the merge writes dates into it; the sign-off's drc and lvs
  checks read it.
- A fresh clone of the same commit also ran ``.ci/run``, which calls the
  README's ``make test``, with an empty HOME and a bare environment
  beside the release run, and ended in 559 s with no error in its log;
  its exit code was not kept. A second fresh clone ran it again alone
  after the release run and exited 0 in 549 s. Both logs show the
  model tests, 32 passed; design, bench, coverage and mutants passed; the
  floorplan check's planted faults 12 of 12; the floorplan and scan
  check 9 of 9; the placed netlist was proved equivalent to the RTL; and
  the early sign-off passed its placement, exceptions, constrained and
  sdc checks.
- The routed-repair stage's incremental global route leaves 7 gcell
  edges 7 tracks over their derated capacity, all with free tracks, as
  the router reports; detailed routing then ends with no violation. The
  global-route stage itself ends with none, which is the figure in the
  README. The same stage of run r08 was not read for this.
- Release 1.1 stays buildable from its commit: a fresh clone at commit
  1a5752f ran ``.ci/run`` with an empty HOME
  after the release run and exited 0 in 562 s, having built synthesis and
  the layout through detailed placement, proved the placed netlist equal
  to the RTL and passed the early sign-off. Its routing, GDS and whole
  sign-off were not run again.
