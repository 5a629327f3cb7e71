.. ----------------------------------------------------------------------
.. design_review.rst    Faults found in the plan, with fixes
.. ----------------------------------------------------------------------

=================================
Echizen-CSE Design Review Record
=================================

1. Scope
========

The plan was reviewed before design work, from the requirements and the
plan alone. Concrete cases were worked through it, and only faults that
could be shown are reported. A second review read the plan against the
requirements and gave further cases, none of which had been run. The plan
was fixed after each review, and the fixes are part of the Design
Specification and the Interface Specification.

A third review read the changed SRAM clock section of the Design
Specification (section 7) and its scan order (section 8) against the
requirements alone, and worked the leads, the read-data hold and a
rebuild's spread through them with numbers.

A fourth review read the new spare-cell section of the Design
Specification (section 9) and its floorplan change at the first
reference channel (section 6.2) against the requirements alone. It
worked a status bit in the map units, a reset value changed in the
register file, a setup miss mended with a spare buffer, and the spares'
effect on scan, power and placement through the plan with numbers.

Each finding below names its covering test or run. A finding whose cover
has not yet run and passed is marked open. Run r06 is the routed layout of
commit 3b40db0 with its whole sign-off run, whose bench, floorplan check
and timing items are the covers named here. Run r07 built the same RTL
with the flow that closes R12, and its whole sign-off run passed the same
covers.

2. First Review
===============

The findings of the first review are listed below.

.. list-table:: First review
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - R1
     - Zero fill on the first half-frame erases the bins of another group that share the map word (R below 16).
     - high
     - Only the fields that the pass updates start from zero.
     - Bench runs first_frame and workload.
     - closed: passes in r06
   * - R2
     - Per-cell pipelining without skew correlates most cells at the wrong lag.
     - high
     - The reference of row h is delayed h cycles and the sample of antenna a by a cycles. Each cell is copied at cycle 63 + h + a and unloaded in diagonal order.
     - Bench runs workload and first_frame, whose references differ per hypothesis.
     - closed: passes in r06
   * - R3
     - A registered pkt_out_tready drops or repeats a beat under back-pressure.
     - high
     - pkt_out_tready drives the output register's load enable.
     - Bench run backpressure.
     - closed: passes in r06
   * - R4
     - A strobe soon after the search command uses stale samples.
     - medium
     - A strobe is accepted only after max(0, P - F) recorded beats. A span over 512 samples is rejected.
     - Bench runs strobe and collisions.
     - closed: passes in r06
   * - R5
     - Gated units never see their synchronous reset.
     - high
     - Every clock gate's enable is ORed with each reset that clears a register below it.
     - Four-state reset simulation; bench runs core_reset and fab_reset.
     - closed: passes in r06
   * - R6
     - A reset of one domain cuts packets that the other side then misparses.
     - high
     - Framing flags are cleared only by both resets. A cut input packet is discarded through tlast, and a cut output packet is closed by an ABORT beat.
     - Bench runs core_reset and fab_reset.
     - closed: passes in r06
   * - R7
     - Ports accept beats after reset is asserted.
     - medium
     - The tready outputs are registers that a reset closes through synchronizers, and the logic behind them enters reset 16 cycles later.
     - Bench runs core_reset and fab_reset.
     - closed: passes in r06
   * - R8
     - The outline was smaller than the plan's own formula.
     - medium
     - The core is 19,309 um2 plus the cell area divided by 0.54, recomputed after synthesis.
     - Floorplan check in CI.
     - closed: 53.9% in r06
   * - R9
     - The plan's 54% is not the utilization that the tools report.
     - high as raised
     - Not adopted. The specification's measure excludes macros and halos, and the sign-off figure is reported beside it.
     - Floorplan check in CI; both figures in the README.
     - closed: both figures in the README
   * - R10
     - Channels of 15 um leave rows too short for tap cells.
     - high
     - Channels are 24 um, and macros are flush with the core edges.
     - Floorplan check in CI; tap rule of the early sign-off run.
     - closed: taps pass in r06
   * - R11
     - Two map banks cannot share one channel.
     - high
     - Each map bank has its own 24 um channel.
     - Placed density and global-route overflow in the first placement record.
     - closed: r01 to r06
   * - R12
     - A 50 ps SRAM clock lead fails hold at the fast corner.
     - medium
     - The SRAM gate copies take their clock from the root buffer's net, and the ECO stage stops below 40 ps of lead or 5 ps of hold on the routed extraction.
     - Fast-corner hold into every SRAM pin in the routed sign-off run; the leads on the final extraction.
     - closed: leads 53.1 to 101.7 ps at FF and hold met with its guard band in r07
   * - R13
     - North pins above the reference macros cannot be registered next to their pins.
     - medium
     - The packet pins lie above the north-east region and the second reference channel.
     - Floorplan check in CI (pin sides); port skew of the timing run.
     - closed: pin sides and port skew pass in r06

3. Second Review
================

The cases of the second review are listed below. Each was checked against
the plan and the Interface Specification, and the fix column gives the
rule that now stands in the specification.

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - S1
     - An asynchronous drop of pkt_in_tready by the core reset lets the router and the block disagree about a beat.
     - high
     - pkt_in_tready is a clk_fab register. The core reset is synchronized into clk_fab before it closes the port, and the core logic enters reset 16 cycles after the pin falls.
     - Bench run core_reset.
     - closed: passes in r06
   * - S2
     - smp_tready is undefined while capture does not record, and a held strobe misplaces the window.
     - medium
     - smp_tready is high whenever the core is out of reset. Beats that arrive while the buffer is not recording are accepted and discarded, strobes included.
     - Bench runs workload (the stream runs through idle and windows) and collisions.
     - closed: passes in r06
   * - S3
     - After a fabric reset alone the rest of a cut input packet is parsed as a new packet.
     - high
     - The in_open flag is cleared only by both resets together. After either reset a set flag discards input through tlast.
     - Bench run fab_reset.
     - closed: passes in r06
   * - S4
     - A fabric reset does not open the gated decoder clock, so the decoder keeps its mid-load state.
     - high
     - The packet gate's enable is ORed with the fabric reset as synchronized into clk_core.
     - Bench run fab_reset, with the decoder idle in mid-load.
     - closed: passes in r06
   * - S5
     - Configuration writes and commands during a search or check have no defined outcome.
     - high
     - The configuration is copied when a search or check is accepted. Further SEARCH and AMBIGUITY commands are answered BUSY until it ends.
     - Bench run collisions.
     - closed: passes in r06

4. Third Review
===============

The findings of the third review are listed below. Run r08 is the layout
of release 1.1 with its whole sign-off run. Its per-corner slack at the
macro pins comes from the final stage's lead report, and its hold cells
by class from ``make hold-census``.

.. list-table:: Third review
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - T1
     - The 55 ps ceiling lies above the 50 ps point at which run r07's map read buses took hold chains. Scaled to the slow corner, a map macro at 55 ps would miss the read hold guard band by 10 to 33 ps.
     - high
     - The ceiling is now derived from the read hold measured at the slow corner on the final extraction, per macro. The r07 chains came from repair on global-route parasitics, which read the leads up to 25 ps long, and the chains are now sized on those parasitics before that repair.
     - Run r08: read hold at SS 41.6 ps or more, no hold cell on read data, the guard band kept up to 56 ps at FF on map 2 and 61 ps or more on the others.
     - closed
   * - T2
     - The ECO stop tests the mean lead at the fast corner, a proxy, and misses read hold at the slow corner. It can also stop a layout whose input hold is met.
     - high
     - The ECO and final stages also stop on any scene under 5 ps of hold, which times every input and read path at both corners. The lead report gives input hold at FF and read hold at FF and SS for each macro, and the census counts hold cells on SRAM paths. The 40 ps floor stays as the plan's rule, and a stop on it is reported plainly.
     - Run r08 lead report and census (no hold cell on any SRAM path).
     - closed
   * - T3
     - A root tap that leads by less than 40 ps has no remedy, and a chain sized on global-route parasitics reads short on the extraction.
     - high
     - Each sizing also removes buffers, and the ECO sizing empties chains where needed. The tree stage reports each root-tap lead and warns below 40 ps. Section 7 names the remedies, which are not automatic.
     - Run r08: three chains emptied in the ECO stage, ambiguity macro 35.0 ps at its root tap on estimates and 45.6 ps on the extraction.
     - open: no automatic remedy for a short root tap
   * - T4
     - The plan says the lead doubles at the slow corner. The measured ratio is 2.2 to 2.7.
     - medium
     - Section 7 gives the measured ratio and derives the ceiling with each macro's own ratio.
     - Run r08 lead report.
     - closed
   * - T5
     - The plan says hold binds at the fast corner, while its own argument puts read hold at the slow corner, and the table does not name the corner of its hold column.
     - medium
     - Section 7 states that input hold binds at FF and read hold at SS. The report and the table give input hold at FF and read hold at FF and SS.
     - Run r08 lead report.
     - closed
   * - T6
     - The 40 ps floor is not derived, and the lead is a mean while hold binds at the earliest register.
     - medium
     - Section 7 states where the floor comes from and gives the measured input hold slack, which times every register. No hold cell sits ahead of a macro input.
     - Run r08: input hold at FF 22.7 ps or more.
     - closed
   * - T7
     - The plan does not say whether the leads and the repairs use the sign-off derates.
     - medium
     - Section 7 states that the leads are measured, and the repairs run, with the constraints' derates.
     - Flow constraints (functional mode, both corners).
     - closed
   * - T8
     - The 5 ps hold stop does not add up against a flow-to-sign-off difference of 2 ps, and the requirements give no 5 ps figure.
     - medium
     - The 5 ps guard band is the plan's own margin on top of sign-off's zero. The ECO stage repairs to 10 ps, and the differences between the flow's extraction and sign-off's are recorded for each run.
     - Run r08: flow 12.5 ps, sign-off 11.9 ps at FF.
     - closed
   * - T9
     - The clock-gating checks at the gate copies, which take an early clock, are neither addressed nor reported.
     - medium
     - Sign-off times them as clock-gating setup and hold. Section 7 gives the worst enable setup.
     - Run r08: 190.1 ps or more at SS.
     - closed
   * - T10
     - Figures that rest on the typical-only SRAM views are not marked as estimates.
     - medium
     - The table of leads and macro slack is marked as estimates.
     - Section 7.
     - closed
   * - T11
     - Section 3.1 says that the inactive reference macros are clock-gated, while all four share the reference store's gate copy.
     - low
     - Section 3.1 now says that they keep their chip enable low.
     - RTL of the reference store.
     - closed
   * - T12
     - The sizing procedure is ambiguous about undershoot, the buffer that is sized, its range and the branches that share a copy.
     - low
     - Section 7 states the procedure step by step, with the size range and the order of sizing.
     - Section 7.
     - closed
   * - T13
     - The grouped scan order still has hops between clock gates and units, whose shift hold is not given.
     - medium
     - Shift hold is repaired in every repair stage like any other hold path, and section 8 gives the hops of the grouped order by class.
     - Run r08 census: 1,522 hold cells on scan shift (r07: 4,288).
     - closed
   * - T14
     - Root names several things, and the final extraction is not defined.
     - low
     - Section 7 calls the branch's buffer the branch driver and defines the final extraction as the flow's own.
     - Section 7.
     - closed

5. Fourth Review
================

The findings of the fourth review are listed below. Run r09 is the
layout of release 1.2 with its whole sign-off run.

.. list-table:: Fourth review
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - S1
     - A change that puts three spare flops of one group on the chain nearest to them makes that chain three flops longer than the shortest, and the nearest hop may be a lockup latch or under another clock gate, where shift hold was short in run r08.
     - medium
     - The flop joins the shortest chain whose nearest hop lies under the same clock gate and is no lockup latch. Three flops of one change take three chains.
     - Section 9.
     - closed
   * - S2
     - A counter behind the group's clock gate never clocks in shift mode, because the gate's SE stays tied low, and its chain breaks there.
     - high
     - A used clock gate's SE goes to scan_en and its ENA takes the enable ORed with the unit's reset, as on the design's own gates.
     - Section 9.
     - closed
   * - S3
     - The plan names no clock source for a new flop in the map units. The SRAM branch would clock it over 100 ps early and move the macro's lead, and a bank whose gate is off loses a clear at the start of a window.
     - high
     - A new flop takes a leaf net of its own unit's register tree, never an SRAM branch, and a clear acts only while the unit gate is on.
     - Section 9.
     - closed
   * - S4
     - A status bit in the window report needs a field. A reserved bit that the RTL drives with 0 is removed by synthesis, with its FIFO column, and no spare can bring it back.
     - medium
     - Section 9 states the bound. Keeping reserved report bits as real flops needs an RTL change, and the RTL is frozen.
     - None: no RTL change in this release.
     - open
   * - S5
     - The plan does not say how a spare change is proved: against the patched RTL, with only metal and vias changed, in both modes.
     - medium
     - Section 9 lists the proof: equivalence to the patched RTL, every instance's master and place against the base, timing in both modes at every corner.
     - A metal-only change run through sign-off; none has been run.
     - open
   * - S6
     - A reset changed from 0 to 1 on a register that synthesis keeps inverted (SDFH has only QN) needs AND2, the reverse of the plan's table.
     - low
     - The gate is chosen by the stored polarity, read from the netlist.
     - Section 9.
     - closed
   * - S7
     - A spare buffer cannot mend a miss on the array's products, which are 14 gates deep with little wire delay, and it costs 24 to 49 ps at SS.
     - low
     - The table limits a buffer fix to wire-bound nets.
     - Section 9.
     - closed
   * - S8
     - The floorplan's 58% ceiling was set without the spares, which add about 187 um2 of fixed cells inside the free core.
     - medium
     - The starting utilization stays measured before the spares, and the run record gives the placed density with them. The band itself is unchanged.
     - Run r09: starting utilization and final cell area in the run record.
     - closed
   * - S9
     - The read-data pins fill the lowest 12.3 um of each reference macro's pin edge, and the region stops 6 um above the lower edge, so half the bits turn south inside the channel.
     - medium
     - Kept as built. Trial r09h, a fence 12 um above the edge on the channel's east half, also routed clean, and neither kept two free tracks at the mouth.
     - Run r09 trials r09g and r09h; the margin target stays open.
     - open
   * - S10
     - The region's benefit was not shown by any run, and the second channel's mouth is left free.
     - medium
     - The run record gives the worst edges at the first mouth for r08 and every trial of release 1.2, and global routing of the whole die ends with no overflow.
     - Run r09 record, section 3.
     - closed
   * - S11
     - The mouths that spare groups avoid have no size.
     - low
     - The layout settings give both mouths as rectangles, and the run record lists them.
     - Layout settings, spare_keepouts.
     - closed
   * - S12
     - Cell count, SLVT share and utilization can pass or fail depending on whether the spares are counted.
     - medium
     - Section 9 states that these figures include the spares and that the starting utilization is taken before them.
     - Section 9; run r09 figures.
     - closed
   * - S13
     - The spares' leakage raises the idle to full-load ratio, and the plan keeps no budget for it.
     - low
     - The ratio is measured on the final netlist with the spares, at the typical corner of the power check, and the run record gives it beside run r08's.
     - Run r09 power check.
     - closed
   * - S14
     - The chain check would flag the spare flops as flops on no chain, and each tie-low cell drives about 50 inputs on a dont-touch net.
     - low
     - The chain check passes over spare flops by name, and the spare report checks their ties. Sign-off's electrical check judges the tie nets' load.
     - Run r09 floorplan check and sign-off electrical check.
     - closed
   * - S15
     - The text repeats the mouth rule, cites common lore for the 2% share, uses a metaphor and mixes count formats.
     - low
     - Section 9 was rewritten.
     - Section 9.
     - closed
