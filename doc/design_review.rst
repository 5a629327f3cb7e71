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
