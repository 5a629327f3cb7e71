.. ----------------------------------------------------------------------
.. release-1.3.rst    Release 1.3, built from a fresh clone
.. ----------------------------------------------------------------------

=============================================
Release 1.3: fresh clone, make signoff, r10
=============================================

1. Run
======

Commit ca09fbf was cloned into an empty folder, with ``build/`` a new
link to an empty folder, and ``make signoff THREADS=8`` ran there. It
built the base RTL from ``rtl/`` and the change's patch, synthesis of the
base and of the patched RTL, every layout stage to the base layout of
release 1.2, the metal-only change on it, the GDS, the hand-off views and
the own checks, and then ran the whole sign-off without ``--record``, so
that the record check compared its figures with those of run r10 in
``runs/signoff.csv``. It took 102 minutes 23 s of wall time (18:17:36 to 19:59:59 UTC).
For its first 10 minutes a second clone of the same commit ran
``.ci/run`` beside it at 8 threads (section 4).

2. Result
=========

The sign-off ended (excerpt)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  slack        45 of 45 items passed, 372 s
    PASS  frozen       12 of 12 items passed, 451 s
    PASS  lvs          7 of 7 items passed, 669 s
    PASS  equiv        6 of 6 items passed, 1294 s
    PASS  power        4 of 4 items passed, 1437 s
    PASS  gatesim      24 of 24 items passed, 1522 s
    PASS  ir           2 of 2 items passed, 1656 s
    PASS  drc          3 of 3 items passed, 2135 s
    PASS  rtl          7 of 7 items passed, 2173 s
    PASS  faults       8 of 8 items passed, 443 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cse_top: 32 passed; not applicable: antenna, levels

3. Figures
==========

The layout files of the release run equal those of run r10 byte for
byte: the base layout ``13_final.def`` (md5 1c69a917...), which also
equals the final DEF of run r09, the change's edits ``patch.tcl`` and the
final DEF (md5 0b92c8f3...). The base synthesis equals that of runs r09
and r10. The hand-off views of the release run are equal to the
committed copies in ``views/`` (``rebuilt``, 4 of 4). The main figures
are given below, from the release run's sign-off report and logs.

The release run and run r10 compare as follows.

.. table:: Release run against run r10

   ==============================  ============  ============
   Figure                          r10 record    Release 1.3
   ==============================  ============  ============
   Setup slack, func SS            +109.5 ps     +109.5 ps
   Hold slack, worst               +9.3 ps       +9.3 ps
   Power, TT workload              79.8 mW       79.8 mW
   Cell area                       8,805.7 um2   8,805.7 um2
   Wire length                     417,584 um    417,584 um
   Synthesized cells               41,557        41,557
   Timed endpoints                 57,836        57,836
   IR drop                         0.96%         0.96%
   Nets rerouted (frozen)          417           417
   Window latency                  59 cycles     59 cycles
   ==============================  ============  ============


4. Not Checked
==============

- The GDS was not compared byte for byte, because the merge writes dates
  into it; the sign-off's drc and lvs checks read it.
- A fresh clone of the same commit ran ``.ci/run``, which calls the
  README's ``make test``, with an empty HOME and a bare environment
  beside the release run, and exited 0 in 586 s. Its log shows the model
  tests passed, design, bench, coverage and mutants passed, the
  floorplan and scan check 9 of 9, the placed netlist proved equal to
  the base RTL, and the early sign-off passed.
- Release 1.2 was not built again in this session; its commit is
  unchanged (0d6f256), and the present tree rebuilds its layout as the
  base, equal to run r09's final DEF.
