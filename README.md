# Echizen-CSE

Echizen-CSE is the LTE cell-search correlator of a handset modem baseband,
built as one flat hard macro, `cse_top`, on ASAP7 at 1.0 GHz (SS, 0.63 V,
100 C). It captures a window of four-antenna samples, correlates it against
the three PSS roots at 32 frequency hypotheses in an 8 x 4 array of complex
multiply-accumulate cells, adds the energies of several half-frames into a
lag-by-bin map for each root, keeps the eight strongest candidates, and
checks each of them against SSS and CRS references. It holds about 47,000
placed standard cells and nine SRAM macros.

![Placement of cse_top by unit](doc/placement-small.png)

The picture, made by `make placement-image`, shows the placed block of run
r08 (215 x 162 um) with its cells shaded by unit. The map macros lie along
the south edge, the reference macros along the north edge and the capture
macros at the west edge. The correlator array fills the west half between
them, and the packet bridge, sort and control sit in the north-east. The
routed layout of the same run, drawn by `make image`, is in
`doc/layout.png`.

## Status

**Signed off.** The whole sign-off run of the routed layout of run r08
ended `SIGNOFF PASS cse_top: 30 passed; not applicable: frozen, antenna,
levels, record`, in both modes (func and shift) at the slow, typical
and fast corners, with the record written by that run (`--record`). The
planted faults of the own checks and the committed hand-off views are
judged in it (`faults` 7 of 7, `rebuilt` 4 of 4), and the own checks below
pass. The hold slack keeps the 5 ps guard band in every mode and corner,
every SRAM clock leads its registers by 42.4 to 48.4 ps at the fast
corner, and no hold cell sits on an SRAM path.

RTL freeze is declared at commit 3b40db0, and from here on an RTL change
needs a reason from a report, a review or a failing test. The outline is
frozen in the layout settings, and the floorplan stops when a netlist
starts outside 50% to 58% utilization.

| Figure | Value |
|---|---|
| Die | 215.244 x 162.000 um |
| Core | 213.084 x 159.840 um, 34,059 um2 |
| Macros with 2 um halos | 19,309 um2 |
| Standard cells after the scan swap | 7,947 um2 |
| Starting utilization, cells over the core less macros and halos | 53.9% |
| Sign-off `utilisation_pct`, cells, taps and macros over the core (routed) | 72.5% |

## Targets and results

Every figure below comes from run r08, which built the RTL of commit
3b40db0 with the flow and constraints of commit a75a40e, and from the
whole sign-off run of that layout, unless the row names another run.
Release 1.0 (run r07) is given beside the rows that release 1.1 changed.

| Target | Specification | Measured | r07 | Run |
|---|---|---|---|---|
| Clock clk_core | 1.0 GHz, setup uncertainty 30 ps, hold 8 ps; setup at least +100 ps at SS for this release | setup +115.4 ps (func, SS), hold +11.9 ps (FF) | +116.2 ps, +10.9 ps | r08 sign-off |
| Clock clk_fab | 500 MHz, setup uncertainty 60 ps, hold 8 ps | met within the figures above | met | r08 sign-off |
| Scan shift mode | 100 MHz | setup +4.64 ns (SS), hold +11.9 ps (FF) | +4.78 ns | r08 sign-off |
| Hold guard band | 5 ps at sign-off in every mode and corner (Design Specification, section 7) | +11.9 ps at FF, +19.5 ps at TT, +34.2 ps at SS | +10.9, +18.5, +27.1 ps | r08 sign-off |
| SRAM clock lead | 40 to 55 ps at FF on the final extraction, each macro | 42.4 to 48.4 ps (99.5 to 122.9 ps at SS, estimates) | 53.1 to 101.7 ps | r08 flow |
| Hold cells | at most 5,000 | 2,828, none on an SRAM path | 9,653 | r08 census |
| Placed cells | at most 50,000 | 47,224 | 53,997 | r08 sign-off |
| Derates | 5% OCV, 10% on the typical-only SRAMs | `sdc` items pass | pass | r08 sign-off |
| West budgets (`smp_`) | 400 ps in and out | met | met | r08 sign-off |
| North budgets (`pkt_`) | 900 ps in and out | met | met | r08 sign-off |
| Row count | 4 to 16, nearest 50,000 cells | R = 8 | R = 8 | synth-rows |
| Throughput | 98,304 cycles per window at R = 8 | 98,363 cycles from last sample to WINDOW_DONE | same | r07 bench, RTL unchanged |
| Window latency | at most 256 cycles over 786,432/R | 59 cycles | same | r07 bench, RTL unchanged |
| Outline | 4:3 at 54% starting utilization, die 34,800 to 34,940 um2 | 215.244 x 162.000 um (34,869.5 um2), 53.9% | same | r08 |
| Global routing | no gcell edge over its derated capacity | none | none | r08 flow |
| Layers | signals M1 to M7, power M8 and M9 | no signal wire above M7 | same | r08 sign-off |
| SLVT share | at most 28% of cells | 0% (0 of 47,224 cells) | 0% | r08 own check |
| Static IR drop | at most 3% per rail | 1.10% on VDD (7.7 mV), 1.02% on VSS, fed at the M9 pins | 1.05% | r08 sign-off |
| Idle power | at most 14% of full load, clock tree included | 9.89% (2.01 mW idle, 20.36 mW full load, estimate) | 9.62% | r08 own check |
| Full scan | 16 balanced chains, clock gating throughout | 16 chains of 797 to 798 flops, shift simulation passes | same | r08 own check |
| DRC and LVS | no class of error beyond a stock block's | 0 violations (38,776 stock markers not judged), LVS 7 of 7 | 0 violations, LVS 7 of 7 | r08 sign-off |
| Coverage | 90% lines and branches | 99.7% lines, 99.3% branches | same | r08 sign-off |
| Mutants | 85% of all, 70% of control | 93.3% and 90.0% | same | r08 sign-off |

Power at the typical corner over the sustained workload is 79.3 mW (r07:
80.2 mW), of which 61.8 mW is the SRAM estimate. The SRAM timing views are typical
only, so every figure on a path through an SRAM is an estimate.

## Hand-off views

`make views` builds every view from the final layout into `build/views/`,
and reads each one back. The abstract and the three timing models are
committed in `views/`, and the sign-off's `rebuilt` check proves them
equal to the ones just built. The Integration Notes (`doc/integration.rst`)
describe pins, supplies, clocks, resets, scan and the current per rail.

| View | File | Make target |
|---|---|---|
| Merged GDS, SRAMs as empty placed cells | `build/views/cse_top.gds` | `make views` |
| Abstract LEF, pins on M4 and M5, supplies on M9, M1 to M8 closed | `build/views/cse_top.lef`, committed as `views/cse_top.lef` | `make views`, `make views-copy` |
| Timing models at SS, TT and FF | `build/views/cse_top_{ss,tt,ff}.lib`, committed in `views/` | `make views`, `make views-copy` |
| Netlist without and with taps and fill | `build/views/cse_top.v`, `cse_top_physical.v` | `make views` |
| Parasitics at SS, TT and FF | `build/views/cse_top_{ss,tt,ff}.spef` | `make views` |
| Stand-alone constraints by mode and corner | `build/views/cse_top_{func,shift}_{ss,tt,ff}.sdc` | `make views` |
| Idle and full-load power reports | `build/power/idle.rpt`, `build/power/load.rpt` | `make power-reports` |
| Read-back checks on damaged copies | | `make views-selftest` |

## Release 1.1

Release 1.1 recovers the area and power that release 1.0 spent on hold
cells, with the same RTL (commit 3b40db0) in the frozen outline. Each SRAM
clock branch has its own delay chain, sized by timing queries to a lead of
47.5 ps at the fast corner, and the ECO stage sizes the chains again on
the routed extraction and stops the flow on any lead outside 40 to 55 ps.
The scan chains run through each unit's flops, and within a unit each
clock gate's flops, in turn. Hold repair uses longer cells. The hold cells
fell from 9,653 to 2,828, the placed cells from 53,997 to 47,224 and the
standard-cell power at full load from 21.31 to 20.36 mW. The timing models
now read no more slack than the block at any port check, resets included.
The run record is `runs/r08-leads-and-hold.rst`, and the third design
review (`doc/design_review.rst`, section 4) covers the changed clock plan.

**Release 1.1 is commit 1a5752f, and it is signed off.** A fresh clone of
that commit, with an empty `build/`, ran `make signoff THREADS=8` in 68
minutes. It rebuilt every stage, the hand-off views and the own checks,
and the whole sign-off ended `SIGNOFF PASS cse_top: 31 passed; not
applicable: frozen, antenna, levels`, with the record of run r08 judged
(`record` 22 of 22), the committed views proved equal to the rebuilt ones
(`rebuilt` 4 of 4) and the seven planted faults caught (`faults` 7 of 7).
Its DEFs, final netlist and views equal those of run r08 byte for byte,
and every figure above is that run's (`runs/release-1.1.rst`).

## Release 1.0

Release 1.0 is commit b7db414 (run r07), signed off by a fresh clone's
`make signoff` (`runs/release-1.0.rst`). Its figures stand beside those of
release 1.1 in the table of targets.

## Build and test

The test command is `make test`, which `.ci/run` calls on every landing. It
runs the reference model's tests, the testbench with coverage and mutants
through the sign-off command, the flow through detailed placement, the
floorplan and scan check, the equivalence check of the placed netlist, and
the early sign-off of the placed design. It takes about 20 minutes.

| Target | What it builds or checks |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, power grid, scan swap and stitching, placement |
| `make route`, `make eco`, `make final`, `make gds` | clock tree, repair, routing, repair on the routed layout, fill, GDS |
| `make image`, `make placement-image` | the layout picture and the placement picture by unit |
| `make views` | the hand-off views and their read-back checks |
| `make hold-census` | the hold cells of the final layout by path class and unit |
| `make checks` | the own checks: reset X check, scan shift, power ratio, SLVT share and figures |
| `make checks-selftest`, `make views-selftest` | each own check on a planted bad input, which it must fail |
| `make equivalence`, `make equivalence-selftest` | equivalence of the placed netlist, and its check on an inverted output |
| `make signoff` | every stage from the RTL to the GDS, the views and the own checks, then the whole sign-off run |

`make signoff` needs about 25 GB and takes about an hour and a half on 8
threads. The build folder is `build/`, which is never committed.

## Tools

The project needs the installed `signoff` command, which is its sign-off.
It also needs synthesis, the router, the simulator and the equivalence
checker that `tools/README.rst` names, with their versions and the step
that each one runs. Everything that names them stays in `tools/`. OpenROAD
draws the layout picture, OpenSTA reads back the views' models and
constraints, KLayout's Python module merges the GDS and draws the
placement picture, and the sign-off command builds the testbench in
Verilator. `.ci/run` installs pytest.

## Own checks

The sign-off command makes every check of the specification but these,
which the project's own scripts cover (`scripts/checks.mk`). Each one is
entered with its planted bad input as a `[[fault]]` of the sign-off
configuration, so the sign-off's `faults` check shows it failing there.

| Check | Script | Result (run r08) |
|---|---|---|
| Four-state outputs after reset, RTL and final netlist | `make check-xcheck` | no unknown control output in 600 cycles after reset |
| Scan shift through all 16 chains, final netlist | `make check-scan` | 16 chains, longest 798 flops, 1,660 shift cycles |
| Idle to full-load standard-cell power | `make check-power-ratio` | 9.89% (2.01 mW idle, 20.36 mW full load, estimate) |
| SLVT share, placed cells, utilization, skew and insertion delay | `make check-slvt` | 0% SLVT, 47,224 cells, 53.9%, clk_core latency up to 261 ps (the SRAM clocks lead) |
| Floorplan and scan targets of the placed design | `make check-floorplan` | 9 of 9 |
| Equivalence of the placed netlist | `make equivalence` | proved equal to the RTL |

`make hold-census` counts the hold cells of the final layout by path class
and unit. It is a report, not a check.

Flat timing across a hierarchy does not apply to `cse_top`. The macro is
hardened as one flat level with no hardened block inside it, so the
sign-off timing run already times every path, those through the SRAM
macros included, in one flat database.

## Open items

These points were found and left open. None of them fails a check of
the specification.

- Shift setup at the slow corner is +4.64 ns against +4.78 ns in release
  1.0. The worst path runs into a lockup latch that captures on the half
  cycle, from a flop whose output drives a buffer tree. Two trials that
  restored it cost functional setup (+92.0 ps) or one to two tracks of
  global routing (`runs/r08-leads-and-hold.rst`, section 4).
- Global routing ends with no overflow on r08, but two of the four trial
  layouts of this release overflowed by one or two tracks at the mouth of
  the first reference channel, where the read data of the two reference
  channels meet under the middle reference macros. Small changes ahead of
  routing move the result.
- A chain can only slow its SRAM branch. A macro whose root tap leads by
  less than 40 ps on the extraction stops the flow in the ECO stage, and no
  automatic remedy follows (design review T3). The tree stage warns.
- 2,828 hold cells remain, on scan shift (1,522), other register paths
  (707), crossings timed in shift mode (307) and ports (292). Their causes
  are read in the run record, and none was changed beyond the scan order.
- The static drop on VDD rose from 0.98% to 1.10%, beside the SRAM branch
  drivers and their delay chains next to the root gates. It stays far
  under the 3% limit.
- The map macros' channels are 23.75 um and 23.97 um wide, 0.25 um and
  0.03 um less than the nominal 24 um, because pin edges move onto the
  router's gcell grid. The floorplan check allows one gcell less.
- The pin-edge strips are placement keep-outs in effect, since the placer
  takes their density limit as a blockage.
- The idle power ratio rests on typical-only SRAM views and leaves the
  SRAM estimates out, so it is an estimate.
- The correlator array has no placement region. It lies as one block in
  the west half, half of it in the middle band, and its fanouts are short
  (Design Specification, section 6.2).
- Four mutants survive that no functional run can see, and the test plan
  (`doc/verification.rst`, section 8) gives the reason for each.
- The timing models are pessimistic by up to 3.8 ps at the longest input
  port nets, measured with the stand-alone constraints' BUFx2 drivers
  only. The stand-alone constraints leave shift timing to the layout
  tool, since OpenSTA passes no clock edge through a clock gate whose test
  enable is high (Integration Notes, section 4).

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | Design Specification: sizing, floorplan, clocking and test |
| `doc/interface.rst` | Interface Specification: ports, registers, packets and every outcome at the ports |
| `doc/integration.rst` | Integration Notes: outline, pins, supplies, clocks, resets, scan, current, views |
| `doc/verification.rst` | testbench and test plan |
| `doc/design_review.rst` | faults found in the plan, their fixes and covering runs |
| `runs/` | table of runs (`runs.csv`), a record of each run that decided something, the power reports (`power.rst`) and the sign-off figures (`signoff.csv`) |
| `tools/README.rst` | tools, versions and which tool runs each step |
