.. ----------------------------------------------------------------------
.. integration.rst    Placement and hook-up of the cse_top macro
.. ----------------------------------------------------------------------

======================================
Echizen-CSE Integration Notes
======================================

1. Design
=========

``cse_top`` is delivered as one flat hard macro on ASAP7. It is signed off
at the slow corner (SS, 0.63 V, 100 C) with clk_core at 1.0 GHz and
clk_fab at 500 MHz, in functional mode and in scan shift mode. A top sees
a cell of class BLOCK with its signal pins on the west, north and south
edges, its supply pins on M9 and every routing layer below M9 closed. The
timing model, the parasitics and the stand-alone constraints are given at
the slow, typical and fast corners of the kit.

The ports, registers and packets are specified in the Echizen-CSE
Interface Specification, and the floorplan, clocking and test structure
in the Echizen-CSE Design Specification. Every figure below was read from
the views and reports of run r14, which made all three delivered
layouts, unless the text or a table names another run.

The notes cover three products of the same RTL, which are ``cse_top`` at
1.0 GHz in sections 2 to 10, its 1.2 GHz speed grade ``cse_top_1g2`` in
section 11 and its sixteen-row derivative ``cse_top_r16`` in section 12.

2. Outline and Pins
===================

2.1 Outline
-----------

The die is 215.244 x 162.000 um, with its origin at the lower left corner,
which is also the origin of the abstract (``FOREIGN cse_top 0 0``). The
core is 213.084 x 159.840 um and lies 1.08 um inside the die on every
side.

The west-edge pins are on M4, which runs horizontally, and the north and
south pins on M5, which runs vertically. The block may therefore be placed
R0, MX, MY or R180. A quarter turn puts each pin on a layer that runs
along its edge, and is not allowed.

2.2 Signal pins
---------------

The signal pins are listed below by edge and bus, from the abstract. The
position is the pin centre along its edge, y on the west edge and x on
the north and south edges, in um from the die origin.

.. table:: Signal pins by edge

   =====  ===================  ===  =====  =====  ========  ========
   Edge   Port                 Dir  Pins   Layer  From      To
   =====  ===================  ===  =====  =====  ========  ========
   West   smp_hf_strobe        in   1      M4     87.588    87.588
   West   smp_tdata[47:0]      in   48     M4     87.684    92.196
   West   smp_tvalid           in   1      M4     94.404    94.404
   West   smp_tready           out  1      M4     95.172    95.172
   West   clk_core             in   1      M4     111.972   111.972
   West   rst_core_n           in   1      M4     112.068   112.068
   North  pkt_in_tdata[63:0]   in   64     M5     133.932   149.004
   North  pkt_in_tlast         in   1      M5     151.308   151.308
   North  clk_fab              in   1      M5     188.652   188.652
   North  rst_fab_n            in   1      M5     189.612   189.612
   North  pkt_in_tvalid        in   1      M5     190.764   190.764
   North  pkt_in_tready        out  1      M5     191.052   191.052
   North  pkt_out_tvalid       out  1      M5     194.124   194.124
   North  pkt_out_tready       in   1      M5     194.220   194.220
   North  pkt_out_tlast        out  1      M5     194.316   194.316
   North  pkt_out_tdata[63:0]  out  64     M5     195.276   209.580
   South  scan_in[15:0]        in   16     M5     19.884    64.428
   South  scan_out[15:0]       out  16     M5     55.212    57.228
   South  scan_mode            in   1      M5     64.524    64.524
   South  scan_en              in   1      M5     64.620    64.620
   =====  ===================  ===  =====  =====  ========  ========

The edges carry 53, 136 and 34 pins, and the east edge has none. Every
pin is a rectangle of 0.024 x 0.084 um that reaches 0.084 um into the
die, and neighbouring pins are at least 0.096 um apart, centre to centre.
Bits of a bus are not in order along the edge, since the pins were placed
next to their registers, so a top must take each position from the
abstract.

3. Supply and Layers
====================

3.1 Supply pins
---------------

VDD and VSS are each ten straps on M9, 1.6 um wide and running the full
core height from y = 1.071 to 160.929 um. They come in pairs that repeat
every 21.6 um, with VSS to the left and 2.0 um of space between the two.
The left edges of the straps are given below.

.. table:: Supply pins on M9

   =====  =============================  =========================
   Net    Left edge of strap k (um)      Straps
   =====  =============================  =========================
   VSS    3.28 + 21.6 k                  k = 0 to 9, up to 197.68
   VDD    6.88 + 21.6 k                  k = 0 to 9, up to 201.28
   =====  =============================  =========================

A top must connect every strap, because the drop inside the block was
analyzed with all twenty fed (section 7). It can lay its own M9 straps
over the pins or run Pad-layer straps across them with V9 vias. The block
has no other supply pin, and its SRAMs take their supply from the block's
own grid.

3.2 Layers
----------

The layers that the block uses are listed below, with the power grid's
widths and pitches. A pitch is that of one net, and each layer holds VDD
and VSS alternately.

.. table:: Layer use

   =====  ========================================  =====================  ==========
   Layer  Use in the block                          Supply width / pitch   Abstract
   =====  ========================================  =====================  ==========
   M1     cell pins, supply rails                   0.018 / 0.54 um        obstructed
   M2     signals, supply rails                     0.018 / 0.54 um        obstructed
   M3     signals                                   --                     obstructed
   M4     signals, clocks, west pins, SRAM pins     --                     obstructed
   M5     signals, clocks, north and south pins,    0.12 / 5.4 um          obstructed
          supply straps
   M6     signals, clocks, supply straps            0.288 / 5.4 um         obstructed
   M7     signals, clocks, supply straps            0.544 / 21.6 um        obstructed
   M8     supply mesh                               1.6 / 21.6 um          obstructed
   M9     supply pins                               1.6 / 21.6 um          open
   =====  ========================================  =====================  ==========

A top may route nothing over the block on M1 to M8. The abstract closes
each of them over the whole die, M8 included, because M8 carries the
block's own mesh. M9 holds nothing but the supply pins and is left open,
so the top may route on M9 between the pins at the normal M9 spacing.

4. Clocks and Port Timing
=========================

4.1 Clock insertion delay
-------------------------

The insertion delay of each clock is given below, from the
clock-tree-path arcs of the timing models at zero input slew. The models
hold the same arcs for input slews up to about 320 ps, which add up to
47 ps to a rising edge and 60 ps to a falling edge at the slow corner.

.. table:: Clock pins and insertion delay

   ========  ======  ===============  ==============  ==============
   Clock     Corner  Pin load (fF)    Earliest (ps)   Latest (ps)
   ========  ======  ===============  ==============  ==============
   clk_core  SS      3.53             142.8           280.3
   clk_core  TT      3.71             111.4           211.3
   clk_core  FF      3.99             93.6            172.4
   clk_fab   SS      0.74             255.8           271.8
   clk_fab   TT      0.77             189.6           201.1
   clk_fab   FF      0.82             150.8           159.9
   ========  ======  ===============  ==============  ==============

The early end of clk_core is set by the SRAM clock pins, whose branch
leads the registers on purpose (Design Specification, section 7). The
clk_fab tree is delayed to match the clk_core registers, so both clocks
reach their registers at about the same time.

4.2 Port budgets
----------------

The block is timed against the port budgets below. A budget is the time
left to the top outside the pin, and the block uses the rest of the
period less the setup uncertainty. Every input is driven by a BUFx2 in
sign-off, and every output drives the load given.

.. table:: Port budgets in functional mode

   ====================================================  ========  ==========  ===========  ==========
   Ports                                                 Clock     Max (ps)    Min (ps)     Load (fF)
   ====================================================  ========  ==========  ===========  ==========
   smp_tvalid, smp_tdata, smp_hf_strobe (in)             clk_core  400         0            --
   smp_tready (out)                                      clk_core  400         0            5
   pkt_in_tvalid, pkt_in_tlast, pkt_in_tdata,            clk_fab   900         0            --
   pkt_out_tready (in)
   pkt_in_tready, pkt_out_tvalid, pkt_out_tlast,         clk_fab   900         0            10
   pkt_out_tdata (out)
   scan_in (in), scan_out (out)                          clk_core  500         0            5
   ====================================================  ========  ==========  ===========  ==========

Outside delays count from the mean clock arrival at the block's
registers, not from the clock pin. A top must therefore clock its
registers on these ports at the pin arrival plus the block's mean
insertion delay, which the reference arrivals of section 4.3 bracket,
and keep its own path within the budget from that edge.
The minimum of 0 ps means that an input may change from that edge on,
and that an output does not change before it.

The two reset pins are asynchronous. They are bounded by 1,000 ps from
the pin to the reset synchronizers, without clock latency and without a
hold check. scan_en and scan_mode are held low by case analysis in
functional mode and are not timed.

4.3 Stand-alone constraints
---------------------------

The stand-alone constraint files source no other file. Each port delay
in them is a plain number, the budget plus the clock arrival at one
reference register near the mean, at the corner of the file. An input
gets the budget plus the late arrival as its maximum and the early
arrival as its minimum. An output gets the budget less the early arrival
as its maximum and the late arrival, negated, as its minimum. The
reference arrivals are given below.

.. table:: Reference clock arrivals of the stand-alone constraints

   ======  ========  ============  ===========
   Corner  Clock     Early (ps)    Late (ps)
   ======  ========  ============  ===========
   SS      clk_core  245.685       297.458
   SS      clk_fab   248.552       287.873
   TT      clk_core  185.231       219.675
   TT      clk_fab   184.538       212.893
   FF      clk_core  150.185       176.587
   FF      clk_fab   147.110       168.743
   ======  ========  ============  ===========

Inputs time as under the sign-off constraints, within 0.01 ps. Outputs come
out up to 37.6 ps tighter at the slow corner, 19.5 ps at the typical and
14.8 ps at the fast, because a plain number loses the reconvergence
credit that the reference register shares with the launching one. In
shift mode the static timer passes no clock edge through the clock gates
while scan_en is high, so the registers behind them are unclocked there.
The shift files were compared with the layout tool's timing at the ports
and are only read back by the static timer.

4.4 Timing model
----------------

Each timing model was written in functional mode, one session per corner,
from the functional constraints without their driving cells. Its setup
and hold arcs include the block's 5% derates. Its delay arcs (clock to
output and clock tree) include none, so a top derates them with its own
figures. The typical model uses the kit's typical libraries, while the
SRAMs inside have typical views at every corner (section 8).

The model holds each input's port net as one lumped pin load, and its
arcs also hold the wire delay of that net. A top that times its driver
into the pin load therefore counts the net twice. This is pessimistic on
the late side of a check, but the early side reads too much slack. In
run r07 the excess reached 4.9 ps of hold at smp_hf_strobe, whose port
net was then the longest at 14.3 fF. Each written model is therefore
adjusted with the early wire delay of every port net, timed in the same
session. The hold arcs of an input are raised by the delay of its own
net. The setup arcs are raised by the delay of their clock's net (0.37
to 0.45 ps on clk_core), and the early clock-to-output arcs are lowered
by it. Where a port net is long, the adjusted model reads less slack
than the block on both sides, by up to 5.8 ps.

The resets are bounded without clock latency (section 4.2). The writer
times them against their clock instead, so it folds the insertion delay
into their setup arcs and leaves out the bypass inputs of the reset
synchronizers, which the bound also reaches. In run r08 the written arcs read 161
to 318 ps more slack than the block. The reset arcs of each model are
therefore timed again in the same session, for both edges of the pin, as
the bound less the worst slack from the pin at each point of the table.
They hold no clock latency, so a top must bound the resets the same way,
with ``set_max_delay -ignore_clock_latency``. Timed as an ordinary input
of its clock, a reset arc is pessimistic by the insertion delay.

Each model was read back as the only cell of a top, timed under the
stand-alone functional constraints of its corner, and compared with the
layout tool's flat timing of the final layout under the same
constraints, by ``make views THREADS=8``. The range of model slack less
flat slack over every port check is given below, with the two resets
also shown alone.

.. table:: Model slack less flat slack at the port checks

   ======  ===========  ==========  =============  ===============  ==============
   Corner  Checks       Least (ps)  Greatest (ps)  rst_core_n (ps)  rst_fab_n (ps)
   ======  ===========  ==========  =============  ===============  ==============
   SS      436          -4.24       -0.04          -0.23            -0.11
   TT      436          -5.83       -0.04          -0.20            -0.10
   FF      436          -5.45       -0.04          -0.18            -0.09
   ======  ===========  ==========  =============  ===============  ==============

No model reads more slack than the block at any port check, so a top
needs no margin of its own for the model at the block's ports. The
read-back fails where a model reads more than 0.01 ps more slack than the
block, which the two decimals of the Liberty values allow, or more than
10 ps less.

5. Resets
=========

Each domain has its own active-low reset, rst_core_n on the west edge and
rst_fab_n on the north edge. Both assert asynchronously and release
through a two-flop synchronizer (Design Specification, section 5). Both
clocks must run while either reset is asserted, and each reset must be
held low for at least 16 cycles of the slower clock (Interface
Specification, section 3). The power-on reset must hold both pins low
together for at least two cycles of the slower clock, because only that
clears the two packet framing flags (Interface Specification, section 3.2).

A reset closes its ports in three steps. The port registers of the ports
that it closes go low at the first edge of their own clock after the pin
falls, or within four edges in the other domain. The logic behind them
enters reset at least one cycle after they close, and at most 16 cycles
of its own clock after the pin falls. When the pin
rises, the logic leaves reset after its synchronizer and the ports open
one cycle later (Interface Specification, section 3.1). What each reset
does alone at the ports is given below.

.. table:: Reset of one domain alone, at the ports

   ===============  =============================  =============================
   Port or state    rst_core_n alone               rst_fab_n alone
   ===============  =============================  =============================
   smp_tready       low                            unchanged
   pkt_in_tready    low                            low
   pkt_out_tvalid   a beat already presented is    falls at the first clk_fab
                    held until accepted            edge
   Running search   abandoned                      continues, reports wait and
   or check                                        are sent in order
   Registers        cleared                        kept
   SRAM contents    undefined                      kept
   Packets in the   may be lost                    may be lost
   FIFOs
   ===============  =============================  =============================

A report packet that a reset cuts is closed by an ABORT beat with tlast
high, sent as the first beat after the reset. An input packet that a
reset cuts is discarded up to its next tlast once the port reopens. After
a reset of one domain alone, the fabric router is expected to finish such
a packet.

6. Scan
=======

The block has full scan with 16 chains. The scan ports sit on the south
edge and are hooked up as listed below.

.. table:: Scan ports

   ==============  ===============================================================
   Port            Use
   ==============  ===============================================================
   scan_mode       high for the whole test and low in functional mode, bypasses
                   the reset synchronizers so that the reset pins reach the
                   logic directly
   scan_en         high to shift, low to capture, low in functional mode
   scan_in[i]      input of chain i
   scan_out[i]     output of chain i, from a buffer behind its last flop
   clk_core,       the tester clock, one waveform on both pins, 10 ns period
   clk_fab         (100 MHz)
   ==============  ===============================================================

In shift mode the scan pins have 2,000 ps in and out and the reset pins
2,000 ps in, against the mean clock arrival, and the functional ports keep
their functional budgets. The chains are listed below, from the chain
report of the final layout, which holds the 32 flops of the metal-only
changes (section 7.1). The free spare flops are on no chain (section 7).

.. table:: Scan chains

   =========  ======  ==============  =========================
   Chains     Flops   Lockup latches  scan_out against scan_in
   =========  ======  ==============  =========================
   0, 1       800     0               same polarity
   2 to 5     799     0               inverted
   6, 7       799     2 each          inverted
   8          800     0               same polarity
   9 to 13    799     0               inverted
   14, 15     800     0               same polarity
   =========  ======  ==============  =========================

The flops are SDFH cells, which have only a QN output, so the chain
inverts at every flop (Design Specification, section 8). A chain of an
odd length therefore delivers at scan_out the inverse of what entered at
scan_in. Where a chain passes from one clock domain to the other, a
lockup latch (DLLx1, or DLLx2 where placement upsized it) on the
launching clock holds the bit for half a cycle. Chains 6 and 7 each pass
from clk_core to clk_fab and back, and every chain starts and ends on a
clk_core flop. A full load of the chains takes 800 shift cycles.

7. Spare Cells
==============

The block holds groups of spare cells for metal-only changes after
tape-out (Design Specification, section 9). Each group is a block of four
rows with three SDFHx1 flops, an ICGx1 clock gate, NAND2, NOR2, AND2, OR2,
NAND3, NOR3, AOI22, OAI22, AO22, XOR2, inverters, BUFx2, BUFx4, BUFx8, an
HB4 delay cell and a TIELOx1 and TIEHIx1 pair. Every input of a group's
cells sits on the group's net spare_gNN_lo, driven by its TIELOx1, and
every output is open, the TIEHIx1's included. The flops' clock pins and
the clock gate's clock and enable are held low, so the spares never
toggle and draw only leakage. The spare flops are on no scan chain.

The groups are listed by ``make spare-report``, with their cells, their
centres and each unit's largest distance to a group with a free flop. An
integrator must keep the following.

.. table:: What an integrator keeps

   ==========================  ====================================================================
   Item                        Rule
   ==========================  ====================================================================
   Spare instances             spare_gNN_*, FIXED and dont-touch, kept in every netlist and layout
                               handed on, and never removed by a top's optimization
   Tie nets                    spare_gNN_lo, dont-touch, never buffered or merged with another tie
   Scan and power figures      counted without the spares, which are off the chains and static
   Constraint checks           the spare flops' clock pins are unclocked by design, and a top's
                               timing check reports them as such
   ==========================  ====================================================================

A metal-only change lifts the dont-touch of the cells and tie net that it
uses, cuts their inputs from the tie net and wires them into the logic. A
flop that it uses takes its clock from the nearest leaf of its unit's
tree, or from the group's clock gate with the gate's clock and enable
wired, and joins a scan chain as the Design Specification describes.
7.1 Metal-only changes
----------------------

The 1.0 GHz macro is the layout of release 1.2 with two changes wired in
metal and vias alone (Design Specification, sections 9.1 and 9.2). The
clip status change of release 1.3 adds STATUS[5] ``energy_clipped`` and
STATUS[6] ``map_clipped``, and ID reads 0xC5E0_0108, with revision 1 in
[11:8] (Interface Specification, section 4). The packet port change of
release 1.7 keeps the reset order of the packet ports and answers BUSY to
a one-beat REF_LOAD of a macro in use. No port, pin, cell, placement,
fill or tap moved, and V7, M8, V8 and M9 are unchanged. The masks that
changed are listed below with the shapes that the two changes removed
and added on each, from ``make mask-diff`` on run r14.

.. table:: Masks changed by the metal-only changes (run r14)

   ======  =======  =====
   Mask    Removed  Added
   ======  =======  =====
   M1      1,042    1,218
   M2      1,503    1,805
   M3      1,058    1,605
   M4      406      988
   M5      150      502
   M6      66       220
   M7      30       77
   V1      1,042    1,218
   V2      2,016    2,532
   V3      665      1,335
   V4      263      798
   V5      79       281
   V6      69       181
   ======  =======  =====

The spares that the changes use keep their places and masters. The 32
flops among them carry the names of the RTL registers they implement
(``u_map0.saturated_pair[0]$_DFFE_PP_``, for example), and the other
spares used keep their spare names. The 32 pointers of the two packet
FIFOs keep their places and take the names of the patched netlist
(``u_bridge.u_cmd_stage.wr_count[0]$_DFFE_PP_``, for example), and
``u_bridge.u_fab_tx.fab_reset_q`` stays in place, unread.
``build/flow/final.spares_used.txt``
lists every spare used with its role, and the spare report gives the
free spares left by type, group and unit. The 32 new flops are on the
scan chains, which now hold 799 or 800 flops each. A top takes the
macro's netlist, DEF, GDS and views as a whole, since the routing of the
changed nets differs from release 1.2 on the masks above, and from
release 1.3 on the same masks, because the two changes are wired
together on the base.


8. Supply Current
=================

The current of the block is derived from the power of the whole sign-off
of run r14. That power is the average over the testbench's sustained
workload (232.7 us, two windows back to back and then idle), in functional
mode at the typical corner (TT, 0.70 V, 25 C). The current is that power
divided by 0.70 V, and the same current flows in VDD and returns in VSS.
The figures are given below.

.. table:: Block current per rail, TT, sustained workload

   ====================  ==========  ============
   Part                  Power (mW)  Current (mA)
   ====================  ==========  ============
   Standard cells        18.0        25.8
   SRAMs (estimate)      61.8        88.3
   Block                 79.8        114.0
   ====================  ==========  ============

The SRAM share is an estimate. It holds the SRAM powers of the
specification (44.0 mW, Design Specification, section 4) and the 17.8 mW
that the SRAM views give. With ideal supplies at the M9 pins, the static
drop inside the block is 6.48 mV (0.93%) on VDD and 6.75 mV (0.96%) on
VSS. Activity came from a simulation without cell delays, so glitch
power is left out. Sign-off gives no power at the slow or fast corner.

9. SRAM Views
=============

The nine SRAM macros (three fakeram7_256x256, four fakeram7_64x256 and
two fakeram_256x64) come with typical timing views only. The same typical
view sits inside the slow and fast models, and sign-off derates it by
10% each way. Every figure on a path through an SRAM is therefore an
estimate. Every output of the block is driven by a register, so no port
arc passes through an SRAM.

The kit has no layout of the SRAMs. The GDS keeps their three masters as
empty cells, placed and wired to, with no shapes inside their outlines. A
top's DRC and LVS must treat them as black boxes at their LEF pins, as
sign-off did. The kit has no LVS deck, and sign-off traced the metal and
vias of the GDS to the cell pins without extracting devices.

10. Views and Make Targets
==========================

The views are built from the final layout of the flow, and never start a
layout stage. The files are listed below.

.. table:: Hand-off views

   ================================  ===============================================  ======================
   File                              Content                                          Committed copy
   ================================  ===============================================  ======================
   cse_top.lef                       abstract: outline, pins and obstructions         views/cse_top.lef
   cse_top.gds                       layout with empty SRAM cells and cleared dates   --
   cse_top.v                         final netlist without taps and fill              --
   cse_top_physical.v                final netlist with taps and fill                 --
   cse_top_{ss,tt,ff}.lib            timing model of each corner                      views/cse_top_*.lib
   cse_top_{ss,tt,ff}.spef           parasitics of each corner                        --
   cse_top_{func,shift}_{ss,tt,      stand-alone constraints of each mode and         --
   ff}.sdc                           corner
   SHA256SUMS                        checksums of the files above                     --
   ================================  ===============================================  ======================

The kit has one set of extraction rules, so the three parasitics files
hold the same extraction. The make targets are given below.

.. table:: Make targets of the views

   ===================  =====================================================================
   Target               What it does
   ===================  =====================================================================
   make views           builds every view in build/views/ from the final layout, reads each
                        back (the abstract against the layout, each model as a cell of a
                        top, each constraint file on the final netlist) and writes
                        SHA256SUMS
   make views-copy      builds the views and copies the abstract and the three models into
                        views/, which is committed
   make views-selftest  runs the read-back checks on four damaged views, each of which must
                        fail: clk_core moved to M3 in the abstract, the slow model without
                        the latest clk_core insertion delay, the fast model with the hold
                        arc of smp_tdata[0] lowered by 2 ps, and smp_tready misspelt in the
                        slow functional constraints
   ===================  =====================================================================

The rebuilt check of sign-off compares the committed abstract and models
in views/ with those just built in build/views/, so a layout change needs
``make views-copy`` before sign-off.

``make views GRADE=1g2`` builds the views of the 1.2 GHz grade from its
own final layout into build/1g2/views/, and ``make views-copy GRADE=1g2``
copies its abstract and three models into views/1g2/, which is committed
and which the grade's sign-off compares with those just built.


11. Speed Grade 1.2 GHz
=======================

``cse_top_1g2`` is a speed grade of the macro with clk_core at 1.2 GHz
(832 ps) in functional mode. It is a second layout of the RTL of the
1.0 GHz macro, made anew in run r14, and is placed and wired as the
1.0 GHz macro is, so a top built for either macro takes the other.

11.1 Common properties
----------------------

The grade keeps the outline and orientations of section 2.1. Its signal
pins take their layer, shape and position from the final DEF of release
1.3, so the pin table and pin order of section 2.2 hold for both macros.
The supply pins are the twenty M9 straps of section 3.1, and M8, V8 and
M9 are those of release 1.3. Sign-off of the grade compares its final
layout with that DEF for ports, pins, pin order, outline, M8, V8 and M9.

The RTL is that of release 1.7. Function, ports, packets and registers
are those of the Interface Specification, and ID reads 0xC5E0_0108 in
both macros, with revision 1 in [11:8]. Software cannot tell the grades
apart by reading ID. Sections 5 to 7 apply unchanged, but the chain
order, lockup latches and free spares of the grade, which is placed anew,
may differ from those of release 1.3. Test patterns are made per grade.

11.2 Differences
----------------

Only the core period changes in the constraints, and the scan budget and
the bounds follow from it. Minimum budgets, drivers, loads, uncertainties
and derates are those of section 4.2, and shift mode is that of section
6. The functional periods and bounds are compared below.

.. table:: Periods, port budgets and bounds in functional mode (ns)

   ================================  ========  =======  =====
   Item                              Clock     1.0 GHz  Grade
   ================================  ========  =======  =====
   Period                            clk_core  1.000    0.832
   Period                            clk_fab   2.000    2.000
   smp_* in and out, max             clk_core  0.400    0.400
   pkt_* in and out, max             clk_fab   0.900    0.900
   scan_in, scan_out, max            clk_core  0.500    0.416
   Crossings, max delay              both      1.000    0.832
   rst_core_n, rst_fab_n, max delay  --        1.000    0.832
   ================================  ========  =======  =====

The insertion delays below come from the clock-tree-path arcs of the
timing models at zero input slew, as in section 4.1. The pin loads are
3.07 fF (clk_core) and 0.79 fF (clk_fab) at SS, against 3.53 and 0.74 fF
for the 1.0 GHz macro.

.. table:: Clock insertion delay, earliest to latest (ps)

   ========  ======  ================  ================
   Clock     Corner  1.0 GHz           Grade
   ========  ======  ================  ================
   clk_core  SS      142.8 to 280.3    151.8 to 289.9
   clk_core  TT      111.4 to 211.3    118.5 to 217.7
   clk_core  FF      93.6 to 172.4     99.4 to 177.2
   clk_fab   SS      255.8 to 271.8    253.7 to 270.3
   clk_fab   TT      189.6 to 201.1    188.5 to 199.3
   clk_fab   FF      150.8 to 159.9    150.5 to 158.5
   ========  ======  ================  ================

The port budgets count from the mean clock arrival at the port
registers. The means of both macros on the flow's extraction of the
final stage, and the spread of the grade's port registers about them,
are given below. On the same extraction the grade's SRAM clock branches
lead the registers by 43.1 to 51.1 ps at FF, against 43.0 to 51.3 ps in
the 1.0 GHz macro.

.. table:: Mean clock arrival at the port registers

   ========  =========  ============  ============  =============  =============  ========================================
   Clock     Registers  SS, 1.0 GHz   FF, 1.0 GHz   SS, grade      FF, grade      Spread about the grade's mean (ps)
                        (ps)          (ps)          (ps)           (ps)
   ========  =========  ============  ============  =============  =============  ========================================
   clk_core  83         296.7         149.7         303.5          153.7          -10.0 to +12.2 at SS, -5.4 to +6.4 at FF
   clk_fab   414        287.5         147.1         286.4          146.4          -3.8 to +2.7 at SS, -1.2 to +1.0 at FF
   ========  =========  ============  ============  =============  =============  ========================================

The timing models and stand-alone constraints of the grade are written
at 832 ps as in sections 4.3 and 4.4 and read back with the same limits.
Their clock arcs, pin loads, port arcs and reference arrivals are those
of the grade, and their reset arcs are taken against the 832 ps bound.
Over the port checks of the three corners, model slack less flat slack
lies within -4.83 to -0.03 ps, against -5.83 to -0.04 ps for the 1.0 GHz
macro. The reset arcs read 0.79 to 0.81 ps less than the block on
rst_core_n and 0.09 to 0.15 ps less on rst_fab_n.

The current of the grade is derived as in section 8. Its static drop
takes the SRAM powers of the specification times 1.2 (9.6, 4.8 and
2.4 mW for each macro of the three sizes). The figures are compared
below.

.. table:: Power, current per rail and static drop, TT, sustained workload

   ======================  ================  ================
   Figure                  1.0 GHz           Grade
   ======================  ================  ================
   Block (mW)              79.8              95.1
   Current per rail (mA)   114.0             135.9
   Static drop on VDD      0.93%             1.24%
   Static drop on VSS      0.96%             1.15%
   ======================  ================  ================

The grade's worst drop on both rails lies at the clock root buffer
beside clk_core on the west edge.

Synthesis of the grade mapped the combinational logic to LVT and SLVT
cells at 832 ps and took SLVT where timing asked for it. Flops, clock
gates, the clock tree and the repair cells are LVT, and a gap between
two SLVT cells takes an SLVT filler to keep the implant continuous. No
hold cell sits ahead of an SRAM input. Cells and slack are given below.

.. table:: Cells and slack, func mode

   ==========================  ================  ==============
   Figure                      1.0 GHz           Grade
   ==========================  ================  ==============
   Placed cells                48,756            48,860
   SLVT share of cells         0%                3.50%
   Hold cells                  2,355             2,513
   Setup at SS, sign-off (ps)  +116.2            +46.9
   Hold, sign-off (ps)         +9.2              +10.1
   ==========================  ================  ==============

Below M8 the grid keeps the widths and pitches of section 3.2, but the
M5 straps start at an offset of 2.7 um instead of 0.3 um, 2.4 um further
east, to free routing tracks at the east entrance of the read path's
region. M6 and M7 keep their places. The abstract of either macro closes
M1 to M8 over the whole die, as its read-back requires, so the shift
leaves the obstructions unchanged. The grade's committed abstract equals
that of the 1.0 GHz macro line for line, pins, supply shapes and
obstructions included, and the two abstracts differ in nothing.

11.3 Choice of macro
--------------------

A chip takes one of the two macros, which both carry the cell name
cse_top in every view. The chosen macro is placed where the other would
be, in the same orientation, and wired to the same pins and M9 straps.
The floorplan, routing and supply hook-up of the top need no change. The
netlist, DEF, GDS and views of the chosen grade are taken as a whole.

The top must be timed again with the timing models of the chosen grade.
The port budgets of each grade count from the mean clock arrival at the
port registers of that grade, and the means differ. The top clocks its
registers on these ports at the pin arrival plus the mean of the chosen
grade (section 4.2). With the 1.2 GHz grade the top must also close its
paths with clk_core at 832 ps, while the port budgets keep their values
in ns. The resets are then bounded to 832 ps with
``set_max_delay -ignore_clock_latency``.

The supply grid of the top is sized for the current per rail of the
chosen grade (section 8 for release 1.3, section 11.2 for the grade),
and every M9 strap is connected as section 3.1 requires.


12. Sixteen-Row Derivative
==========================

``cse_top_r16`` is the RTL of ``cse_top`` built with 16 rows in the
correlator array (define ``CSE_ROWS=16``), at the 1.0 GHz targets of
sections 4 and 6. It correlates a window in half the cycles of
``cse_top``. Its layout was made in run r14, in ``build/r16`` with the
settings of ``flow/grade_r16.tcl`` over those of ``flow/settings.tcl``, in
an outline of its own, with the reference read path split by channel
(Design Specification, section 13). The derivative therefore does not
drop into the place of release 1.3 or of the speed grade. Its pins are
placed beside their registers. Every figure in this section was read
from the views and reports of run r14, like those of the other two
products that it is compared with, unless the text or a table names
another run.

12.1 Function and identification
--------------------------------

Function, ports, packets and registers are those of the Interface
Specification with R = 16. The module and the macro keep the name
``cse_top`` in every view. A chip and its firmware tell the three
products apart by the figures below. The measured windows are those of
the testbench's workload in the sign-off of each product, from the last
sample that a window needs to its ``WINDOW_DONE``.

.. table:: Products of the block

   ==============================  ====================  ====================  ====================
   Figure                          cse_top               cse_top_1g2           cse_top_r16
   ==============================  ====================  ====================  ====================
   Rows R                          8                     8                     16
   clk_core                        1.0 GHz               1.2 GHz               1.0 GHz
   ID                              0xC5E0_0108           0xC5E0_0108           0xC5E0_0110
   Abstract size (um)              215.244 x 162.000     215.244 x 162.000     230.742 x 174.960
   Passes of a window (cycles)     98,304                98,304                49,152
   Window, measured (cycles)       98,363                98,364                49,244
   Window, measured (us)           98.4                  81.8                  49.2
   ==============================  ====================  ====================  ====================

``ID[7:0]`` holds R, and ``ID[11:8]`` holds revision 1 in all three
(Interface Specification, section 4). Firmware can therefore take R from
ID, and with it every figure of the Interface Specification that depends
on R. ``cse_top`` and ``cse_top_1g2`` read the same ID (section 11.1). In
the views the derivative differs from the other two by the size of its
abstract. Because all three carry the cell name ``cse_top``, a chip
holds only one of them.

The passes of a window take 786,432/R cycles (Interface Specification,
section 6.2), 49,152 at R = 16. The testbench measured 92 cycles of
latency above them, against 59 for ``cse_top``, mainly because the unload of
the last pass takes 64 cycles instead of 32. The Interface
Specification, section 6.4, allows 256.

Sections 5 and 9 apply unchanged. The derivative was placed anew and
has had no metal-only change. Its 60 groups of 25 spare cells (1,500
cells) are all free, and their 180 flops are on no chain. The clip
status change and the packet port change of section 7.1 are part of its
RTL.

12.2 Outline and pins
---------------------

The die is 230.742 x 174.960 um, with its origin at the lower left
corner, which is also the origin of the abstract
(``FOREIGN cse_top 0 0``). The core is 228.582 x 172.800 um and lies 1.08 um inside the die
on every side. The pin layers, and with them the allowed orientations,
are those of section 2.1.

The signal pins keep the edges, groups, layers and shapes of section
2.2, 53 on the west edge, 136 on the north and 34 on the south. They
are listed below by group, with the span of their centres, y on the west
edge and x on the north and south edges, in um from the die origin.

.. table:: Signal pins by group, release 1.3 against the derivative

   =====  ===================================  =====  =====  ===================  ===================
   Edge   Pins                                 Count  Layer  Release 1.3          Derivative
   =====  ===================================  =====  =====  ===================  ===================
   West   ``smp_`` ports                       51     M4     87.588 to 95.172     87.588 to 105.156
   West   clk_core                             1      M4     111.972              106.020
   West   rst_core_n                           1      M4     112.068              124.452
   North  ``pkt_`` ports                       134    M5     133.932 to 209.580   195.180 to 222.636
   North  clk_fab                              1      M5     188.652              205.260
   North  rst_fab_n                            1      M5     189.612              189.996
   South  scan_in, scan_out, scan_mode,        34     M5     19.884 to 64.620     19.884 to 80.076
          scan_en
   =====  ===================================  =====  =====  ===================  ===================

The west pins lie within the middle band, y = 87.56 to 125.08 um, and
clk_core is held in its middle, so that the root clock gates and the
SRAM clock branches start there. The north pins, rst_fab_n included,
lie east of the ambiguity macro. The south pins lie between the capture
macros and map 0. Within each group the pins were placed next to their
registers. Only 15 of the 223 signal pins keep the place that they have
in release 1.3 (scan_in[0] to scan_in[5], scan_in[10] to scan_in[15],
and smp_tdata[27], [40] and [44]). A top must take every position
from the derivative's abstract and cannot reuse the pin plan of release
1.3.

12.3 Supply and layers
----------------------

VDD and VSS are each eleven straps on M9, 1.6 um wide and running the
full core height from y = 1.071 to 173.889 um. They repeat every 21.6 um
as in section 3.1, and their left edges are given below.

.. table:: Supply pins on M9 of the derivative

   =====  =============================  ==========================
   Net    Left edge of strap k (um)      Straps
   =====  =============================  ==========================
   VSS    3.28 + 21.6 k                  k = 0 to 10, up to 219.28
   VDD    6.88 + 21.6 k                  k = 0 to 10, up to 222.88
   =====  =============================  ==========================

The first ten pairs stand where release 1.3 has its straps, but they
run 12.96 um further north, and the eleventh pair is new. A top must
connect all 22 straps as section 3.1 requires. Below them the M8 mesh
holds eight horizontal straps of each net, 1.6 um wide and 21.6 um
apart, with their lower edges at y = 3.28 + 21.6 k for VSS and
6.88 + 21.6 k for VDD (k = 0 to 7). The layers below M8 keep the use,
widths and pitches of section 3.2, with the M5 straps at release 1.3's
offset. The abstract closes M1 to M8 over the whole die and leaves M9
open between the pins.

The current is derived as in section 8, from the power of the whole
sign-off at the typical corner over the testbench's sustained workload
(134.5 us, two windows back to back and then idle). The SRAM share again
adds the SRAM powers of the specification (44.0 mW) to the 16.0 mW that
the SRAM views give. The figures and the static drop inside the block,
with ideal supplies at the M9 pins, are compared below.

.. table:: Power, current per rail and static drop, TT, sustained workload

   ======================  ================  ================
   Figure                  1.0 GHz           Derivative
   ======================  ================  ================
   Standard cells (mW)     18.0              28.1
   SRAMs, estimate (mW)    61.8              60.0
   Block (mW)              79.8              88.1
   Current per rail (mA)   114.0             125.8
   Static drop on VDD      6.48 mV, 0.93%    6.70 mV, 0.96%
   Static drop on VSS      6.75 mV, 0.96%    7.15 mV, 1.02%
   ======================  ================  ================

The derivative's worst drop lies in the north band, on VDD at the macro
of root 2 and on VSS at that of root 1. The
power of the standard cells in two parts of the same workload
is given below, from the power check of the final netlist with its
extracted parasitics. Full load is the two windows back to back
(99.1 us), and idle is the time after the candidate read with the packet
port alive and no search pending (20.1 us).

.. table:: Standard-cell power at full load and idle, TT

   ====================  ===============  ==========
   Part                  Full load (mW)   Idle (mW)
   ====================  ===============  ==========
   Clock tree            8.77             1.63
   Registers             16.28            0.45
   Combinational logic   12.03            0.13
   Standard cells        37.08            2.21
   ====================  ===============  ==========

Idle draws 5.97% of the full-load standard-cell power, within the 14%
of the Design Specification, section 7. The SRAM views add 20.0 mW at
full load and 1.2 mW at idle, without the powers of the specification.

12.4 Clocks and port timing
---------------------------

The clocks, port budgets, uncertainties, derates and bounds are those of
sections 4.2 and 6. The insertion delays below, earliest to latest,
come from the clock-tree-path arcs of the timing models at zero input
slew, as in section 4.1.

.. table:: Clock pin load and insertion delay

   ========  ======  ===============  ===============  ===============  ===============
   Clock     Corner  Load, 1.0 GHz    Delay, 1.0 GHz   Load,            Delay,
                     (fF)             (ps)             derivative (fF)  derivative (ps)
   ========  ======  ===============  ===============  ===============  ===============
   clk_core  SS      3.53             142.8 to 280.3   2.60             150.0 to 302.1
   clk_core  TT      3.71             111.4 to 211.3   2.78             122.1 to 226.5
   clk_core  FF      3.99             93.6 to 172.4    3.05             106.5 to 184.2
   clk_fab   SS      0.74             255.8 to 271.8   0.93             298.9 to 317.1
   clk_fab   TT      0.77             189.6 to 201.1   0.95             221.6 to 233.9
   clk_fab   FF      0.82             150.8 to 159.9   1.00             176.0 to 185.6
   ========  ======  ===============  ===============  ===============  ===============

The port budgets count from the mean clock arrival at the port
registers. The means on the flow's extraction of the final stage, and
the spread of the derivative's port registers about them, are given
below against the 1.0 GHz macro. On the same extraction the SRAM clock
branches lead the registers by 44.5 to 50.0 ps at FF, against 43.0 to
51.3 ps in the 1.0 GHz macro.

.. table:: Mean clock arrival at the port registers

   ========  =========  ============  ============  =============  =============  ===========================
   Clock     Registers  SS, 1.0 GHz   FF, 1.0 GHz   SS,            FF,            Spread about the
                        (ps)          (ps)          derivative     derivative     derivative's mean
                                                    (ps)           (ps)
   ========  =========  ============  ============  =============  =============  ===========================
   clk_core  83         296.7         149.7         313.1          159.2          -6.5 to +8.4 ps at SS,
                                                                                  -2.6 to +5.7 ps at FF
   clk_fab   414        287.5         147.1         336.1          171.9          -4.6 to +2.9 ps at SS,
                                                                                  -2.3 to +1.8 ps at FF
   ========  =========  ============  ============  =============  =============  ===========================

The derivative's means lie 16.4 ps (clk_core) and 48.6 ps (clk_fab) later
at SS than those of the 1.0 GHz macro. A top must therefore take the
arrivals from the derivative's models and not reuse those of release
1.3.

The timing models and stand-alone constraints are written and read back
as in sections 4.3 and 4.4, with the same limits. The range of model
slack less flat slack over the port checks is given below.

.. table:: Model slack less flat slack at the port checks of the derivative

   ======  ======  ==========  =============  ===============  ==============
   Corner  Checks  Least (ps)  Greatest (ps)  rst_core_n (ps)  rst_fab_n (ps)
   ======  ======  ==========  =============  ===============  ==============
   SS      436     -4.07       -0.02          -0.11            -0.10
   TT      436     -4.76       -0.03          -0.10            -0.10
   FF      436     -4.34       -0.04          -0.09            -0.10
   ======  ======  ==========  =============  ===============  ==============

No model reads more slack than the block at a port check, and a top
needs no margin for the derivative's models either.

Synthesis of the derivative mapped to LVT cells alone. Cells and
slack of the final layout are compared below, with the slack from
sign-off.

.. table:: Cells and slack, func mode

   ============================  ================  ===================
   Figure                        1.0 GHz           Derivative
   ============================  ================  ===================
   Placed cells                  48,756            67,987
   Standard-cell area (um2)      8,805.7           11,972.4
   SLVT share of cells           0%                0%
   Hold cells                    2,355             3,779
   Setup at SS, sign-off (ps)    +116.2            +90.8
   Hold, sign-off (ps)           +9.2              +9.9
   ============================  ================  ===================

On the flow's extraction of the final stage, the derivative reads +85.1
ps of setup at SS and +10.4 ps of hold at FF. No hold cell sits
ahead of an SRAM input.

12.5 Scan
---------

The derivative has the scan ports and shift mode of section 6, with 16
chains shifted at 100 MHz. The chains are listed below from the stitch
report.

.. table:: Scan chains of the derivative

   ===============  ======  ==============  =========================
   Chains           Flops   Lockup latches  scan_out against scan_in
   ===============  ======  ==============  =========================
   0 to 10          1,068   0               same polarity
   11               1,068   2               same polarity
   12               1,067   2               inverted
   13 to 15         1,067   0               inverted
   ===============  ======  ==============  =========================

The chains hold 17,084 flops, about 1,068 a chain against about 800 in
release 1.3. A load or unload therefore takes 1,068 shift cycles, or
10.68 us at 100 MHz. The scan check shifted every chain of the final
netlist without a mismatch. In shift mode the sign-off read +4,777 ps
of setup at SS and +9.9 ps of hold at FF. Test patterns are made for the
derivative alone, since its chains differ from those of both other
products.

12.6 Views and make targets
---------------------------

The views are the files of section 10, built from the final layout of
the derivative into ``build/r16/views/`` by ``make views GRADE=r16``. The target
never starts a layout stage and reads each view back as section 10
describes.
``make views-copy GRADE=r16`` copies the abstract and the three timing
models into ``views/r16/``, which is committed and which the
derivative's sign-off compares with those just built. A layout change of
the derivative therefore needs ``make views-copy GRADE=r16`` before
sign-off.

12.7 Hook-up
------------

A top that takes the derivative places it in an outline of 230.742 x
174.960 um, in one of the orientations of section 2.1, and takes the
netlist, DEF, GDS and views of the derivative as a whole. Its floorplan, pin
hook-up and supply straps must be laid out for the derivative, since
the die, the signal pins and the M9 straps all differ from release 1.3's.

The top must be timed with the derivative's models. Its registers on
the ports are clocked at the pin arrival plus the derivative's mean
insertion delay (section 4.2), and the resets are bounded to 1,000 ps
with ``set_max_delay -ignore_clock_latency``. The top's supply grid is
sized for the current per rail of section 12.3.
