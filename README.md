# Echizen-CSE

Echizen-CSE is the LTE cell-search correlator of a handset modem baseband,
built as one flat hard macro, `cse_top`, on ASAP7 (SS, 0.63 V, 100 C). It
captures a window of four-antenna samples, correlates it against the
three PSS roots at 32 frequency hypotheses in an 8 x 4 array of complex
multiply-accumulate cells, adds the energies of several half-frames into a
lag-by-bin map for each root, keeps the eight strongest candidates, and
checks each of them against SSS and CRS references. It holds about 49,000
placed standard cells, 1,325 of them spare cells for metal-only changes,
and nine SRAM macros.

The macro comes in two products, built from the same RTL by one flow:

| Product | Sign-off configuration | clk_core | Layout | Run |
|---|---|---|---|---|
| `cse_top`, release 1.3 | `signoff/cse_top.toml` | 1.0 GHz | release 1.2's layout with clip flags in STATUS and a revision in ID, wired from spare cells in metal alone | r10 |
| `cse_top_1g2`, the 1.2 GHz speed grade | `signoff/cse_top_1g2.toml` | 1.2 GHz (832 ps) | a layout of its own, with release 1.3's outline, pins, pin order and M8 to M9 supply straps | r11 |

Either macro drops into the same place of a chip. `make` builds release
1.3 into `build/`, and `make GRADE=1g2` builds the grade into
`build/1g2/` with the settings of `flow/grade_1g2.tcl` over those of
`flow/settings.tcl` (Design Specification, section 11).

![Placement of cse_top by unit](doc/placement-small.png)

The picture, made by `make placement-image`, shows the placed block of run
r10 (215 x 162 um) with its cells shaded by unit and the spare cells in
black; the 30 spare flops that the change turned into registers carry
their units' colours. The map macros lie along the south edge, the reference macros along
the north edge and the capture macros at the west edge. The correlator
array fills the west half between them, and the packet bridge, sort and
control sit in the north-east. The reference store's read path sits in a
fence across the mouth of the first reference channel. The routed layout
of the same run, drawn by `make image`, is in `doc/layout.png`. The
grade's placement (`make GRADE=1g2 placement-image`) is in
`doc/placement-1g2.png` and its routed layout in `doc/layout-1g2.png`.

## Status

**Release 1.3 is signed off.** The whole sign-off run of the routed layout of run r10
ended `SIGNOFF PASS cse_top: 31 passed; not applicable: antenna, levels, record`, in both modes (func and shift) at the slow, typical
and fast corners, with the record written by that run (`--record`). The
`frozen` check judges the layout against the base layout of release 1.2
and passes: the same cells in the same places, fill and taps included,
the same ports, pins and outline, and V7, M8, V8 and M9 unchanged, with
the 30 spare flops that became registers and the new registers' clock
pins as the only listed exceptions. `equiv`
proves the final netlist equal to the resynthesized patched RTL, and `rtl`
compares it with the patched RTL (857 of its compare points on random
cycles, Open items). The planted faults of the own checks and the
committed hand-off views are judged in the same run (`faults` 8 of 8,
`rebuilt` 4 of 4), and the own checks below pass. The hold slack keeps
the 5 ps guard band in every mode and corner, and every SRAM clock leads
its registers by 43.0 to 51.3 ps at the fast corner. The target of
release 1.2 that was missed stays in `signoff/pending`: the worst gcell
edge at the mouth of the first reference channel keeps no free track,
against two, on the base layout that release 1.3 keeps (Open items).
The present tree rebuilds release 1.3's base and final DEFs equal to
runs r09 and r10 byte for byte. Its configuration now shares the
budgets, macros, scan and crossings with the grade's in
`signoff/cse_top.common.toml`, narrows the frozen exception to the 30
spare flops by name, and plants a ninth fault, a free spare flop moved
by one site, which `frozen` must catch. A whole sign-off run of the
rebuilt layout with this configuration, with `--record`, ended `SIGNOFF
PASS cse_top: 31 passed; not applicable: antenna, levels, record`, with
`frozen` 12 of 12 and `faults` 9 of 9, and wrote figures equal to run
r10's, so `runs/signoff.csv` kept its release 1.3 rows.

**The 1.2 GHz grade is signed off and released in release 1.4.** The whole
sign-off run of the routed layout of run r11 ended `SIGNOFF PASS
cse_top_1g2: 31 passed; not applicable: antenna, levels, record`, in both
modes at the slow, typical and fast corners, with its record written by
that run. `frozen` judges the grade against release 1.3's final layout,
which the same checkout rebuilds, and finds ports, pins, pin order,
outline, M8, V8 and M9 unchanged, with no exception. `equiv` and `rtl`
judge its netlist against `rtl/`, the RTL of release 1.3 (`rtl` with
856 of its compare points on random cycles, Open items). Setup keeps
+43.6 ps at SS against the grade's floor of +25 ps, and hold +12.0 ps
at FF, both judged as goals of its configuration. Its planted faults and
committed views are judged in the same run (`faults` 7 of 7, `rebuilt` 4
of 4), and its own checks pass. A fresh clone of commit 003f763 built
both products from an empty `build/` with `make signoff` and signed off
each, with figures equal to runs r10 and r11 (Release 1.4).

RTL freeze is declared at commit 3b40db0, and from here on an RTL change
needs a reason from a report, a review or a failing test. The clip status
change of release 1.3 has one: the testbench's run `clip` fails on the
RTL of release 1.2, whose STATUS shows nothing after a search that clips
(`runs/r10-clip-status-eco.rst`, section 1). `rtl/` holds the patched
RTL, and the base RTL is `rtl/` with `eco/clip_status.patch` taken out
again, which the build does itself (Design Specification, section 9.1).
The grade is built from `rtl/` as it stands. The outline is frozen in the
layout settings, and the floorplan stops when a netlist starts outside
50% to 58% utilization.

| Figure | Release 1.3 (r10) | Grade (r11) |
|---|---|---|
| Die | 215.244 x 162.000 um | the same |
| Core | 213.084 x 159.840 um, 34,059 um2 | the same |
| Macros with 2 um halos | 19,309 um2 | the same |
| Standard cells after the scan swap | 7,947 um2 | 8,004 um2 |
| Starting utilization, cells over the core less macros and halos | 53.9% | 54.3% |
| Sign-off `utilisation_pct`, cells, taps and macros over the core (routed) | 73.2% | 73.3% |

## Targets and results

The figures of release 1.3 come from run r10, which rebuilt the layout of
release 1.2 from its base RTL (commit 3b40db0, kept as the patch of
commit 6a144a6) and wired the clip status change on it with the flow of
commit cafc2b9, and from the whole sign-off run of that layout. Those of
the grade come from run r11 (flow of commit 6b0ab2c) and its whole
sign-off run. A row names another run where it has one.

| Target | Specification | Release 1.3, 1.0 GHz (run r10) | Grade, 1.2 GHz (run r11) |
|---|---|---|---|
| Drop-in and metal-only change | release 1.3: base layers, placement, ports, pins and outline of release 1.2 kept; grade: ports, pins, pin order, outline, M8, V8 and M9 of release 1.3 kept | `frozen` 12 of 12; no cell resized or moved, the 30 spare flops renamed to their registers listed by name; 417 nets rerouted; masks M1 to M7 and V1 to V6 changed, V7 to M9 kept | `frozen` 7 of 7 against release 1.3's final layout, no exception; abstract LEF equal to release 1.3's |
| Function | Interface Specification, revision 1 | bench runs pass at RTL and on both netlists, `clip` and `clip_cases` among them | bench at 0.832 ns: 16 of 16 items, the twelve runs among them, on RTL and on both netlists |
| Clock clk_core | setup uncertainty 30 ps, hold 8 ps; release 1.3 at 1.0 GHz with setup at least +100 ps, the grade at 832 ps with setup at least +25 ps, both at SS | setup +109.5 ps (func, SS), hold +9.3 ps (FF) | setup +43.6 ps (func, SS), hold +12.0 ps (FF) |
| Clock clk_fab | 500 MHz, setup uncertainty 60 ps, hold 8 ps | met within the figures above | met within the figures above |
| Crossings and asynchronous inputs | bounded within one core cycle | 1,000 ps | 832 ps (`max_delay_ns` 0.832) |
| Scan shift mode | 100 MHz | setup +4.80 ns (SS) | setup +4.78 ns (SS) |
| Hold guard band | 5 ps at sign-off in every mode and corner (Design Specification, section 7) | +9.3 ps at FF, +14.9 ps at TT, +28.1 ps at SS | +12.0 ps at FF, +18.3 ps at TT, +33.1 ps at SS |
| SRAM clock lead | 40 to 55 ps at FF on the final extraction, each macro | 43.0 to 51.3 ps | 45.2 to 50.6 ps (r11 flow) |
| Hold cells | at most 5,000 | 2,355, two of them on SRAM write data (r10 flow) | 2,516, none on SRAM inputs (r11 flow) |
| Placed cells | at most 50,000, spares included | 48,756 | 48,669 |
| Spare cells | about 2% of cell area, every flop within reach of a group as placed (Design Specification, section 9) | 164 used in 36 groups, 129 free flops left, reach met | 1,325 cells in 53 groups, 159 free flops, reach met (r11 spare report) |
| Derates | 5% OCV, 10% on the typical-only SRAMs | `sdc` items pass | `sdc` items pass |
| West budgets (`smp_`) | 400 ps in and out | met | met |
| North budgets (`pkt_`) | 900 ps in and out | met | met |
| Row count | 4 to 16, nearest 50,000 cells | R = 8 (synth-rows) | R = 8 |
| Throughput | 786,432/R cycles per window | 98,363 cycles from last sample to WINDOW_DONE | 98,364 cycles, 81.8 us at 1.2 GHz (98.4 us for release 1.3 at 1.0 GHz) |
| Window latency | at most 256 cycles over 786,432/R | 59 cycles | 60 cycles |
| Outline | 4:3 at 54% starting utilization, die 34,800 to 34,940 um2 | 215.244 x 162.000 um (34,869.5 um2), 53.9% before the spares | the same outline, 54.3% |
| Global routing | no gcell edge over its derated capacity | none in the base; the change's routing ends with no violation | none |
| Margin at the first reference channel's mouth | release 1.2's target: worst gcell edge at least 2 tracks under its derated capacity | **missed**: 0 free horizontal, 2 free vertical, on the base that release 1.3 keeps (r09 channel margin) | not a target of the grade; not measured |
| Layers | signals M1 to M7, power M8 and M9 | no signal wire above M7 | no signal wire above M7 |
| SLVT share | at most 28% of cells | 0% (0 of 48,756 cells) | 2.97% (1,444 of 48,669 cells, own check) |
| Static IR drop | at most 3% per rail | 0.93% on VDD (6.5 mV), 0.96% on VSS, fed at the M9 pins | 1.12% on VDD (7.8 mV), 1.02% on VSS, fed at the M9 pins, with the SRAM powers times 1.2 |
| Idle power | at most 14% of full load, clock tree included, from the testbench's own activity | 10.92% (2.28 mW idle, 20.87 mW full load, estimate) | 9.21% (2.31 mW idle, 25.04 mW full load, estimate, own check) |
| Full scan | 16 balanced chains, clock gating throughout | 16 chains of 799 to 800 flops, shift simulation passes | 16 chains of 799 to 800 flops, shift simulation passes |
| Timing models | no more optimistic than flat timing | model less flat -5.84 to -0.04 ps | model less flat -5.60 to -0.03 ps (r11 views) |
| DRC and LVS | no class of error beyond a stock block's | 0 violations (39,432 stock markers not judged), LVS 7 of 7 | 0 violations (38,918 stock markers not judged), LVS 7 of 7 |
| Coverage | 90% lines and branches | 99.7% lines, 99.4% branches | 99.7% lines, 99.4% branches, at 0.832 ns |
| Mutants | 85% of all, 70% of control | 93.3% and 90.0% | 93.3% and 90.0% |

Power at the typical corner over the sustained workload is 79.8 mW for
release 1.3, as in release 1.2, and 94.8 mW for the grade, of which the SRAM
estimate is the larger part. The SRAM timing views are typical only, so
every figure on a path through an SRAM is an estimate.

## Hand-off views

`make views` builds every view from the final layout into `build/views/`,
and reads each one back. The abstract and the three timing models are
committed in `views/`, and the sign-off's `rebuilt` check proves them
equal to the ones just built. The Integration Notes (`doc/integration.rst`)
describe pins, supplies, clocks, resets, scan and the current per rail.
With `GRADE=1g2` the same targets build the 1.2 GHz grade's views into
`build/1g2/views/`, and `make views-copy GRADE=1g2` commits its abstract
and models in `views/1g2/` under the same file names.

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

## Release 1.4

Release 1.4 is the 1.2 GHz speed grade `cse_top_1g2` beside release 1.3,
which stays as it is. The grade lays out release 1.3's RTL anew with
clk_core at 832 ps in functional mode, takes its pins from release 1.3's
final DEF, keeps its outline and its M8, V8 and M9 straps, and moves only
its M5 pairs, 2.4 um east, to clear the read path's entrance of via
stacks (Design Specification, section 11.5). Synthesis at 832 ps maps the
logic to LVT and SLVT, and the layout adds no SLVT cell. The timing plan
is the Design Specification, section 11, the run record is
`runs/r11-speed-grade.rst`, the sixth design review
(`doc/design_review.rst`, section 7) covers the plan, and the Integration
Notes, section 11, tell a chip how to pick one of the two macros.

The grade's figures above are those of run r11, built by the flow of
commit 6b0ab2c, and of its whole sign-off run, whose record commit
944f374 holds.

Release 1.4 is commit 003f763. A fresh clone of it with an empty
`build/` ran `make signoff THREADS=8` once, in 73 minutes (about 10 GB
of memory and 12 GB of `build/`). It rebuilt release 1.3's final DEF
and the grade's equal to runs r10 and r11 byte for byte, and ended
`SIGNOFF PASS cse_top: 32 passed; not applicable: antenna, levels` and
`SIGNOFF PASS cse_top_1g2: 32 passed; not applicable: antenna, levels`,
with the record check comparing each product's figures with its run
(22 of 22 each), `rebuilt` 4 of 4 each, and `lock` 3 of 3 each. A first
clone of commit a5fc77a failed the grade's `rebuilt` check, because the
grade's make took release 1.3's views folder from the environment;
commit 003f763 fixed that (`runs/release-1.4.rst`, section 1). The
release run and its comparison with this README are in
`runs/release-1.4.rst`.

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
through the sign-off command, the testbench at the 1.2 GHz grade's period,
the flow through detailed placement, the floorplan and scan check, the
equivalence check of the placed netlist, and the early sign-off of the
placed design. A fresh clone of the release commit ran it through
`.ci/run` in 4 min 36 s at 8 threads (`runs/release-1.4.rst`, section 4).
A clone of commit 9c34f2f, where `.ci/run` first picks a Python that has
pytest and numpy, ran it with an empty HOME and the machine's full path
in 5 min 8 s.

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
| `make signoff` | every stage from the RTL to the GDS, the views and the own checks, then the whole sign-off run, for the 1.0 GHz macro and then for the 1.2 GHz grade |
| `make GRADE=1g2 TARGET` | any target above but those of the metal-only change, for the 1.2 GHz grade in `build/1g2/`; its final stage is the routed layout with fill |
| `make GRADE=1g2 signoff-timing` | the grade's slack and electrical checks alone, between layouts |

With `GRADE=1g2`, make first builds release 1.3's final layout, whose
pins the grade copies. `make signoff` for both products took 73 minutes
on 8 threads in the release run, with about 10 GB of memory and 12 GB
of `build/` (`runs/release-1.4.rst`). The build folder is
`build/`, which is never committed.

## Tools

The project needs the installed `signoff` command, which is its sign-off.
It also needs synthesis, the router, the simulator and the equivalence
checker that `tools/README.rst` names, with their versions and the step
that each one runs. Everything that names them stays in `tools/`. OpenROAD
draws the layout picture, OpenSTA reads back the views' models and
constraints, KLayout's Python module merges the GDS and draws the
placement picture, and the sign-off command builds the testbench in
Verilator. The project's scripts and tests run with `$(PYTHON)`
(`python3` unless set). The model's tests import pytest and numpy:
`.ci/run` picks the first of `python3` and `/usr/bin/python3` that has
both, and where neither has, installs the distribution's packages
(`python3-pytest`, `python3-numpy`) and uses `/usr/bin/python3`.

## Own checks

The sign-off command makes every check of the specification but these,
which the project's own scripts cover (`scripts/checks.mk`). Each one is
entered with its planted bad input as a `[[fault]]` of the sign-off
configuration, so the sign-off's `faults` check shows it failing there.
With `GRADE=1g2` every check reads the 1.2 GHz grade's build in
`build/1g2/`, and both bench runs of the power check take the grade's
core period of 0.832 ns. The grade's configuration plants the same faults
on that build, except the reset X fault, which is planted in the shared
RTL and stays with the 1.0 GHz configuration.

| Check | Script | Release 1.3 (run r10) | Grade (run r11) |
|---|---|---|---|
| Four-state outputs after reset, RTL and final netlist | `make check-xcheck` | no unknown control output in 600 cycles after reset | the same |
| Scan shift through all 16 chains, final netlist | `make check-scan` | 16 chains, longest 800 flops | 16 chains, longest 800 flops |
| Idle to full-load standard-cell power | `make check-power-ratio` | 10.92% (2.28 mW idle, 20.87 mW full load, estimate) | 9.21% (2.31 mW idle, 25.04 mW full load at 0.832 ns, estimate) |
| SLVT share, placed cells, utilization, skew and insertion delay | `make check-slvt` | 0% SLVT, 48,756 cells, 53.9% | 2.97% SLVT, 48,669 cells, 54.3% |
| Spare cells: ties, open outputs, fixed placement, reach, spares used | `make spare-report` | 164 used, 129 free flops, connectivity clean, reach met as placed | 1,325 spares, 159 free flops, connectivity clean, reach met |
| Floorplan and scan targets of the placed design | `make check-floorplan` | 9 of 9 | 9 of 9 |
| Equivalence of the placed netlist to the RTL it was built from | `make equivalence` | proved equal to the base RTL | proved equal to `rtl/` |

`make hold-census` counts the hold cells of the final layout by path class
and unit, and `make channel-margin` the free tracks at the first
reference channel's mouth. They are reports, not checks.

Flat timing across a hierarchy does not apply to `cse_top`. The macro is
hardened as one flat level with no hardened block inside it, so the
sign-off timing run already times every path, those through the SRAM
macros included, in one flat database.

## Open items

These points were found and left open. Only the first two are targets of
a release; the margin part of the first stands in `signoff/pending`.
None of them fails a check of the specification.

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
- The BUSY code of the Interface Specification now states when a SEARCH
  is answered BUSY as the RTL has it (design review R3), but R3 stays open
  because its cover is a new bench run and the testbench is locked for
  this release. A status bit in a report still needs a report field (S4).
- The routed-repair stage's incremental global route of the base leaves
  7 gcell edges 7 tracks over their derated capacity (the router reports
  free tracks on each), and detailed routing then ends with no violation
  (`runs/release-1.2.rst`, section 4).
- Two hold cells sit on map 2's write data in the base, where release 1.1
  had none. They are accepted, one cell on each of two bits with the lead
  in its band (design review R12, Design Specification, section 7). Input
  hold at the fast corner stays at 20 ps or more.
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
- Case analysis holds scan_en in both modes, so the flow's repairs see
  no slew on the scan-enable tree, while sign-off does. The grade sizes
  each long x1 or x2 branch driver after the tree (run r11, section 4),
  and release 1.3's layout passes sign-off without it. The final stage of
  either product now also reports slew with scan_en switching and stops
  on a miss; on the ECO database of trial r11c it found the 12 pins that
  sign-off had found. Both final layouts pass it, their DEFs
  unchanged. The repairs themselves still do not see that slew.
- The grade's spares serve a change of one or two gate levels only on
  paths that keep that much slack. The map loop, array, sort and
  ambiguity classes keep about 40 to 60 ps at 832 ps, where a tap fits
  and a gate level mostly does not (Design Specification, section 11.6).
- The grade's port registers see their own mean clock arrival, 6.0 ps
  (clk_core) and 12.3 ps (clk_fab) later at SS than release 1.3's on the
  flows' extractions, so a top that takes the grade is timed again
  with the grade's models (Integration Notes, section 11). The channel
  margin of release 1.2 was not measured on the grade.
- Two sign-off checks judge a sample. The `rtl` check compares with
  scan_en at 0, leaves the 16 scan outputs out, and rests 857 (release
  1.3) and 856 (the grade) of its 40,672 compare points on 20,000 random
  cycles rather than a proof; `equiv` passes 6 of 6 in each product. The
  `drc` check runs its deck on 75 of the die's 374 windows. Two more draws
  of each product after the release run passed as well, but which
  windows the three draws share was not counted, and the deck has not
  run on the whole die (`runs/release-1.4.rst`, sections 4 and 5).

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
