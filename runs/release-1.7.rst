.. ----------------------------------------------------------------------
.. release-1.7.rst    Release 1.7, built from a fresh clone
.. ----------------------------------------------------------------------

======================================
Release 1.7: fresh clone, make signoff
======================================

1. Runs
=======

Release 1.7 is made of three products from one commit, all three laid
out in run r14: the 1.0 GHz macro with the packet port mends and the
clip status change wired in metal alone on release 1.2's base
(``signoff/cse_top.toml``), the 1.2 GHz grade (``signoff/cse_top_1g2.toml``)
and the sixteen-row derivative (``signoff/cse_top_r16.toml``). The release
run cloned commit ae1a2d7 into an empty folder beside the working
checkout, with ``build/`` a new link to an empty folder, and ran ``make
signoff THREADS=8`` there once. That make builds the 1.0 GHz macro from
the base RTL through the metal-only change, its GDS, hand-off views and
own checks, and runs its whole sign-off, then does the same for the
grade and for the derivative, each in a make of its own. All three
sign-off runs ran without ``--record``, so that the record check
compared their figures with those of run r14 in ``runs/signoff.csv``.

.. table:: Release run

   ======  ========  ==================  =========================================================
   Run     Commit    Wall time           Verdicts
   ======  ========  ==================  =========================================================
   only    ae1a2d7   2 h 22 min 41 s     ``SIGNOFF PASS cse_top: 32 passed``; ``SIGNOFF PASS
                     (14:49:53 to        cse_top_1g2: 32 passed``; ``SIGNOFF PASS cse_top_r16:
                     17:12:34 UTC)       31 passed``
   ======  ========  ==================  =========================================================

The clone stood beside the working checkout, so ``lock`` compared the
locked files in each configuration (3 of 3 items each). Later commits
change documents, records, pictures, the text of a pending row and
where the Makefile sets ``FINAL_STAGE`` (ahead of the read-path rules,
which gives the same value to the final stage's rule). No stage or
check reads any of them for its verdict.

2. Result
=========

The three sign-off runs of the release run ended (excerpt)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       12 of 12 items passed, 155 s
    PASS  equiv        6 of 6 items passed, 753 s
    PASS  drc          3 of 3 items passed, 988 s
    PASS  rtl          7 of 7 items passed, 1066 s
    PASS  mutants      2 of 2 items passed, 1086 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 256 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cse_top: 32 passed; not applicable: antenna, levels

    PASS  frozen       7 of 7 items passed, 193 s
    PASS  sdc          23 of 23 items passed, 577 s
    PASS  rtl          7 of 7 items passed, 986 s
    PASS  drc          3 of 3 items passed, 1002 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       7 of 7 items passed, 197 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cse_top_1g2: 32 passed; not applicable: antenna, levels

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  bench        16 of 16 items passed, 417 s
    PASS  equiv        6 of 6 items passed, 748 s
    PASS  drc          3 of 3 items passed, 1219 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       12 of 12 items passed, 773 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cse_top_r16: 31 passed; not applicable: frozen, antenna, levels

Ahead of them the own checks of each product passed in the same make,
with the figures of run r14: the scan check (16 chains, longest 800,
800 and 1,068 flops), the idle ratio (10.92%, 9.50% and 5.97%) and the
spare report (127, 156 and 180 free flops; 19 flops of the 1.0 GHz
macro beyond reach of a free spare flop after the change).

3. Figures
==========

The layout files of the release run equal those of run r14 in the
working build byte for byte: release 1.2's base layout ``13_final.def``
(md5 1c69a917...), the 1.0 GHz macro's final DEF after the metal-only
change (md5 01509c8c...), the grade's final DEF (md5 268e8f67...) and the
derivative's final DEF (md5 2eb501be...). The hand-off views of each
product equal the committed copies in ``views/``, ``views/1g2/`` and
``views/r16/`` (``rebuilt``, 4 of 4 each).

Each product's sign-off report of the release run holds the same
figures as that of run r14, 112, 112 and 107 figures, in every one but
the bench's simulation time in seconds. The record check found the 22
recorded figures of each product equal to run r14's. The main figures
are these:

.. table:: Release run, equal to run r14

   ==============================  ====================  ====================  ====================
   Figure                          cse_top               cse_top_1g2           cse_top_r16
   ==============================  ====================  ====================  ====================
   Setup slack, func SS            +116.2 ps             +46.9 ps              +90.8 ps
   Hold slack, FF, TT, SS          +9.2, +14.8, +27.9    +10.1, +17.4, +31.4   +9.9, +16.9, +30.4
   Shift setup, SS                 +4.80 ns              +4.79 ns              +4.78 ns
   Placed cells                    48,756                48,860                67,987
   Cell area                       8,805.7 um2           8,870.6 um2           11,972.4 um2
   Power, TT workload              79.8 mW               95.1 mW               88.1 mW
   IR drop, worst rail             0.96%                 1.24%                 1.02%
   Window latency                  59 cycles             60 cycles             92 cycles
   Coverage, lines and branches    99.7%, 99.4%          99.7%, 99.4%          99.7%, 99.4%
   Mutants, all and control        93.3%, 75.0%          93.3%, 75.0%          96.7%, 75.0%
   DRC violations (stock markers)  0 (39,392)            0 (38,752)            0 (47,810)
   Nets rerouted by the change     453                   --                    --
   ==============================  ====================  ====================  ====================

The derivative's first global route ended with no gcell edge over its
capacity (final congestion report, 0 / 0 / 0), and the reroute after the
repair stored no congestion marker. The congestion report file holds
one marker, capacity 18 against 19 at (130.53, 123.12) um, which the
router's warning GRT-1279 says is from an earlier global route; which
route wrote it was not traced. The run r14 layout in the working build
shows the same.

4. Against the README
=====================

The README's targets table was compared with the release run's sign-off
reports, own checks and flow logs, row by row, and each figure in its
three columns matched but one. The 1.0 GHz column gave "445 nets
rerouted", which is the metal-only stage's count of changed nets, while
the sign-off report counts 453 nets rerouted; the README now gives both. The pending list
holds the channel margin of release 1.2 and the derivative's ``goals``
fault, with a reason that starts with 'tool:', as the README's open
items say.

5. Not Checked
==============

- The GDS was not compared byte for byte, because the merge writes dates
  into it; the sign-off's drc and lvs checks read it.
- The sign-off's drc check ran its deck on 75 of the 374 windows of
  the 1.0 GHz macro and of the grade and on 87 of the derivative's 432,
  with the default seed, and the deck has not run on the whole die. Two
  more draws of each product followed (section 6); which windows the
  draws share was not counted.
- The sign-off's ``rtl`` check rested 858 of 40,678 (1.0 GHz), 857 of
  40,675 (the grade) and 1,444 of 53,577 (the derivative) of its compare
  points on 20,000 random cycles rather than a proof, compared with
  scan_en at 0 and left the scan outputs out. ``equiv`` passed 6 of 6 in
  each product.
- The sign-off ran without ``--release``, which fails on any open item:
  ``signoff/pending`` holds the missed channel margin of release 1.2 and
  the derivative's ``goals`` fault, which the command does not take.
- The release run's peak memory was not measured; its ``build/`` took
  17 GB.
- A fresh clone of commit 728ea41, which differs from the release commit
  in documents, pictures, the pending row's text and the Makefile's
  order only, ran ``.ci/run`` with an empty HOME and this machine's path
  after the release run (17:21:11 to 17:26:14 UTC) and exited 0. Its
  log shows the model's 44 tests, the bridge simulation's four tests and
  its two planted faults failing the named tests, the bench of each of
  the three products (with coverage and mutants of the 1.0 GHz macro),
  the floorplan check's self-test and items, the placed netlist's
  equivalence and the early sign-off of the placed design passing.

6. Further DRC Draws
====================

``signoff run signoff/NAME.toml --only drc --seed N -j 4`` ran in the
release clone on each product's layout, each with its own ``--out``,
after the release run (17:34:39 to 18:27:09 UTC, up to two draws side
by side; the last alone at ``-j 8``). Each drew as many windows as the default draw: 75 of 374 for
the 1.0 GHz macro and the grade, 87 of 432 for the derivative.

.. table:: DRC draws after the release run

   ===========  ====  ======  ====================================
   Product      Seed  Result  Stock markers, not judged
   ===========  ====  ======  ====================================
   cse_top      2     PASS    37,337 in 16 rules
   cse_top      3     PASS    38,438 in 14 rules
   cse_top_1g2  2     PASS    36,804 in 16 rules
   cse_top_1g2  3     PASS    38,704 in 16 rules
   cse_top_r16  2     PASS    46,234 in 14 rules
   cse_top_r16  3     PASS    46,973 in 14 rules
   ===========  ====  ======  ====================================

Each ended ``PASS drc 3 of 3 items passed``, with no violation beyond
the stock markers.
