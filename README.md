# Echizen-CSE

Echizen-CSE is the LTE cell-search correlator of a handset modem baseband,
built as one flat hard macro, `cse_top`, on ASAP7 at 1.0 GHz (SS, 0.63 V,
100 C). It captures a window of four-antenna samples, correlates it against
the three PSS roots at 32 frequency hypotheses in an 8 x 4 array of complex
multiply-accumulate cells, adds the energies of several half-frames into a
lag-by-bin map for each root, keeps the eight strongest candidates, and
checks each of them against SSS and CRS references. It holds about 49,000
placed standard cells, 1,325 of them spare cells for metal-only changes,
and nine SRAM macros.

![Placement of cse_top by unit](doc/placement-small.png)

The picture, made by `make placement-image`, shows the placed block of run
r09 (215 x 162 um) with its cells shaded by unit and the spare groups in
black. The map macros lie along the south edge, the reference macros along
the north edge and the capture macros at the west edge. The correlator
array fills the west half between them, and the packet bridge, sort and
control sit in the north-east. The reference store's read path sits in a
fence across the mouth of the first reference channel. The routed layout
of the same run, drawn by `make image`, is in `doc/layout.png`.

## Status

**Signed off.** The whole sign-off run of the routed layout of run r09
ended `SIGNOFF PASS cse_top: 30 passed; not applicable: frozen, antenna, levels, record`, in both modes (func and shift) at the slow, typical
and fast corners, with the record written by that run (`--record`). The
planted faults of the own checks and the committed hand-off views are
judged in it (`faults` 8 of 8, `rebuilt` 4 of 4), and the own checks
below pass. The hold slack keeps the 5 ps guard band in every mode and
corner, and every SRAM clock leads its registers by 42.7 to 50.9 ps at
the fast corner. One target of release 1.2 is missed and listed in
`signoff/pending`: the worst gcell edge at the mouth of the first
reference channel keeps no free track, against two, and 13 of the 16
trial layouts of the release overflowed, though run r09 routes clean
(Open items).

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
| Sign-off `utilisation_pct`, cells, taps and macros over the core (routed) | 73.2% |

## Targets and results

Every figure below comes from run r09, which built the RTL of commit
3b40db0 with the flow and constraints of commit 5849ce0, and from the
whole sign-off run of that layout, unless the row names another run.
Release 1.1 (run r08) is given beside the rows that release 1.2 changed.

| Target | Specification | Measured | r08 | Run |
|---|---|---|---|---|
| Clock clk_core | 1.0 GHz, setup uncertainty 30 ps, hold 8 ps; setup at least +100 ps at SS for this release | setup +116.3 ps (func, SS), hold +11.8 ps (FF) | +115.4 ps, +11.9 ps | r09 sign-off |
| Clock clk_fab | 500 MHz, setup uncertainty 60 ps, hold 8 ps | met within the figures above | met | r09 sign-off |
| Scan shift mode | 100 MHz; setup at least as in r08 for this release | setup +4.80 ns (SS), hold +11.8 ps (FF) | +4.64 ns | r09 sign-off |
| Hold guard band | 5 ps at sign-off in every mode and corner (Design Specification, section 7) | +11.8 ps at FF, +19.0 ps at TT, +33.8 ps at SS | +11.9, +19.5, +34.2 ps | r09 sign-off |
| SRAM clock lead | 40 to 55 ps at FF on the final extraction, each macro | 42.7 to 50.9 ps (102.2 to 121.4 ps at SS, estimates) | 42.4 to 48.4 ps | r09 flow |
| Hold cells | at most 5,000 | 2,355, two of them on SRAM write data | 2,828 | r09 census |
| Placed cells | at most 50,000 | 48,756, spares included | 47,224 | r09 sign-off |
| Spare cells | groups for metal-only changes, about 2% of cell area, every flop within reach (Design Specification, section 9) | 1,325 cells in 53 groups, 183.9 um2 (2.13%), reach met | none | r09 spare report |
| Derates | 5% OCV, 10% on the typical-only SRAMs | `sdc` items pass | pass | r09 sign-off |
| West budgets (`smp_`) | 400 ps in and out | met | met | r09 sign-off |
| North budgets (`pkt_`) | 900 ps in and out | met | met | r09 sign-off |
| Row count | 4 to 16, nearest 50,000 cells | R = 8 | R = 8 | synth-rows |
| Throughput | 98,304 cycles per window at R = 8 | 98,363 cycles from last sample to WINDOW_DONE | same | r07 bench, RTL unchanged |
| Window latency | at most 256 cycles over 786,432/R | 59 cycles | same | r07 bench, RTL unchanged |
| Outline | 4:3 at 54% starting utilization, die 34,800 to 34,940 um2 | 215.244 x 162.000 um (34,869.5 um2), 53.9% before the spares | same | r09 |
| Global routing | no gcell edge over its derated capacity, in every trial layout of this release | **missed** for the trials: none in r09, but 13 of 16 trial layouts overflowed by 1 to 21 tracks | none | r09 flow and trials |
| Margin at the first reference channel's mouth | worst gcell edge at least 2 tracks under its derated capacity | **missed**: 0 free horizontal, 2 free vertical | 0 and 0 | r09 channel margin |
| Layers | signals M1 to M7, power M8 and M9 | no signal wire above M7 | same | r09 sign-off |
| SLVT share | at most 28% of cells | 0% (0 of 48,756 cells) | 0% | r09 own check |
| Static IR drop | at most 3% per rail | 0.93% on VDD (6.5 mV), 0.96% on VSS, fed at the M9 pins | 1.10%, 1.02% | r09 sign-off |
| Idle power | at most 14% of full load, clock tree included | 10.90% (2.27 mW idle, 20.85 mW full load, estimate) | 9.89% | r09 own check |
| Full scan | 16 balanced chains, clock gating throughout | 16 chains of 797 to 798 flops, shift simulation passes; spare flops off the chains | same | r09 own check |
| Timing models | no more optimistic than flat timing | model less flat -5.83 to -0.04 ps | -3.81 to -0.04 ps | r09 views |
| DRC and LVS | no class of error beyond a stock block's | 0 violations (39,310 stock markers not judged), LVS 7 of 7 | 0 violations, LVS 7 of 7 | r09 sign-off |
| Coverage | 90% lines and branches | 99.7% lines, 99.3% branches | same | r09 sign-off |
| Mutants | 85% of all, 70% of control | 93.3% and 90.0% | same | r09 sign-off |

Power at the typical corner over the sustained workload is 79.8 mW (r08:
79.3 mW), of which the SRAM estimate is the larger part. The SRAM timing
views are typical only, so every figure on a path through an SRAM is an
estimate.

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

## Release 1.2

Release 1.2 adds spare cells for metal-only changes and moves the
reference store's read path into a fence across the mouth of the first
reference channel, with the same RTL (commit 3b40db0) in the frozen
outline. A stage after placement places 53 groups of 25 fixed,
dont-touch spare cells, each flop of the design within 15 um of a group
with a free flop in control logic and within 25 um elsewhere, with every
input tied low by the group's tie cell and every output open (Design
Specification, section 9; Integration Notes, section 7). The fence ends
the overflow at root 1's corner that the spares brought back, and the
routed repair now aims setup at 110 ps to win back what the fence cost
the array. The run record is `runs/r09-spares-and-channel.rst`, and the
fourth design review (`doc/design_review.rst`, section 5) covers the
spare plan and the fence.

The figures above are those of run r09 and its whole sign-off run.
Release 1.2 is commit 0d6f256, which holds them, tag `release-1.2`. A
fresh clone of it ran `make signoff THREADS=8` with an empty `build/`
and ended `SIGNOFF PASS cse_top: 31 passed; not applicable: frozen,
antenna, levels`, with the record check comparing its figures to those
of run r09 (22 of 22), in 88 minutes (`runs/release-1.2.rst`).

## Release 1.1

Release 1.1 is commit 1a5752f (run r08), tag `release-1.1`, signed off by
a fresh clone's `make signoff` (`runs/release-1.1.rst`). Its figures
stand beside those of release 1.2 in the table of targets.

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
| `make place` | floorplan, power grid, scan swap and stitching, placement, spare cells |
| `make route`, `make eco`, `make final`, `make gds` | clock tree, repair, routing, repair on the routed layout, fill, GDS |
| `make image`, `make placement-image` | the layout picture and the placement picture by unit |
| `make views` | the hand-off views and their read-back checks |
| `make hold-census` | the hold cells of the final layout by path class and unit |
| `make spare-report` | the spare cells by type and group, their ties and each unit's reach to a free spare flop |
| `make channel-margin` | the free tracks of the gcell edges at the first reference channel's mouth |
| `make checks` | the own checks: reset X check, scan shift, power ratio, SLVT share and figures, spare report |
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

| Check | Script | Result (run r09) |
|---|---|---|
| Four-state outputs after reset, RTL and final netlist | `make check-xcheck` | no unknown control output in 600 cycles after reset |
| Scan shift through all 16 chains, final netlist | `make check-scan` | 16 chains, longest 798 flops |
| Idle to full-load standard-cell power | `make check-power-ratio` | 10.90% (2.27 mW idle, 20.85 mW full load, estimate) |
| SLVT share, placed cells, utilization, skew and insertion delay | `make check-slvt` | 0% SLVT, 48,756 cells, 53.9% |
| Spare cells: ties, open outputs, fixed placement, reach | `make spare-report` | 1,325 cells in 53 groups, connectivity clean, reach met |
| Floorplan and scan targets of the placed design | `make check-floorplan` | 9 of 9 |
| Equivalence of the placed netlist, spares in it | `make equivalence` | proved equal to the RTL |

`make hold-census` counts the hold cells of the final layout by path class
and unit, and `make channel-margin` the free tracks at the first
reference channel's mouth. They are reports, not checks.

Flat timing across a hierarchy does not apply to `cse_top`. The macro is
hardened as one flat level with no hardened block inside it, so the
sign-off timing run already times every path, those through the SRAM
macros included, in one flat database.

## Open items

These points were found and left open. Only the first is a target of
the release; its margin part stands in `signoff/pending`. None of them fails a
check of the specification.

- The worst gcell edges at the mouth of the first reference channel keep
  no free horizontal track and two free vertical tracks, against the
  release's target of two. Sixteen trials moved the read multiplexers,
  kept rows free, mirrored the reference macros, limited the density and
  lowered the derating. The fence across the mouth is the only change
  that routed clean, and it gave the best figure. What limits it is the
  east-west capacity between the two reference channels, which a write
  bus and a read bus of 256 bits each share with the array's wires
  (`runs/r09-spares-and-channel.rst`, section 3). The same target asked
  that every trial layout of the release route with no overflow: 13 of
  the 16 trials overflowed by 1 to 21 tracks, so that part is missed too,
  though run r09 routes clean.
- The routed-repair stage's incremental global route leaves 7 gcell
  edges 7 tracks over their derated capacity (the router reports free
  tracks on each), and detailed routing then ends with no violation. The
  global-route stage itself ends with none. Release 1.1's layout was not
  read for this (`runs/release-1.2.rst`, section 4).
- No metal-only change has yet been made with the spares. The procedure
  of the Design Specification, section 9, is untried, and a status bit
  in a report needs a report field that the frozen RTL provides (design
  review S4, S5).
- Two hold cells sit on a root macro's write data, where release 1.1 had
  none. Input hold at the fast corner stays at 20.6 ps or more.
- A chain can only slow its SRAM branch. A macro whose root tap leads by
  less than 40 ps on the extraction stops the flow in the ECO stage, and no
  automatic remedy follows (design review T3). Trial r09n stopped on map
  2 at 39.7 ps.
- The idle to full-load ratio rose from 9.89% to 10.90%, with 0.27 mW
  more clock-tree power at idle, whose cause was not analyzed. The spares
  draw 1.8 uW of leakage.
- The static drop fell to 0.93% on VDD and 0.96% on VSS (release 1.1: 1.10% and 1.02%); the VSS peak sits at the SRAM branch drivers beside the root gates.
- The map macros' channels are 23.75 um and 23.97 um wide, 0.25 um and
  0.03 um less than the nominal 24 um, because pin edges move onto the
  router's gcell grid. The floorplan check allows one gcell less.

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | Design Specification: sizing, floorplan, clocking and test |
| `doc/interface.rst` | Interface Specification: ports, registers, packets and every outcome at the ports |
| `doc/integration.rst` | Integration Notes: outline, pins, supplies, clocks, resets, scan, spare cells, current, views |
| `doc/verification.rst` | testbench and test plan |
| `doc/design_review.rst` | faults found in the plan, their fixes and covering runs |
| `runs/` | table of runs (`runs.csv`), a record of each run that decided something, the power reports (`power.rst`) and the sign-off figures (`signoff.csv`) |
| `tools/README.rst` | tools, versions and which tool runs each step |
