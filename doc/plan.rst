.. ----------------------------------------------------------------------
.. plan.rst    Specification, floorplan and clocking of cse_top
.. ----------------------------------------------------------------------

======================================
Echizen-CSE Design Specification
======================================

1. Design
=========

Echizen-CSE finds LTE neighbour cells for a modem on high-speed rail. It
correlates a captured window of four-antenna samples against the three PSS
roots at 32 frequency hypotheses spaced 937.5 Hz apart, which cover a
Doppler and oscillator error of 15 kHz either way. Energies of several
half-frames are accumulated in a lag-by-bin map for each root. The
strongest eight timing and frequency candidates are then kept, and each is
checked against SSS and CRS references at the two timing and frequency
pairs that the PSS ambiguity allows.

The block is one flat hard macro, ``cse_top``, on ASAP7 at 1.0 GHz in the
slow corner (SS, 0.63 V, 100 C). A 1.2 GHz speed grade, ``cse_top_1g2``,
is laid out from the same RTL (section 11). It holds about 50,000 placed
standard cells and nine SRAM macros. Ports, registers and packets are
specified in the Echizen-CSE Interface Specification, which also gives
every outcome that verification checks.

2. Sizing
=========

The correlator array has R rows (frequency hypotheses) and 4 columns
(antennas). R divides 32, so it is 4, 8 or 16, and it is set by the
``ROWS`` parameter of ``cse_pkg``. ``ROWS`` is 8 unless the build passes
the define ``CSE_ROWS``, which was added to the RTL for the sixteen-row
derivative (section 12) so that one source builds either row count and
each product sets R once, in its layout settings, for every tool that
reads the RTL. A pass computes one lag of one root for
R hypotheses on four antennas in 64 cycles. A full window of 128 lags needs
``128 x 3 x 32/R`` passes. The resulting window times are given below.

.. table:: Window time by row count

   =====  ======  ===============  =====================================
   R      Passes  Cycles           Share of a 5 ms half-frame at 1 GHz
   =====  ======  ===============  =====================================
   4      3,072   196,608          3.9%
   8      1,536   98,304           2.0%
   16     768     49,152           1.0%
   =====  ======  ===============  =====================================

The pipeline adds a fixed latency from the last sample that a window needs
to the first beat of its ``WINDOW_DONE`` report, which may not exceed 256
cycles. The row count is chosen after the first synthesis as the value
whose cell count lies nearest 50,000 placed cells. The counts for each
value that was synthesized are kept in the runs record.

3. Units and Data Flow
======================

The units are listed below in data-flow order.

.. table:: Units

   ===========================  ==============================================================  =====================
   Unit (module)                Function                                                        Macros
   ===========================  ==============================================================  =====================
   Capture (cse_capture)        records 512 sample times in a circular buffer                   2 x fakeram_256x64
   Reference store              assembles 256-bit words from packets and reads one tap a cycle  4 x fakeram7_64x256
   (cse_ref_store)
   Array (cse_array, cse_mac)   R x 4 complex multiply-accumulate cells, one tap a cycle        --
   Energy (cse_energy)          shift, square, sum, shift and saturate                          --
   Map bank (cse_map_bank)      saturating read-modify-write of one root's map, three copies    3 x fakeram7_256x256
   Sort (cse_sort)              Doppler combining and top-8 selection                           --
   Ambiguity (cse_ambiguity)    SSS and CRS correlation at two pairs per candidate              fourth reference macro
   Control                      sequencer, packet decoder and encoder, registers                --
   Packet bridge                fabric port, packet FIFOs, reset control                        --
   ===========================  ==============================================================  =====================

3.1 Pass pipeline
-----------------

Tap k of a pass multiplies sample x(F + l + k) by the conjugate of
reference tap k. With 6-bit samples and 4-bit references the largest term
is 512, so 64 taps reach exactly 2^15 and a sum needs 17 signed bits.

The sample moves along each antenna line and the reference along each
hypothesis line through one register per cell, so neither the 48-bit
sample bus nor the reference bus drives more than one cell. The inputs are
skewed at the array edge: the reference of row h is delayed by h cycles
and the sample of antenna a by a cycles, so cell (h, a) sees tap k at
cycle k + h + a. Each cell copies its sum into a holding register at cycle
63 + h + a and starts the next sum on the following tap. The holding
registers are unloaded to the energy unit in the same diagonal order, one
result a cycle, during the next pass. The skew adds R + 3 cycles of
latency and no cycle per pass, and R x 4 results in 64 cycles is at most
one a cycle, so the energy unit and the map banks take one energy a cycle.

Passes run with the group changing fastest, then the lag, then the root.
Only one map bank and one PSS reference macro are therefore active at a
time. The other map banks are clock-gated by their unit gates. The
reference macros share the reference store's gate, and those that are
not read keep their chip enable low.

3.2 Accumulation loop
---------------------

The map of root r holds 128 lags by 32 bins of 16 bits. Word 2l + (b >> 4)
holds bins of lag l, and bin b sits in field b & 15. A map word is updated
on consecutive cycles, so the accumulation is a one-cycle loop. Its
write-data register holds the word under update, and every energy of the
pass is added into it before the word is written back once.

The loop is built locally. Each 16-bit field has its own saturating adder
beside the field's ``wd_in`` pins. The energy is broadcast from a register
to all 16 adders, and a one-hot field enable takes the place of a field
multiplexer. The loop is then the write-data register, a three-way select
(fresh read, the register itself, or zero), the 16-bit saturating add and
the merge enable, all within one 16-bit slice. The read data is registered
at the macro's ``rd_out`` pins and again beside the adders, one cycle before
the pass's first add. On the first half-frame of a search the fields that
the pass updates start from zero and every other field keeps the value
just read, so the map needs no clearing pass.

4. Memories
===========

The nine macros are listed below. All are single-port, have only a typical
timing view, and carry the specification's power estimates for the IR
analysis.

.. table:: Macros

   =================  =====  =============  ========  =========================================  ======
   Macro              Count  Size (um)      Word      Content                                    Power
   =================  =====  =============  ========  =========================================  ======
   fakeram_256x64     2      16.72 x 42.0   64 bits   one sample time a word (48 bits used)      2 mW
   fakeram7_64x256    3      33.25 x 46.8   256 bits  tap k of the 32 hypotheses of one root     4 mW
   fakeram7_64x256    1      33.25 x 46.8   256 bits  tap k of the 32 ambiguity sequences        4 mW
   fakeram7_256x256   3      33.25 x 84.0   256 bits  16 bins of one lag of one root             8 mW
   =================  =====  =============  ========  =========================================  ======

Each macro sits behind a wrapper (``cse_sram_*``). The kit ships no model
for fakeram7_64x256, and its models of the other two OR a write into the
old word, so the project keeps its own models of all three in ``sram/``.
Port conflicts are avoided by phase. The capture buffer is written only
while it records and read only when frozen. A reference macro is never
loaded while an operation that reads it runs. A map macro does one read
and one write per pass.

5. Clocks, Resets and Modes
===========================

The two clocks are asynchronous to each other. Only the two packet FIFOs
and the reset crossings pass between them. All configuration, sequencing
and packet decoding run on clk_core, so the clk_fab domain holds only the
AXI4-Stream ports, the framing flags and the FIFO ends.

.. table:: Modes

   =====  ========  =======  =================  ================  ==========================
   Mode   clk_core  clk_fab  Setup uncertainty  Hold uncertainty  Case analysis
   =====  ========  =======  =================  ================  ==========================
   func   1.0 ns    2.0 ns   30 ps / 60 ps      8 ps              scan_en = 0, scan_mode = 0
   shift  10.0 ns   10.0 ns  30 ps / 60 ps      8 ps              scan_en = 1, scan_mode = 1
   =====  ========  =======  =================  ================  ==========================

The FIFO pointers cross in Gray code through two-flop synchronizers
(``cse_sync``). Each crossing is bounded by a maximum delay of one clk_core
period, ignoring clock latency, with its hold check removed. Each domain
has an asynchronous-assert, synchronous-release reset synchronizer
(``cse_reset_sync``) built from non-scan flops, which scan_mode bypasses.
Every other flop is a scan flop without a reset pin, so control state uses
a synchronous reset and datapath registers have none. The reset sequence at
the ports is specified in section 3 of the Interface Specification. Every
clock gate's enable is ORed with each reset that clears a register below
it.

The west-edge sample port has 400 ps of input and output delay against
clk_core, because the decimator sits next to the block. The north-edge
packet pair has 900 ps against clk_fab, because the fabric router is
farther away. Both are counted from the mean clock arrival at the port
registers.

6. Floorplan
============

6.1 Outline
-----------

The starting utilization of the specification is the standard-cell area
of the synthesized netlist with scan flops, divided by the core area less
the macros and their 2 um halos, and it is 54%. The halo-inclusive macro
area is computed below.

.. table:: Halo-inclusive macro area

   =================  =====  ================  ===========
   Macro              Count  With halo (um)    Area (um2)
   =================  =====  ================  ===========
   fakeram_256x64     2      20.72 x 46.0      1,906.2
   fakeram7_64x256    4      37.25 x 50.8      7,569.2
   fakeram7_256x256   3      37.25 x 88.0      9,834.0
   Total              9                        19,309.4
   =================  =====  ================  ===========

The core area is therefore 19,309 um2 plus the standard-cell area divided
by 0.54, on a rectangle of width to height 4:3. The sign-off figure
utilisation_pct counts macros and cells over the whole core, and it is
reported beside the specification's figure. The outline was computed this
way from the synthesized area once, at RTL freeze, and is fixed since.

The frozen netlist of commit 3b40db0 gives the outline below. The core
height is rounded up to steps of 2.16 um, which is eight rows and also 45
M4 pitches, so that macros flush with the top and bottom core edges keep
their pins on the M4 tracks. A margin of 1.08 um lies between die and
core on every side.

.. table:: Frozen outline

   ==============================================  ======================
   Figure                                          Value
   ==============================================  ======================
   Die                                             215.244 x 162.000 um
   Core                                            213.084 x 159.840 um
   Core area                                       34,059 um2
   Core area less macros and halos                 14,750 um2
   Standard-cell area after the scan swap          7,947 um2
   Starting utilization                            53.9%
   ==============================================  ======================

The die, the core margin and the utilization band below are numbers in the
layout settings, so a new synthesis never moves the outline. The floorplan
stage reports the starting utilization of the netlist that it places and
stops when it leaves the band of 50% to 58%. The band lets the netlist
change by about 7% either way. Below 50% the frozen outline holds area that
the specification's size estimate does not need. Above 58% the tree, scan
and repair cells, which added 15% to the cell area in run r07 (7,947 to
9,164 um2), would fill the free core beyond the 0.64 placement density. The
floorplan check of every landing holds the die and the core to the frozen
outline.


6.2 Regions
-----------

The floorplan follows the data flow, with the correlator array as a
horizontal spine between the memories. Macro pins all lie on one vertical
edge on M4, which runs horizontally, so every macro is placed R0 or MY and
never rotated. A logic channel of 24 um between macro edges faces every
pin edge and leaves 20 um of rows after the halos. Rows shorter than 14 um
beside a macro get no tap cells, so macros are flush with the core edges.

.. table:: Regions

   ==============  =============================================================================
   Region          Content
   ==============  =============================================================================
   South band      the three map macros, each R0 with its own 24 um channel on its west side
                   holding its map bank
   West            the two capture macros stacked, MY, pins facing east
   Capture strip   capture write and sample read logic, east of the capture macros
   Middle band     the correlator array as R hypothesis columns by four antenna rows, samples
                   entering from the west, references from above, energy unit at its east end
   North band      the reference macros as two facing pairs (MY, 24 um channel, R0), each channel
                   holding its pair's load registers and slice selects
   North-east      packet FIFOs, decoder, registers, sequencer, sort and ambiguity control
   ==============  =============================================================================

Every macro pin leaves on M4, one pin on each M4 track over most of a pin
edge. Two rules keep that edge routable. A strip of 2.16 um beyond each pin
edge's halo is given a 50% density limit, which the placer treats as a
keep-out, so the strip is left to the pin wires and filled only by fill
cells. Each macro that is not flush with the core edge also moves away
from its channel until its pin edge lies on a line of the router's
0.57 um gcell grid, since a gcell that the edge cuts loses the M4 tracks
under the macro. The move may take up to one gcell from the channel behind
the macro, so every pin edge keeps at least 23.43 um of channel (the map
channels keep 23.75 um and more). Global routing must end with no gcell
edge over its derated capacity.

The reference read path has a placement region across the first
reference channel's mouth. Each of the 256 read register bits takes
root 0's and root 1's read data and a partial result from the second
channel through one AO221 in front of the register. Left free, those
cells and the registers pile against root 1's pin edge and south-west
corner, while the array fills the west of the channel. The second
channel's 256 partial results then arrive under root 1, beside the
first channel's read data coming down the halo column, and meet the
east-west wires that run below and over root 1. In the final layout of
run r08 the edges at that corner had no free track left, and trial
layouts overflowed there by one or two tracks. The region holds every
standard cell on root 0's and root 1's read data and each read
register with the cell that drives it (531 cells). It spans the channel
between the pin strips, from 12 um below to 6 um above the macros'
lower edge, and other cells may share it. The read data then fans out
across the channel, and the partial results turn south ahead of the
corner. Spare groups keep out of both reference channels' mouths.

The correlator array has no region or fence. The placement picture of run
r09 below shows it as one block in the west half of the core,
from the first reference channel down into the channel between the capture
macros and map 0, and about half of it lies in the middle band. A spine
along the band would not fit, because the array's cells at the 0.64
placement density need about 80% of the band. Its fanouts are short and
point to point, since the array is systolic. On the final layout of run
r06 the sample and reference nets into its edge were at most 25 um and
43 um long (median 3 um and 5 um), and the worst setup paths by class were
as follows.

.. table:: Worst setup slack by path class, func mode at SS, run r06

   ==============================  ============
   Path class                      Slack (ps)
   ==============================  ============
   Array MAC products              +107.6
   Sort combining                  +107.7
   Array MAC accumulation          +115.1
   Map accumulation loop           +125.0
   SRAM write                      +425.0
   SRAM read                       +520.0
   ==============================  ============

The worst MAC path is 14 gates deep with under 1 ps of wire delay per
stage, so the limit is logic depth and not placement, and no region is
needed.

.. figure:: placement.png
   :width: 100%

   Placement of run r09, standard cells shaded by unit, spare cells in black

The sample port and clk_core enter on the west edge beside the middle band.
The packet port and clk_fab enter on the north edge above the north-east
region, where their registers sit. The scan ports lie on the south edge
under the capture strip and the first map channel.

6.3 Power grid
--------------

The grid uses M1 rails, M5 and M6 straps that also reach the macros' M4
supply pins, and an M8 and M9 mesh that holds the block's supply pins.
Signals use M1 to M7, with M1 for cell pins only. The static drop must stay
within 3% of the supply on each rail, fed at the M9 pins, with the SRAM
powers of section 4.

7. Clock Structure and Power
============================

The clk_core tree is gated at its root. Every unit has a coarse clock gate
(``cse_clock_gate``, an integrated clock gate whose test pin is scan_en)
near the root, enabled by the sequencer only while the unit has work.
These are capture, array, energy, each map bank, sort, ambiguity,
reference store and packet decode. Synthesis adds fine gates below them
for each register bank with an enable. Only the FIFO synchronizers, the
sequencer state and the configuration registers remain on the ungated
trunk.

The SRAM clock pins are fed from branches that reach them ahead of their
registers, so that the macros' 50 ps input hold is met without chains of
hold buffers. Each unit's SRAMs hang on a copy of its clock gate, which
takes its clock from the root buffer's net, above the levels that feed the
unit gates. Behind the copy each macro has a branch driver (BUFx16f) of
its own, which drives the clock pin over a single wide wire. A branch
longer than 100 um has a second driver halfway. The gate copies' enables
keep at least 190 ps of setup at the slow corner (run r08).

The lead of an SRAM is the mean clock arrival of the registers that drive
its inputs less the arrival at its clock pin, with the constraints'
derates (5% on cells and wires, 10% on the macros). It must lie between
40 and 55 ps at the fast corner on the final extraction, which is the
flow's own extraction of the routed layout in the final stage. The lead
is 2.2 to 2.7 times as long at the slow corner, while the macros' views
are typical only and their delays stay the same. Input hold therefore
binds at the fast corner, and hold on the read data at the slow corner.
The floor of 40 ps comes from the input hold of runs r06 and r07 and
keeps at least 22 ps of input hold slack in run r08, with no hold cell
ahead of any macro input. Run r09 has two, HB3 cells that the ECO stage's
hold repair put on map 2's write data bits 247 and 252, whose registers
are clocked 24 to 25 ps after the macro at the fast corner. They are
accepted, because each is a single cell on one bit, the lead stays within
the band and no read data carries a hold cell. The hold census of run
r09 by path class is 1,326 scan shift, 657 other register paths, 216
ports, 154 crossings timed in shift mode and those 2, 2,355 in all. The
ceiling protects the read data. On the
final extraction of run r08, the read data of every macro keeps its
10 ps guard band at the slow corner up to a lead of 56 ps at the fast
corner (map 2), and of 61 ps or more on the other macros, with the leads
scaled by each macro's own ratio. In run r07 the map banks' read buses
took a hold chain on every bit at leads above about 50 ps. Those chains
came from hold repair on global-route parasitics, which read the leads
up to 25 ps longer than the extraction does.

The root tap alone leads by 53 to 102 ps at the fast corner (run r07),
because the units' trees differ in depth and the branches in length.
Each branch therefore has its own chain of delay buffers between the gate
copy and its branch driver, sized by timing queries to an aim of
47.5 ps. A sizing starts from the chain as it stands. It removes the
buffer next to the branch driver while the lead lies below the aim, and
adds BUFx4 buffers there, of 11 to 18 ps each at the fast corner, while
the lead lies above it. It then compares the chain whose lead is just
above the aim with the chain of one buffer more, each with the buffer
next to the branch driver sized from BUFx2 to BUFx12f (a range of about
7 ps), and keeps the one whose lead comes nearer the aim. Branches that
share a gate copy are sized in turn, and every lead is measured again
after the last one.

The chains are sized four times, each time on the parasitics that the
next repair uses: on placement estimates when the tree is built, on
global-route parasitics before each of the two hold repairs ahead of
routing, and on the extraction in the ECO stage, whose changed nets are
routed again and extracted before hold is repaired there. Sized on
global-route parasitics, the chains keep those repairs from padding read
data that the routed layout does not miss. On the extraction the ECO
sizing then takes out what those parasitics added. In run r08 it left
three chains empty and ended with leads of 42.4 to 48.4 ps. The ECO and
final stages stop the flow when any lead lies outside 40 to 55 ps or any
scene keeps less than 5 ps of hold.

A chain can only slow its branch. A macro whose root tap leads by less
than 40 ps on the extraction stops the flow in the ECO stage, and no
automatic remedy follows. The tree stage reports each root-tap lead on
placement estimates and warns below 40 ps. The reference store's
ambiguity macro read 35.0 ps there in run r08 and 45.6 ps on the
extraction. A remedy would take that gate copy's clock from the clk_core
port above the root buffer, or accept hold cells ahead of that macro's
inputs.

The leads and the slack at the macros' pins on the final extraction of
run r09 are given below. They are estimates, because the SRAM views are
typical only.

.. table:: SRAM clock leads and slack at the macro pins, run r09 (ps, estimates)

   ==================================  =======  =======  ===========  ============  ==========  ===========  ===========
   SRAM                                Lead SS  Lead FF  Setup in SS  Setup out SS  Hold in FF  Hold out FF  Hold out SS
   ==================================  =======  =======  ===========  ============  ==========  ===========  ===========
   u_capture.u_sram0.u_macro           116.1    50.2     420.7        748.8         37.3        122.9        70.2
   u_capture.u_sram1.u_macro           102.2    47.9     439.8        732.9         35.8        123.7        78.0
   u_map0.u_sram.u_macro               118.0    50.9     593.2        778.2         28.2        107.5        43.9
   u_map1.u_sram.u_macro               116.3    49.0     596.4        776.0         26.0        107.1        43.8
   u_map2.u_sram.u_macro               109.4    42.7     596.5        774.0         20.6        113.9        51.6
   u_ref_store.u_sram_amb.u_macro      121.4    47.9     516.8        462.0         28.7        158.3        106.2
   u_ref_store.u_sram_root0.u_macro    104.0    46.7     417.4        677.6         54.3        126.8        81.7
   u_ref_store.u_sram_root1.u_macro    110.6    46.9     413.9        689.1         63.2        126.4        74.5
   u_ref_store.u_sram_root2.u_macro    112.2    46.3     493.1        458.3         28.6        144.5        98.3
   ==================================  =======  =======  ===========  ============  ==========  ===========  ===========

The register tree is built with a skew bound.

Hold is repaired three times: after the tree and after global routing, on
global-route parasitics with a 10 ps margin, and in the ECO stage on the
routed layout's own extraction. Each repair takes the smallest buffer it
may. BUFx2 is therefore barred while they run, and the kit's HB3 and HB4
delay cells, which the platform bars with the other fractional-drive
cells, are freed. The repairs then use BUFx3, HB3 and HB4, which add 14
to 30 ps each at the fast corner, against about 10 ps for BUFx2 or HB1.

Sign-off requires hold slack of zero or more, and this specification
keeps a guard band of 5 ps on top in every mode and corner. The ECO stage
repairs to 10 ps on the extraction and stops the flow where any scene
keeps less than 5 ps. The extra 5 ps cover the difference between the
flow's extraction and sign-off's, which was 2.0 ps at the worst endpoint
of run r06 and 0.6 ps in run r08 (12.5 ps against 11.9 ps at the fast
corner), and a rebuild whose placement differs from the run that was
signed off.

The block searches for about 2% of each half-frame, so idle power
dominates. Idle means that the packet port is alive and no search is
pending. Standard-cell power at idle, clock tree included, may be at most
14% of full load, where full load is back-to-back windows of the sustained
workload. Both figures come from one run of the testbench's sustained
workload on the final netlist.

Synthesis maps to LVT. SLVT is used only by timing repair on paths that
need it, and may be at most 28% of the cells.

8. Test
=======

Full scan uses 16 chains whose lengths differ by at most one flop. Flops
are swapped to SDFH after the floorplan and stitched by location after the
first global placement. The order follows a Hilbert curve through each
unit's flops in turn, and within a unit through each clock gate's flops
in turn, units and gates taken in the order of their centres. Neighbours
under different units' trees share little of their clock paths, and the
derates on the rest cost their shift paths the hold margin. The table
below counts the hops that miss 10 ps of hold after the tree, on
placement estimates, for the curve order without groups (run r08a) and
with them (run r08). Shift hold is repaired with every other hold path.

.. table:: Scan hops after the tree, by the clock paths of their two flops

   ===================================  ============  ============
   Hops                                 r08a          r08
   ===================================  ============  ============
   Between units' trees                 553 of 690    2 of 10
   Within a unit, between clock gates   609 of 4,367  152 of 1,255
   Within one clock gate                132 of 7,682  187 of 11,472
   ===================================  ============  ============

SDFH has only a QN output, so each chain inverts
between flops. A chain passes from one clock domain to the other through a
lockup latch (DLLx1, which placement repair may upsize), and no chain ends on a synchronizer's first stage.
The reset synchronizers are the only functional non-scan flops, and
scan_mode bypasses them. The spare flops (section 9) stay off the
chains.

9. Spare Cells
==============

The layout holds groups of unused cells, so that a functional or timing
fix found after the masks are made can be built by changing metal and
vias alone. The next release is to apply such a change to this base.
The changes expected, and what each takes from a group, are listed
below.

.. table:: Changes expected after tape-out

   ======================================  =====================================================================
   Change                                  Spare cells used
   ======================================  =====================================================================
   A status bit or a small counter         one to three flops, with XOR2, NAND2 or AO22 for the next state
   A register field or its reset value     a flop per bit, the clock gate for its write enable, and AND2 or
                                           OR2 in front of D, chosen by the stored polarity
   A decode or select fix                  NAND2, NOR2, NAND3, NOR3, AOI22, OAI22, AO22 and inverters
   A timing fix on a wire-bound net        BUFx4 or BUFx8 to split a load or drive a long wire, HB4 for hold
   ======================================  =====================================================================

The design's registers reset synchronously, because no flop of the
kit's scan family has a reset pin, so a register with a reset is a flop
with a gate in front of it. SDFH has only a QN output, so synthesis may
keep a register inverted. A reset to 1 then takes AND2 with the active
low reset, and a reset to 0 takes OR2, the reverse of the plain case,
and the change reads the polarity from the netlist. A spare buffer can
only mend a path whose loss is in its wires. The array's products are
logic-bound, 14 gates deep, and a buffer there costs 24 to 49 ps at SS
and mends nothing. Every group holds the same cells.

.. table:: Cells of one spare group

   ======================  =====  ===========================================================
   Cell                    Count  Use
   ======================  =====  ===========================================================
   SDFHx1                  3      flops, the same cell as the design's own
   ICGx1                   1      clock gate for new flops, with an enable of its own
   NAND2x1, NOR2x1         2, 2   logic of both polarities
   AND2x2, OR2x2           1, 1   reset to 0 or 1, and plain logic
   NAND3x1, NOR3x1         1, 1   three-input decode
   AOI22x1, OAI22x1        1, 1   complex gates of both polarities
   AO22x1                  1      select between two signals
   XOR2x2                  1      counter step, parity, inversion under control
   INVx1, INVx2            2, 1   inversion
   BUFx2, BUFx4, BUFx8     1, 1   repowering and load splitting (one each)
   HB4xp67                 1      hold delay
   TIELOx1, TIEHIx1        1, 1   constant inputs of the group
   ======================  =====  ===========================================================

A group is a block of four rows, 3.24 um wide, with 25 cells and
3.5 um2 of cell area. The spares' count and share of area are given by
the spare report of each run, and those of the release in the README.
Cell counts, the SLVT share and the utilization are given with the
spares, and the floorplan's starting utilization is taken before them.

Groups are placed by the stage that follows the timing-driven placement,
so that they sit where the flops have landed. Every flop must end within
a reach of a group centre, measured as Manhattan distance on the final
layout: 15 um for control and status logic and 25 um for all other
logic. Control and status logic is every flop of the register file, the
sequencer, the packet bridge, the sort and the map units, except the
FIFO storage and the map data words. The shorter reach makes the groups
denser there. Flops are counted in bins of 2 um, and the stage covers
them greedily: the next group goes to the free spot that covers the most
flops not yet covered, counting each flop within its reach less one bin.
A spot is four whole rows with a site of room at each side, clear of
fixed cells, halos, pin strips, the root gate block beside the clk_core
pin, the read-path fence and the two reference channels' mouths (section
6.2). Legalization then moves the cells that the groups cover.

Every input of a group's cells sits on one net driven by the group's
TIELOx1, so each input is held low by a tie cell and never by a supply
rail. The TIEHIx1 output is left open, for a change that needs a 1.
Every other output is left open. The flops' clock pins and the clock
gate's clock and enable are held low, so no spare toggles, and idle and
full-load power differ from a design without spares only by the spares'
leakage, which is counted in both at the typical corner of the power
check. The flops hold no reset pin to tie. The spare flops' clock pins
are the only unclocked register pins that the flow's constraint check
lets pass, and only while they sit on their own group's tie net.

The spare flops are not on the scan chains, and the chain check passes
over flops named as spares. A chain flop needs a live clock in shift
mode, so a spare on a chain would toggle in every test and, on a clock
that functional mode also runs, in mission mode too. The spares' pins
count as untestable faults.

A change that uses spares follows these rules.

- A new flop takes its clock from a leaf net of its own unit's register
  tree, never from an SRAM branch, whose lead would move. Where it needs
  an enable, it hangs behind the group's clock gate, whose CLK then takes
  that leaf, whose SE goes to scan_en and whose ENA takes the enable ORed
  with the unit's reset, as on the design's own gates. A register that
  clears at the start of a window clears only while its unit gate is on.
- The flop joins a chain by cutting a hop between two flops, no lockup
  latch, and wiring SI and QN, and its SE goes to the nearest scan_en
  net. The chains must still differ by at most one flop, so the flops of
  one change are spread over the chains that may still grow, nearest
  hop first, preferring a hop under the flop's own clock gate (section
  9.3 gives the costs, hold cells and buffers).
- The cells and tie net used lose their dont-touch, and their inputs are
  cut from the tie net.
- The change is proved on the final database: the patched netlist
  against the patched RTL, every instance's master and place unchanged
  against the base, and timing in both modes at every corner.

A status bit added to a report needs a field for it. A reserved bit that
the RTL drives with 0 is removed by synthesis, and no spare can bring
back the FIFO column that carried it, so such a change is bounded by the
report fields that exist.

The spares are placed FIXED, so no placement, legalization or ECO step
moves them, and they and their tie nets are marked dont-touch, so that
repair neither resizes, removes nor buffers them. Fill goes only into
free sites. The placed netlist is proved equal to the RTL with the
spares in it, and the spare report (``make spare-report``) lists them by
type and group, checks that no spare output reaches a used net, and gives
each unit's largest distance to a group with a free flop.

9.1 Clip status change
----------------------

Release 1.3 adds the clip flags of STATUS and the revision in ID
(Interface Specification, section 4) to the layout of release 1.2 by
changing metal and vias alone. The logic added is listed below.

.. table:: Logic of the clip status change

   ===================  =====  ===========================================================
   Unit                 Flops  Function
   ===================  =====  ===========================================================
   Energy               1      ``clipped`` is set for one cycle when a valid energy
                               exceeds 65,535 after the shift
   Each map bank        9      ``saturated_pair`` holds the adders' carries of two fields
                               each, loaded with the sums under their clock gate, and
                               ``added`` marks the cycle after an add
   Register file        2      ``energy_clipped`` and ``map_clipped``, cleared by an
                               accepted SEARCH and the core reset
   Packet decode        none   the CFG_DATA answer takes STATUS[6:5] and ID[11:8]
   ===================  =====  ===========================================================

A bank reports a clip while ``added`` and any pair flop are set, and the
register file ORs the three banks' reports and the energy pulse into the
flags. The carries leave the update loop through the pair flops because
the loop is the block's tightest path. A single flop behind a 16-way OR
of the carries missed setup at SS by 94 ps in the first trial of run r10,
where this release aims at 100 ps of slack. A pair flop hangs one gate on
the carry of the field that adds. The order of a clip and SEARCH_DONE follows from the pipeline. The edge
that registers a search's last sum also sets ``added`` and the bank's
``final_write``, and the flag takes the clip at the next edge. The
sequencer sees ``final_write`` at that same next edge and passes through
SORT_WAIT and SORT, whose end raises ``search_pending``, before the
report queue takes SEARCH_DONE and ``search_busy`` falls. That is at
least four edges after the last sum, and three after the flag is set.
An energy clip comes one edge earlier than the sum it feeds. A STATUS
read that arrives after SEARCH_DONE was sent is executed later still, so
it shows every clip.

The energy pulse, ``added`` and both flags are reset by the core reset,
whose unit gates stay open while it is asserted. The pair flops have no
reset, because a bank reports nothing while ``added`` is low. The unit
gates close only after their pipelines are empty: the energy gate at the
end of DRAIN, and a map bank's gate after the sort, so ``added`` and the
energy pulse are low when their clocks stop. The testbench's last-pass case measured 111 clk_core cycles from
the last saturating add to SEARCH_DONE at one lag, and its STATUS read,
sent on the cycle SEARCH_DONE completes, shows the clip.

9.2 Reset order at the packet ports
-----------------------------------

Release 1.7 mends three faults of the packet ports (Interface
Specification, sections 3.1, 3.2 and 5) on the same base, in metal and
vias alone, together with the clip status change. The logic that changes
is listed below.

.. table:: Logic of the packet port change

   ===============  =====  ===========================================================
   Unit             Flops  Function
   ===============  =====  ===========================================================
   Reset control    2      ``core_port_rst_fab_q`` and ``fab_port_rst_core_q`` follow
                           the synchronized port resets by one cycle. A port reset
                           from the other domain clears the FIFO ends behind a port
                           with the AND of the two, one cycle after the port closes
   Output framing   none   the ABORT flag takes the fabric reset's level instead of
                           its rising edge
   Packet decode    none   a one-beat REF_LOAD that names a macro in use is answered
                           BUSY
   ===============  =====  ===========================================================

The fabric port reset is asserted asynchronously. A flop that delays it
and the ABORT flag could see its first edge at different clock edges, and
the flag then missed the cut for the rest of the reset. The level holds
for the whole reset, so the flag takes it at the next edge at the latest.
The delaying flop (``u_fab_tx.fab_reset_q``) stays in the layout with its
gates, unread, because a metal-only change moves no cell. The readies of
the closed ports and the landing stop keep the undelayed term
(``core_block`` on clk_core), so each port is closed at the edge before
its FIFO end enters clear and stays closed until the clear falls.

9.3 Wiring a change on spares
-----------------------------

The RTL in ``rtl/`` is the patched RTL. The base RTL of release 1.2 is
kept as the difference between the two, ``eco/metal_change.patch``, which
the build applies in reverse to a copy of ``rtl/`` (``build/base/rtl``).
Synthesis of the layout reads that copy, so every layout stage up to the
base layout (``13_final``) rebuilds release 1.2 exactly, and the patched
RTL is synthesized apart for the change and for sign-off's equivalence
checks. ``make eco-patch`` writes the difference anew from the commit of
release 1.2, and the build stops when it no longer applies.

The change is derived and wired in four steps.

1. Registers of the two netlists are paired by their RTL names, since
   synthesis names a register after the cell type that it inferred too.
   The patched netlist's logic for every new register, and for the
   registers that the change names (the CFG_DATA answer register, the
   ABORT flag and the eight pointers of the two packet FIFOs), is traced
   back from each register input. A net stops the trace when a SAT solver
   proves it equal to a net of the base layout, or its complement, with
   registers, ports and macro pins as the common inputs and scan_en held
   low, as in sign-off's equivalence. Candidates come
   from random simulation. Where a change shows on no random value, as
   one opcode does, the solver's solutions that set the two next states
   apart take the first bits of the random values. A named register whose
   next state the solver proves unchanged is left alone, a register whose
   next state moved without being named stops the flow, and a register
   that the change removes must be named as such (``ECO_REMOVED``).
2. Before a changed register's logic is rebuilt, the step looks for a
   base net in the few logic levels above it whose loads can take a net
   of the patched netlist instead. Only loads whose gates feed no register
   but changed ones are moved, and a move is a candidate where every
   register and port that the moved pins reach then matches the patched
   netlist on the simulation values. Of the candidates that cover the most
   registers, the one whose new net needs the fewest levels of new logic
   is tried first. The solver proves each register that the move covers,
   on a copy of the base in which the moved pins of this and every earlier
   move read a copy of the patched nets' logic, and no traced cone taps a
   base net below a moved pin. Such a net root drives one new net to the
   moved pins and keeps the base's own gates, where a rebuilt register
   would take a gate of its own. The FIFO clears of the packet port change
   move the loads of three base nets onto two new nets, for 32 pointer
   registers. A register whose inferred type, and so its synthesized name,
   the change alters takes the patched netlist's name.
3. The traced logic is synthesized again onto the spare cell types
   (NAND2, NOR2, NAND3, NOR3, AOI22, OAI22, AO22, XOR2, INV and BUF).
   AND2 and OR2 are left out, since a group holds one of each. Gates take
   free spares near the base nets they read, which weigh four times the
   other ends and one more for every two levels of logic above them, so
   that a gate sits nearest its latest input. Each new flop takes a free
   spare flop next to the gate that drives it. Of the base nets that carry a signal, the one with the
   strongest driver is tapped, so that the base's own paths feel little
   of the new load. Where no free OAI22 is near, its function is built as
   an AO22 on the inputs' complements, with a spare inverter for an input
   whose complement the base lacks, or else as two NOR2 and an OR2 of one
   group. A flop behind a clock gate hangs on a leaf of a base gate whose
   enable the solver proves equal to its own gate's in the patched
   netlist, fed from the same unit gate. Other new flops take a leaf of
   their unit's gate or of the ungated trunk. A leaf takes at most two new
   flops where the unit has enough leaves. Each new flop joins a chain so
   that the 16 chains end within one flop of each other, at the nearest
   hop on a chain that may still grow. A hop that is not under the new
   flop's own clock gate takes a spare HB4 on each side, because the two
   trees share little of their paths. A scan wire longer than 60 um is
   driven by a spare BUFx4 beside its source, to keep the slew limit. The
   own scan check then shifts through every chain of the changed netlist,
   and ``final.scan_chains.rpt`` gives the new lengths.
4. The layout stage (``14_metal_eco``) checks that each spare taken is
   free, cuts its inputs from the tie net, clears its dont-touch, wires
   the nets, cuts the chain hops and moves the changed registers' inputs
   and the net roots' loads. The new flops take the RTL names, which no
   mask holds, so that equivalence pairs them by name. Only the nets whose
   pins changed lose their wires, and they are routed again on M2 to M7.

Sign-off proves the change against the base layout with a ``[frozen]``
section: ports, placement, base layers, clock tree, pins, pin order and
outline are kept, and so are V7, M8, V8 and M9. The spare flops that the
change renames to its new registers are the only listed exceptions, as
new sinks of the clock tree. ``equiv`` compares the final netlist with
the resynthesized patched RTL and ``rtl`` with the patched RTL, and the
timing checks cover both modes at every corner. The spare report reads
the spares used from the layout stage and judges the reach on the groups
as placed. Its distance from each unit to a group with a free flop after
the change is the figure that a later change starts from.

10. Sign-off Names
==================

The single level is ``cse_top``, configured in ``signoff/cse_top.toml``,
which includes the locked ``signoff/cse_top.limits.toml``. The modes are
``func`` and ``shift``, the clocks ``clk_core`` and ``clk_fab``, and the port
budgets bind by the prefixes ``smp_`` and ``pkt_``.

The testbench's sustained workload prints the lines below.

.. table:: Workload figures

   ============================  =================================================================
   Line                          Meaning
   ============================  =================================================================
   FIGURE rows N                 the row count R of the design under test
   FIGURE window_cycles N        mean clk_core cycles from the last sample that a window needs to
                                 the first beat of that window's WINDOW_DONE
   FIGURE load_start_ns N        start of the full-load interval
   FIGURE load_end_ns N          end of the full-load interval
   FIGURE idle_start_ns N        start of the idle interval
   FIGURE idle_end_ns N          end of the idle interval
   ============================  =================================================================

The goal ``window_latency_cycles`` is ``window_cycles - 786,432/R``, at most
256.

11. Speed Grade
===============

The speed grade ``cse_top_1g2`` is a layout of its own of the RTL in
``rtl/`` with clk_core at 832 ps (1.2 GHz) in func mode. It keeps release
1.3's outline, ports, pins, pin order and M8, V8 and M9, so that a top
built for either macro takes the other. clk_fab stays at 2.0 ns, shift
at 10 ns and the port budgets in ns. The scan ports get 416 ps in func
mode, the crossings and reset inputs 832 ps, and the IR analysis section
4's SRAM powers times 1.2. The other targets are those of the 1.0 GHz
macro, but setup at SS in func mode must keep +25 ps, room for a later
change on spares, of which the clip status change took 6.8 ps.

The delivered grade is the layout of run r14, made anew from release
1.7's RTL, and every figure of this section that describes it comes
from that run's reports. The planning figures, taken from release 1.3's
layout before the grade existed, name their run.

11.1 Settings and build
-----------------------

One flow builds both grades. The grade's settings in
``flow/grade_1g2.tcl`` override those of ``flow/settings.tcl``, which
reads them last when ``GRADE`` is set, and ``make GRADE=1g2`` with any
target builds into ``build/1g2`` with the same stage scripts. The func
SDC reads the period as ``CORE_PERIOD_PS`` (1,000 ps without it), and
derives the scan budget and the crossings' bound from it. The grade
synthesizes ``rtl/`` with LVT and SLVT combinational cells, aims the
repairs at +20 ps and the routed repair at +40 ps, and takes its pins
from release 1.3's final DEF, which make builds first. Its final layout
is the routed stage with fill, with no metal-only change.

11.2 Path classes at 832 ps
---------------------------

Release 1.3's final layout was timed at 832 ps by
``scripts/timing_plan.tcl``, in func mode at SS on the layout tool's own
extraction. Hold at FF keeps +9.4 ps, which the period does not change.
Each class must gain the difference to +25 ps, and the routed repair
aims at +40 ps. The ends under 25 ps and the gains are given below, and
the last column counts the levels of the worst path that SLVT swaps
alone would change to reach +40 ps.

.. table:: Setup ends under 25 ps by path class, func mode at SS, run r10 timed at 832 ps

   ======================  ====  ======  =====  =====  ======  ======  ======  ========
   Path class              Ends  Worst   Data   Skew   Levels  To +25  To +40  Swaps
                                 (ps)    (ps)   (ps)           (ps)    (ps)    alone
   ======================  ====  ======  =====  =====  ======  ======  ======  ========
   Map accumulation loop   758   -60.9   814.1  -2.5   20      85.9    100.9   14 of 20
   Ambiguity check         80    -56.5   828.2  -2.5   22      81.5    96.5    15 of 22
   Array MAC accumulation  580   -56.5   821.3  -5.5   22      81.5    96.5    15 of 22
   Sort combining          282   -54.5   826.5  -1.3   20      79.5    94.5    13 of 20
   Energy                  4     -48.7   816.7  +0.5   29      73.7    88.7    18 of 29
   Packet                  4     -29.3   799.3  0.0    16      54.3    69.3    8 of 16
   Scan ports              8     -22.9   290.4  --     4       none    none    --
   SRAM read and write     none
   ======================  ====  ======  =====  =====  ======  ======  ======  ========

The worst map path is the 16-bit saturating add, a ripple chain of full
adders, with the field select and merge, into a clip flop that release
1.3 wired from spares and the grade synthesizes. In the same timing the
sort class holds the enables of 40 fine clock gates fed from
``u_sort.phase[0]`` (-47.6 to -7.6 ps), the ambiguity class the enable
of map 1's SRAM gate copy (+9.1 ps), and the packet class three bits of
packet decode's answer register (+8.4 to +18.9 ps). The scan ports,
timed against 500 ps, keep +51.0 ps against the grade's 416 ps.

The six logic classes are register-to-register paths of 16 to 29 levels
with a skew of -5.5 to +0.5 ps. An SLVT cell is 18% faster than its LVT
twin at SS (median of the kit's 200 combinational cells at 20 ps slew
and each table's third load), about 7 ps on a level of 40 ps. Synthesis
brings the gain: release 1.3 was synthesized at 1,000 ps, and the
grade's synthesis times every class at 832 ps and maps the logic to LVT
and SLVT. The layout adds no SLVT cell. Every stage bars SLVT for new
and resized cells, so the repairs after the tree size and buffer in LVT,
``phase[0]``'s drivers and the sequencer's path to the gate copy among
them, and hold is repaired after them (section 7).

The delivered grade keeps +42.0 ps (array MAC) to +70.1 ps (sort) in
these classes on the flow's final extraction at 832 ps, and over +80 ps
in the ambiguity check and packet classes, by ``scripts/timing_plan.tcl``
on the final layout. The map loop's worst path has 16 levels and 695.2
ps of data, against 20 levels and 814.1 ps in the plan. The record of
run r11, the grade's first layout, compares each class with the plan.

11.3 Vt plan and leakage
------------------------

Synthesis of the grade at 832 ps gave 42,821 cells with LVT alone and
41,750 with SLVT combinational cells, 2,961 of them SLVT (7.1%). Release
1.3 placed 48,756 cells from 41,566, and the same 7,190 on top give
50,011 placed cells for the LVT netlist, over the 50,000 placed cells
that the macro is planned for (section 2), and 48,940 for the one that
the grade takes. The grade therefore takes SLVT from synthesis. Flops,
clock gates, the clock tree, the lead chains and every cell that the
layout adds or resizes stay LVT, because SLVT flops and delay cells
would take about 7 ps from the hold of every path they start or pad at
FF, and SLVT hold cells would leak ten times as much. Placement sizes
part of the synthesized SLVT cells back to LVT, so the share can only
fall from synthesis to the final layout.

The kit's TT Liberty gives no ``cell_leakage_power``. The mean of the
``leakage_power`` values of INVx1, NAND2x1, AND2x2, AO22x1, FAx1 and
BUFx4 is 10.0 to 10.2 times as large in SLVT as in LVT (INVx1 2,551.8
against 251.5 pW), and 10.14 times over 202 cells. The estimate starts
from release 1.3's standard cells at TT, 2.279 mW idle and 20.873 mW at
full load. The power record (Run power: idle and full-load power,
sections 1 and 5) gives the leakage of release 1.2 alone, 0.089 mW idle
and 0.075 mW at full load, with totals within 0.03 mW of release 1.3's.
The estimate multiplies that leakage by 1 + 9.13 s for an SLVT share s,
each SLVT cell taken as an average cell, and the rest by 1.2 for the
clock, which gives the figures below.

.. table:: Standard-cell power at TT, release 1.3 and estimates for the grade (mW)

   ===============================  =====  =============  =====  =========  ======
   Layout                           SLVT   Idle leakage   Idle   Full load  Ratio
   ===============================  =====  =============  =====  =========  ======
   Release 1.3, 1.0 GHz (run r10)   0%     0.089          2.279  20.873     10.92%
   Grade, estimate                  7%     0.146          2.774  25.080     11.06%
   Grade, estimate                  28%    0.318          2.945  25.224     11.68%
   ===============================  =====  =============  =====  =========  ======

At the cap the ratio stays 2.3 points under 14%. A new clock tree may
differ as release 1.2's did from release 1.1's, by 0.27 mW at idle
(power record, section 4), 1.3 points at 1.2 GHz. The delivered grade
holds 1,712 SLVT cells (3.50%), and its power check reads 9.50% (2.41 mW
idle over 25.38 mW at full load, estimate), with 0.113 mW of leakage at
idle.

11.4 SRAM paths and clock leads at 832 ps
-----------------------------------------

Run r10's final extraction gives the SRAM figures below, estimates since
the views are typical only. At 832 ps each setup slack loses 168 ps.

.. table:: SRAM slack and clock leads, run r10 at 1.0 GHz and at 832 ps (ps, estimates)

   ===========================  ==============  ==============
   Figure                       1.0 GHz         832 ps
   ===========================  ==============  ==============
   Setup into the macros, SS    413.9 to 596.1  245.9 to 428.1
   Setup out of the macros, SS  458.3 to 778.4  290.3 to 610.4
   Lead, FF                     43.0 to 51.3    the same
   Lead, SS                     102.6 to 121.4  the same
   Input hold, FF               20.6 to 63.2    the same
   Read hold, FF                107.1 to 158.3  the same
   Read hold, SS                43.8 to 106.2   the same
   ===========================  ==============  ==============

The grade keeps the lead of 40 to 55 ps at FF and the chain sizing of
section 7, because both bounds come from hold, which the period does not
change: the floor keeps input hold at FF (20.6 ps at map 2's lead of
43.0 ps), and the ceiling read hold at SS (43.8 ps at map 0). The period
moves setup alone. The tightest setup, 245.9 ps into reference root 1,
is ten times the floor of +25 ps, and the whole window, 33 to 41 ps at
SS, moves it by a sixth at most, so a shorter lead buys nothing the
grade needs. The enable of map 1's gate copy keeps +9.1 ps, but the copy
takes its clock above the lead chains, so it is repaired as logic. The
delivered grade's leads at FF on the flow's final extraction are 43.1
to 51.1 ps, and no hold cell stands ahead of an SRAM input.

11.5 Floorplan, pins and grid
-----------------------------

The macros, the read path's region and the spare keep-outs are those
of section 6, from the same settings. No path class needs them moved:
the failing classes are register-to-register logic, not SRAM or wire
paths, the SRAM pins keep 245.9 ps or more, and no west or north port
keeps under 25 ps. The grid below M8 differs in one setting. The
grade's first global route overflowed by one track at the east entrance
of the read-path fence (x 54.7 to 55.3 um, y 112.3 um), where release
1.3's M5 pair at 55.38 um and its via stacks to the rails take nearly
half of the horizontal tracks (a capacity of 15 to 18 against about
27). A fence reaching 16 um below the macros' edge instead of 12 put a
second edge over, at y 114.6 um. The grade's M5 pairs therefore start
2.7 um from the core's edge instead of 0.3 um, which puts that pair at
57.78 um in root 1's halo, which has no rails, and the next one at 52.38
um inside the fence. The next global route had no edge over. M6 to M9
keep their places, and with them V8.

The floorplan stage gives every signal pin the layer, shape and place that release 1.3's final DEF holds for
it, and stops when a port is missing there, stands twice or has more
than one shape. The scan chains are stitched after the first placement
(section 8) to the scan ports where they stand. Sign-off judges the
final layout against release 1.3's final DEF for ports, pins, pin order,
outline and equal M8, V8 and M9, and passed for the delivered grade
with no exception. The grade's abstract equals release 1.3's.

11.6 Spare cells at 832 ps
--------------------------

The grade holds the spare groups of section 9, with the same LVT cells,
rules and reach, on its own placement. A change that adds one or two
gate levels onto a path needs at least the added delay in slack: at SS a
spare NAND2x1 costs 22.6 ps, AO22x1 39.1 ps and XOR2x2 45.0 ps at 20 ps
slew and each table's third load, with its wire on top. What the spares
can serve is listed below.

.. table:: Spare changes by path class, slack of run r10 timed at 832 ps

   ==========================================  ==============  ========================================
   Path class                                  Slack (ps)      Change that the spares can serve
   ==========================================  ==============  ========================================
   Map loop, array MAC, sort, ambiguity check  -60.9 to -54.5  a tap, as the clip change's on the
                                                               carries; no gate level
   Energy, packet encoder                      -48.7, -29.3    the same
   Packet decode's answer register, bits 0-2   +8.4 to +18.9   the same
   Register file, packet bridge                +75.5, +94.5    one level
   Sequencer, clip flags of STATUS             +245.7 or more  one or two levels
   ==========================================  ==============  ========================================

The repair lifts the classes near the period to +25 ps or more, where a
tap fits and a level does not. The control and status registers keep
75.5 ps to hundreds of ps, enough for a status bit or a small counter,
but a change of what STATUS or ID reads also passes the answer register.
In the delivered grade the classes near the period keep +42.0 ps (array
MAC) to +70.1 ps (sort) on the flow's extraction, so a tap fits on
every path, and a NAND2 level (22.6 ps) leaves about 20 ps for its wire
on the worst class. The grade holds 1,300 spare cells in 52 groups
(2.08% of cell area) with 156 free flops, and every unit is within
reach.

12. Sixteen-Row Derivative
==========================

The derivative ``cse_top_r16`` is the RTL of ``rtl/`` built with
R = 16, the largest row count that section 2 allows, at the 1.0 GHz
targets of ``cse_top``. A window takes 49,152 cycles, half the time of
the eight-row macro, and the block grows to about 68,000 to 69,000 placed
cells in an outline of its own. Ports, registers, packets and outcomes
are those of the Interface Specification. The module and the macro keep
the name ``cse_top``. Firmware tells the products apart by ``ID[7:0]``,
which holds R and reads 16 (ID reads 0xC5E0_0110 against 0xC5E0_0108).

The delivered derivative is the layout of run r14, and every figure of
sections 12 and 13 that describes the final layout comes from that
run's reports. The figures that explain a choice by an earlier layout
(runs r12 and r13) name their run.

12.1 Settings and build
-----------------------

The derivative is built by the flow and stage scripts of ``cse_top``.
Its settings in ``flow/grade_r16.tcl`` override those of
``flow/settings.tcl``, and ``make GRADE=r16`` with any target builds into
``build/r16``. Synthesis reads ``rtl/``, as for the speed grade, and maps
to LVT. The final layout is the routed stage with fill, with no
metal-only change, and its hand-off views are kept in ``views/r16``. The
sign-off configuration ``signoff/cse_top_r16.toml`` includes the locked
limits ``signoff/cse_top_r16.limits.toml`` and names the design file
``designs/cse_top_r16.json``, which defines ``CSE_ROWS`` as 16.

The targets are those of the 1.0 GHz macro and are listed below. The
two slack floors are goals of the derivative's configuration. The setup
floor keeps room for a later change on spare cells (section 9), and the
hold floor is the guard band of section 7.

.. table:: Targets of the derivative

   ===============================  ==============================================
   Target                           Value
   ===============================  ==============================================
   Macros                           the nine of section 4
   Clocks in func mode              clk_core 1.0 ns, clk_fab 2.0 ns
   Clocks in shift mode             10 ns (100 MHz)
   Setup uncertainty                30 ps on clk_core, 60 ps on clk_fab
   Hold uncertainty                 8 ps
   Port budgets                     400 ps west (``smp_``), 900 ps north (``pkt_``)
   Clock crossings                  bounded by 1.0 ns
   Setup slack, func mode at SS     +25 ps or more
   Hold slack, all modes, corners   +5 ps or more
   SRAM clock lead at FF            40 to 55 ps
   Scan                             16 chains, lengths within one flop
   SLVT share                       at most 28%
   Idle over full-load power        at most 14%
   Static drop                      3% on each rail, SRAM powers of section 4
   Layers                           M1 to M7 signals, M8 and M9 power
   Window latency                   at most 256 cycles over 786,432/R
   Placed cells                     at most 140,000
   ===============================  ==============================================

The figures of the final layout (placed cells, timing, power and static
drop) are given in the README and in the Integration Notes, section 12.

12.2 Row count
--------------

R is set once, as ``rows`` in ``flow/grade_r16.tcl``. Make passes it as
the define ``CSE_ROWS`` to synthesis, to the equivalence reference and
to the simulator builds of the project's checks that compile the RTL,
which are the RTL runs of the X check and of the power check. The scan
shift check and the netlist runs simulate the netlist, which holds R
already. R is also part of the synthesis stamp, so that a change of R
synthesizes again, and the design file gives sign-off the same define.
Where no define is passed R is 8, so the netlists and layouts of the
1.0 GHz and 1.2 GHz products do not change.

A derivative that lost the define would build R = 8 and pass every check
at R = 8, because the testbench reads R from ``ID`` and scales what it
expects by it. The derivative's locked limits therefore hold the
testbench's ``FIGURE rows`` (goal ``bench_rows``) at 16. The planted
fault ``row_define_dropped`` writes the design file without the define,
and sign-off's goals check must fail on it.

12.3 Changes with the row count
-------------------------------

A pass still computes one lag of one root on four antennas in 64 cycles,
now for a group of 16 hypotheses. The figures that change with R are
given below. The synthesis figures are those of the RTL of run r12,
the derivative's first layout, at 1,000 ps with LVT cells, the plan's
starting point. For R = 8 they come from the synthesis that release
1.3's change and equivalence checks use (section 9.1), which reads the
same RTL. The synthesized cell counts include the nine macros, and the
areas leave out their 15,701.2 um2 of library area. The RTL of release
1.7, synthesized in run r14 in the same two ways, gives 41,671 cells,
12,792 registers and 1,269 clock gates at R = 8, and 58,166 cells,
17,088 registers and 1,406 clock gates at R = 16.

.. table:: Figures by row count

   ====================================  ============================  ============================
   Figure                                R = 8                         R = 16
   ====================================  ============================  ============================
   MAC cells                             32                            64
   Reference skew stages                 28                            120
   Reference slice a pass                64 of 256 bits, 4 groups      128 of 256 bits, 2 groups
   Passes a lag of one root              4                             2
   Passes a window                       1,536                         768
   Window cycles                         98,304 (98.3 us)              49,152 (49.2 us)
   Results a 64-cycle pass               32                            64
   Energy unit and map bank busy         half the cycles of a window   each cycle of a window
   Map fields added a pass               8 of 16                       16 of 16
   Map macro reads                       one for two passes            one a pass
   Window latency over 786,432/R         59 (testbench)                92 (testbench), about 91
   Cells at synthesis                    41,566                        58,414
   Registers at synthesis                12,791                        17,093
   Standard-cell area at synthesis       7,028.9 um2                   9,656.9 um2
   Clock gates at synthesis              1,259 for 8,188 bits          1,396 for 9,017 bits
   Scan chains                           16 of about 800 flops         16 of about 1,070 flops
   ====================================  ============================  ============================

The registers grow by 4,302, as the synthesized netlists give them by
unit in the table below. The 32 added MAC cells hold 104 flops each.
Row h's reference is delayed by h cycles, so the reference skew takes
1 + 2 + ... + (R - 1) stages of eight reference bits, and synthesis
keeps one copy of the flags that equal rows share.

.. table:: Register growth by unit at synthesis, R = 8 against R = 16

   ==============================  ======  ======  ======
   Unit                            R = 8   R = 16  Change
   ==============================  ======  ======  ======
   MAC cells                       3,328   6,656   +3,328
   Reference skew                  280     1,200   +920
   Reference store                 634     695     +61
   Unload and result indexes       123     118     -5
   Sequencer                       126     124     -2
   Other units                     8,300   8,300   0
   Total                           12,791  17,093  +4,302
   ==============================  ======  ======  ======

The array unloads its 64 results in the 64 cycles of the next pass, one
a cycle. The unload of one pass ends on the cycle before that of the
next pass starts, with no spare slot, so the energy unit and the active
map bank take an energy on each cycle of a window. A pass adds all 16
fields of its map word (word 2l + g for group g of lag l). At R = 8 the
second pass on a word adds into the write-data register that the first
pass left, without a read. At R = 16 each pass has a word of its own,
which it reads once and writes back once. On the first half-frame of a
search every field of the word starts from zero.

The unload of the last pass of a window takes 64 cycles instead of 32.
Added to release 1.3's 59 cycles, this gives about 91 cycles of window
latency. The testbench fails any window that takes more than
786,432/R + 256 cycles from its last sample to ``WINDOW_DONE``, and
reports the workload's last window, which took 49,244 cycles, 92 over
the 49,152 of the passes.

12.4 Outline
------------

The outline follows the rule of section 6.1 on the derivative's
synthesis. The floorplan stage counts each flop at the size of its scan
twin, which gives 10,902.7 um2 of standard cells, and the macros with
their 2 um halos take 19,309.4 um2. The core is therefore
19,309.4 + 10,902.7/0.54, about 39,500 um2, at about 4:3. Its height is
rounded up to 80 steps of 2.16 um, 172.800 um or 640 rows of 0.27 um, and
its width is 4,233 sites of 0.054 um, 228.582 um. With the 1.08 um margin
on every side the die has an aspect of 1.319. The height of 79 steps,
170.640 um, would need a die of 233.658 x 172.800 um, whose aspect of
1.352 lies farther from 4:3. The outline of the derivative and that of
release 1.3 are compared below.

.. table:: Outline of the derivative and of release 1.3

   ==============================================  ======================  ======================
   Figure                                          Release 1.3             Derivative
   ==============================================  ======================  ======================
   Die                                             215.244 x 162.000 um    230.742 x 174.960 um
   Die area                                        34,870 um2              40,371 um2
   Die aspect                                      1.329                   1.319
   Core                                            213.084 x 159.840 um    228.582 x 172.800 um
   Core area                                       34,059 um2              39,499 um2
   Core area less macros and halos                 14,750 um2              20,190 um2
   Standard-cell area after the scan swap          7,947 um2               10,903 um2
   Starting utilization                            53.9%                   54.0%
   ==============================================  ======================  ======================

The die is set in the derivative's settings, and the floorplan stage of
``build/r16`` reports a starting utilization of 0.5400, inside the band
of 50% to 58%.

12.5 Placed cells
-----------------

At detailed placement the derivative holds 62,824 standard cells, taps
and fill not counted, with the spares and before the clock tree and the
hold cells. Release 1.3's layout placed 45,140 cells at the same stage
and 48,756 in its final layout. The 3,616 cells added after detailed
placement are the clock tree, the repairs and 2,355 hold cells. The
counts are compared below.

.. table:: Standard cells by stage

   ==================================  ============  ======================
   Stage                               Release 1.3   Derivative
   ==================================  ============  ======================
   Synthesis, netlist laid out         41,552        58,405
   Detailed placement, spares in       45,140        62,824
   Spare cells                         1,325         1,500
   Final layout                        48,756        about 68,000 to 69,000
   ==================================  ============  ======================

Two estimates give the final count. The cells added after detailed
placement are mostly clock tree and hold cells, which grow with the
flops. Scaled by the registers of the netlist that each layout read
(17,093 against 12,761), they give about 4,840 cells and 67,700 in all.
Release 1.3's final layout holds 1.173 times its synthesized standard
cells, and the same ratio gives about 68,500. The delivered final layout
holds 67,987. The locked ceiling of
140,000 is about twice the estimate of about 69,000 made from the trial
synthesis of R = 16 (Run synth-rows: Row Count, 58,611 cells).

12.6 Floorplan
--------------

The macros keep release 1.3's arrangement of section 6.2 in the larger
outline. The capture pair is stacked on the west edge with its pins
facing east. The three map macros stand in the south band from the east
edge, each with a pin channel of at least 23.43 um on its west side
(24 um nominal, less where a pin edge moves onto the router's gcell
grid). The reference
pairs stand in the north band, flush with the top core edge, facing
across their channels. Their places are given below as lower-left
corners on the die, in um.

.. table:: Macro places

   ================================  ===========  ==================  ==================
   Macro                             Orientation  Release 1.3         Derivative
   ================================  ===========  ==================  ==================
   u_capture.u_sram0.u_macro         MY           1.080, 1.080        1.080, 1.080
   u_capture.u_sram1.u_macro         MY           1.080, 43.560       1.080, 43.560
   u_map0.u_sram.u_macro             R0           66.690, 1.080       82.080, 1.080
   u_map1.u_sram.u_macro             R0           123.690, 1.080      139.650, 1.080
   u_map2.u_sram.u_macro             R0           180.914, 1.080      196.412, 1.080
   u_ref_store.u_sram_root0.u_macro  MY           1.080, 114.120      1.080, 127.080
   u_ref_store.u_sram_root1.u_macro  R0           58.710, 114.120     58.710, 127.080
   u_ref_store.u_sram_root2.u_macro  MY           95.570, 114.120     95.570, 127.080
   u_ref_store.u_sram_amb.u_macro    R0           153.330, 114.120    153.330, 127.080
   ================================  ===========  ==================  ==================

Map 0 and map 1 keep their pin edges on the 0.57 um gcell grid. Map 2's
channel is 23.51 um wide, above the floor of 23.43 um of section 6.2. The
middle band lies between y = 87.56 um and y = 125.08 um on the die.

At R = 16 the array holds 32,499 cells of 5,613.8 um2 at placement. At
the placement density of 0.64 it needs about 8,800 um2, which is more
than the whole middle band (8,576 um2) before the other units take their
share. Left free, it spills into the map channels, which hold the map
update loop. During each global placement the array is therefore held in a
region of its own, sized from its cell area at a density of 0.62. The
region is the strip between the capture macros' pin strip and the first
map channel, and the middle band from 8 um east of the core's west edge
eastward as far as the area needs, 9,054 um2 in all. The first 8 um stay
free for the capture logic and the root clock gates. The first reference
channel's mouth, where the read path has its region, stays outside, and
under roots 1 and 2 the region ends 6.48 um below the band's upper edge.
That edge carries the reference macros' read data: root 0's and root
1's into the read path, root 2's and the ambiguity macro's partial
results from the second channel into it, and the 128 references out of
it to the array. With the array up to the edge, the array's reference
delay lines crowded there and the first global route overflowed. With
the gap the region runs to x = 187 um. The members are the cells named
in the array and the unnamed logic whose loads are all members. Global
placement leaves a few hundred members just outside, and these move to
the region's nearest point. No array cell then lies in a map channel,
and the flow stops if one does. The region is removed before
legalization, so that the repairs, the spares and the clock tree are
placed freely, and the floorplan check of the placed design fails on
any named array cell in a map macro's pin channel.

The data flow is that of release 1.3. Samples enter from the west and
references from the north through the reference channels, and the
energy unit sits at the array's end beside the map channels. The read
path keeps its region of section 6.2, moved up with the reference
macros. The pins keep their edges and groups and are placed by the same
queries as in release 1.0, as listed below, but clk_core is held at
18 um above the middle band's lower edge. Near the band's top, where the
pin placer put it, the root gates beside it sent map 2's SRAM branch
230 um along the band's upper edge, and the branch led its registers by
31.7 ps at the tree and by 22.7 ps on the extraction, under the floor of
section 7 with no delay buffer to take out. From the band's middle the
tree's latency to the east grows more than the branch's, and map 2 leads
by 62.1 ps at the tree, where the delay chains take over.

.. table:: Pin groups

   ================================  =====  ==============================================
   Pins                              Edge   Place on the die
   ================================  =====  ==============================================
   ``smp_``, rst_core_n              West   y 87.6 to 124.5 um, within the middle band
   clk_core                          West   y 106.0 um, 18 um above the band's lower edge
   ``pkt_``, clk_fab, rst_fab_n      North  x 190.0 to 222.6 um, east of the ambiguity
                                            macro
   ``scan_``                         South  x 19.9 to 80.1 um, between the capture macros
                                            and map 0
   ================================  =====  ==============================================

The power grid follows the rules of section 6.3. The spare groups follow
section 9, with 60 groups of 25 cells in the final layout. Their
keep-outs at the two reference channels' mouths move up with the
macros, to x 34 to 62 um and x 127 to 157 um, y 117 to 137 um.

With the read register split by channel (section 13), the global
routes of the derivative keep every gcell edge within its derated
capacity at the derating of the other products, in the first route and
after the repair (runs r13 and r14). Run r12, with the whole read word crossing
under roots 1 and 2, had kept one and two edges one track over (Run
r12: the sixteen-row derivative, section 3). As in the speed
grade, the electrical repair runs again behind each setup repair, and
the x1 and x2 drivers of scan-enable nets that span more than 40 um are
sized up after the tree, because case analysis hides the scan_en tree's
slew from the repairs (Run r11: the 1.2 GHz speed grade, section 4).

13. Reference Read Path of the Derivative
=========================================

At R = 16 the reference store registers the macros' read data in two
halves, one in the mouth of each reference channel, and joins them at
its output registers. Each half holds only the pass's 128-bit group
slice from its own channel's macros, so 128 register outputs pass from
the second channel to the first where the released store passed 256
partial results. The store's ports, its latency of four cycles and the
pass timing do not change. The split narrows the crossing under roots 1
and 2, where the derivative's global route overflowed in run r12
(section 13.4). At R = 4 and R = 8 the store keeps the released read of
the whole word.

13.1 Read timing
----------------

A request at edge t reads the macro at t+1. At t+3 each channel's half
of ``read_word`` takes the group slice of the macro that was read, and
the other half loads zero. At t+4 ``pss_reference`` and
``amb_reference`` take the OR of the two halves at the first channel's
mouth, which passes the slice that was read. The selects,
``group_pipe[2]`` and ``sequence_pipe[2]``, are registers by the time
the macro is read, and each sits between the macros and its channel's
register. The registers of the read path are listed below.

.. table:: Registers of the read path at R = 16

   ==================  ====  ====  ======================  ==========================================
   Register            Bits  Edge  Place                   Content
   ==================  ====  ====  ======================  ==========================================
   read_word[127:0]    128   t+3   first channel's mouth   root 0's or root 1's group slice
   read_word[255:128]  128   t+3   second channel's mouth  root 2's group slice, or the ambiguity
                                                           macro's byte on bits 135:128
   pss_reference       128   t+4   first channel's mouth   read_word[127:0] OR read_word[255:128]
   amb_reference       8     t+4   first channel's mouth   read_word[7:0] OR read_word[135:128]
   ==================  ====  ====  ======================  ==========================================

PSS reads (roots 0 to 2, in the sequencer's WINDOW state) and ambiguity
reads (the ambiguity macro, in the ambiguity states) never fall in the
same cycle, so an ambiguity read shares the second channel's half. It
loads the byte that ``sequence_pipe[2]`` selects into the low 8 bits of
that half and zeros above them. The released store loads both outputs
from the whole word whatever macro was read, so after an ambiguity read
its ``pss_reference`` holds a slice of the ambiguity word. The split
store holds other values in such cycles. Its outputs may therefore
differ from the released store's only in the cycles after a read of the
other kind, and no reader takes an output in those cycles.

13.2 Row count and register names
---------------------------------

The split is chosen by ``REF_READ_SPLIT`` in ``cse_pkg``, a constant
that is set where ``ROWS`` is 16. Because it is derived from the row
count, no second define is passed and none can be lost. The constant is
tested inside the released ``always_ff`` blocks of ``cse_ref_store``.
No generate scope is put around released statements, and the registers
keep their released names, ``read_word`` among them. Synthesis prefixes
a generate block's name to every register inside it, which would change
the netlists at R = 8 and take the read registers out of the fence's
query ``u_ref_store.read_word*`` (section 13.3). At R = 4 and R = 8 the
store keeps the whole word, and their netlists do not change.

13.3 Fences
-----------

The released read path has one fence across the first channel's mouth
(section 6.2). At R = 16 the read registers from bit 128 up
(``read_split_bit`` in ``flow/grade_r16.tcl``) take a second fence
across the second channel's mouth. Each fence spans its channel between
the pin strips and holds its channel's read registers, the cells that
drive their data inputs and every cell on its macros' read data. The
two fences are listed below with their extent from the macros' lower
edge.

.. table:: Read path fences at R = 16

   ================  ===============================  =====  =====  ==========================================
   Fence             Channel mouth                    Below  Above  Members
   ================  ===============================  =====  =====  ==========================================
   read_path         root 0 and root 1                12 um  6 um   read_word[127:0], cells on root 0's and
                                                                    root 1's read data
   read_path_second  root 2 and the ambiguity macro   2 um   9 um   read_word[255:128], cells on root 2's and
                                                                    the ambiguity macro's read data
   ================  ===============================  =====  =====  ==========================================

The timing-driven placement stage stops when the fence's query finds no
read register, or none on one side of bit 128. Without that stop, a
read register named otherwise (under a generate scope, for instance)
would leave the read path free with no more than a printed count.
``make GRADE=r16 check-read-fence`` builds the fences on the
scan-stitched placement as that stage does. The derivative's planted
fault ``read_fence_no_register`` renames the read registers under a
generate scope and must fail it.

13.4 Crossings under roots 1 and 2
----------------------------------

In run r12 the global route kept 1 gcell edge over its derated capacity
in the first route and 2 after the repair, on the middle band's upper
edge under roots 1 and 2 (Run r12: the sixteen-row derivative, section
3). There the second channel's 256 partial results crossed west into
the first channel's read register, beside the 128 references that leave
the output registers for the array. The cause was the width of the crossing. The read
path was therefore changed, and the outline was kept.

The nets between the two channels and the registers of the read path in
the synthesized netlist of the delivered derivative (``make GRADE=r16
read-path-nets``) are given below.

.. table:: Read path in the synthesized netlist

   ==================================================  =====
   Figure                                              Count
   ==================================================  =====
   Nets west, out of the second channel's registers    128
   Nets east, into the second channel's logic          27
   Registers that drive the nets east                  8
   Registers ``read_word``                             256
   Registers ``pss_reference``                         128
   Registers ``amb_reference``                         8
   ==================================================  =====

The nets east come from ``group_pipe[2]``, ``read_pending[2]``,
``read_pending[3]`` and ``sequence_pipe[2][4:0]``. The read path holds
392 registers, as the whole-word store does at R = 16. The scan and
spare figures of the derivative are taken from this netlist.

The global route's guides give the nets that cross the cut line between
roots 1 and 2 within the 14 um band under the macros, by class
(``make GRADE=r16 route-census``). Read data run from a macro's read
data to a read register, read slices from a read register to the output
registers, and references from the output registers to the next
registers. The guides are those that the global route stage leaves, after
the repair's reroute. Run r12 and run r13 compare as follows.

.. table:: Nets across the cut line between roots 1 and 2, first global route

   ==================================  =======  =======
   Class                               Run r12  Run r13
   ==================================  =======  =======
   Read data                           161      0
   Read slices                         0        90
   References                          44       0
   Array                               144      104
   Clock                               11       18
   Scan                                19       21
   Others                              70       107
   Total                               449      340
   Gcell edges over, first route       1        0
   Gcell edges over, after the repair  2        0
   ==================================  =======  =======

13.5 Setup at SS
----------------

The read path's setup in the functional mode at SS, on the extracted
final layout (``make GRADE=r16 read-path-timing``), is given by stage
below. The macro's clock-to-output comes from its typical-only view with
the SRAM derate, so it is an estimate.

.. table:: Read path setup at SS per stage

   =====================================  ==========================  =======  ==========
   Stage                                  Worst endpoint              Delay    Slack
   =====================================  ==========================  =======  ==========
   Macro clock-to-output                  read_word[135]              239.8
   Byte select, five cells                read_word[135]              205.6    +594.7 ps
   Channel register setup                 read_word[135]              17.8
   Read register clock-to-output          pss_reference[127]          95.0
   Buffer and join (NAND2)                pss_reference[127]          186.5    +623.8 ps
   Output register setup                  pss_reference[127]          37.8
   =====================================  ==========================  =======  ==========

Delays are in ps. The worst path to a read register is the ambiguity
byte's, from the ambiguity macro through the byte select. The worst path
to an output register starts at the first channel's register
``read_word[127]`` and passes one buffer and the join's NAND2 in the
first channel's mouth. The worst path from the second channel's
registers, which cross west under roots 2 and 1, keeps more slack.
