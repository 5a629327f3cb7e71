.. ----------------------------------------------------------------------
.. r08-leads-and-hold.rst    Run r08, SRAM leads per macro and hold cells
.. ----------------------------------------------------------------------

==================================================
Run r08: SRAM leads per macro and the hold cells
==================================================

1. Result
=========

Run r08 builds the frozen RTL of commit 3b40db0 in the frozen outline
with the flow of commit a75a40e. Every SRAM clock branch now has a
delay chain of its own, sized to a lead of 47.5 ps at the fast corner,
and the leads on the final extraction lie between 42.4 and 48.4 ps. No
hold cell sits on an SRAM path. The hold cells fell from 9,653 to 2,828
and the placed cells from 53,997 to 47,224. The whole sign-off run of
the layout, with ``--record``, ended (excerpt)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  crossings    8 of 8 items passed, 201 s
    PASS  lvs          7 of 7 items passed, 377 s
    PASS  slack        45 of 45 items passed, 440 s
    PASS  power        4 of 4 items passed, 822 s
    PASS  ir           2 of 2 items passed, 1125 s
    PASS  drc          3 of 3 items passed, 1468 s
    PASS  faults       7 of 7 items passed, 289 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cse_top: 30 passed; not applicable: frozen, antenna,
      levels, record

Four trial layouts, r08a to r08d, led there or were dropped. r08 is the
layout of r08b, rebuilt by the committed flow with the same result.

2. Hold Cells by Class
======================

``make hold-census`` gives each hold cell the class of the worst hold
path through it, over the functional and shift scenes at both corners,
on the flow's extraction of the final layout. The census of release 1.0
(run r07, read from its own build with the same script) is the baseline.
The cells by class are given below.

.. table:: Hold cells by path class

   ==============================  ========  ========
   Class                           r07       r08
   ==============================  ========  ========
   SRAM address, data, enables     0         0
   SRAM read data                  3,325     0
   Scan shift                      4,288     1,522
   Ports                           466       292
   Crossings timed in shift mode   547       307
   Other register paths            1,027     707
   All                             9,653     2,828
   ==============================  ========  ========

The cells by unit follow.

.. table:: Hold cells by unit

   ==============  =====  ===========  =====  ====================  =====  ===========  =====  ====================
   Unit            r07                                               r08
   --------------  ----------------------------------------------  ----------------------------------------------
   ..              Read   Scan shift   Ports  Crossings, register   Read   Scan shift   Ports  Crossings, register
   ==============  =====  ===========  =====  ====================  =====  ===========  =====  ====================
   u_ambiguity     0      662          0      143                   0      257          0      101
   u_array         0      837          0      173                   0      702          0      167
   u_bridge        0      1,333        209    606                   0      348          146    367
   u_capture       204    83           257    8                     0      9            146    5
   u_energy        0      229          0      149                   0      17           0      51
   u_map0          1,179  122          0      24                    0      44           0      100
   u_map1          497    132          0      26                    0      27           0      82
   u_map2          466    118          0      16                    0      23           0      31
   u_pkt_rx        0      163          0      81                    0      14           0      0
   u_pkt_tx        0      37           0      124                   0      7            0      0
   u_ref_store     979    201          0      110                   0      24           0      51
   u_regs          0      61           0      7                     0      14           0      5
   u_sequencer     0      141          0      51                    0      10           0      27
   u_sort          0      169          0      56                    0      26           0      27
   ==============  =====  ===========  =====  ====================  =====  ===========  =====  ====================

Three causes accounted for most of the r07 cells, and each was fixed
where it arose.

- Read data. The root tap gave leads of 53 to 102 ps at the fast corner,
  and hold repair ahead of routing saw them up to 25 ps longer still on
  global-route parasitics. The read buses of five macros took a chain on
  nearly every bit. Section 3 gives the fix.
- Scan shift. The curve order put neighbours under different units' trees
  next to each other. Their clock paths share little, and the derates on
  the rest cost the hop its margin: after the tree, 553 of 690 such hops
  missed 10 ps (trial r08a). The stitch stage now runs through each unit's
  flops, and within a unit through each clock gate's flops, in turn
  (Design Specification, section 8). After the tree, 341 hops missed
  10 ps in r08 against 1,294 in r08a.
- Cell choice. Hold repair takes the smallest buffer it may, which was
  BUFx2 (about 10 ps at the fast corner). Freeing the kit's HB1 to HB4
  delay cells alone made it take HB1, of the same delay (r08a). With BUFx2
  barred while the repairs run and only HB3 and HB4 freed, it takes BUFx3,
  HB3 and HB4, of 14 to 30 ps. Repeated on the tree of r08a, the first
  repair added 3,376 cells with HB1 to HB4, 2,873 with HB4 alone and 2,825
  with HB3 and HB4 (probes, not committed).

The cells that remain serve short paths between flops whose clock paths
part early: scan hops between clock gates (152 of 1,255 such hops missed
10 ps after the tree), port registers against the mean arrival that the
port budgets count from, the two clocks of the shift mode, whose trees
are matched by their means only, and other register paths. None of these
was changed in this run. The guard band is unchanged.

3. SRAM Leads
=============

Each branch now has its own chain of delay buffers between the gate copy
and its branch driver, sized by timing queries to an aim of 47.5 ps at
the fast corner (Design Specification, section 7). The chains are sized
when the tree is built, again on global-route parasitics before each hold
repair ahead of routing, and once more on the extraction in the ECO stage,
whose changed nets are routed and extracted again before hold is repaired
there. The ECO and final stages stop the flow when a lead lies outside 40
to 55 ps. The ECO sizing of r08 found::

    routed: SRAM clock lead at the fast corner 25.7 to 45.6 ps
    lead trim: SRAM clock lead at the fast corner 42.4 to 48.4 ps

It took out the chains of map 2 and root 2, which global-route
parasitics had lengthened, shortened four more by one buffer and resized
two. The chains at the end are listed below, the buffer next to the
branch driver first.

The leads on the final extraction compare with r07 as follows.

.. table:: SRAM clock leads on the final extraction (ps, estimates)

   ==================================  ========  ========  ========  ========  ==============
   SRAM                                r07 FF    r07 SS    r08 FF    r08 SS    r08 chain, BUF
   ==================================  ========  ========  ========  ========  ==============
   u_capture.u_sram0.u_macro           90.8      189.5     47.2      111.3     x4 x4
   u_capture.u_sram1.u_macro           101.2     200.7     47.5      103.4     x8 x4 x4
   u_map0.u_sram.u_macro               90.9      199.1     43.4      105.2     x6f x4 x4
   u_map1.u_sram.u_macro               72.3      164.6     48.4      114.6     x4
   u_map2.u_sram.u_macro               53.1      136.4     44.0      114.2     none
   u_ref_store.u_sram_amb.u_macro      66.1      149.4     44.1      117.8     none
   u_ref_store.u_sram_root0.u_macro    101.7     203.4     42.4      99.5      x6f x4 x4
   u_ref_store.u_sram_root1.u_macro    94.9      195.6     46.2      112.7     x3 x4
   u_ref_store.u_sram_root2.u_macro    72.1      156.2     48.0      122.9     none
   ==================================  ========  ========  ========  ========  ==============

The slack at the macro pins on the final extraction is given next. Setup
binds at the slow corner, input hold at the fast corner, and hold on the
read data at the slow corner.

.. table:: Worst slack at the SRAM pins, r07 and r08 (ps, estimates)

   ==================================  =========  =========  =========  =========  =========  =========
   SRAM                                Setup in   Setup in   Hold in    Hold in    Hold out   Hold out
                                       r07 SS     r08 SS     r07 FF     r08 FF     r07        r08 SS
   ==================================  =========  =========  =========  =========  =========  =========
   u_capture.u_sram0.u_macro           472.6      511.2      82.7       35.8       chains     74.5
   u_capture.u_sram1.u_macro           469.3      524.2      88.7       38.3       chains     78.3
   u_map0.u_sram.u_macro               506.4      594.1      78.1       24.8       chains     53.1
   u_map1.u_sram.u_macro               546.1      604.8      53.6       28.8       chains     48.9
   u_map2.u_sram.u_macro               584.8      581.1      33.6       22.7       chains     41.6
   u_ref_store.u_sram_amb.u_macro      523.2      543.0      39.4       28.6       none       86.9
   u_ref_store.u_sram_root0.u_macro    361.5      407.1      114.3      55.0       chains     80.2
   u_ref_store.u_sram_root1.u_macro    370.5      396.2      96.2       52.1       chains     63.9
   u_ref_store.u_sram_root2.u_macro    451.9      460.4      47.7       31.6       none       79.8
   ==================================  =========  =========  =========  =========  =========  =========

Setup from the read data at SS is 524.6 ps or more (r07: 483.7 ps). In
r07 the read data met hold through the chains that the census counts.

The new stop on the band was seen to fail. The final stage of the
current flow, run on the ECO database of release 1.0, ended::

    final: SRAM clock lead at the fast corner 53.1 to 101.7 ps
    Error: 13_final.tcl, 46 an SRAM clock lead at the fast corner lies
      outside 40 to 55 ps

4. Trials
=========

- r08a: chains sized at the tree and in the ECO stage only, HB1 to HB4
  freed for hold repair, curve scan order. Global routing ended with one
  gcell edge one track over its derated capacity, at (58.14, 112.29) um
  under root 1's corner at the mouth of the first reference channel, the
  hot spot of r07's trials. The nets there join the read multiplexers of
  the two reference channels. The stop was passed by hand to look at the
  rest: 6,943 hold cells, 604 of them on map 2's read data (lead 70.7 ps
  on global-route parasitics, 45.7 ps on the extraction), 4,440 on scan
  shift, most of them HB1. Fixes: the chains are sized on global-route
  parasitics before each repair, BUFx2 is barred and only HB3 and HB4
  freed, and the scan order is grouped.
- r08b: all three fixes. Global routing ended with no edge over capacity,
  and the layout closed as given in section 6. r08 rebuilt it with the
  lead report's new columns, and every stage's DEF came out the same.
- r08c: the shift setup of r08b is 4.64 ns at the slow corner against
  4.78 ns in r07. Its worst path runs from u_ref_store.read_pending[3],
  whose output drives a tree of four BUFx3, to the lockup latch
  scan_lockup_6_0, which captures on the half cycle and hangs at the end
  of that tree. The trial made the stitch stage hand a lockup latch only
  a flop whose output, through one inverter or buffer, has eight loads or
  fewer. Shift setup came back to 4.78 ns in the flow, but the changed
  chains moved the placement, and setup in functional mode fell to
  +92.0 ps at the slow corner, under the 100 ps that the release keeps.
  Dropped.
- r08d: the lockup latch takes its data from the earliest net of the
  same polarity in its source's buffer tree, once placement repair has
  built the tree. One latch moved, and global routing then ended with two
  gcell edges over the derated capacity. Dropped. The shift setup stays
  at 4.64 ns, and section 7 lists it.

5. Power
========

The sustained workload of the testbench ran on the final netlist, and
``make power-reports`` analyzed both intervals on the routed layout at
the typical corner. The hold cells' share of the standard-cell power fell
from 5.2% to 1.6% at full load and from 6.8% to 2.5% at idle. The full
tables, with the clock tree, registers, combinational logic and SRAMs of
both runs, are in ``runs/power.rst``.

.. table:: Power at TT over the sustained workload (mW)

   ==================================  ========  ========
   Figure                              r07       r08
   ==================================  ========  ========
   Standard cells, full load           21.31     20.36
   Hold cells, full load               1.10      0.32
   Standard cells, idle                2.05      2.01
   Hold cells, idle                    0.14      0.05
   Idle over full load                 9.62%     9.89%
   Block, sign-off power (estimate)    80.2      79.3
   ==================================  ========  ========

The ratio rose because full load fell by 0.95 mW and idle by 0.03 mW. It
stays under the 14% of the Design Specification, section 7.

6. Figures
==========

The flow's own figures at the end compare as follows.

==============================  ============  ============
Figure                          r07           r08
==============================  ============  ============
Setup WNS, func SS              +113.3 ps     +109.7 ps
Hold WNS, FF                    +10.9 ps      +12.5 ps
Hold WNS, SS                    +25.8 ps      +35.1 ps
SRAM leads at FF                53.1 to       42.4 to
                                101.7 ps      48.4 ps
Overflow (derated)              none          none
Hold cells                      9,653         2,828
Cells                           53,997        47,224
Cell area                       9,164.0 um2   8,567.6 um2
Lockup latches                  2             4
==============================  ============  ============

The whole sign-off runs compare as follows.

==============================  ============  ============
Figure (sign-off)               r07           r08
==============================  ============  ============
Setup slack, func SS            +116.2 ps     +115.4 ps
Hold slack, FF                  +10.9 ps      +11.9 ps
Hold slack, TT                  +18.5 ps      +19.5 ps
Hold slack, SS                  +27.1 ps      +34.2 ps
Shift setup slack, SS           +4.78 ns      +4.64 ns
Placed cells                    53,997        47,224
Cell area                       9,164.0 um2   8,567.6 um2
utilisation_pct                 74.2%         72.5%
Wire length                     419,776 um    408,795 um
Static IR drop, VDD             0.98%         1.10%
Static IR drop, VSS             1.05%         1.02%
DRC stock markers, not judged   39,019        38,776
Power, TT workload              80.2 mW       79.3 mW
Checks passed                   30            30
==============================  ============  ============

The VDD drop peaks at 7.7 mV beside sram_clock_root_6, among the SRAM
branch drivers and their new delay chains next to the root gates, against
6.9 mV in r07. Both rails stay far under the 3% limit.

7. Not Done
===========

- Shift setup at the slow corner is 4.64 ns against 4.78 ns in r07, on
  the half-cycle path into one lockup latch (section 4). The two trials
  that restored it cost functional setup or routing margin.

- The margin at the first reference channel's mouth stays thin. Trial
  r08a overflowed there by one track, and r08 did not.
- A macro whose root tap leads by less than 40 ps on the extraction stops
  the flow, with no automatic remedy (design review T3). The ambiguity
  macro's root tap read 35.0 ps on placement estimates and 45.6 ps on the
  extraction.
- The VDD drop rose from 0.98% to 1.10%, at the SRAM branch drivers and
  their delay chains beside the root gates.
- The remaining hold cells by class are listed in section 2. Each class
  was read, and none was changed beyond the scan order.
- The SRAM views are typical only, so every lead, every slack at an SRAM
  pin and every power figure that includes the SRAMs is an estimate.
