# Echizen-CSE

Echizen-CSE is the LTE cell-search correlator of a handset modem baseband,
built as one flat hard macro, `cse_top`, on ASAP7 at 1.0 GHz (SS, 0.63 V,
100 C). It captures a window of four-antenna samples, correlates it against
the three PSS roots at 32 frequency hypotheses in an 8 x 4 array of complex
multiply-accumulate cells, adds the energies of several half-frames into a
lag-by-bin map for each root, keeps the eight strongest candidates, and
checks each of them against SSS and CRS references. It holds about 49,000
placed standard cells, 1,325 of them spare cells for metal-only changes,
and nine SRAM macros. Release 1.3 adds clip flags to STATUS and a revision
to ID by a metal-only change on the layout of release 1.2.

![Placement of cse_top by unit](doc/placement-small.png)

The picture, made by `make placement-image`, shows the placed block of run
r10 (215 x 162 um) with its cells shaded by unit and the spare cells in
black; the 30 spare flops that the change turned into registers carry
their units' colours. The map macros lie along the south edge, the reference macros along
the north edge and the capture macros at the west edge. The correlator
array fills the west half between them, and the packet bridge, sort and
control sit in the north-east. The reference store's read path sits in a
fence across the mouth of the first reference channel. The routed layout
of the same run, drawn by `make image`, is in `doc/layout.png`.

## Status

**Signed off.** The whole sign-off run of the routed layout of run r10
ended `SIGNOFF PASS cse_top: 31 passed; not applicable: antenna, levels, record`, in both modes (func and shift) at the slow, typical
and fast corners, with the record written by that run (`--record`). The
`frozen` check judges the layout against the base layout of release 1.2
and passes: the same cells in the same places, fill and taps included,
the same ports, pins and outline, and V7, M8, V8 and M9 unchanged, with
the new registers' clock pins as the only listed exception. `equiv`
proves the final netlist equal to the resynthesized patched RTL and `rtl`
to the patched RTL. The planted faults of the own checks and the
committed hand-off views are judged in the same run (`faults` 8 of 8,
`rebuilt` 4 of 4), and the own checks below pass. The hold slack keeps
the 5 ps guard band in every mode and corner, and every SRAM clock leads
its registers by 43.0 to 51.3 ps at the fast corner. The target of
release 1.2 that was missed stays in `signoff/pending`: the worst gcell
edge at the mouth of the first reference channel keeps no free track,
against two, on the base layout that release 1.3 keeps (Open items).

RTL freeze is declared at commit 3b40db0, and from here on an RTL change
needs a reason from a report, a review or a failing test. The clip status
change of release 1.3 has one: the testbench's run `clip` fails on the
RTL of release 1.2, whose STATUS shows nothing after a search that clips
(`runs/r10-clip-status-eco.rst`, section 1). `rtl/` holds the patched
RTL, and the base RTL is `rtl/` with `eco/clip_status.patch` taken out
again, which the build does itself (Design Specification, section 9.1). The outline is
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

Every figure below comes from run r10, which rebuilt the layout of
release 1.2 from its base RTL (commit 3b40db0, kept as the patch of
commit 6a144a6) and wired the clip status change on it with the flow of
commit cafc2b9, and from the whole sign-off run of that layout, unless
the row names another run. Release 1.2 (run r09, the base) is given
beside each row. Release 1.3 gives no margin away against release 1.2.

| Target | Specification | Measured | r09 | Run |
|---|---|---|---|---|
| Metal-only change | base layers, placement, ports, pins and outline of release 1.2 kept | `frozen` 12 of 12 items; no cell resized or moved, the 30 spare flops renamed to their registers counted as removed and added by name (listed); 417 nets rerouted; masks M1 to M7 and V1 to V6 changed, V7 to M9 kept | -- | r10 sign-off, mask-diff |
| Function | STATUS[6:5] and ID[11:8] as the Interface Specification, section 4 | new bench runs `clip` and `clip_cases` pass, at RTL and on both netlists | -- | r10 sign-off |
| Clock clk_core | 1.0 GHz, setup uncertainty 30 ps, hold 8 ps; setup at least +100 ps at SS | setup +109.5 ps (func, SS), hold +9.3 ps (FF) | +116.3 ps, +11.8 ps | r10 sign-off |
| Clock clk_fab | 500 MHz, setup uncertainty 60 ps, hold 8 ps | met within the figures above | met | r10 sign-off |
| Scan shift mode | 100 MHz; setup at least +4.64 ns | setup +4.80 ns (SS) | +4.80 ns | r10 sign-off |
| Hold guard band | 5 ps at sign-off in every mode and corner (Design Specification, section 7) | +9.3 ps at FF, +14.9 ps at TT, +28.1 ps at SS | +11.8, +19.0, +33.8 ps | r10 sign-off |
| SRAM clock lead | 40 to 55 ps at FF on the final extraction, each macro | 43.0 to 51.3 ps | 42.7 to 50.9 ps | r10 flow |
| Hold cells | at most 5,000 | 2,355 (no cell added), two of them on SRAM write data | 2,355 | r10 flow |
| Placed cells | at most 50,000 | 48,756, spares included | 48,756 | r10 sign-off |
| Spare cells | about 2% of cell area, every flop within reach of a group as placed (Design Specification, section 9) | 158 used in 36 groups, 129 free flops left, reach met | 1,325 cells, 159 free flops | r10 spare report |
| Derates | 5% OCV, 10% on the typical-only SRAMs | `sdc` items pass | pass | r10 sign-off |
| West budgets (`smp_`) | 400 ps in and out | met | met | r10 sign-off |
| North budgets (`pkt_`) | 900 ps in and out | met | met | r10 sign-off |
| Row count | 4 to 16, nearest 50,000 cells | R = 8 | R = 8 | synth-rows |
| Throughput | 98,304 cycles per window at R = 8 | 98,363 cycles from last sample to WINDOW_DONE | same | r10 bench |
| Window latency | at most 256 cycles over 786,432/R | 59 cycles | same | r10 bench |
| Outline | 4:3 at 54% starting utilization, die 34,800 to 34,940 um2 | 215.244 x 162.000 um (34,869.5 um2), 53.9% before the spares | same | r10 |
| Global routing | no gcell edge over its derated capacity | none in the base; the change's routing ends with no violation | none | r10 flow |
| Margin at the first reference channel's mouth | worst gcell edge at least 2 tracks under its derated capacity | **missed**: 0 free horizontal, 2 free vertical, on the base that release 1.3 keeps | 0 and 2 | r09 channel margin |
| Layers | signals M1 to M7, power M8 and M9 | no signal wire above M7 | same | r10 sign-off |
| SLVT share | at most 28% of cells | 0% (0 of 48,756 cells) | 0% | r10 own check |
| Static IR drop | at most 3% per rail | 0.93% on VDD (6.5 mV), 0.96% on VSS, fed at the M9 pins | 0.93%, 0.96% | r10 sign-off |
| Idle power | at most 14% of full load, clock tree included, from the testbench's own activity | 10.92% (2.28 mW idle, 20.87 mW full load, estimate) | 10.90% | r10 own check |
| Full scan | 16 balanced chains, clock gating throughout | 16 chains of 799 to 800 flops, shift simulation passes; the 30 new flops on the chains | 797 to 798 | r10 own check |
| Timing models | no more optimistic than flat timing | model less flat -5.84 to -0.04 ps | -5.83 to -0.04 ps | r10 views |
| DRC and LVS | no class of error beyond a stock block's | 0 violations (39,432 stock markers not judged), LVS 7 of 7 | 0 violations, LVS 7 of 7 | r10 sign-off |
| Coverage | 90% lines and branches | 99.7% lines, 99.4% branches | 99.7%, 99.3% | r10 sign-off |
| Mutants | 85% of all, 70% of control | 93.3% and 90.0% | same | r10 sign-off |

Power at the typical corner over the sustained workload is 79.8 mW, as in
release 1.2, of which the SRAM estimate is the larger part. The SRAM timing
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

## Release 1.3

Release 1.3 adds STATUS[5] `energy_clipped`, STATUS[6] `map_clipped` and
revision 1 in ID[11:8] (Interface Specification, section 4) to the
layout of release 1.2 in metal and vias alone. Firmware reads from them
whether an energy or a map add of the last search saturated, so that it
can repeat the search with a larger SHIFT, and which revision of the
block it talks to. The flow rebuilds release 1.2's layout from the base
RTL, equal to run r09's byte for byte, traces the patched RTL's new and
changed registers back to nets of that layout that a SAT solver proves
equal, maps that logic onto the spare cell types and wires it on 164
free spares (Design Specification, section 9.1). No cell moved, and
masks M1 to M7 and V1 to V6 changed. The run record is
`runs/r10-clip-status-eco.rst`, and the fifth design review
(`doc/design_review.rst`, section 6) covers the change.

The figures above are those of run r10 and its whole sign-off run
(70 minutes at 8 threads, after the own checks). Release 1.3 is commit
ca09fbf, which holds them. A fresh clone of it ran `make signoff
THREADS=8` with an empty `build/` in 102 minutes and ended `SIGNOFF PASS
cse_top: 32 passed; not applicable: antenna, levels`, with `frozen`
judged and the record check comparing its figures to those of run r10
(22 of 22); its base and final DEFs equal those of run r10 byte for byte
(`runs/release-1.3.rst`).

Release 1.2 stays buildable from its own commit: `git checkout 0d6f256`
in a clone, then `make signoff` with an empty `build/`. The present tree
builds the same base layout as `build/flow/13_final.def` on its way to
release 1.3 (`make build/flow/13_final.odb`).

## Release 1.2

Release 1.2 (commit 0d6f256, run r09) added 53 groups of spare cells for
metal-only changes and moved the reference store's read path into a
fence across the mouth of the first reference channel, with the RTL of
commit 3b40db0. A fresh clone of it ran `make signoff THREADS=8` with an
empty `build/` and ended `SIGNOFF PASS cse_top: 31 passed; not
applicable: frozen, antenna, levels`, with the record check comparing
its figures to those of run r09 (22 of 22), in 88 minutes
(`runs/release-1.2.rst`). Its figures stand beside those of release 1.3
in the table of targets.

## Release 1.1

Release 1.1 is commit 1a5752f (run r08), signed off by a fresh clone's
`make signoff` (`runs/release-1.1.rst`).

## Release 1.0

Release 1.0 is commit b7db414 (run r07), signed off by a fresh clone's
`make signoff` (`runs/release-1.0.rst`).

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
| `make route`, `make eco` | clock tree, repair, routing, repair on the routed layout |
| `make build/flow/13_final.odb` | fill and the base layout of release 1.2, from the base RTL |
| `make eco-synth`, `make eco-patch-netlist` | synthesis of the patched RTL, and the change's logic traced, mapped and placed on spares |
| `make final`, `make gds` | the metal-only change wired and routed on the base, the final DEF and GDS |
| `make mask-diff` | the masks that the change touches, against the base GDS |
| `make eco-patch`, `make base-rtl` | the change's RTL patch written from the release 1.2 commit, and the base RTL rebuilt from it |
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

| Check | Script | Result (run r10) |
|---|---|---|
| Four-state outputs after reset, RTL and final netlist | `make check-xcheck` | no unknown control output in 600 cycles after reset |
| Scan shift through all 16 chains, final netlist | `make check-scan` | 16 chains, longest 800 flops |
| Idle to full-load standard-cell power | `make check-power-ratio` | 10.92% (2.28 mW idle, 20.87 mW full load, estimate) |
| SLVT share, placed cells, utilization, skew and insertion delay | `make check-slvt` | 0% SLVT, 48,756 cells, 53.9% |
| Spare cells: ties, open outputs, fixed placement, reach, spares used | `make spare-report` | 164 used, 129 free flops, connectivity clean, reach met as placed |
| Floorplan and scan targets of the placed design | `make check-floorplan` | 9 of 9 |
| Equivalence of the placed netlist to the base RTL, spares in it | `make equivalence` | proved equal |

`make hold-census` counts the hold cells of the final layout by path class
and unit, and `make channel-margin` the free tracks at the first
reference channel's mouth. They are reports, not checks.

Flat timing across a hierarchy does not apply to `cse_top`. The macro is
hardened as one flat level with no hardened block inside it, so the
sign-off timing run already times every path, those through the SRAM
macros included, in one flat database.

## Open items

These points were found and left open. Only the first is a target of
a release; its margin part stands in `signoff/pending`. None of them
fails a check of the specification.

- The worst gcell edges at the mouth of the first reference channel keep
  no free horizontal track and two free vertical tracks, against release
  1.2's target of two, on the base layout that release 1.3 keeps. What
  limits it is the east-west capacity between the two reference
  channels (`runs/r09-spares-and-channel.rst`, section 3). 13 of the 16
  trial layouts of release 1.2 overflowed, though run r09 routes clean.
- After the change, 148 flops lie beyond reach of a group with a free
  spare flop: map banks 1 and 2 (control 21.8 and 22.2 um against 15 um,
  data 28.0 and 29.4 um against 25 um) and the sort's control (26.1 um).
  The reach is met on the groups as placed, and the distance after the
  change is a figure for the next change (design review R8). 19 HB4 hold
  cells are left, none near the map banks (R9).
- The new flops under the sums' clock gates capture about 50 ps ahead of
  their launching registers, since their leaves were chosen by distance;
  their setup stays above 100 ps. 16 of the 30 new flops join a chain
  between clock trees, with a hold cell on each side, and some hops run
  over 100 um with a buffer.
- The change rerouted its nets whole, so masks M1 to M7 and V1 to V6
  changed; holding whole masks would need the held nets kept as special
  wires, which was not tried.
- The sign-off's mutant draw held no mutant of the new logic. 17 one-edit
  copies of it were each caught by a named check of the testbench,
  outside the sign-off's count (`runs/r10-clip-status-eco.rst`, section 6).
- A SEARCH answered BUSY while SEARCH_DONE waits behind back-pressure is
  not stated in the BUSY code's own terms (design review R3), and a status
  bit in a report still needs a report field (S4).
- The routed-repair stage's incremental global route of the base leaves
  7 gcell edges 7 tracks over their derated capacity (the router reports
  free tracks on each), and detailed routing then ends with no violation
  (`runs/release-1.2.rst`, section 4).
- Two hold cells sit on map 2's write data in the base, where release 1.1
  had none (R12). Input hold at the fast corner stays at 20 ps or more.
- A chain can only slow its SRAM branch. A macro whose root tap leads by
  less than 40 ps on the extraction stops the flow in the ECO stage, and no
  automatic remedy follows (design review T3).
- The idle clock tree of release 1.2 draws 0.27 mW more than that of
  release 1.1, because the tree stage built 37 more always-clocked gate
  drivers with both the fence and the spares in place; no change to win
  it back was tried (`runs/power.rst`, section 4).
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
