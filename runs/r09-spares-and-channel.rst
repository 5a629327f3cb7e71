.. ----------------------------------------------------------------------
.. r09-spares-and-channel.rst    Run r09, spare cells and the first channel's mouth
.. ----------------------------------------------------------------------

=========================================================
Run r09: spare cells and the first reference channel
=========================================================

1. Result
=========

Run r09 builds the frozen RTL of commit 3b40db0 in the frozen outline
with the flow of commit 5849ce0. The layout now holds 53 groups of spare
cells for metal-only changes (Design Specification, section 9), and the
reference read path sits in a fence across the mouth of the first
reference channel (section 6.2). Global routing ends with no gcell edge
over its derated capacity. The worst edge at the mouth keeps no free
track, so the margin target of two tracks is missed and stands in
``signoff/pending``. The whole sign-off run of the layout, with
``--record``, ended (excerpt)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  placement    4 of 4 items passed, 71 s
    PASS  electrical   13 of 13 items passed, 410 s
    PASS  slack        45 of 45 items passed, 419 s
    PASS  lvs          7 of 7 items passed, 470 s
    PASS  equiv        6 of 6 items passed, 972 s
    PASS  constrained  19 of 19 items passed, 988 s
    PASS  power        4 of 4 items passed, 1380 s
    PASS  rtl          7 of 7 items passed, 1496 s
    PASS  ir           2 of 2 items passed, 1576 s
    PASS  drc          3 of 3 items passed, 1673 s
    PASS  faults       8 of 8 items passed, 302 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cse_top: 30 passed; not applicable: frozen, antenna,
      levels, record

Sixteen trial layouts, r09a to r09p, led there or were dropped. Each is
listed in section 3.

2. Spare Cells
==============

The stage 6_spare_cells runs after the timing-driven placement. It
legalizes the placement, counts the flops in bins of 2 um by reach
class, and places groups greedily where they cover the most flops not
yet covered. Each group is four rows of 25 cells, FIXED and dont-touch,
with every input on the group's tie-low net. ``make spare-report`` read
the final DEF and ended::

    spares: 1325 cells in 53 groups, 183.912 um2 (2.13% of standard-cell
      area), 159 free flops; connectivity clean; reach met

The spares by type are listed below.

.. table:: Spare cells by type, run r09

   ====================  ======  ========
   Cell                  Count   um2
   ====================  ======  ========
   SDFHx1                159     57.96
   ICGx1                 53      13.91
   NAND2x1, NOR2x1       106 ea  9.27 ea
   AND2x2, OR2x2         53 ea   4.64 ea
   NAND3x1, NOR3x1       53 ea   8.50 ea
   AOI22x1, OAI22x1      53 ea   7.73 ea
   AO22x1                53      6.96
   XOR2x2                53      8.50
   INVx1, INVx2          106, 53 4.64, 3.09
   BUFx2, BUFx4, BUFx8   53 ea   3.86, 5.41, 9.27
   HB4xp67               53      5.41
   TIELOx1, TIEHIx1      53 ea   2.32 ea
   All                   1,325   183.91
   ====================  ======  ========

Every group holds the same cells. Their centres, and each unit's
distance to its nearest group with a free flop, are in the report
(``build/checks/spares/spares.rpt``). The reach by unit is given below.

.. table:: Largest distance from a flop to a group with a free spare flop, run r09

   ====================  =======  =====  ========  ========  ===========
   Unit                  Class    Flops  Max (um)  P95 (um)  Reach (um)
   ====================  =======  =====  ========  ========  ===========
   u_array               other    3942   23.274    19.494    25.0
   u_energy              other    280    15.120    13.554    25.0
   u_map0 control        control  88     13.716    12.744    15.0
   u_map0 data           other    768    18.792    14.634    25.0
   u_map1 control        control  88     13.284    12.204    15.0
   u_map1 data           other    768    22.788    19.332    25.0
   u_map2 control        control  88     13.986    12.420    15.0
   u_map2 data           other    768    20.898    17.928    25.0
   u_capture             other    219    22.518    20.142    25.0
   u_ref_store           other    634    22.626    20.196    25.0
   u_sort control        control  503    12.312    10.908    15.0
   u_ambiguity           other    1552   22.464    15.714    25.0
   u_bridge control      control  263    12.528    11.826    15.0
   u_bridge data         other    2340   22.410    16.524    25.0
   u_pkt_rx control      control  142    12.474    10.908    15.0
   u_pkt_tx control      control  71     12.582    11.880    15.0
   u_sequencer control   control  126    12.204    11.124    15.0
   u_regs control        control  121    12.096    10.206    15.0
   ====================  =======  =====  ========  ========  ===========

The connectivity check read every spare pin: 1,272 outputs are open, the
53 tie-low outputs drive only the 2,862 inputs of their own groups, and
no spare pin sits on a net of the design. The planted fault ``spare_output_used``,
which joins a spare NAND2's output to a used net, makes the report fail
with ``spare output on a net``.

The placed netlist with the spares was proved equal to the RTL
(``make equivalence``, verdict EQUIVALENT). The netlist given to the
proof holds 3,021 lines that name a spare, and the proof counted 14,243
stores in it against 13,232 in the RTL, where run r08's placed netlist
held 14,031. The 212 more are the 159 spare flops and the 53 spare clock
gates, whose outputs are open.

The constraint check of the flow lets an unclocked register pin pass only
where it is a spare flop's clock pin on its own group's tie-low net. It
was seen to fail on the placed database of a trial: with spare_g00_ff0's
clock moved to the tie net of spare_g01, and with it left open, the check
stopped with ``check_setup found gaps in the constraints``. On the
database as built it passed (``clean but for 159 spare flops``).

3. The First Reference Channel's Mouth
======================================

Run r08 routed with no overflow, but the edges at root 1's south-west
corner, at the mouth of the first reference channel, kept no free track.
``scripts/channel_margin.tcl`` rebuilds each gcell edge's derated
capacity from the tracks, the blockages and the layer adjustments, and
its usage from the stored route guides, and checks both against the
router's per-layer totals. On r08 they agreed within 0.5% on every layer
but M2, where the model counts some short cell pins that the router
leaves out (2.4% less capacity). The worst edges in the area of the
mouth (x 34 to 66 um, y 100 to 127 um) are taken from the router's own
stored figures.

The cause, read from the nets through the hot edges and the placement:
each of the 256 read registers takes root 0's and root 1's read data
and a partial result from the second channel's multiplexers through one
AO221 in front of it. The placer put all those cells against root 1's
pin edge and corner, while the array filled the west of the channel. The
second channel's partial results arrived under root 1, the first
channel's read data came down the halo column beside root 1's pins, and
the write bus from the second channel held most of the M6 tracks over
root 1. On r08 the worst vertical edge, at (57.57, 113.43) um, carried
19 of root 1's and 6 of root 0's read-data nets, and the worst
horizontal edges 11 to 21 partial results heading west.

The trials are listed below. The worst edge in the area is the
router's figure: used over derated capacity where it overflowed, and
free tracks per direction where the route was kept and measured.

.. table:: Trials of release 1.2, worst gcell edge at the first channel's mouth

   =====  ==========================================================  ===================  ================  =============
   Run    Change against r08                                          Overflow (die)       Worst edge, area  Setup at GR
   =====  ==========================================================  ===================  ================  =============
   r08    none (release 1.1)                                          none                 free H 0, V 0     +103.4 ps
   r09a   spares placed from the first placement                      1 edge, 1 track      H 28/27           +92.4 ps
   r09b   spares placed after the timing-driven placement             1 edge, 1 track      H 15/14           not kept
   r09c   r09b and a keep-out beside the reference read pins          1 edge, 1 track      H 27/26           not kept
   r09d   r09c and the mouth's lowest rows kept free of cells         3 edges, 3 tracks    H 28/27, 2/1      not kept
   r09e   r09c and a fence below the mouth for the read registers     1 edge, 1 track      V 18/17           +86.2 ps
   r09f   reference macros mirrored top to bottom                     21 edges, 21 tracks  not measured      +109.5 ps
   r09g   fence across the mouth for the whole read path              none                 free H 0, V 2     +75.5 ps
   r09h   r09g's fence on the channel's east half only, 12 um high    none                 not measured      +71.5 ps
   r09i   no fence, spares kept out of both mouths                    1 edge, 1 track      H 27/26           +104.7 ps
   r09j   r09i and a 50% density limit at the mouth                   2 edges, 2 tracks    not measured      +67.1 ps
   r09k   r09i and a 30% density limit at the mouth                   2 edges, 2 tracks    not measured      +65.5 ps
   r09l   r09i with M2 derated 0.25 in place of 0.30                  1 edge, 1 track      H 15/14           +98.6 ps
   r09m   r09i with M4 derated 0.15 in place of 0.20                  2 edges, 2 tracks    H 16/15, 28/27    +102.2 ps
   r09n   r09g's region shared with the array                         none                 free H 0, V 2     +83.8 ps
   r09o   r09g's fence, 8 um below and 4 um above the edge            1 edge, 1 track      not measured      +72.9 ps
   r09p   r09n with repair aimed at 90 ps after the tree              1 edge, 1 track      not measured      +126.1 ps
   r09    r09g, spares out of both mouths, routed repair at 110 ps    none                 free H 0, V 2     +74.3 ps
   =====  ==========================================================  ===================  ================  =============

Every layout without the fence overflowed at or beside root 1's corner
once the spares were in, and r09i, with no group near either mouth,
still did. The keep-out beside the read pins moved the read cells west
but not the crossing (r09c), and keeping the lowest rows free moved the
overflow up root 1's pin edge (r09d). Mirroring the reference macros put
their read data at the top of each channel, and the partial results then
ran over the macros on M6 beside the write bus, which overflowed there
(r09f). Density limits spread the array as well and lost both routing
and setup (r09j, r09k). Lower derating of M2 or M4 moved the overflow to
the edge at (60.42, 107.73) um, where an M5 strap's via stacks halve the
horizontal capacity (r09l, r09m).

The fence across the mouth holds every cell on root 0's and root 1's
read data and each read register with the cell that drives it (531
cells), between the pin strips, from 12 um below to 6 um above the
macros' lower edge, and keeps the array out. It is the only change that
routed clean at 8 threads and at 4 threads (r09h), and it moved the
worst vertical edge from 0 to 2 free tracks. The worst horizontal edge
in the area now lies inside the channel, at (49.59, 116.28) um, and
still keeps no free track. The target of two tracks is missed; it is
listed in ``signoff/pending`` with the best figure (r09: horizontal 0,
vertical 2). What limits it is the east-west capacity between the two
channels: under root 1 the halo rows and the middle band, over it M6
alone, for a write bus, a read bus of 256 bits each and the array's own
wires.

The fence cost the array about 25 ps of setup ahead of routing (r09g
+75.5 ps, r09i +104.7 ps at global route), since the array lost the west
of the channel. Repair aimed at 90 ps after the tree won it back with
1,529 more cells, and global routing then overflowed (r09p). The routed
repair now aims at 110 ps instead, on the extraction, where cells added
are routed one by one: r09 ends at +111.5 ps in the flow with 1,529
cells added there. A trial of the region shared with the array (r09n)
stopped in the ECO stage on a root-tap lead of 39.7 ps at map 2, under
the 40 ps floor with no chain to take out (design review T3).

``make channel-margin`` writes the report of the final layout
(``build/flow/10_global_route.margin.rpt``). Its lines for the area
read::

    Fewest free tracks in the area by the router's figures
      H  (49.59,116.28)-(50.16,116.85)  free 0 (model: used 23 of 24)
      V  (42.75,116.28)-(43.32,116.85)  free 2 (model: used 28 of 30)

The report's model check was seen to fail twice on r08: with the log's
final congestion table taken out it stopped on the missing section, and
with M5 derated 0.20 in a copy of the settings it stopped on a 10.2%
difference in M5 capacity.

4. Hold Cells by Class
======================

``make hold-census`` on the final layout gives the classes below.

.. table:: Hold cells by path class

   ==============================  ========  ========
   Class                           r08       r09
   ==============================  ========  ========
   SRAM address, data, enables     0         2
   SRAM read data                  0         0
   Scan shift                      1,522     1,326
   Ports                           292       216
   Crossings timed in shift mode   307       154
   Other register paths            707       657
   All                             2,828     2,355
   ==============================  ========  ========

Two hold cells now sit on a root macro's write data. The input hold at
the fast corner is given per macro in section 5.

The leads and the hold at the macro pins on the final extraction compare
with r08 as follows.

.. table:: SRAM clock leads at FF and hold at the macro pins, r08 and r09 (ps, estimates)

   ==================================  =======  =======  ==========  ==========  ===========  ===========
   SRAM                                r08 FF   r09 FF   Hold in     Hold in     Hold out SS  Hold out SS
                                                         FF, r08     FF, r09     r08          r09
   ==================================  =======  =======  ==========  ==========  ===========  ===========
   u_capture.u_sram0.u_macro           47.2     50.2     35.8        37.3        74.5         70.2
   u_capture.u_sram1.u_macro           47.5     47.9     38.3        35.8        78.3         78.0
   u_map0.u_sram.u_macro               43.4     50.9     24.8        28.2        53.1         43.9
   u_map1.u_sram.u_macro               48.4     49.0     28.8        26.0        48.9         43.8
   u_map2.u_sram.u_macro               44.0     42.7     22.7        20.6        41.6         51.6
   u_ref_store.u_sram_amb.u_macro      44.1     47.9     28.6        28.7        86.9         106.2
   u_ref_store.u_sram_root0.u_macro    42.4     46.7     55.0        54.3        80.2         81.7
   u_ref_store.u_sram_root1.u_macro    46.2     46.9     52.1        63.2        63.9         74.5
   u_ref_store.u_sram_root2.u_macro    48.0     46.3     31.6        28.6        79.8         98.3
   ==================================  =======  =======  ==========  ==========  ===========  ===========

5. Figures
==========

The flow's own figures at the end compare as follows.

==============================  ============  ============
Figure                          r08           r09
==============================  ============  ============
Setup WNS, func SS              +109.7 ps     +111.5 ps
Hold WNS, FF                    +12.5 ps      +12.0 ps
Hold WNS, SS                    +35.1 ps      +33.8 ps
Shift setup WNS, SS             +4.64 ns      +4.78 ns
SRAM leads at FF                42.4 to       42.7 to
                                48.4 ps       50.9 ps
Overflow (derated)              none          none
Worst edge at the mouth         H 0, V 0      H 0, V 2
                                free          free
Hold cells                      2,828         2,355
Spare cells                     none          1,325 in 53
                                              groups
Cells                           47,224        48,756
Cell area                       8,567.6 um2   8,805.7 um2
Starting utilization            53.9%         53.9%
==============================  ============  ============

The starting utilization is measured on the scan-swapped netlist, before
the spares, as the floorplan's stop reads it.

The whole sign-off runs compare as follows.

==============================  ============  ============
Figure (sign-off)               r08           r09
==============================  ============  ============
Setup slack, func SS            +115.4 ps     +116.3 ps
Hold slack, FF                  +11.9 ps      +11.8 ps
Hold slack, TT                  +19.5 ps      +19.0 ps
Hold slack, SS                  +34.2 ps      +33.8 ps
Shift setup slack, SS           +4.64 ns      +4.80 ns
Placed cells                    47,224        48,756
Cell area                       8,567.6 um2   8,805.7 um2
utilisation_pct                 72.5%         73.2%
Wire length                     408,795 um    412,313 um
Static IR drop, VDD             1.10%         0.93%
Static IR drop, VSS             1.02%         0.96%
DRC stock markers, not judged   38,776        39,310
Power, TT workload              79.3 mW       79.8 mW
Idle over full load (own)       9.89%         10.90%
Checks passed                   30            30
Planted faults caught           7 of 7        8 of 8
==============================  ============  ============

The VDD drop peaks at 6.5 mV at root 1 and the VSS drop at 6.75 mV
beside sram_clock_root_6, among the SRAM branch drivers next to the root
gates. The power by group is in ``runs/power.rst``.

6. Not Done
===========

- The margin target at the first reference channel's mouth, two free
  tracks on its worst edge, is missed: the horizontal edges keep none and
  the vertical edges two (section 3). It stands in ``signoff/pending``.
- Trial r09h ran at 4 threads, so it repeats only at that count, and the
  worst edges of seven trials were not measured, because their
  databases were not kept or their overflow lay outside the area.
- No metal-only change has been made with the spares; the procedure of
  the Design Specification, section 9, is untried.
- Two hold cells sit on SRAM write data, where r08 had none.
- A root tap under 40 ps still stops the flow with no automatic remedy
  (design review T3); trial r09n met it on map 2.
