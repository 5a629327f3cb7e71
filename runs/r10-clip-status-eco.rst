.. ----------------------------------------------------------------------
.. r10-clip-status-eco.rst    Run r10, clip status wired from spare cells
.. ----------------------------------------------------------------------

=====================================================
Run r10: clip status as a metal-only change
=====================================================

1. Result
=========

Run r10 rebuilds the layout of release 1.2 from the base RTL and wires the
clip status change on it from spare cells, in metal and vias alone
(Design Specification, section 9.1). The base layout that the flow
rebuilds, ``13_final.def``, equals the final DEF of run r09 byte for byte
(md5 1c69a9177084cbd6c9efd612759d494c), and the base synthesis equals
r09's. The flow of run r10 is that of commit cafc2b9. The whole sign-off
run of the changed layout, with ``--record``, judged ``frozen`` against the
base and ``equiv`` and ``rtl`` against the patched RTL, and ended
(excerpt)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  electrical   13 of 13 items passed, 283 s
    PASS  slack        45 of 45 items passed, 290 s
    PASS  frozen       12 of 12 items passed, 295 s
    PASS  lvs          7 of 7 items passed, 478 s
    PASS  equiv        6 of 6 items passed, 1121 s
    PASS  power        4 of 4 items passed, 1340 s
    PASS  gatesim      24 of 24 items passed, 1491 s
    PASS  ir           2 of 2 items passed, 1604 s
    PASS  drc          3 of 3 items passed, 1796 s
    PASS  rtl          7 of 7 items passed, 1948 s
    PASS  faults       8 of 8 items passed, 450 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cse_top: 31 passed; not applicable: antenna, levels, record

The change needs a register file flag for each kind of clip and a test
that shows the miss first. On the RTL of release 1.2 the testbench's new
run ``clip`` (a strong cell at SHIFT 0) ends in seven failures, among
them::

    BENCH FAIL at 99.568 ns: revision in ID: ID reads c5e00008
    BENCH FAIL at 8432.200 ns: strong cell at SHIFT 0, STATUS at SEARCH_DONE:
      STATUS after window 1 reads 00000111, clip bits from 60 to 60 expected
    BENCH FAIL at 15572.452 ns: strong cell at SHIFT 0, STATUS at SEARCH_DONE:
      STATUS read at SEARCH_DONE: 81 000700000204, expected STATUS 00000264

On the patched RTL the same run ends in BENCH PASS, and so do the other
eleven runs, in Verilator and in the four-state simulator.

2. The Change's Logic
=====================

The cone step traced the patched netlist back from 33 registers: 30 new
ones and the three bits of the CFG_DATA answer register whose next state
moved (``u_pkt_rx.answer_data[5]``, ``[6]`` and ``[8]``). The 61 other
bits of that register, which the change names, were proved unchanged.
The trace stopped at 160 nets of the base, each proved equal by the SAT
solver, and kept 49 gates of the patched netlist. Its log ended::

    eco cone: 33 roots (30 new registers, 3 changed, 61 named and proved
      unchanged), 49 gates of the patched netlist, 160 base nets, 1265 proofs

The spares that the change uses are listed by type below, from the
spare report of the changed layout.

.. table:: Spares used and left, run r10

   ==================  ====  ====  ===========================================
   Cell                Used  Free  Use
   ==================  ====  ====  ===========================================
   SDFHx1              30    129   the new registers
   OAI22x1, AO22x1     19    53    two fields' carries each, and packet decode
                       13          (AO22 on the carries' complements)
   NAND2x1, NOR2x1     15    187   flags, reset terms and the answer bits
                       10
   NAND3x1, NOR3x1     3, 5  98    decodes
   INVx1               27    79    enable complements of the AO22 forms
   OR2x2               2     51    the two-level form of one pair
   HB4xp67             34    19    both sides of 17 scan hops between trees
   BUFx4               6     47    scan wires longer than 60 um
   All                 164   1,161 in 36 of the 53 groups
   ==================  ====  ====  ===========================================

Each map bank takes nine flops, the energy unit one and the register file
two. Every new flop sits in the group of the gate that drives it, or next
to it. 13 of the 30 join a chain at a hop under their own clock gate, one
under their unit's gate, and 16 between other trees, where each side of
the hop takes an HB4. The 16 chains hold 799 or 800 flops. The reach is
met on the groups as placed. After the change 148 flops lie beyond reach
of a group with a free flop, in the map banks' control and data and in
the sort's control, as the table below gives.

.. table:: Largest distance to a free spare flop, before and after the change (um)

   ================  =======  ======  =====  =====
   Unit              Class    Before  After  Reach
   ================  =======  ======  =====  =====
   u_map0 control    control  13.7    13.7   15
   u_map1 control    control  13.3    21.8   15
   u_map2 control    control  14.0    22.2   15
   u_map1 data       other    22.8    28.0   25
   u_map2 data       other    20.9    29.4   25
   u_sort control    control  12.3    26.1   15
   ================  =======  ======  =====  =====

The other units keep their distances.

3. Timing of the Map Clip
=========================

The saturation of a map field is known late in the cycle, behind the
update loop's carry chain, which is the block's tightest path (about
1,100 ps from the clock edge at SS). The first form of the change was
late by far, and each later form mended what the one before left. The
trials are tabled below, with setup at SS on the flow's extraction.

.. table:: Trials of the map clip, run r10

   =====  ==============================================================  ============  ==============
   Trial  Form                                                            Setup (ps)    Note
   =====  ==============================================================  ============  ==============
   r10a   one flop a bank behind a 16-way OR of the carries               -94.2         four spare
                                                                                        levels
   r10b   carries of two fields to a flop, carry of every field           +105.5        unknown in the
                                                                                        four-state run
   r10c   as r10b, the carry of the adding field alone                    -14.3         OAI22 too far
                                                                                        from the carry
   r10d   as r10c, two NOR2 and an OR2 where no OAI22 is near             +78.1         base nets
                                                                                        loaded by wire
   r10e   as r10d, the base net with the strongest driver tapped          +82.7
   r10f   as r10e, an AO22 on the complements with inverters              +95.7
   r10g   as r10f, each new flop next to the gate that drives it          +109.1        slew misses on
                                                                                        a long scan hop
   r10    as r10g, scan wires over 60 um driven by a spare BUFx4          +107.1        kept
   =====  ==============================================================  ============  ==============

In r10c the tapped nets also fed their own write paths over longer wires,
which cost the update loop 40 to 55 ps. Trials r10e to r10g tap the
strongest driver of each signal and keep the gates beside it. In r10g one
scan hop ran over 400 um from a flop and two hold cells, and its slew
reached 373 ps against the 320 ps limit at SS. Run r10 drives every scan
wire over 60 um from a spare BUFx4 beside its source, and its worst setup
slack on the flow's extraction is 107.1 ps, against 111.5 ps on the
base.

4. Before and After
===================

The figures of the base (run r09) and of the changed layout compare as
follows. The flow's figures are those of its own extraction, and the
sign-off's those of the whole sign-off run.

.. table:: Run r09 against run r10

   ==============================  ===================  ===================
   Figure                          r09 (base)           r10
   ==============================  ===================  ===================
   Placed cells                    48,756               48,756
   Spares used, free flops         0, 159               164, 129
   Cells moved, resized            --                   0, 0
   Cells renamed (frozen figures)  --                   30 removed, 30 added
   Masks changed                   --                   M1 to M7, V1 to V6
   Nets rerouted                   --                   417
   Setup, func SS (sign-off)       +116.3 ps            +109.5 ps
   Hold FF, TT, SS (sign-off)      +11.8, +19.0, +33.8  +9.3, +14.9, +28.1
   Shift setup (sign-off)          +4.80 ns             +4.80 ns
   Setup, func SS (flow)           +111.5 ps            +107.1 ps
   Hold FF, SS (flow)              +12.0, +33.8 ps      +9.4, +28.4 ps
   SRAM leads at FF (flow)         42.7 to 50.9 ps      43.0 to 51.3 ps
   Hold cells                      2,355                2,355
   Static drop VDD, VSS            0.93%, 0.96%         0.93%, 0.96%
   DRC, LVS                        0, 7 of 7            0, 7 of 7
   Idle, full load (TT)            2.27, 20.85 mW       2.28, 20.87 mW
   Idle over full load             10.90%               10.92%
   Scan chains                     797 to 798 flops     799 to 800 flops
   SLVT share                      0%                   0%
   ==============================  ===================  ===================

5. Masks Changed
================

``make mask-diff`` compares the merged GDS of the base and of the changed
layout. No cell placement changed, and neither did V7, M8, V8, M9 or the
pin shapes. The shapes that the change removed and added on each mask
are given in the Integration Notes, section 7.1, and the report's summary
reads::

    cell placements: 296322 in the base, 296322 after, 0 removed, 0 added
    layers changed: M1 drawing, M2 drawing, V1 drawing, V2 drawing, M3 drawing,
      V3 drawing, M4 drawing, V4 drawing, M5 drawing, V5 drawing, M6 drawing,
      V6 drawing, M7 drawing

The nets whose pins changed lose their wires and are routed again, and
the router also reroutes some of their neighbours. The masks from M1 to
M7 therefore change, though only 410 nets changed pins. Holding whole
masks needs the held nets' wiring kept as special wires, which was not
tried.

6. Testbench and Model
======================

The reference model gained both flags, their set and clear rules and the
revision, and its 44 tests pass. Two bench runs are new: ``clip`` (cases
``clip`` and ``clip_shift``) and ``clip_cases`` (``energy_clip``,
``map_clip``, ``last_pass`` and ``edge``). They check an energy clip
alone, a map clip alone over two half-frames, no clip at SHIFT 4 and at
an energy of exactly 65,535, the clear at the next accepted SEARCH, the
keep through SEARCH answered ARGUMENT, LENGTH and BUSY, through an
ambiguity check and through a fabric reset, the clear by a core reset in
mid-search, STATUS in the first cycle after each reset, a clip in the
last pass read on the SEARCH_DONE handshake, and the revision in ID
(Verification Test Plan, sections 3.9 and 3.10). Every existing run
stays. The expectations that the change moved are listed below.

.. table:: Existing expectations moved by the change

   ===========================  =================================================  ===============================
   Place                        Change                                             Reason
   ===========================  =================================================  ===============================
   cse_tb.sv, read_id           ID[31:12] is 0xC5E00 and [11:8] is 1               revision 1
   cse_tb.sv, expect_cfg_id     the ID read after a reset holds the revision       revision 1
   cse_tb.sv, status_expected   the clip bits of the last completed search         accumulate now ends at 0x464
   cse_tb.sv, STATUS between    the clip bits of the case's clips.hex              accumulate reads 0x251 and
   windows                                                                         0x351 after windows 2 and 3
   cse_tb.sv, STATUS during a   bits 6:5 from the last search                      unchanged for the ambiguity
   check                                                                           case, which does not clip
   cse_tb.sv, expect_register   ``!=`` became ``!==``                              an unknown bit now fails in
                                                                                   four states
   test_model.py                ID 0xC5E0_0008 became 0xC5E0_0108                  revision 1
   ===========================  =================================================  ===============================

The first RTL of revision 1 took the carry of every field of a word, and
a field that adds nothing added zero to an SRAM word that the four-state
model holds unknown. Nine runs failed there on an unknown STATUS[6],
while Verilator passed. The bank now takes the carry of the adding field
alone, and all twelve runs pass in both simulators. Coverage is 99.7% of
lines and 99.4% of branches. The mutant check's draw of 30 and 20
mutants holds none of the new logic (93.3% and 90.0% caught). Draws with
other seeds held one (caught). 17 one-edit copies of the new logic, each
with a lost clear, a wrong clear, a flag at exactly 65,535, dropped valid
gating, swapped or stuck bits, an ignored bank, revision 0 or a late
flag, were each caught by a named check; they were run outside the
repository and are not part of the sign-off's count.

7. Not Checked or Open
======================

- The 148 flops beyond reach of a free flop after the change are a figure
  for the next change, not a target of this one.
- The leaf of a new flop is chosen by distance. Its insertion delay was
  not aimed at, and the new flops under the sums' clock gates capture
  about 50 ps earlier than their launching registers.
- The mutant run of the sign-off draws its own sample, which held no
  mutant of the new logic (section 6).
- The scan hops that cross clock trees took a hold cell on each side
  without a measurement of their need (design review R9).
