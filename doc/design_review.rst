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

A fifth review read the clip status change of release 1.3 against the
requirements, the changed Interface Specification and the change
procedure of the Design Specification (section 9.1) alone, and worked a
clip in the last pass, a core reset in mid-search, a SEARCH answered
BUSY, the set path's timing, the new flops in shift mode and the spares
left through them, with figures of the change's layout.

A seventh review read the requirements and the sixteen-row derivative's
section of the Design Specification (section 12) alone, and worked the
unload, the map loop, the fanouts, hold, power, IR, scan, the outline
and the pins through it with numbers.

An eighth review read the plan of the derivative's reference read path,
now section 13 of the Design Specification, with the reference store's
RTL, its readers, the read path's fence stage and the record of run
r12. It worked the crossing, the register names at eight rows, the
outputs between reads, the select's timing and the counts through it.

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
     - A metal-only change run through sign-off: run r10, whose whole sign-off run judged frozen, equiv and rtl and passed.
     - closed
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

6. Fifth Review
===============

The fifth review read the clip status change of release 1.3 against the
requirements, the Interface Specification (sections 3 and 4 above all) and
the Design Specification (sections 7, 8, 9 and 9.1, as of commit
3924f2f). The statuses of R1, R2, R5, R6 and R7 were set after the
fixes of commits cafc2b9 and d6d4c13. Six cases were worked through them. Layout figures come from the
reports of the change's layout stage (``14_metal_eco``), the patch report
and the spare report. Paths that those reports do not show were timed
again on the final database with the flow's libraries, constraints and
extraction, in both modes at SS and FF. These queries give the stage's own
worst slacks (setup 109.1 ps at SS, hold 9.4 ps at FF) only when the
constraints are read with propagated clocks, which they set only behind
the flow's clock-tree flag. The scan chains were traced through the final
netlist from each ``scan_in`` bit. The change's sign-off run, equivalence,
the scan shift simulation, masters and places against the base, antennas,
IR drop and power were not checked, and the RTL and the testbench were not
read.

The final layout keeps SRAM leads of 43.0 to 51.2 ps at FF, within 0.3 ps
of the table of run r09 in section 7. The findings are listed below.

.. list-table:: Fifth review
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - R1
     - A saturating add in the last pass of the last half-frame is followed by a STATUS read that firmware sends as soon as SEARCH_DONE arrives. Section 9.1 sets the flag at the edge after the last sum and at least three edges before SEARCH_DONE is handed to the report queue, so the read shows the clip, as the Interface Specification, section 4, requires. The rule is not given in terms that can be seen at the ports, though. "Sent" can mean handed to the queue or transferred, the two-cycle figure counts from an internal register, and a read that returns ``search_busy`` low is not covered. Section 9.1 also says that a STATUS read is executed only after SEARCH_DONE, which is untrue for a read sent during the search.
     - low
     - Section 4 states the rule as seen at the ports. Every clip of a search shows in STATUS from the cycle in which ``search_busy`` falls, so a read that returns ``search_busy`` low after the search, or one sent after SEARCH_DONE has been received, shows all of them. It also says whether a read after WINDOW_DONE h shows the clips of half-frames 1 to h. Section 9.1 drops its sentence on when a read is executed. The Interface Specification, section 4, now states the order at the ports: a CFG_READ of STATUS accepted after the last beat of SEARCH_DONE has been transferred shows every clip, and one accepted earlier shows the clips so far. Section 9.1 dropped the sentence.
     - Bench runs clip and clip_cases, whose reads are sent on the SEARCH_DONE handshake; run r10.
     - closed
   * - R2
     - A core reset in mid-search clears both flags. The register file holds them on the ungated trunk, so the clear is always clocked, and the first STATUS read after the reset reads 0 with ID[11:8] at 1, which is right. In the netlist ``added`` and the energy unit's ``clipped`` take the core reset in their next state and the pair flops take none. The pair flops are reloaded on every add and count only while ``added`` is set. Section 9.1 states neither point. Nor does it say that ``added`` and ``clipped`` must fall before their unit gates close, because a report held by a stopped clock would set the flag again after the next accepted SEARCH. The map banks' gate enables read a sequencer tail count in the netlist, which suggests that they stay open long enough.
     - low
     - Section 9.1 lists which new flops clear on the core reset and why the pair flops need no reset, and states that each unit gate runs for at least one edge after its last add or energy. Section 9.1 now lists the flops that the core reset clears, why the pair flops need none, and when each unit gate closes.
     - Section 9.1; bench run clip, whose core reset in mid-search reads STATUS 0 in the first cycle after the reset.
     - closed
   * - R3
     - SEARCH_DONE waits behind back-pressure and a SEARCH is then executed. The Interface Specification, section 4, answers it BUSY and keeps both flags, as for any ERROR answer. STATUS already shows ``search_busy`` low and ``candidates_valid`` high at that time. Section 5.3 accepts a SEARCH when no search or check is running, the BUSY code names only a running search or check, and the table of section 8 has no row for this case. Section 4 also says "arrives", while a command that arrives during back-pressure may stall in the input FIFO and be executed after the report has left.
     - medium
     - The RTL answers BUSY only while ``search_busy`` or ``ambiguity_busy`` is high, which STATUS shows: until the report's header is handed to the report queue, not until the report is transferred. The BUSY code of the Interface Specification, section 5, states that case as the RTL has it, and section 4 says "executed" for "arrives".
     - Bench run backpressure: SEARCH and AMBIGUITY executed while SEARCH_DONE and AMB_RESULT wait for the report queue are answered BUSY, and ``energy_clipped`` and ``map_clipped`` keep their values; with the report queued but not transferred, STATUS shows the unit idle and both commands are accepted (Verification Test Plan, section 3.4).
     - closed: passes at R = 8 and at R = 16 in runs r12 and release 1.5, and at 0.832 ns
   * - R4
     - The set path from map bank 0 runs from the pair flops beside the bank (``u_map0.saturated_pair[2]`` at 50.4, 5.7 um) to ``u_regs.map_clipped`` at 170.4, 89.6 um through five x1 spare gates, with slews up to 136 ps at SS. On the final database it keeps 433.4 ps of setup at SS (664.0 ps from ``added``) and 61.5 ps of hold at FF from ``added`` (97.1 ps from the pair flops). The pair flops' own inputs keep at least 113.7 ps of setup at SS (``u_map2.saturated_pair[5]``) against the release's aim of 100 ps, and the energy path into ``energy_clipped`` keeps 17.8 ps of hold at FF. The stage's setup and hold reports list only the ten worst paths of each group, so none of these paths appears in them.
     - low
     - None needed for timing. The run record of the change gives these figures beside the worst slacks.
     - Timing queries on the final database in both modes at SS and FF, and the timing checks of the change's sign-off run.
     - closed
   * - R5
     - The scan hop of ``u_map0.saturated_pair[1]`` runs from ``u_sequencer.lag[3]`` at 159.9, 76.7 um to the HB4 of group 22 at 26.6, 12.4 um, on to the flop at 50.4, 5.9 um, to the HB4 of group 2 at 40.6, 30.2 um and back to ``u_sequencer.lag[2]``. At SS, in both modes, the slew reaches 372.9 ps at ``u_sequencer.lag[2]/SI``, 368.6 ps at ``spare_g02_hb4/Y`` and 321.4 ps at ``spare_g22_hb4/A``, against the library limit of 320 ps. The final stage wrote these three violations to its electrical report and passed. Neither section 9 nor section 9.1 counts slew, capacitance or fanout among the proofs of a change, while sign-off checks them.
     - high
     - The proof of a change and the layout stage include the electrical checks on every changed net, and the stage stops on a violation. The hop is moved to a chain near map bank 0 (R6), or the long wire is driven by a spare BUFx4. The layout stage now drives every scan wire longer than 60 um from a spare BUFx4 beside its source and stops on any electrical violation.
     - Run r10: the final stage's electrical report is empty, and sign-off's electrical check passes.
     - closed
   * - R6
     - Section 9 has a new flop join the shortest chain whose nearest hop lies under the same clock gate, and three flops of one change take three chains. Section 9.1, step 3, joins it at the nearest hop of any chain that may still grow, with no bound on distance, and adds an HB4 on each side of a hop under another gate. With 30 flops for 16 chains the balance decides. ``u_map0.saturated_pair[1]`` and ``[2]`` went to chain 9 among the sequencer's ``lag`` flops, 180 um away, and their hops run 427 and 374 um as Manhattan sums through their HB4 cells. Ten of the 30 new flops have hops over 100 um, most of it to HB4 cells of distant groups, and chains 14 and 15 each took three flops of the change.
     - medium
     - Both sections give one rule. A flop joins the nearest hop under its own gate on a chain that may grow, within its unit's reach, and a hop under another gate only where none is found. Hold cells come from groups between the hop's ends. Section 9 drops the three-chain rule in favour of the balance of section 9.1. Section 9 now defers to section 9.1: the chains stay within one flop, nearest hop first with a hop under the flop's own gate preferred, and a wire over 60 um takes a buffer. The hops stay long where the balance sends a flop far.
     - Sections 9 and 9.1; run r10 patch report.
     - closed
   * - R7
     - The change cuts 30 hops, which moves the bit position and the inversion of every later flop on those chains. Sections 9 and 9.1 prove the change by equivalence with the patched RTL, masters and places against the base, and timing, and none of these checks the chain order. The change's chain report copies the first and last flop of the stitch stage and changes only the counts. A trace of the final netlist finds 16 chains from ``scan_in`` to ``scan_out`` of 799 or 800 flops, holding each of the 12,787 scan flops once, all 30 new flops among them, and no free spare. Every new flop's SE is driven from ``scan_en``. That shows structure only, and no document hands the new order to test.
     - medium
     - Section 9.1 names the scan shift simulation through every chain of the final netlist, and the chain check on the final layout, as proofs of the change. The hand-off carries the new chain order. Section 9.1 now names the own scan check, which shifts through every chain of the changed netlist, and the chain report with the new lengths.
     - Run r10: scan check PASS, 16 chains of 799 to 800 flops.
     - closed
   * - R8
     - After the change the spare report gives these largest distances to a group with a free flop: map 1 control 21.8 um and map 2 control 22.2 um against a reach of 15 um, map 1 data 28.0 um and map 2 data 29.4 um against 25 um, and sort control 26.1 um against 15 um (12.3 um before). In all, 148 flops lie beyond reach of a free spare flop and groups 13 and 16 hold none, yet the report still ends with "reach met", because it judges the groups as placed. Section 9.1 calls the distance after the change the figure that a later change starts from, but it sets no limit and no action. A fix of this change in map bank 1 or 2 would take flops 22 to 29 um away, with wires like those of R5.
     - medium
     - Among flops of nearly equal distance, step 3 takes the one whose loss keeps every unit within its reach, and the spare report marks each unit beyond reach after the change as a miss. Section 9 states the reach that a second change may count on.
     - The spare report's distances after the change, within reach for every unit.
     - open
   * - R9
     - The rule of an HB4 on each side of every hop under another gate took 34 of the 53 HB4 cells for 17 hops and left 19. HB4 is a group's only hold cell for the timing fixes that section 9 expects. None of the 19 groups that keep one lies below y = 56 um, where the map banks and their pair flops sit. The hops that took them keep 22.6 to 137.2 ps of shift hold at FF, while the hops under one gate keep 16.4 ps and more without any, so the rule spends them without a measurement.
     - medium
     - A hop takes hold cells only where its shift hold at FF on the extraction misses the 10 ps to which the ECO stage repairs, one cell at a time, as hold is repaired elsewhere (Design Specification, section 7).
     - The patch report with each hop's hold before and after its hold cells, and the spare report's count of free HB4 cells.
     - open
   * - R10
     - The patch report puts ``u_map0.added`` under ``sram_clock_gate_1`` and ``u_gate_map0.u_icg``, and ``u_energy.clipped`` under ``u_gate_array.u_icg`` and ``u_gate_energy.u_icg``. A trace of their clock pins meets only their own unit gate and buffers on the way to ``clk_core``. The pair flops are said to be under 37 gates, though each hangs on one fine gate of ``write_data`` (``clockgate$_729`` for ``u_map0.saturated_pair[4]``). The hop of ``u_regs.energy_clipped`` is said to lie under the unit's clock gate, while the flop sits on the ungated trunk and its hop under the array's gate. The rule that a new flop never takes an SRAM branch cannot be checked from this report.
     - low
     - The patch report gives, for each new flop, the gates on its clock path from leaf to root and the gate of each hop, both taken from a trace.
     - The patch report of the next run, compared with a clock trace.
     - open
   * - R11
     - At R = 8 a pass adds into 8 of the 16 fields of a word, and the adders of the other fields also see the broadcast energy. A carry taken without the field's enable would set ``map_clipped`` with no saturated add.
     - medium
     - Section 9.1 now hangs the pair flop's gate on the carry of the field that adds. In the netlist the inputs of the pair flops traced (map bank 0, pairs 0 and 4) read their two fields' ``add_enable`` registers, and the gates of every bank's pair flops take their enable from that bank's ``add_valid``.
     - Bench case with a field outside the pass's group near 65,535 and no saturating add, which must read ``map_clipped`` low.
     - closed
   * - R12
     - The final stage reports 2,355 hold cells, 2 of them ahead of SRAM inputs (HB3 cells ``hold5291`` and ``hold5292`` on ``wd_in[247]`` and ``wd_in[252]`` of ``u_map2.u_sram.u_macro``). A change in metal alone cannot have added them, so they belong to the base layout. Section 7 gives run r08 with no hold cell ahead of any macro input and does not say whether release 1.2 kept that.
     - low
     - Section 7 gives the hold census of run r09 and says whether hold cells ahead of map 2's inputs are accepted. The census of the base layout (``13_final`` of a rebuild, whose DEF equals run r09's byte for byte), by the class of the worst hold path through each cell, is: SRAM address, data and enables 2 (both on write data), SRAM read data 0, scan shift 1,326, ports 216, crossings timed in shift mode 154, other register paths 657, 2,355 in all, as in the record of run r09. The final layout of run r10 gives the same classes, with two scan-shift cells of ``u_array`` counted under ``u_map0`` and ``u_map2``. The two cells are HB3 cells that the ECO stage's hold repair on the extraction added (the detailed-route layout has neither), each between the inverter behind its write-data register (``u_map2.write_data[247]`` and ``[252]``) and the macro pin. The clock reaches these two registers 24 to 25 ps after the macro at FF, against the macro's lead of 42.7 ps, and the cells add 41.9 and 43.0 ps, so the two paths keep 52.4 and 54.0 ps of hold at FF on the base, and 10.5 and 11.0 ps with the cells' delays taken off, at the repair's aim of 10 ps. The macro's worst input hold, 20.6 ps at FF, lies on pins without a hold cell (the neighbouring bits 246, 248, 251 and 253 keep 20.9 to 22.7 ps), and its setup in at SS stays 596.5 ps. The two cells are accepted: they are the ECO stage's hold repair as section 7 describes it, one cell on each of two of the 256 write-data bits and no chain, with the lead inside 40 to 55 ps and no hold cell on any read data, and release 1.3 keeps the base's cells where they stand.
     - Hold census of the base and the final layout. Both censuses were made, and the paths timed on the base database in both modes at SS and FF.
     - closed: section 7 gives the census and the verdict

Two findings of the fourth review bear on this change. S4 stays open. The
change puts its flags into STATUS, whose CFG_DATA answer carries them in
value bits that are already registers (``answer_data[5]``, ``[6]`` and
``[8]`` were rewired), so it needed no report field. The bound that
section 9 states is untouched, no reserved report bit was kept as a flop,
and a status bit in WINDOW_DONE or SEARCH_DONE still cannot be built from
spares. Section 9 could direct such bits to STATUS. S5 is now answered in
the documents but not closed. Sections 9 and 9.1 state the proof of a
spare change, which is equivalence of the final netlist with the
resynthesized patched RTL and of the RTL with the patched RTL, a
``[frozen]`` section that keeps ports, placement, base layers, clock tree,
pins, pin order, outline and V7 to M9, and timing in both modes at every
corner. A change has been laid out by it. The review found the electrical checks
and the scan chains left out of the proof (R5 and R7), both since added.
The sign-off run of the change, run r10, judged ``frozen``, ``equiv``
and ``rtl`` and passed, which closes S5.

7. Sixth Review
===============

The sixth review read the requirements, the Design Specification with
its speed grade section (section 11, the grade's timing plan, and
sections 5 to 9 beneath it), the grade's limits, the timing of run r10
at 832 ps and the kit's Liberty views, and nothing else. It worked nine
cases through them with figures: the map update loop at SS with the
chosen Vt mix, the SRAM paths with the 40 to 55 ps lead, hold at FF with
SLVT cells, idle leakage against the 14% ratio, static IR drop with the
SRAM powers scaled by 1.2, the west inputs with 400 ps of input delay,
the released pins against the grade's new placement, the clock domain
crossings at the new clock ratio, and scan shift. It found the cases
below sound and the faults V1 to V5. The review of the grade's plan
before any design work gave G1 to G5, which stand in the same table.

.. table:: Cases found sound in the sixth review

   ==================  ====================================================================================
   Case                Figures
   ==================  ====================================================================================
   Map loop, SS        The worst end, -60.9 ps over 20 levels, needs 85.9 ps to +25 ps. SLVT cells are
                       18% faster at SS, so an SLVT path of 19 logic levels gains about 133 ps.
   SRAM paths          Setup into the macros keeps 245.9 ps at 832 ps and out of them 290.3 ps. The lead
                       window of 15 ps at FF is at most 40.5 ps at SS. Input hold at FF and read hold at SS
                       do not depend on the period.
   Hold at FF, SLVT    An SLVT write-data register at map 2 would cut input hold from 20.6 to 14.9 ps at
                       its lead, and to 11.9 ps at the 40 ps floor, which keeps the 5 ps guard band.
   Idle leakage        0.089 mW times (1 + 9.13 x 0.28) is 0.318 mW at the cap, and the ratio 11.68%, or
                       about 13.0% with a tree change as large as release 1.2's.
   West inputs         An input keeps 377.9 ps for its pin wire, buffer and logic, and an output 402 ps.
   Pins and placement  The port-register skew limit at ASAP7 is 30 ps, under 5% of 832 ps, so it is the
                       same as at 1.0 GHz.
   Crossings           A bound of 832 ps keeps the spread of a Gray pointer's bits under one source
                       period, and the first synchronizer stage keeps 705 ps at SS to resolve.
   Scan shift          Shift at 10 ns keeps 4,779.8 ps of setup at SS in run r10, and its hops run from QN
                       to SI with no logic.
   ==================  ====================================================================================

The findings are listed below with their fixes and covers. A finding
whose cover has not run and passed is marked open.

.. list-table:: Sixth review and the review of the grade's plan
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - G1
     - The released pins were placed beside their registers and the scan pins after the chain heads stitched by location. The grade's new placement moves those registers, so pins placed by the same queries would differ in place and order from release 1.3's, and a top built for one macro would not take the other.
     - high
     - The grade's floorplan stage copies every signal pin's layer, shape and place from release 1.3's final DEF and stops on a port that is missing there, doubled or of more than one shape. The scan chains are stitched to those pins (section 11.5).
     - The grade's ``frozen`` check of ports, pins, pin order and outline against release 1.3's final layout, run r11.
     - closed: run r11, frozen 7 of 7
   * - G2
     - The released constraints bound both FIFO directions and the reset inputs at 1000 ps. A Gray pointer launched on two core edges 832 ps apart, with bits arriving at 990 and 933 ps, can be sampled as a code that was never written.
     - medium
     - The func SDC derives the crossing and reset bounds from the core period (832 ps in the grade), and the grade's locked limits set the longest bound to 0.832 ns.
     - The grade's ``sdc`` and ``constrained`` checks, run r11.
     - closed: run r11, sdc 23 of 23 and constrained 19 of 19
   * - G3
     - A grade whose supply mesh moved would open or short a rail of a top built for the released macro, because the M9 straps are the abstract's supply pins. The die-area goal alone also accepts another aspect ratio.
     - medium
     - M8, V8 and M9 equal release 1.3's, and the outline is kept, both held by the grade's ``frozen`` check with no exception. The grade moves only its M5 pairs, below M8 (section 11.5).
     - The grade's ``frozen`` check with layers M8, V8 and M9 and the outline, run r11.
     - closed: run r11, frozen 7 of 7
   * - G4
     - At 0.833 ns the bench's half period rounds to a whole picosecond, so the clock runs at 834 ps while the bench divides by 0.833, and a trial read 98,484 cycles per window (latency 180) where the design takes about 98,364.
     - low
     - The grade's period is 0.832 ns, whose half period is exact.
     - The grade's bench at 0.832 ns: 16 of 16 runs pass, window of 98,364 cycles (goal ``window_latency_cycles``), run r11.
     - closed: run r11, latency 60 cycles
   * - G5
     - A grade closed at zero setup leaves no room for a change on spares, which cost release 1.3 6.8 ps of setup.
     - low
     - The grade's configuration holds setup at SS to at least +25 ps as a goal, and the routed repair aims at +40 ps. Section 11.6 says which path classes the spares can serve.
     - The grade's ``goals`` check and sign-off slack, run r11.
     - closed: run r11, setup +43.6 ps and hold +12.0 ps
   * - V1
     - Static IR drop has no margin figure. The macro powers rise from 44.0 to 52.8 mW and the standard cells from 20.9 to about 25.1 mW at full load, so every drop grows by about 1.2, and the grade meets 3% per rail only where release 1.3 stayed at 2.5% or less. The plan gives no drop figure for release 1.3.
     - medium
     - Release 1.3's drop is 0.93% on VDD and 0.96% on VSS (run r10), about 1.15% times 1.2, far under 3%, so no strap is added. The grade's own drop is given in its run record.
     - The grade's ``ir`` check, run r11.
     - closed: run r11, 1.12% on VDD and 1.02% on VSS
   * - V2
     - The Vt of flops, tree cells and hold cells was left open. At FF an SLVT SDFHx1 has a clock to QN 5 to 6 ps shorter, which would take an end at the FF hold WNS of 9.4 ps to about 2.5 ps, and SLVT hold cells leak ten times as much.
     - medium
     - Section 11.3 now states that flops, clock gates, the tree, the lead chains and every cell that the layout adds or resizes stay LVT, and SLVT comes from synthesis alone. Every layout stage bars SLVT, which the flow's stages had done all along, though a comment said otherwise.
     - Run r11's cells by Vt and type (SLVT only on combinational cells), and the grade's hold check at FF.
     - closed: run r11
   * - V3
     - The ``smp_*`` and ``pkt_*`` budgets count from the mean clock arrival at the port registers, which is each grade's own, so a top built for release 1.3 sees the difference in that arrival as a change of port timing.
     - medium
     - The Integration Notes, section 11, give both grades' mean arrivals at SS and FF and require that a top is timed with the chosen grade's timing models.
     - Run r11's port-register report against run r10's, and the grade's port budget check.
     - closed: run r11
   * - V4
     - Nothing checked the +25 ps setup floor: the grade's limits hold the IR drop, the window latency and the die area, and sign-off passes setup at 0 ps.
     - medium
     - The grade's configuration holds ``setup_slack_ns`` to at least 0.025 and ``hold_slack_ns`` to at least 0.005 as goals.
     - The grade's ``goals`` check, run r11.
     - closed: run r11, setup +43.6 ps and hold +12.0 ps
   * - V5
     - Section 11.3 called the LVT netlist's 50,011 placed cells over the ceiling, while the grade's limits set 100,000 cells (twice the estimate), so the reason given for the SLVT netlist did not hold.
     - low
     - Section 11.3 now names the 50,000 placed cells that the macro is planned for (section 2) as the figure that the LVT netlist would pass.
     - Section 11.3; run r11's cell count.
     - closed

8. Seventh Review
=================

The derivative ``cse_top_r16`` (Design Specification, section 12) was
reviewed twice. Before any design work, its plan was read against the
requirements, with the released design's specification, RTL, bench and
run records where figures were needed, and gave D1 to D3. After the
derivative's section of the Design Specification was written, a seventh
review read the requirements and that section alone. It worked eleven
cases through them with figures: the unload and energy path at one
result a cycle, the map loop with every field adding, the first
half-frame's clear, back-to-back windows, a core reset in mid-search,
the sample and reference fanouts to 64 cells, hold at FF, the idle
ratio, IR drop, scan chains of about 1,070 flops, and the outline and
pins. It found the cases below sound and the faults W1 to W5. It could
not decide the core reset, hold at FF, the idle ratio and IR drop from
the section alone. Their figures from run r12 are given in the second
table below.

.. table:: Cases found sound in the seventh review

   ==================  ====================================================================================
   Case                Figures
   ==================  ====================================================================================
   Unload and energy   64 results leave in 64 cycles, row h's four at cycles d + 4h to d + 4h + 3, no
                       earlier than h + d, when they are ready. The last leaves at d + 63, before row 15's
                       next result at d + 79, so one result register a cell suffices.
   Map loop            Bins 0 to 15 lie in word 2l and 16 to 31 in word 2l + 1 at both row counts, so the
                       field select and merge keep their depth. Each field takes four adds a pass.
   First half-frame    Each pass owns its word at R = 16, and zero in place of the read data clears all
                       16 fields.
   Back-to-back        The last pass of a window ends on map 2 and the next window starts on map 0, and a
   windows             word of a bank recurs at least six passes later.
   Fanouts             The samples pass down each column through one register a row and each row's
                       reference drives its four cells.
   Scan chains         17,093 flops give chains of 1,068 and 1,069 flops, 10.7 us a load at 100 MHz.
   Outline and pins    39,499.6 um2 of core at 54.00%, aspect 1.319; about 53 west, 140 north and 34 south
                       pins, each with several tracks.
   ==================  ====================================================================================

The cases that the section left open are answered by run r12 as listed
below.

.. table:: Cases of the seventh review answered by run r12

   ==================  ====================================================================================
   Case                Figures of run r12
   ==================  ====================================================================================
   Core reset          Bench run core_reset, with rst_core_n alone in mid-search, passes at R = 16 on the
                       RTL and on both netlists.
   Hold at FF          +11.9 ps at sign-off in both modes. The layout holds 3,882 hold cells, about 740 more
                       than release 1.3's 2,355 scaled by the registers, and none ahead of an SRAM input.
   Idle ratio          5.85% (2.18 mW idle, 37.29 mW at full load, own check), against 10.92% at R = 8.
   IR drop             0.96% on VDD and 1.03% on VSS, fed at the M9 pins.
   Half-frame strobe   The strobe is the port smp_hf_strobe, which the west group and the 400 ps budget
                       take.
   ==================  ====================================================================================

The findings are listed below with their fixes and covers. D1 to D3 are
those of the review of the derivative's plan.

.. list-table:: Seventh review and the review of the derivative's plan
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - D1
     - R is 8 where nothing is passed, and the bench reads R from the ID register while the latency goal is relative to it. A design file or synthesis call that lost the define would pass every check at eight rows and a window of 98,363 cycles, twice the derivative's, and the own checks, built without a define, would judge R = 8.
     - high
     - R is set once, as ``rows`` in the derivative's settings, and make passes it as CSE_ROWS to synthesis, the equivalence reference, the synthesis stamp and every simulator build of the RTL. The design file gives the same define. The locked limits hold the bench's row count at 16 (section 12.2).
     - The derivative's ``goals`` check reading rows 16 and the window, and the planted fault ``row_define_dropped``, which drops the define from the design file and must fail ``goals``.
     - closed: run r12, goals 5 of 5 with rows 16 and 92 cycles of latency. The command takes no fault on ``goals``, so the fault names ``rtl``, which catches it, and a run of ``goals`` on a copy without the define failed on rows 8; the command's limit stands in the pending list with a reason starting 'tool:'
   * - D2
     - At about 230 x 173 um the band between the reference and map macros holds about 8,600 um2 of rows, while the array alone needs about 8,700 um2 at a density of 0.64, and as at R = 8 its overflow would spread into the map channels, which hold the map update loop.
     - medium
     - The array's cells are held at global placement in a region of their own, sized from their area at 0.62: the strip between the capture macros and the first map channel and the middle band from the west, without the first reference channel's mouth (section 12.6).
     - Global placement with no array cell in a map channel and the region at 0.620, and the map loop's and unload's setup at SS on run r12.
     - closed: run r12, no named array cell in a map channel at either global placement, at detailed placement or on the final DEF, region at 0.620, map loop +161.7 ps and energy +101.2 ps at SS
   * - D3
     - The plan said that a pass covers all 32 hypotheses and that the latency grows by the array's skew. A pass covers one group of 16, so a window is 768 passes, and the latency grows by the 64-cycle unload of the last pass, to about 91 cycles.
     - low
     - Section 12.3 gives 768 passes and about 91 cycles.
     - The derivative's window figure less 49,152, run r12.
     - closed: run r12, 92 cycles
   * - W1
     - The array's region is taken away before legalization, and repair, hold insertion and detailed placement then move cells with no region. A boundary row at 0.62 has about 2.5 um2 free in 24 um, so legalization could push the overflow into the empty channel rows beside it, where the map loop runs.
     - medium
     - The floorplan check of the placed design counts the array's named cells in the map macros' pin channels and fails on any, for the derivative (planted case ``bad_array``). The same count is taken on the final layout for the run record.
     - ``make check-floorplan GRADE=r16`` on run r12, and the count on its final DEF.
     - closed: run r12, floorplan check 0 of 8,185 named array cells in the channels, and 0 on the final DEF
   * - W2
     - Only the design file and the equivalence reference catch a lost define. If the power check's RTL run lost it, the bench would run at eight rows and pass, and half the array would get no activity, and the X check would never bring rows 8 to 15 out of reset.
     - medium
     - The X check's RTL run compares ``cse_pkg::ROWS`` with the product's row count, which make passes, and the power check compares the row count that its RTL run reports. Both fail on a difference.
     - The planted faults ``xcheck_row_define_not_passed`` and ``power_row_define_not_passed``, which drop the define from the simulator builds, in the derivative's sign-off.
     - closed: run r12, faults
   * - W3
     - The plan quoted the window latency of 92 cycles as an average, against a limit that holds for every window.
     - low
     - The testbench fails any window over 786,432/R + 256 cycles, and section 12.3 says that the reported figure is the workload's last window.
     - Section 12.3; the bench's window check in every run that waits for windows.
     - closed
   * - W4
     - The registers were said to grow mostly in the MAC cells at 114 flops each and in the reference skew, which gives 4,568, more than the whole growth of 4,302.
     - low
     - Section 12.3 gives the growth by unit from both syntheses: 104 flops a MAC cell, 3,328 in the cells, 920 in the skew, 61 in the reference store and -7 elsewhere.
     - Section 12.3's table against the two synthesized netlists.
     - closed
   * - W5
     - The plan gave each map macro a 24 um channel, while map 2's is 23.51 um, and called 140,000 twice the estimate of 69,000.
     - low
     - Section 12.6 gives at least 23.43 um, the floor that the floorplan check holds, and section 12.5 calls the ceiling about twice the estimate.
     - Sections 12.5 and 12.6; the floorplan check's channel item.
     - closed

9. Eighth Review
================

The derivative's reference read path (Design Specification, section 13)
was reviewed from its plan before the RTL changed. The review read the
plan with the memories and the derivative's sections (sections 4 and
12), the reference store's RTL and the way the sequencer and the
ambiguity unit use it, the read path's fence stage and the record of run
r12. It took the macro's read clock-to-output at SS as 218 ps, from the
macro's timing view, which is typical only (section 4). It found the
cases below sound and the faults E1 to E5.

.. table:: Cases found sound in the eighth review

   ==================  ====================================================================================
   Case                Figures
   ==================  ====================================================================================
   Readers             A PSS read takes only roots 0 to 2 in the sequencer's WINDOW state, and an ambiguity
                       read only the ambiguity macro in its own states. Nothing reads a word back, and
                       neither reader needs more than its slice or byte.
   Selects             The group and the sequence are registers when the macro is read.
   Latency             The four cycles from request to output can be kept.
   Hold at FF          A select after the macro adds delay to the read data, so hold only gains.
   Four rows           R = 4 keeps the whole word.
   Crossing            A cut of about 120 wires is likely to clear an overflow of one track.
   ==================  ====================================================================================

The findings are listed below with their fixes and covers. A finding
whose cover has not run and passed is marked open.

.. list-table:: Eighth review
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - E1
     - Were the released statements put in a generate block on ROWS (``if (ROWS == 16) ... else begin : g_word``), synthesis would prefix the block's name to every register inside it, as in ``u_array.g_row[7].g_column[0].u_mac``, and the 256 read registers would become ``u_ref_store.g_word.read_word[*]``. The fence's query ``u_ref_store.read_word*`` would then miss them, and the fence would drop from 531 cells to about 275 with only a printed count. The placement would change, and the DEFs of runs r09, r10 and r11 would differ.
     - high
     - The structure is chosen by the package constant ``REF_READ_SPLIT``, derived from the row count, inside the released ``always_ff`` blocks. No generate scope is put around released statements, and the released register names stay. The placement stage stops when the fence's query finds no register (sections 13.2 and 13.3).
     - The md5 of the synthesized R = 8 netlists against release 1.5's before any layout, release 1.3's base and final DEFs and the grade's final DEF byte-equal, and the planted fault ``read_fence_no_register``, which renames the read registers under a generate scope and must fail ``make check-read-fence``.
     - closed: release 1.6 run, R = 8 netlists equal to release 1.5's (md5 2f323c0adf772af041d0214dc2db0f0c for the base, 0fcfa8da4070c16b48011038a277c77b for the 1.2 GHz grade), ``make check-read-fence`` fails on the planted fault, and the three released DEFs are byte-equal
   * - E2
     - A select written in the RTL is no physical boundary. At R = 16 the data input of ``read_word`` is one flat function of six data terms, which synthesis may map as AO222 over root 1's half and both halves of root 2. The fence pulls that driver into the first channel, so both halves of root 2 cross again. A byte select that ends at ``read_word`` likewise sends at least 16 wires.
     - medium
     - At R = 16 the read register is split by channel at t+3, 128 bits in each reference channel's mouth, and ``pss_reference`` and ``amb_reference`` take the OR of the halves at t+4 at the first channel's mouth. The latency stays four cycles (section 13.1).
     - A count of the nets between the two channels in the synthesized netlist, at most about 128 west and the select wires east, and the first global route.
     - closed: run r13, 128 nets west and 30 east from 8 registers, and no gcell edge over in the first global route or after its repair
   * - E3
     - The released store loads both outputs from ``read_word`` whatever macro was read, so after an ambiguity read ``pss_reference`` holds a slice of the ambiguity word. With the halves apart the outputs would hold zeros or old values in such cycles. No reader takes them then, but an equivalence of the released and the new RTL fails unless it is told so.
     - medium
     - The two kinds of read share the second channel's 128 bits, since they never coincide. Section 13.1 states that the outputs may differ from the released store's only in cycles that no reader takes. The locked testbench shows the function at the ports unchanged.
     - The locked testbench at R = 16 with the window at 49,244 cycles, and the derivative's equivalence of the netlist to the RTL.
     - closed: run r13, the locked testbench passes at R = 16 with a window of 49,244 cycles, and the derivative's equivalence passes
   * - E4
     - A 32-to-1 byte select takes three to five gate levels, and its five select bits and the group bit must reach the second channel and fan out to several hundred select inputs. The plan gave no figure for this path against the +25 ps floor.
     - medium
     - The select sits between the macro and its channel's register, with a one-hot decode of the sequence a cycle earlier where needed. The read path's setup at SS is recorded per stage (section 13.5).
     - The read path's setup at SS per stage in the run record.
     - closed: run r13, +566.4 ps from the macros through the byte select to the read registers and +637.6 ps from the read registers across to the output registers, at SS in the functional mode; synthesis built the decode itself, so no one-hot register was added
   * - E5
     - The plan counted 136 wires west and left out the select wires east and the 128 references out. With the split register the read path keeps about 392 flops, not 120 fewer.
     - low
     - Section 13.4 gives the nets west and east and the read path's registers from the synthesized netlist, and the scan and spare figures are taken from that netlist.
     - The synthesized netlist's register count and the scan chain lengths.
     - closed: run r13, 256 ``read_word``, 128 ``pss_reference`` and 8 ``amb_reference`` registers (392, as before), 6 pipeline registers fewer in all, and 16 scan chains of 1,067 to 1,068 flops
