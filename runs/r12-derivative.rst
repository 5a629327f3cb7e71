.. ----------------------------------------------------------------------
.. r12-derivative.rst    Run r12, the sixteen-row derivative
.. ----------------------------------------------------------------------

=====================================================
Run r12: the sixteen-row derivative
=====================================================

1. Result
=========

Run r12 lays out the RTL of ``rtl/`` with sixteen rows as the derivative
``cse_top_r16`` of the Design Specification, section 12. The row count
is set once, as ``rows`` in ``flow/grade_r16.tcl``, and make passes it
as CSE_ROWS to synthesis, the equivalence reference and the simulator
builds. The derivative uses the stage scripts of the 1.0 GHz macro with
the settings of that file, builds into ``build/r16`` and has an outline
of its own. The same checkout rebuilds release 1.3's base and final DEFs
and the grade's final DEF equal to runs r09, r10 and r11 byte for byte
(md5 1c69a917..., 0b92c8f3... and e49140c0...), checked after each change
of a shared stage script.

The whole sign-off run of the derivative in the working build, with
``--record``, passed every check but ``faults``, whose configuration
named ``goals`` for the dropped row define, which the command does not
accept as a fault's check (section 6). With that fault moved to
``rtl``, ``--only faults`` passed 11 of 11. The run ended (excerpt)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        45 of 45 items passed, 281 s
    PASS  bench        16 of 16 items passed, 296 s
    PASS  lvs          7 of 7 items passed, 325 s
    PASS  equiv        6 of 6 items passed, 667 s
    PASS  ir           2 of 2 items passed, 850 s
    PASS  gatesim      24 of 24 items passed, 865 s
    PASS  routing      6 of 6 items passed, 1082 s
    PASS  drc          3 of 3 items passed, 1244 s
    PASS  rtl          7 of 7 items passed, 1287 s
    PASS  mutants      2 of 2 items passed, 1325 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR faults       10 of 11 items passed, 279 s
            error row_define_dropped: fails = 'goals' is not a check that can catch a fault
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL cse_top_r16 (not signed off): 29 passed; failed: faults

The faults alone, run again after the change (excerpt)::

    PASS  faults       11 of 11 items passed, 814 s
    SIGNOFF PARTIAL cse_top_r16 (not signed off): 1 passed

The worst paths of the sign-off's timing are below. Setup binds in the
energy unit's squaring at SS, and hold at FF on a scan input of the
capture unit in func mode, which the stitch order gives a short hop::

    setup/func/SS  0.11132 ns, u_energy.square_q[0]$_DFF_P_/QN to u_energy.power[22]$_DFF_P_/D
    hold/func/FF   0.011884 ns, u_capture.beat_data[31]$_DFF_P_/QN to u_capture.beat_data[25]$_DFF_P_/SI
    hold/func/SS   0.034598 ns, u_capture.beat_data[31]$_DFF_P_/QN to u_capture.beat_data[25]$_DFF_P_/SI
    setup/shift/SS 4.7773 ns, scan_lockup_11_1/Q to u_bridge.u_cmd_queue.storage[12][26]$_DFFE_PP_/SI

The goals hold setup at +111.3 ps against the derivative's floor of
+25 ps, hold at +11.9 ps against 5 ps, the bench's row count at 16, and
the window at 49,244 cycles, 92 over 786,432/16, which is 49.2 us at
1.0 GHz. ``rtl`` rests 1,444 of its 53,593 compare points on random
runs, and ``drc`` judged 87 of the die's 432 windows. The own checks and
views, which ``make GRADE=r16 signoff`` runs first, all passed: the
power check read 5.85%, SLVT 0% of 68,164 cells, 16 chains of 1,068 to
1,069 flops in the shift simulation, no unknown control output after
reset at R = 16, the spares' connectivity clean with the reach met, the
floorplan check 10 of 10 with no named array cell in a map channel, and
the equivalence of the placed netlist to the RTL at R = 16 proved.

The placement by unit and the routed layout are ``doc/placement-r16.png``
and ``doc/layout-r16.png``.

.. image:: ../doc/placement-r16-small.png

2. Plan against the Result
==========================

The plan of the Design Specification, section 12, is compared with the
run below.

.. table:: Plan and result

   ===============================  ==============================  ====================================
   Item                             Plan                            Run r12
   ===============================  ==============================  ====================================
   Cells at synthesis               about 58,600 (trial)            58,405, of which 17,093 registers
   Starting utilization             54% at about 4:3                54.00%, die 230.742 x 174.960 um
   Array region                     about 8,700 um2 at 0.64         9,054 um2 at 0.620, to x 187 um
   Array cells in a map channel     none                            none at both global placements,
                                                                    at detailed placement and on the
                                                                    final DEF (0 of 8,185 named cells)
   Placed cells                     about 69,000                    68,164
   Hold cells                       at most 7,000                   3,882, none on SRAM inputs
   Scan chains                      16 of about 1,070 flops         16 of 1,068 to 1,069 flops
   Window latency                   about 91 cycles                 92 cycles
   Setup at SS, func                at least +25 ps                 +111.3 ps
   Map loop at SS                   not below the floor             +161.7 ps (flow's extraction)
   Energy unit, unload included     not below the floor             +101.2 ps (flow's extraction)
   SRAM leads at FF                 40 to 55 ps                     43.5 to 49.7 ps (flow's extraction)
   Global routes                    no edge over its capacity       missed: 1 and 2 edges (section 3)
   ===============================  ==============================  ====================================

The path classes at SS on the flow's extraction of the final stage, as
``scripts/timing_plan.tcl`` gives them with an aim of 200 ps, are::

    class            ends    worst     data    skew  depth
    energy              9    101.2    833.8    -1.1     28
    other             172    111.0    820.8     0.3     28
    sort               60    119.2    815.7    -4.8     22
    array_mac         941    123.2    800.2     1.7     18
    map_loop          290    161.7    770.3     1.1     21
    array_fanout        1    191.2    687.8    -2.9     12

3. Global Route at the North Band
=================================

The first layout of the derivative, with the array's region over the
whole middle band, left one gcell edge a track over its derated capacity
in the first global route, on M2 along the band's upper edge under roots
1 and 2, and nine after the repair's reroute. The congestion report
named the array's reference delay lines (``u_array.g_reference_skew``)
and scan-enable buffers there. The later layouts below each changed one
thing for a cause read from the congestion report, the nets it named and
the placement by unit, and were judged at global route. Each row gives
the edges over in the first route and in the reroute after the repair;
every edge kept free tracks.

.. table:: Layouts of the derivative at global route

   =====  ============================================================  =====  =====
   Try    Change                                                        First  After
   =====  ============================================================  =====  =====
   a      array region over the whole middle band                       1      9
   b      region leaves a gap of 4.32 um under roots 1 and 2            1      5
   c      gap of 6.48 um                                                0      3
   d      c, with M2 and M4 derated 0.28 and 0.18, not 0.30 and 0.20    0      2
   e      d, with the gap under the whole north band east of channel 1  2      --
   f      d, with the north band 0.288 um lower                         2      --
   g      c, with a fence for the second channel's partial results      2      5
   h      g, with both fences reaching 4 um lower                       2      5
   i      h, with the gap held free of every cell                       3      12
   j      i, with d's derating                                          2      5
   k      d, with the second fence and both fences 18 um taller         0      2
   l      k, with the first channel 28 um wide                          1      2
   m      d, with clk_core in the middle band's middle (section 4)      2      4
   n      m, with a gap of 8.64 um                                      5      5
   final  m, with the scan-enable settings of section 5                 1      2
   =====  ============================================================  =====  =====

Try f disproved the idea that the overflow at root 2's lower east corner
came from the gcell grid: the same gcell stayed a track over. Try g
cleared that corner, where root 2's and the ambiguity macro's read data
meet, and moved the overflow to the first fence's east face, where the
second channel's 256 partial results enter the read path beside the 128
references that leave it for the array. Try i showed that the gap under
roots 1 and 2 fills with control logic, the sequencer and the register
file among it, and that holding it empty only moves the crowding. The
edges over move about the north band's lower edge with every change,
by one to five.

The final layout is try m with the scan-enable settings of section 5:
1 edge over in the first route and 2 after the repair. The flow's check accepts up to four in each route for
the derivative alone, and the miss stands in ``signoff/pending`` with its
best figure. Closing it would need more room under roots 1 and 2: a
taller middle band, which the outline of 54% at about 4:3 does not
leave, or a read path that selects the pass's 128-bit slice before the
second channel's data cross to the first, which would change the RTL. Detailed routing ends with no violation, and sign-off's
``routing`` and ``drc`` checks pass.

4. SRAM Clock Leads and the clk_core Pin
========================================

Try d reached the ECO stage, which stopped on map 2's lead: 22.7 ps at
FF on the extraction, 30.4 ps after the lead trim, against the floor of
40 ps. At the tree its root tap had led by only 31.7 ps, and the
ambiguity macro's by 35.8 ps, with no delay buffer left to take out. The
pin placer had put clk_core near the middle band's top, so the root
gates stood at the band's upper edge, and map 2's branch ran 230 um from
them, 15 um more than in the 1.0 GHz outline (excerpt of the ECO
stage)::

    routed: SRAM lead u_map2.u_sram.u_macro 30.7 ps at the fast corner, delay buffers none
    lead trim: SRAM clock lead at the fast corner 30.4 to 49.1 ps
    Error: 12_eco.tcl, 92 an SRAM clock lead at the fast corner lies outside 40 to 55 ps

Three ways were timed at the tree, each from the same placement.

.. table:: Root taps of map 2 and the ambiguity macro at the tree, FF

   ============================================================  ======  =========
   Branch                                                        Map 2   Ambiguity
   ============================================================  ======  =========
   Two pieces, twice the width (the 1.0 GHz settings)            31.7    35.8
   Three pieces, twice the width                                 36.7    35.8
   Three pieces, three times the width and spacing               51.0    51.8
   Two pieces, twice the width, clk_core in the band's middle    62.1    54.9
   ============================================================  ======  =========

The wide branches took tracks along the band's upper edge, and the first
global route of that layout overflowed by two. With clk_core held 18 um
above the band's lower edge, the tree's latency to the east grows more
than the branches' and the branches leave the congested edge, so the
derivative keeps the 1.0 GHz branch settings. On the final extraction
the leads lie within 43.5 to 49.7 ps at FF.

5. Slew on the Scan-Enable Tree
===============================

The first complete layout stopped at the final stage's scan-enable slew
report, as trial r11c of the speed grade had::

    u_array.g_row[7].g_column[0].u_mac.acc_i[0]$_DFF_P_/SE  320.00  347.55  -27.55 (VIOLATED)
    rebuffer271/Y                         320.00  346.42  -26.42 (VIOLATED)
    Error: 13_final.tcl, 49 11 slew limits violated with scan_en switching

rebuffer271, an INVx1 that the setup repair had put into the scan_en
tree, drove ten array flops over 76 um. Case analysis holds scan_en still
in both modes, so the repairs do not see that slew. The derivative takes
the grade's two settings: the electrical repair runs again behind each
setup repair, and the x1 and x2 drivers of scan-enable nets that span
more than 40 um are sized up after the tree. The post-tree stage sized
34 such drivers to x4, rebuffer271 among them, and the final stage's
report then lists no violation.

6. Faults and the Row Define
============================

The derivative's sign-off plants the own checks' faults of the 1.0 GHz
macro on ``build/r16``, and three more for the row count. The design
file without CSE_ROWS (``row_define_dropped``) builds the RTL and the
bench with eight rows. The configuration first named ``goals`` for it,
as the plan review D1 asks, but the sign-off command does not take
``goals`` as a fault's check. Named on ``equiv``, it was not caught,
because that check compares the final netlist with the synthesized
one, both of sixteen rows. The fault therefore names ``rtl``, in which
the sixteen-row final netlist does not match the eight-row RTL. A
separate run of ``design``, ``bench`` and ``goals`` on a copy of the
derivative's configuration with the define dropped ended::

    PASS  design       14 of 14 items passed, 27 s
    PASS  bench        16 of 16 items passed, 47 s
    FAIL  goals        2 of 5 items passed, 0 s
            fail bench_rows/min: 8 (at least 16)
    figures: bench_rows=8 bench_window_cycles=98363 ... window_latency_cycles=59

The item stays in ``signoff/pending`` with a reason that starts with
'tool:'. After the release run of release 1.5 the configuration was
tried once more with ``goals`` named for the fault, on a copy in the
release clone, and ``--only faults`` answered as before::

    ERROR faults       10 of 11 items passed, 206 s
            error row_define_dropped: fails = 'goals' is not a check that can catch a fault; see 'signoff help checks'

The other two drop the define from the simulator builds of the own
checks, where the X check's RTL run and the power check's RTL run must
notice it (seventh review, W2)::

    XCHECK FAIL rtl: rows 8 in the RTL against 16 for the product, so CSE_ROWS did not reach the simulator
    POWER-RATIO FAIL rows 8 in the RTL run against 16 for the product, see build/r16/checks/power/rtl-only/rtl.log

7. Idle and Full-Load Power
===========================

The power check ran the sustained workload on the final netlist at
R = 16 and analyzed both intervals at TT on the routed layout's
extraction (``make GRADE=r16 power-reports``). Standard-cell power at
idle, clock tree included, is 5.85% of full load, against 14%. The SRAM
figures are estimates. The reports give (excerpt, mW)::

    full load, 2094 to 101235 ns     Internal  Switching    Leakage      Total
    Clock tree                         3.6835     4.8650     0.0082     8.5567
    Registers                         13.7786     2.5859     0.0487    16.4132
    Combinational logic                4.7114     7.5712     0.0402    12.3228
    Standard cells                    22.1735    15.0221     0.0971    37.2927

    idle, 113953 to 134055 ns
    Clock tree                         0.7977     0.7883     0.0100     1.5959
    Registers                          0.4002     0.0005     0.0503     0.4510
    Combinational logic                0.0459     0.0260     0.0618     0.1337
    Standard cells                     1.2438     0.8147     0.1222     2.1807

The SLVT share is 0%, so leakage, which SLVT would raise about tenfold
per cell, is 0.12 mW of the 2.18 mW at idle and leaves the ratio far
under its limit.

8. Figures against Run r10
==========================

The derivative's figures are compared with release 1.3's below. Power
is at TT on the sustained workload, with the SRAM estimates.

.. table:: Run r12 against run r10

   ==============================  ====================  ====================
   Figure                          Run r10, R = 8        Run r12, R = 16
   ==============================  ====================  ====================
   Die                             215.244 x 162.000 um  230.742 x 174.960 um
   Placed cells                    48,756                68,164
   Registers                       12,791                17,093
   Setup at SS, func               +109.5 ps             +111.3 ps
   Hold at FF, TT, SS              +9.3, +14.9, +28.1    +11.9, +19.7, +34.6
   Shift setup at SS               +4.80 ns              +4.78 ns
   Hold cells                      2,355                 3,882
   SLVT share                      0%                    0%
   Static IR drop, VDD and VSS     0.93%, 0.96%          0.96%, 1.03%
   Block power                     79.8 mW               88.3 mW
   Idle over full load             10.92%                5.85%
   Window                          98,363 cycles         49,244 cycles
   Window latency                  59 cycles             92 cycles
   Coverage, lines and branches    99.7%, 99.4%          99.7%, 99.4%
   Mutants, all and control        93.3%, 90.0%          96.7%, 90.0%
   DRC stock markers               39,432                48,398
   Models less flat                -5.84 to -0.04 ps     -4.14 to -0.02 ps
   ==============================  ====================  ====================

The idle ratio falls as the full load grows: the array, the energy unit
and the active map bank work on every cycle of a window at R = 16, while
the idle power, clock tree included, grows only with the cells.

9. Not Done
===========

The global route target of no gcell edge over its derated capacity is
missed and stands in ``signoff/pending`` (section 3). Review T3 stays
open: a short root tap still has no automatic remedy, and the derivative
avoids it with its clk_core pin. ``rtl`` and ``drc`` judge samples, as
for the other products. The derivative's own sign-off in the working
build recorded its figures. Its full pass is that of the release run of
release 1.5, which rebuilt the final DEF byte for byte and ended
``SIGNOFF PASS cse_top_r16: 31 passed`` with its figures equal to these
(Release 1.5 record, sections 2 and 3).


10. Testbench against Release 1.4
=================================

The testbench runs at R = 16 from the same source as at R = 8: it reads
the row count from ID[7:0] after reset, as it did in release 1.4, and
bounds the window by 786,432 over that count plus 256 cycles. The
expected candidates and energies of the reference model do not depend on
the row count, so no expected data changed. ``git diff 003f763 -- tb/``
shows one file, ``tb/cse_tb.sv``, with 279 lines added and 1 removed, in
the changes below. No run was removed and no check was loosened; the
sign-off's twelve runs are those of release 1.4.

.. table:: Changes of the testbench since release 1.4

   ==========================================  =================================================================
   Change                                      Reason
   ==========================================  =================================================================
   function ``search_done_cycles``             the time-out for SEARCH_DONE, 3 x lags x 32 x 4 + 5,000 cycles,
                                               moved out of ``wait_search_done`` so that the new sequence waits
                                               out a held search with the same bound
   ``wait_search_done`` calls it               the same bound as before, written once
   ``run_backpressure`` ends with              fifth review R3: the backpressure run now executes SEARCH and
   ``busy_behind_held_reports``                AMBIGUITY while SEARCH_DONE and AMB_RESULT wait behind a held
                                               pkt_out
   ``hold_reports``, ``release_reports``,      hold pkt_out from a given beat and release it; wait for a
   ``wait_core``, ``feed_held_search``         time in clk_core cycles; feed a search's segments, each once the
                                               window before it has surely ended, since the reports that would
                                               pace them are held
   ``expect_event``, ``expect_windows``,       compare each report of the sequence with the one expected, by
   ``expect_fillers``, ``send_fillers``        opcode, tag and argument
   ``check_status_fields``,                    compare STATUS under a mask: the halves, both clip flags and the
   ``check_status_behind_busy``                busy and valid bits. Behind a BUSY answer only the pair of bits
                                               that the held report flips is left free, and the two bits of
                                               the pair must differ
   ``measure_report_room``                     measure the report queue's depth from the ports (the beats that
                                               leave ahead of WINDOW_DONE 1 with pkt_out held), so that the
                                               fills below take it from the design and fail if it does not fit
                                               the sequence
   ``busy_behind_search_done``                 fill the queue so that SEARCH_DONE finds it full, then send
                                               SEARCH or AMBIGUITY and read STATUS: each is answered BUSY, and
                                               STATUS keeps the clip flags
   ``busy_behind_amb_result``                  the same behind a held AMB_RESULT
   ``accepted_behind_queued_reports``          once a report's header is in the queue its operation has ended:
                                               AMBIGUITY behind a queued SEARCH_DONE and SEARCH behind a queued
                                               AMB_RESULT are both accepted. STATUS keeps the clip flags
                                               through the check, and the new search clears them
   ==========================================  =================================================================
