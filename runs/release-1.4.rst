.. ----------------------------------------------------------------------
.. release-1.4.rst    Release 1.4, built from a fresh clone
.. ----------------------------------------------------------------------

=====================================================
Release 1.4: fresh clone, make signoff, r10 and r11
=====================================================

1. Runs
=======

Release 1.4 is made of two products from one commit: release 1.3 at
1.0 GHz (``signoff/cse_top.toml``, run r10) and the 1.2 GHz grade
(``signoff/cse_top_1g2.toml``, run r11). Each run below cloned the
commit into an empty folder, with ``build/`` a new link to an empty
folder, and ran ``make signoff THREADS=8`` there. That make builds
release 1.3 first, from the base RTL to the metal-only change, its
GDS, hand-off views and own checks, and runs its whole sign-off; it then
starts a second make for the grade, which builds the grade's synthesis
and every layout stage with its pins copied from release 1.3's final
DEF, its views and own checks, and runs the grade's whole sign-off. Both
sign-off runs ran without ``--record``, so that the record check
compared their figures with those of runs r10 and r11 in
``runs/signoff.csv``.

.. table:: Release runs

   ======  ========  ==================  =========================================================
   Run     Commit    Wall time           Verdicts
   ======  ========  ==================  =========================================================
   first   a5fc77a   69 min 17 s         ``SIGNOFF PASS cse_top: 31 passed``; ``SIGNOFF FAIL
                     (00:29:53 to        cse_top_1g2 (not signed off): 30 passed; failed:
                     01:39:10 UTC)       rebuilt``
   second  003f763   73 min 25 s         ``SIGNOFF PASS cse_top: 32 passed``; ``SIGNOFF PASS
                     (01:43:22 to        cse_top_1g2: 32 passed``
                     02:56:47 UTC)
   ======  ========  ==================  =========================================================

The first run failed the grade's ``rebuilt`` check: ``there is no file
build/1g2/views/cse_top.lef``. The views' folder was set with ``?=``
and exported, so the grade's make, started from release 1.3's, took
release 1.3's folder from the environment and wrote the grade's views
into ``build/views``, after release 1.3's sign-off had judged its own.
Every other check of both products passed in that run, and the grade's
figures equalled run r11's. Commit 003f763 sets the folder from the
grade's build folder, and a dry run of the grade's views with the
environment of release 1.3's make then named only ``build/1g2/views``.
The second run, from a new clone of that commit, is the release run.

The first run's clone stood outside the project's parent folder, where
the sign-off finds no locked files to compare, so its ``lock`` check was
not applicable; the second clone stood beside the working checkout, and
``lock`` compared its locked files in both configurations (3 of 3
items each).

2. Result
=========

The two sign-off runs of the release run ended (excerpt)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        45 of 45 items passed, 146 s
    PASS  frozen       12 of 12 items passed, 165 s
    PASS  equiv        6 of 6 items passed, 502 s
    PASS  drc          3 of 3 items passed, 775 s
    PASS  rtl          7 of 7 items passed, 864 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 196 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cse_top: 32 passed; not applicable: antenna, levels

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        45 of 45 items passed, 164 s
    PASS  frozen       7 of 7 items passed, 168 s
    PASS  sdc          23 of 23 items passed, 410 s
    PASS  equiv        6 of 6 items passed, 584 s
    PASS  drc          3 of 3 items passed, 834 s
    PASS  rtl          7 of 7 items passed, 946 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       7 of 7 items passed, 189 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cse_top_1g2: 32 passed; not applicable: antenna, levels

Ahead of them the own checks of each product passed in the same make:
the floorplan and scan check 9 of 9, the placed netlist proved equal to
its RTL, SLVT 0.00% (0 of 48,756 cells) and 2.97% (1,444 of 48,669),
and the power ratio 10.92% (2.2790 mW idle, 20.8726 mW full load) and
9.21% (2.3059 mW idle, 25.0421 mW full load, at 0.832 ns).

3. Figures
==========

The layout files of the release run equal those of runs r10 and r11
byte for byte: release 1.3's base layout ``13_final.def`` (md5
1c69a917...), its final DEF (md5 0b92c8f3...) and the grade's final DEF
(md5 e49140c0...). The hand-off views of both products equal the
committed copies in ``views/`` and ``views/1g2/`` (``rebuilt``, 4 of 4
each). The figures below come from the release run's sign-off reports.

.. table:: Release run against runs r10 and r11

   ==============================  ============  ============  ============  ============
   Figure                          r10 record    Release 1.3   r11 record    Grade
   ==============================  ============  ============  ============  ============
   Period of clk_core              1.000 ns      1.000 ns      0.832 ns      0.832 ns
   Setup slack, func SS            +109.5 ps     +109.5 ps     +43.6 ps      +43.6 ps
   Hold slack, worst (FF)          +9.3 ps       +9.3 ps       +12.0 ps      +12.0 ps
   Shift setup, SS                 +4.80 ns      +4.80 ns      +4.78 ns      +4.78 ns
   Power, TT workload              79.8 mW       79.8 mW       94.8 mW       94.8 mW
   Cell area                       8,805.7 um2   8,805.7 um2   8,838.9 um2   8,838.9 um2
   Placed cells                    48,756        48,756        48,669        48,669
   Wire length                     417,584 um    417,584 um    419,942 um    419,942 um
   Synthesized cells               41,557        41,557        41,741        41,741
   Timed endpoints                 57,836        57,836        57,838        57,838
   IR drop, worst rail             0.96%         0.96%         1.12%         1.12%
   Window                          98,363 cyc.   98,363 cyc.   98,364 cyc.   98,364 cyc.
   Window latency                  59 cycles     59 cycles     60 cycles     60 cycles
   DRC violations (stock markers)  0 (39,432)    0 (39,432)    0 (38,918)    0 (38,918)
   ==============================  ============  ============  ============  ============

The r10 and r11 columns are the recorded figures in
``runs/signoff.csv`` where it holds them, and the run records'
otherwise (shift setup, IR, placed cells, markers).

4. Not Checked
==============

- The GDS was not compared byte for byte, because the merge writes dates
  into it; the sign-off's drc and lvs checks read it.
- The sign-off's drc check ran its deck on 75 of the die's 374 windows
  in each product, a drawn sample. After the release run, draws with
  seeds 2 and 3 ran on the release run's layouts with ``--only drc``
  (section 5). The three draws of each product may overlap, and which
  windows they share was not counted, so the deck has still not run on
  the whole die.
- The sign-off's ``rtl`` check compared with scan_en at 0, left the 16
  scan outputs out, and rested 857 (release 1.3) and 856 (the grade) of
  its 40,672 compare points on 20,000 random cycles rather than a proof,
  as in runs r10 and r11. ``equiv`` passed 6 of 6 in each product.
- The sign-off ran without ``--release``, which fails on any open item:
  release 1.3 keeps the missed channel margin of release 1.2 in
  ``signoff/pending``.
- A fresh clone of commit b691d8b ran ``.ci/run`` with an empty HOME
  and a bare environment beside the first release run, and exited 0 in
  5 min 36 s; its first lines installed python3-pytest from the
  distribution, since the system's Python refuses installs by pip. A
  clone of commit 003f763 ran it again beside the release run and exited
  0 in 4 min 36 s. Both logs show the model's 44 tests, design, bench,
  coverage and mutants of release 1.3, design and bench of the grade at
  0.832 ns, the floorplan check's self-test and its 9 items, the placed
  netlist's equivalence and the early sign-off passing.
- CI on the landing of commit 762436e stopped after 3 s: on its path
  the first ``python3`` is an interpreter without pytest, so the check
  after the install failed (the runs above had a bare environment, whose
  ``python3`` is the system's). Commit 6f9878a has ``.ci/run`` take the
  first of ``python3`` and ``/usr/bin/python3`` that imports pytest and
  numpy and pass it to make as ``PYTHON``. A clone of commit 9c34f2f ran
  ``.ci/run`` with an empty HOME and this machine's full path and
  exited 0 in 5 min 8 s. The change
  touches no stage's inputs: ``make signoff`` runs with ``python3`` as
  before where ``PYTHON`` is unset, and the release stays commit 003f763.
- Release 1.3 alone was not released again; its commit ca09fbf is
  unchanged, and the release run rebuilt its final DEF equal to run
  r10's.

5. Further DRC Draws
====================

``signoff run CONFIG --only drc --seed N -j 4`` ran in the release
clone on its layouts, each with its own ``--out``, four runs side by
side (02:57 to 03:09 UTC). Each drew 75 of the 374 windows.

.. table:: DRC draws after the release run

   ===========  ====  ======  ====================================
   Product      Seed  Result  Stock markers, not judged
   ===========  ====  ======  ====================================
   cse_top      2     PASS    37,127 in 16 rules
   cse_top      3     PASS    38,476 in 14 rules
   cse_top_1g2  2     PASS    36,421 in 16 rules
   cse_top_1g2  3     PASS    38,965 in 16 rules
   ===========  ====  ======  ====================================

Each ended ``PASS drc 3 of 3 items passed``, with no violation beyond
the stock markers.
