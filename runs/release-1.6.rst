.. ----------------------------------------------------------------------
.. release-1.6.rst    Release 1.6, built from a fresh clone
.. ----------------------------------------------------------------------

======================================================
Release 1.6: fresh clone, make signoff, r10, r11, r13
======================================================

1. Runs
=======

Release 1.6 is made of three products from one commit: release 1.3 at
1.0 GHz (``signoff/cse_top.toml``, run r10), the 1.2 GHz grade
(``signoff/cse_top_1g2.toml``, run r11) and the sixteen-row derivative
with its reference read path split by channel
(``signoff/cse_top_r16.toml``, run r13). The release run cloned commit
31bd236 into an empty folder beside the working checkout, with
``build/`` a new link to an empty folder, and ran ``make signoff
THREADS=8`` there once. That make builds release 1.3 from the base RTL
to the metal-only change, its GDS, hand-off views and own checks, and
runs its whole sign-off, then does the same for the grade and for the
derivative, each in a make of its own. All three sign-off runs ran
without ``--record``, so that the record check compared their figures
with those of runs r10, r11 and r13 in ``runs/signoff.csv``.

.. table:: Release run

   ======  ========  ==================  =========================================================
   Run     Commit    Wall time           Verdicts
   ======  ========  ==================  =========================================================
   only    31bd236   2 h 5 min 32 s      ``SIGNOFF PASS cse_top: 32 passed``; ``SIGNOFF PASS
                     (19:54:03 to        cse_top_1g2: 32 passed``; ``SIGNOFF PASS cse_top_r16:
                     21:59:35 UTC)       31 passed``
   ======  ========  ==================  =========================================================

The clone stood beside the working checkout, so ``lock`` compared the
locked files in each configuration (3 of 3 items each). Later commits
change documents and records only, which no stage or check reads for
its verdict.

2. Result
=========

The three sign-off runs of the release run ended (excerpt)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        45 of 45 items passed, 140 s
    PASS  frozen       12 of 12 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 397 s
    PASS  drc          3 of 3 items passed, 758 s
    PASS  rtl          7 of 7 items passed, 841 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 177 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cse_top: 32 passed; not applicable: antenna, levels

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 151 s
    PASS  slack        45 of 45 items passed, 153 s
    PASS  sdc          23 of 23 items passed, 407 s
    PASS  drc          3 of 3 items passed, 866 s
    PASS  rtl          7 of 7 items passed, 907 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       7 of 7 items passed, 216 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cse_top_1g2: 32 passed; not applicable: antenna, levels

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        45 of 45 items passed, 284 s
    PASS  bench        16 of 16 items passed, 298 s
    PASS  equiv        6 of 6 items passed, 634 s
    PASS  ir           2 of 2 items passed, 882 s
    PASS  drc          3 of 3 items passed, 1062 s
    PASS  rtl          7 of 7 items passed, 1141 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       12 of 12 items passed, 802 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cse_top_r16: 31 passed; not applicable: frozen, antenna, levels

Ahead of them the own checks of each product passed in the same make,
the derivative's with the figures of run r13 (record of run r13,
section 1).

3. Figures
==========

The layout files of the release run equal those of runs r10, r11 and
r13 byte for byte: release 1.3's base layout ``13_final.def`` (md5
1c69a917...), its final DEF (md5 0b92c8f3...), the grade's final DEF
(md5 e49140c0...) and the derivative's final DEF (md5 3a38289f...). The
first three are those of release 1.5, so the products of release 1.3
and the grade did not change. The derivative's global route log of the
release run names no gcell edge over its capacity in either route. The
hand-off views of each product equal the committed copies in
``views/``, ``views/1g2/`` and ``views/r16/`` (``rebuilt``, 4 of 4
each). The record check found each product's 22 recorded figures equal
to those of its run.

The derivative's figures from the release run's sign-off report and
flow are compared with run r13's below.

.. table:: Release run against run r13

   ==============================  ====================  ====================
   Figure                          Run r13 record        Release run
   ==============================  ====================  ====================
   Die                             230.742 x 174.960 um  230.742 x 174.960 um
   Setup slack, func SS            +117.5 ps             +117.5 ps
   Hold slack, FF, TT, SS          +11.2, +17.9, +32.2   +11.2, +17.9, +32.2
   Shift setup, SS                 +4.80 ns              +4.80 ns
   Power, TT workload              87.4 mW               87.4 mW
   Cell area                       11,857.1 um2          11,857.1 um2
   Placed cells                    67,020                67,020
   Synthesized cells               58,459                58,459
   Registers                       17,087                17,087
   Timed endpoints                 75,298                75,298
   Wire length                     520,944 um            520,944 um
   IR drop, worst rail             1.01%                 1.01%
   Window                          49,244 cycles         49,244 cycles
   Window latency                  92 cycles             92 cycles
   Coverage, lines and branches    99.7%, 99.4%          99.7%, 99.4%
   Mutants, all and control        96.7%, 90.0%          96.7%, 90.0%
   DRC violations (stock markers)  0 (47,120)            0 (47,120)
   Hold cells (flow)               3,373                 3,373
   SRAM leads at FF (flow)         44.0 to 49.0 ps       44.0 to 49.0 ps
   Idle over full load (own)       5.49%                 5.49%
   Spares (own)                    1,375 in 55 groups    1,375 in 55 groups
   Global route, edges over        0 first, 0 reroute    0 first, 0 reroute
   ==============================  ====================  ====================

Release 1.3's and the grade's own checks read the figures of release
1.5 (Release 1.5 record, section 2) in every row.

4. Against the README
=====================

Every figure of the README's targets table in the derivative's column
was compared with the release run's sign-off report and logs, and each
matched. The columns of release 1.3 and the grade were not changed by
this release, and their figures match the release run as well. The
pending list holds the channel margin of release 1.2 and the
derivative's ``goals`` fault, with a reason that starts with 'tool:', as
the README's open items say.

5. Not Checked
==============

- The GDS was not compared byte for byte, because the merge writes dates
  into it; the sign-off's drc and lvs checks read it.
- The sign-off's drc check ran its deck on 87 of the derivative's 432
  windows and on 75 of 374 in the other two products, with the default
  seed, and the deck has not run on the whole die. Two more draws of
  the derivative followed (section 6); which windows the draws share was
  not counted.
- The sign-off's ``rtl`` check rested 857 (release 1.3), 856 (the grade)
  and 1,443 of 53,574 (the derivative) of its compare points on random
  cycles rather than a proof. ``equiv`` passed 6 of 6 in each product.
- The sign-off ran without ``--release``, which fails on any open item:
  ``signoff/pending`` holds the missed channel margin of release 1.2 and
  the derivative's ``goals`` fault, which the command does not take.
- The release run's peak memory was not measured; its ``build/`` took
  17 GB.
- A fresh clone of commit 2bbadc7, which differs from the release commit
  in documents only, ran ``.ci/run`` with an empty HOME and a bare
  environment after the release run (22:00:36 to 22:06:20 UTC) and
  exited 0 in 5 min 44 s. Its log shows the model's 44 tests, the bench,
  coverage and mutants of release 1.3, the bench of the grade and of the
  derivative at R = 16, the floorplan check's self-test and its items,
  the placed netlist's equivalence and the early sign-off passing.

6. Further DRC Draws
====================

``signoff run signoff/cse_top_r16.toml --only drc --seed N -j 4`` ran
in the release clone on the derivative's layout, each with its own
``--out``, two runs side by side (22:07:27 to 22:20:59 UTC). Each drew
87 of the 432 windows.

.. table:: DRC draws of the derivative after the release run

   ===========  ====  ======  ====================================
   Product      Seed  Result  Stock markers, not judged
   ===========  ====  ======  ====================================
   cse_top_r16  2     PASS    45,907 in 14 rules
   cse_top_r16  3     PASS    45,793 in 15 rules
   ===========  ====  ======  ====================================

Each ended ``PASS drc 3 of 3 items passed``, with no violation beyond
the stock markers. Release 1.3 and the grade were not drawn again:
their layouts are those of release 1.4, whose draws are given in the
Release 1.4 record, section 5.
