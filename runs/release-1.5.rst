.. ----------------------------------------------------------------------
.. release-1.5.rst    Release 1.5, built from a fresh clone
.. ----------------------------------------------------------------------

======================================================
Release 1.5: fresh clone, make signoff, r10, r11, r12
======================================================

1. Runs
=======

Release 1.5 is made of three products from one commit: release 1.3 at
1.0 GHz (``signoff/cse_top.toml``, run r10), the 1.2 GHz grade
(``signoff/cse_top_1g2.toml``, run r11) and the sixteen-row derivative
(``signoff/cse_top_r16.toml``, run r12). The release run cloned the
commit into an empty folder beside the working checkout, with
``build/`` a new link to an empty folder, and ran ``make signoff
THREADS=8`` there once. That make builds release 1.3 from the base RTL
to the metal-only change, its GDS, hand-off views and own checks, and
runs its whole sign-off. It then starts a make for the grade and one for
the derivative, each of which builds its synthesis and every layout
stage, its views and own checks, and runs its whole sign-off. All three
sign-off runs ran without ``--record``, so that the record check
compared their figures with those of runs r10, r11 and r12 in
``runs/signoff.csv``.

.. table:: Release runs

   ======  ========  ==================  =========================================================
   Run     Commit    Wall time           Verdicts
   ======  ========  ==================  =========================================================
   first   a507e7e   cut off             the machine was replaced while the derivative's part ran;
                     (from 06:46 UTC)    the log was lost with the machine, and the run counts
                                         for nothing here
   second  26495af   1 h 54 min 37 s     ``SIGNOFF PASS cse_top: 32 passed``; ``SIGNOFF PASS
                     (08:39:48 to        cse_top_1g2: 32 passed``; ``SIGNOFF PASS cse_top_r16:
                     10:34:25 UTC)       31 passed``
   ======  ========  ==================  =========================================================

The second run, from a new clone of commit 26495af on the new machine,
is the release run. Commit 26495af differs from a507e7e only in the
run r12 record, the table of runs, the README and the wording of a
pending row, none of which a stage or a check reads for its verdict.
The clone stood beside the working checkout, so ``lock`` compared the
locked files in each configuration (2 of 2 items each).

2. Result
=========

The three sign-off runs of the release run ended (excerpt)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        45 of 45 items passed, 151 s
    PASS  frozen       12 of 12 items passed, 157 s
    PASS  equiv        6 of 6 items passed, 427 s
    PASS  drc          3 of 3 items passed, 758 s
    PASS  rtl          7 of 7 items passed, 792 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 148 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cse_top: 32 passed; not applicable: antenna, levels

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        45 of 45 items passed, 146 s
    PASS  frozen       7 of 7 items passed, 142 s
    PASS  sdc          23 of 23 items passed, 389 s
    PASS  drc          3 of 3 items passed, 780 s
    PASS  rtl          7 of 7 items passed, 922 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       7 of 7 items passed, 169 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cse_top_1g2: 32 passed; not applicable: antenna, levels

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  bench        16 of 16 items passed, 74 s
    PASS  slack        45 of 45 items passed, 226 s
    PASS  coverage     3 of 3 items passed, 228 s
    PASS  lvs          7 of 7 items passed, 258 s
    PASS  equiv        6 of 6 items passed, 622 s
    PASS  routing      6 of 6 items passed, 722 s
    PASS  ir           2 of 2 items passed, 820 s
    PASS  rtl          7 of 7 items passed, 907 s
    PASS  drc          3 of 3 items passed, 950 s
    PASS  mutants      2 of 2 items passed, 1034 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       11 of 11 items passed, 686 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cse_top_r16: 31 passed; not applicable: frozen, antenna, levels

Ahead of them the own checks of each product passed in the same make.

.. table:: Own checks in the release run

   ==========================  ==========================  ==========================  ==========================
   Check                       ``cse_top``                 ``cse_top_1g2``             ``cse_top_r16``
   ==========================  ==========================  ==========================  ==========================
   Floorplan and scan          9 passed, 0 failed          9 passed, 0 failed          10 passed, 0 failed; array
                                                                                       8,185 named cells, 0 in
                                                                                       the 3 map channels
   Placed netlist to its RTL   EQUIVALENT                  EQUIVALENT                  EQUIVALENT, at R = 16
   X check, RTL and final      0 unknown control values    the same                    the same, at R = 16
   netlist                     in 600 cycles after reset
   Scan shift                  16 chains, longest 800      16 chains, longest 800      16 chains, longest 1,069
   SLVT share                  0.00% of 48,756 cells       2.97% of 48,669 cells       0.00% of 68,164 cells
   Power ratio                 10.92% (2.2790 over         9.21% (2.3059 over          5.85% (2.1807 over
                               20.8726 mW)                 25.0421 mW)                 37.2927 mW)
   Spares                      1,325 in 53 groups, 129     1,325 in 53 groups, 159     1,475 in 59 groups
                               free flops, 164 used        free flops                  (1.74%), 177 free flops
   Models less flat            -5.84 to -0.04 ps           -5.60 to -0.03 ps           -4.14 to -0.02 ps
   ==========================  ==========================  ==========================  ==========================

3. Figures
==========

The layout files of the release run equal those of runs r10, r11 and
r12 byte for byte: release 1.3's base layout ``13_final.def`` (md5
1c69a917...), its final DEF (md5 0b92c8f3...), the grade's final DEF
(md5 e49140c0...) and the derivative's final DEF (md5 02c527b4...). The
hand-off views of each product equal the committed copies in
``views/``, ``views/1g2/`` and ``views/r16/`` (``rebuilt``, 4 of 4
each). The record check found each product's 22 recorded figures equal
to those of its run.

The derivative's figures from the release run's sign-off report and
flow are compared with run r12's record below.

.. table:: Release run against run r12

   ==============================  ====================  ====================
   Figure                          Run r12 record        Release run
   ==============================  ====================  ====================
   Die                             230.742 x 174.960 um  230.742 x 174.960 um
   Setup slack, func SS            +111.3 ps             +111.3 ps
   Hold slack, FF, TT, SS          +11.9, +19.7, +34.6   +11.9, +19.7, +34.6
   Shift setup, SS                 +4.78 ns              +4.78 ns
   Power, TT workload              88.3 mW               88.3 mW
   Cell area                       12,002.2 um2          12,002.2 um2
   Placed cells                    68,164                68,164
   Synthesized cells               58,405                58,405
   Timed endpoints                 75,322                75,322
   Wire length                     553,467 um            553,467 um
   Utilization (sign-off)          71.2%                 71.2%
   IR drop, worst rail             1.03%                 1.03%
   Window                          49,244 cycles         49,244 cycles
   Window latency                  92 cycles             92 cycles
   Coverage, lines and branches    99.7%, 99.4%          99.7%, 99.4%
   Mutants, all and control        96.7%, 90.0%          96.7%, 90.0%
   DRC violations (stock markers)  0 (48,398)            0 (48,398)
   Hold cells (flow)               3,882                 3,882
   SRAM leads at FF (flow)         43.5 to 49.7 ps       43.5 to 49.7 ps
   Global route, edges over        1 first, 2 reroute    1 first, 2 reroute
   ==============================  ====================  ====================

The r12 column is the recorded figures in ``runs/signoff.csv`` where
it holds them, and the run record's otherwise. Release 1.3's and the
grade's figures equal those of the Release 1.4 record, section 3, in
every row of its table.

4. Against the README
=====================

Every figure of the README's targets table in the derivative's column
was compared with the release run's sign-off report and logs. Two did
not match, and both were wrong in the README and in the run r12 record,
not in the layout, whose final DEF is the same: the hold cells read
3,852 where the final stage counts 3,882, and the SRAM leads read 43.5
to 51.3 ps where the final stage gives 43.5 to 49.7 ps. The Integration
Notes, section 12, already held the right figures. Both were corrected
in the README, the run r12 record and the Design Review Record after
the release run. The columns of release 1.3 and the grade match the
release run.

The README's row of the derivative's global routes states 1 edge over
in the first route and 2 after the repair, as the release run's global
route log gives (``1 gcell edges exceed the adjusted capacity by 1
tracks`` and ``2 gcell edges exceed the adjusted capacity by 2
tracks``, both with free tracks). The pending row had still given the
figures of an earlier layout (2 and 4) and was corrected as well.

5. Not Checked
==============

- The GDS was not compared byte for byte, because the merge writes dates
  into it; the sign-off's drc and lvs checks read it.
- The sign-off's drc check ran its deck on 87 of the derivative's 432
  windows, a drawn sample; two more draws followed the release run
  (section 6). The draws may overlap, and which windows they share was
  not counted, so the deck has not run on the whole die. For release
  1.3 and the grade it ran on 75 of 374 windows with the default seed,
  as in release 1.4; whether the windows were the same was not
  compared.
- The sign-off's ``rtl`` check rested 857 (release 1.3), 856 (the grade)
  and 1,444 of 53,593 (the derivative) of its compare points on random
  cycles rather than a proof. ``equiv`` passed 6 of 6 in each product.
- The sign-off ran without ``--release``, which fails on any open item:
  ``signoff/pending`` holds the missed channel margin of release 1.2 and
  the derivative's global route miss.
- The release run's peak memory was not measured; its ``build/`` took
  17 GB.
- A fresh clone of commit 26495af ran ``.ci/run`` with an empty HOME
  and a bare environment beside the release run (08:39:56 to 08:46:05
  UTC) and exited 0 in 6 min 9 s; its first lines installed
  python3-pytest from the distribution. Its log shows the model's 44
  tests, the bench, coverage and mutants of release 1.3, the bench of the
  grade and of the derivative at R = 16, the floorplan check's
  self-test and its 9 items, the placed netlist's equivalence and the
  early sign-off passing.

6. Further DRC Draws
====================

``signoff run signoff/cse_top_r16.toml --only drc --seed N -j 4`` ran
in the release clone on the derivative's layout, each with its own
``--out``, two runs side by side (11:06:59 to 11:19:28 UTC). Each drew
87 of the 432 windows.

.. table:: DRC draws of the derivative after the release run

   ===========  ====  ======  ====================================
   Product      Seed  Result  Stock markers, not judged
   ===========  ====  ======  ====================================
   cse_top_r16  2     PASS    47,920 in 14 rules
   cse_top_r16  3     PASS    46,280 in 16 rules
   ===========  ====  ======  ====================================

Each ended ``PASS drc 3 of 3 items passed``, with no violation beyond
the stock markers. Release 1.3 and the grade were not drawn again:
their layouts are those of release 1.4, whose draws with seeds 2 and 3
are given in the Release 1.4 record, section 5.
