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
slow corner (SS, 0.63 V, 100 C). It holds about 50,000 placed standard
cells and nine SRAM macros. Ports, registers and packets are specified in
the Echizen-CSE Interface Specification, which also gives every outcome
that verification checks.

2. Sizing
=========

The correlator array has R rows (frequency hypotheses) and 4 columns
(antennas). R divides 32, so it is 4, 8 or 16, and it is set by the
``ROWS`` parameter of ``cse_pkg``. A pass computes one lag of one root for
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
time, and the others are clock-gated.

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

The correlator array has no region or fence. The placement picture of run
r07 below shows it as one block in the west half of the core,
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

   Placement of run r07, standard cells shaded by unit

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

The SRAM clock pins are fed from a branch that reaches them ahead of their
registers, so that the macros' 50 ps input hold is met without chains of
hold buffers. The SRAM views are typical only, so the hold applies at the
fast corner too, where clock buffers run at about 0.6 of their slow delay.
The lead must be at least 40 ps at the fast corner on the final
extraction. Each unit's SRAMs hang on a copy of its clock gate, which takes
its clock from the root buffer's net, above the levels that feed the unit
gates, and drives each SRAM over a single wide wire. The routed leads are
53 to 101 ps at the fast corner and 136 to 203 ps at the slow corner (run
r07), and setup into the macros keeps at least 360 ps. The cost of a long
lead is hold on the read data of the map banks, whose registers sit close
behind the macros: their read buses carry hold buffers where the lead
exceeds about 50 ps. The register tree is built with a skew bound.

Hold is repaired three times: after the tree and after global routing, on
global-route parasitics with a 10 ps margin, and in the ECO stage on the
routed layout's own extraction. Global-route parasitics read the register
trees about 20 ps slower than the extraction does, which hid misses there
in run r06. The ECO stage repairs to a 10 ps guard band on the extraction
and stops the flow where any scene keeps less than 5 ps of hold or any
SRAM less than 40 ps of lead. The guard band covers about 2 ps between the
flow's extraction and sign-off's (run r06: 2.0 ps against 0.03 ps at the
same endpoint) and 3 ps allowed for a rebuild whose placement differs, on
top of the 5 ps that sign-off must show.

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
first global placement. SDFH has only a QN output, so each chain inverts
between flops. A chain passes from one clock domain to the other through a
lockup latch (DLLx1), and no chain ends on a synchronizer's first stage.
The reset synchronizers are the only non-scan flops, and scan_mode
bypasses them.

9. Sign-off Names
=================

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
