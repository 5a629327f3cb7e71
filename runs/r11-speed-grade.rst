.. ----------------------------------------------------------------------
.. r11-speed-grade.rst    Run r11, the 1.2 GHz speed grade
.. ----------------------------------------------------------------------

=====================================================
Run r11: the 1.2 GHz speed grade
=====================================================

1. Result
=========

Run r11 lays out release 1.3's RTL anew with clk_core at 832 ps in
functional mode, as the speed grade ``cse_top_1g2`` of the Design
Specification, section 11. It uses the stage scripts of the 1.0 GHz
macro with the settings of ``flow/grade_1g2.tcl``, builds into
``build/1g2`` and takes its pins from release 1.3's final DEF, which the
same checkout rebuilds equal to run r10's byte for byte (md5
0b92c8f32ae0a5c24d90438138bc55c4). The flow of run r11 is that of
commit 6b0ab2c. The whole sign-off run of the grade, with ``--record``,
judged ``frozen`` against release 1.3's final layout and ``equiv`` and
``rtl`` against the same RTL, and ended (excerpt)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  electrical   13 of 13 items passed, 400 s
    PASS  slack        45 of 45 items passed, 420 s
    PASS  frozen       7 of 7 items passed, 447 s
    PASS  lvs          7 of 7 items passed, 619 s
    PASS  bench        16 of 16 items passed, 1220 s
    PASS  gatesim      24 of 24 items passed, 1610 s
    PASS  equiv        6 of 6 items passed, 1616 s
    PASS  power        4 of 4 items passed, 1745 s
    PASS  ir           2 of 2 items passed, 2003 s
    PASS  drc          3 of 3 items passed, 2072 s
    PASS  rtl          7 of 7 items passed, 2073 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       7 of 7 items passed, 383 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cse_top_1g2: 31 passed; not applicable: antenna, levels, record

The worst paths of the sign-off's timing run are below. Setup binds in
the sort's combining at SS, and hold at FF on a scan input in func mode
inside the array, which the stitch order gives a short hop::

    setup/func/SS  0.043598 ns, u_sort.middle[1][1]$_DFFE_PP_/QN to u_sort.combined[1][16]$_DFFE_PP_/D
    hold/func/FF   0.011958 ns, u_array.g_row[3].g_column[1].u_mac.term_i[1]$_DFF_P_/QN
                   to u_array.g_row[3].g_column[1].u_mac.term_q[3]$_DFF_P_/SI
    hold/func/SS   0.033111 ns, u_map2.u_sram.u_macro/rd_out[75] to u_map2.read_stage[75]$_DFFE_PP_/D
    setup/shift/SS 4.7807 ns, scan_lockup_7_1/Q to u_ref_store.write_data[245]$_DFFE_PP_/SI

``frozen`` kept ports, pins, pin order, outline, M8, V8 and M9 with no
change and no exception. The goals hold setup at +43.6 ps against the
grade's floor of +25 ps and hold at +12.0 ps against 5 ps. The bench ran
its twelve runs at 0.832 ns and measured 98,364 cycles a window, 60
cycles over 786,432/R, which is 81.8 us at 1.2 GHz. ``rtl`` rests 856 of
its 40,672 compare points on random runs, as run r10 rested 857. The
whole run took 43 minutes at 8 threads, after the own checks and views,
which all passed: the power check read 9.21% at 0.832 ns, SLVT 2.97%,
16 chains of 799 to 800 flops in the shift simulation, no unknown
control output after reset, the spares' connectivity clean with the
reach met, the floorplan check 9 of 9, and the placed netlist proved
equal to the RTL.

2. Timing Plan against the Result
=================================

The timing plan timed release 1.3's final layout at 832 ps and found six
logic classes between 29 and 61 ps short (Design Specification, section
11.2). The grade's synthesis at 832 ps with SLVT combinational cells gave
41,750 cells, 2,961 of them SLVT, against 41,566 at 1.0 GHz. The layout
keeps SLVT barred in every stage, and placement sized part of those
cells back to LVT, so the final layout holds 2.97% SLVT. Each class of
the final layout on the flow's extraction is compared below with the
plan's starting point, both timed by ``scripts/timing_plan.tcl`` at 832
ps in func mode at SS.

.. table:: Worst setup slack by path class at 832 ps, func mode at SS (ps)

   ======================  ========================  ==========================  ==========
   Path class              Run r10 at 832 ps (plan)  Run r11 (flow extraction)   Ends under
                                                                                 80 ps, r11
   ======================  ========================  ==========================  ==========
   Map accumulation loop   -60.9                     +62.4                       24
   Ambiguity check         -56.5                     +46.7                       41
   Array MAC accumulation  -56.5                     +40.6                       300
   Sort combining          -54.5                     +40.7                       15
   Energy                  -48.7                     +53.6                       4
   Packet                  -29.3                     +58.6                       1
   Ports                   +61.1 (scan_out, 416 ps)  +68.9 (smp_tdata)           2
   SRAM read and write     over +245                 over +80                    0
   ======================  ========================  ==========================  ==========

The map loop's worst path went from 20 levels and 814.1 ps of data to 17
levels and 697.1 ps, and the array's from 821.3 to 724.8 ps, which is
synthesis at the grade's period. The array MAC accumulation is now the
worst class, with its ends spread evenly over the 32 cells.

3. Global Route at the Read-Path Fence
======================================

The first layout (r11a) overflowed by one track at one gcell edge, at
(54.72, 112.29) um, horizontal capacity 18 and usage 19. The nets through
it are root 1's read data heading west into the read-path fence and the
second channel's partial results from x 126 to 132 um, the crossing that
run r09 found (Run r09, section 3). The edge lies in the column of
release 1.3's M5 pair at 55.38 um, whose via stacks to the rails take
nearly half of the horizontal tracks there (capacity 15 to 18, against
about 27 elsewhere in the mouth). A fence 4 um taller (r11b) put a
second edge over, at (54.72, 114.57) um. Moving every M5 pair 2.4 um
east (offset 2.7 um) puts that pair in root 1's halo, where no rails
run, and the next one inside the fence (r11c). Global route then ended
with no edge over its derated capacity, and setup at global route read
+29.9 ps at SS.

4. Slew on the Scan-Enable Tree
===============================

The routed layout of r11c met timing in sign-off (setup +39.4 ps, hold
+12.0 ps), but sign-off's electrical check failed on 12 pins::

    fail slew/shift/SS: 12 pins over; worst u_gate_ambiguity.u_icg/SE 0.5014 ns (at most 0.32),
      u_sequencer.candidates_valid$_DFFE_PP_/SE 0.4861 ns (at most 0.32)

All 12 hang on one INVx1 of the scan-enable tree, whose net carries 29
fF of wire over 173 um: eleven loads in the packet decoder and sequencer
at x 180 um, and the ambiguity unit's coarse gate, which the tree stage
moves to the root-gate block beside the clk_core pin at x 7 um. Case
analysis holds scan_en in both modes, so neither the flow's repairs nor
its electrical report compute a slew there. Running the electrical
repair again behind each setup repair (r11d) changed nothing, for the
same reason. The grade now sizes each x1 or x2 driver of a scan-enable
net that spans more than 40 um to x4 after the tree (20 drivers), and
sign-off's timing and electrical checks then passed with setup +43.6 ps
and hold +12.0 ps. The final stage of both products now reports slew
once more with the case analysis on scan_en removed, and stops on a
miss. Run on the ECO database of r11c, it stopped with the same 12 pins
(519 ps at u_gate_ambiguity.u_icg/SE on the flow's extraction, against
501 ps in sign-off). Both products' layouts, rebuilt from an empty
``build/`` with that check in the final stage (7.3 minutes), pass it,
and their final DEFs still equal those of runs r10 and r11 byte for byte.

5. Hold Cells
=============

The census of the grade's final layout (``make GRADE=1g2 hold-census``)
gives each hold cell the class of the worst hold path through it. No
cell stands on an SRAM path, where run r10 has two on map 2's write
data. The grade has 161 cells more than run r10, most on scan hops and
ports.

.. table:: Hold cells by path class, run r10 against run r11

   ==========================  ======  ======
   Class                       r10     r11
   ==========================  ======  ======
   SRAM paths                  2       0
   Scan shift                  1,326   1,422
   Ports                       216     295
   Crossings timed in shift    154     221
   Other register paths        657     578
   All                         2,355   2,516
   ==========================  ======  ======

6. Figures against Run r10
==========================

The grade's figures are compared below with those of release 1.3. Run
r11's come from its whole sign-off run unless the row names the flow.

.. table:: Run r11 against run r10

   ==========================================  ===================  ===================
   Figure                                      Run r10 (1.0 GHz)    Run r11 (1.2 GHz)
   ==========================================  ===================  ===================
   clk_core period                             1,000 ps             832 ps
   Setup, func, SS                             +109.5 ps            +43.6 ps
   Hold, worst mode and corner                 +9.3 ps (FF)         +12.0 ps
   Shift setup                                 +4.80 ns             +4.78 ns
   SRAM clock leads at FF (flow)               43.0 to 51.3 ps      45.2 to 50.6 ps
   Hold cells (flow)                           2,355                2,516
   Placed cells, spares included               48,756               48,669
   SLVT share of cells                         0%                   2.97%
   Static IR drop, VDD and VSS                 0.93%, 0.96%         1.12%, 1.02%
   Power at TT, sustained workload             79.8 mW              94.8 mW (estimate)
   Idle over full load, standard cells         10.92%               9.21%
   Scan chains                                 16 of 799 to 800     16 of 799 to 800
   Window, cycles and us                       98,363, 98.4 us      98,364, 81.8 us
   ==========================================  ===================  ===================

7. Not Done
===========

A fresh clone of commit 1416710 with an empty ``build/`` ran ``make
GRADE=1g2 build/1g2/flow/final.gds THREADS=8``, which built release
1.3's layout first, in 9.4 minutes. Its final DEFs equal those of runs
r10 (md5 0b92c8f32ae0a5c24d90438138bc55c4) and r11 (md5
e49140c024485e05028784697bcaf0db) byte for byte.

Release 1.4 was made after this run, from commit 003f763: a fresh
clone ran ``make signoff`` for both products from an empty ``build/``,
rebuilt this run's final DEF, and its record check found the grade's
figures equal to this run's (``runs/release-1.4.rst``). In this run the
grade's own checks and views ran ahead of the sign-off, not inside
``make signoff``. Release 1.3's configuration changed with this run (the
shared file, the narrowed frozen exception and a ninth fault). A whole
sign-off run of release 1.3's rebuilt layout with it, with
``--record``, ended ``SIGNOFF PASS cse_top: 31 passed; not applicable:
antenna, levels, record`` (``frozen`` 12 of 12, ``faults`` 9 of 9) and
wrote figures equal to run r10's. The channel margin of release 1.2's mouth was not measured on
the grade. The flow's repairs still do not see slews on the
scan-enable tree, which only the final stage's report now catches
(section 4). Trials r11a to
r11d are in ``runs/runs.csv``, and none of their databases is kept.
