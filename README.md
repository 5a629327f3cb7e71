# Echizen-CSE

Echizen-CSE is the LTE cell-search correlator of a handset modem baseband,
built as one flat hard macro, `cse_top`, on ASAP7 (SS, 0.63 V, 100 C). It
correlates a captured window of four-antenna samples against the three PSS
roots at 32 frequency hypotheses in an array of R x 4 complex
multiply-accumulate cells, adds the energies of several half-frames into a
lag-by-bin map for each root, keeps the eight strongest candidates, and
checks each of them against SSS and CRS references. One flow builds three
products from the same RTL: `cse_top` release 1.7 at 1.0 GHz, its 1.2 GHz
speed grade `cse_top_1g2`, which drops into the same place of a chip, and
the sixteen-row derivative `cse_top_r16` at 1.0 GHz (R = 16, a window of
49,152 cycles). The first two have R = 8 and about 49,000 placed
standard cells, the derivative about 67,000, each with about 2% of its
cell area in spares for metal-only changes and nine SRAM macros.

![Placement of cse_top by unit](doc/placement-small.png)

The picture shows the placement of run r14 (215 x 162 um, `make
placement-image`) with the cells shaded by unit and the spares in black.
The routed layout is `doc/layout.png` (`make image`). The grade's
pictures are `doc/placement-1g2.png` and `doc/layout-1g2.png`, and the
derivative's `doc/placement-r16.png` and `doc/layout-r16.png` (run r14,
231 x 175 um).

## Targets and results

Each target is given below against the layout and whole sign-off run of
each product. A row names another run where it has one. The SRAM timing
views are typical only, so every figure on a path through an SRAM is an
estimate. Every figure is that of run r14, which laid out the three
products with the packet port mends (Run r14: reset order and BUSY at the
packet ports, `runs/r14-packet-ports.rst`).

| Target | Specification | `cse_top`, 1.0 GHz (run r14) | `cse_top_1g2`, 1.2 GHz (run r14) | `cse_top_r16`, 1.0 GHz (run r14) |
|---|---|---|---|---|
| Drop-in and metal-only change | release 1.3: base layers, placement, ports, pins and outline of release 1.2 kept; grade: ports, pins, pin order, outline, M8, V8 and M9 of release 1.3 kept | `frozen` 12 of 12 against release 1.2; no cell resized or moved, the 32 spare flops renamed to their registers and the 32 packet FIFO pointers renamed, listed by name; 445 nets changed by the metal-only stage (453 rerouted by sign-off's count); masks M1 to M7 and V1 to V6 changed, V7 to M9 kept | `frozen` 7 of 7 against the 1.0 GHz final layout, no exception; abstract LEF equal to the 1.0 GHz macro's | not a drop-in: an outline of its own (no `frozen` table); same port names and pin edges and groups |
| Function | Interface Specification, revision 1 | bench runs pass at RTL and on both netlists, `clip` and `clip_cases` among them | bench at 0.832 ns: 16 of 16 items, the twelve runs among them, on RTL and on both netlists | bench at R = 16: 16 of 16 items, the twelve runs among them, on RTL and on both netlists; ID[7:0] reads 16 |
| Clock clk_core | setup uncertainty 30 ps, hold 8 ps; release 1.3 at 1.0 GHz with setup at least +100 ps, the grade at 832 ps with setup at least +25 ps, both at SS | setup +116.2 ps (func, SS), hold +9.2 ps (FF) | setup +46.9 ps (func, SS), hold +10.1 ps (FF) | 1.0 GHz, setup at least +25 ps (goal): +90.8 ps (func, SS), hold +9.9 ps (FF) |
| Clock clk_fab | 500 MHz, setup uncertainty 60 ps, hold 8 ps | met within the figures above | met within the figures above | met within the figures above |
| Crossings and asynchronous inputs | bounded within one core cycle | 1,000 ps | 832 ps (`max_delay_ns` 0.832) | 1,000 ps |
| Scan shift mode | 100 MHz | setup +4.80 ns (SS) | setup +4.79 ns (SS) | setup +4.78 ns (SS) |
| Hold guard band | 5 ps at sign-off in every mode and corner (Design Specification, section 7) | +9.2 ps at FF, +14.8 ps at TT, +27.9 ps at SS | +10.1 ps at FF, +17.4 ps at TT, +31.4 ps at SS | +9.9 ps at FF, +16.9 ps at TT, +30.4 ps at SS |
| SRAM clock lead | 40 to 55 ps at FF on the final extraction, each macro | 43.0 to 51.3 ps (r14 flow) | 43.1 to 51.1 ps (r14 flow) | 44.5 to 50.0 ps (r14 flow) |
| Hold cells | at most 5,000 | 2,355, two of them on SRAM write data (r14 flow) | 2,513, none on SRAM inputs (r14 flow) | 3,779, none on SRAM inputs (r14 flow); at most 7,000 for the derivative |
| Placed cells | at most 50,000, spares included | 48,756 | 48,860 | 67,987 against an estimate of about 69,000 (ceiling 140,000) |
| Spare cells | about 2% of cell area, every flop within reach of a group as placed (Design Specification, section 9) | 177 used in 36 groups, 127 free flops left, reach met (r14 spare report) | 1,300 cells in 52 groups (2.08%), 156 free flops, reach met (r14 spare report) | 1,500 cells in 60 groups (1.77% of cell area), 180 free flops, reach met (r14 spare report) |
| Derates | 5% OCV, 10% on the typical-only SRAMs | `sdc` items pass | `sdc` items pass | `sdc` items pass |
| West and north budgets | `smp_` 400 ps and `pkt_` 900 ps, in and out | met | met | met |
| Row count | 4 to 16, nearest 50,000 cells | R = 8 (synth-rows) | R = 8 | R = 16, from the derivative's settings; `bench_rows` 16 |
| Throughput and window latency | 786,432/R cycles per window, at most 256 cycles over it | 98,363 cycles from last sample to WINDOW_DONE, 59 cycles over | 98,364 cycles, 60 over, 81.8 us at 1.2 GHz (98.4 us at 1.0 GHz) | 49,244 cycles, 92 over 49,152, 49.2 us at 1.0 GHz |
| Outline | 4:3 at 54% starting utilization, die 34,800 to 34,940 um2 | 215.244 x 162.000 um (34,869.5 um2), 53.9% before the spares | the same outline | 230.742 x 174.960 um (40,370.6 um2), 54.0% at about 4:3, its own |
| Global routing | no gcell edge over its derated capacity | none in the base; the change's routing ends with no violation | none | none in the first route or after the repair |
| Margin at the first reference channel's mouth | release 1.2's target: worst gcell edge at least 2 tracks under its derated capacity | **missed**: 0 free horizontal, 2 free vertical, on the base that release 1.3 keeps (r09 channel margin) | not a target of the grade; not measured | not a target of the derivative; not measured |
| Layers | signals M1 to M7, power M8 and M9 | no signal wire above M7 | no signal wire above M7 | no signal wire above M7 |
| SLVT share | at most 28% of cells | 0% (0 of 48,756 cells) | 3.50% (1,712 of 48,860 cells, own check) | 0% (0 of 67,987 cells, own check) |
| Static IR drop | at most 3% per rail | 0.93% on VDD (6.5 mV), 0.96% on VSS, fed at the M9 pins | 1.24% on VDD (8.7 mV), 1.15% on VSS, fed at the M9 pins, with the SRAM powers times 1.2 | 0.96% on VDD (6.7 mV), 1.02% on VSS (7.15 mV), fed at the M9 pins |
| Idle power | at most 14% of full load, clock tree included, from the testbench's own activity | 10.92% (2.28 mW idle, 20.87 mW full load, estimate) | 9.50% (2.41 mW idle, 25.38 mW full load, estimate, own check) | 5.97% (2.21 mW idle, 37.08 mW full load, estimate, own check) |
| Full scan | 16 balanced chains, clock gating throughout | 16 chains of 799 to 800 flops, shift simulation passes | 16 chains of 799 to 800 flops, shift simulation passes | 16 chains of 1,067 to 1,068 flops, shift simulation passes |
| Timing models | no more optimistic than flat timing | model less flat -5.83 to -0.04 ps | model less flat -4.83 to -0.03 ps | model less flat -4.76 to -0.02 ps |
| DRC and LVS | no class of error beyond a stock block's | 0 violations (39,392 stock markers not judged), LVS 7 of 7 | 0 violations (38,752 stock markers not judged), LVS 7 of 7 | 0 violations (47,810 stock markers not judged), LVS 7 of 7 |
| Coverage and mutants | 90% lines and branches; mutants 85% of all, 70% of control | 99.7% lines, 99.4% branches; mutants 93.3% and 75.0% | 99.7% lines, 99.4% branches, at 0.832 ns; mutants 93.3% and 75.0% | 99.7% lines, 99.4% branches at R = 16; mutants 96.7% and 75.0% |
| Power, typical corner, sustained workload | not a target | 79.8 mW | 95.1 mW, of which the SRAM estimate is 73.6 mW | 88.1 mW, of which the SRAM estimate is 60.0 mW |

## Status

| Release | Commit | Products | Run |
|---|---|---|---|
| 1.0 | b7db414 | `cse_top` | r07 |
| 1.1 | 1a5752f | `cse_top` | r08 |
| 1.2 | 0d6f256 | `cse_top` with spare cells and the read path fenced at the first reference channel | r09 |
| 1.3 | ca09fbf | `cse_top` with the clip status change in metal alone | r10 |
| 1.4 | 003f763 | `cse_top` release 1.3 and `cse_top_1g2` | r10, r11 |
| 1.5 | 26495af | `cse_top` release 1.3, `cse_top_1g2` and the derivative `cse_top_r16` | r10, r11, r12 |
| 1.6 | 31bd236 | `cse_top` release 1.3, `cse_top_1g2` and `cse_top_r16` with its read path split by channel | r10, r11, r13 |
| 1.7 | ae1a2d7 | `cse_top` release 1.7 with the packet port mends in metal alone, `cse_top_1g2` and `cse_top_r16` laid out anew | r14 |

Releases 1.0 to 1.7 were each signed off by a fresh clone's `make
signoff` with an empty `build/`. The release run of release 1.7 (commit
ae1a2d7, 2 h 23 min) ended `SIGNOFF PASS cse_top: 32 passed`, `SIGNOFF
PASS cse_top_1g2: 32 passed` and `SIGNOFF PASS cse_top_r16: 31 passed`,
with the final DEFs and every sign-off figure but the bench's run time equal to run r14's
(Release 1.7 record, section 3). Run r14's metal-only change is
wired by the change's step of release 1.7, which also rewires the clip
status change, so release 1.3's own layout (run r10) is rebuilt only at
commit 31bd236 (release 1.6), whose scripts and `eco/clip_status.patch`
make it. The missed margin target of release 1.2 at the first reference
channel's mouth stays in `signoff/pending`. The RTL changed after the
freeze of commit 3b40db0 only by the read split of release 1.6 and the
packet port mends of release 1.7. Each release's sign-off is described in
the Release History (`doc/history.rst`).

## Open items

None of these fails a check of the sign-off command; the first misses a
target of a release. Each is described
in the Release History, section 11, or in the document named.

- The worst gcell edge at the first reference channel's mouth keeps no free horizontal track, against release 1.2's target of two (section 11.1).
- 19 flops lie beyond reach of a free spare flop after the metal-only changes of run r14 (section 11.1).
- The flow's repairs do not see the slew on the scan-enable tree, which the final stage now reports, and further layout, timing and power items stay open (sections 11.2 and 11.3).
- The `rtl` and `drc` checks of sign-off judge a sample (section 11.4).
- The derivative's spare cells take 1.77% of its cell area, under the rough 2% of the Design Specification, section 9, since their number follows the reach cover, which is met (section 11.5).
- The plan review D1 asks that the derivative built without its row define fail `goals`, but the sign-off command takes no fault on `goals` (asked again with signoff 1.6d at 15:20 UTC on 2026-12-23, with the same answer); the fault stands on `rtl`, and a run of `goals` without the define failed with `bench_rows` 8. The row stands in `signoff/pending` with a reason starting 'tool:' (Run r12: the sixteen-row derivative, section 6).
- Design review items S4 (a report field for a status bit) and T3 (no automatic remedy for a short SRAM root tap) stay open (Design Review Record, sections 4 and 5); mutants survive in the bench, six at R = 8 and five at R = 16, with their reasons (Verification Test Plan, section 8).
- A top that takes the grade is timed again with the grade's models (Integration Notes, section 11); the derivative has an outline and pins of its own (Integration Notes, section 12).

## Build and test

The test command is `make test`, which `.ci/run` calls on every landing. It
runs the reference model's tests, the testbench with coverage and mutants
through the sign-off command, the testbench at the 1.2 GHz grade's period
and at sixteen rows, the flow through detailed placement, the floorplan and scan check, the
equivalence check of the placed netlist, and the early sign-off of the
placed design, and the packet bridge simulation with its planted faults. It takes about 6 minutes at 8 threads (Release History,
section 3.4).

| Target | What it builds or checks |
|---|---|
| `make synth`, `make place` | synthesis at the slow corner, and floorplan, power grid, scan swap and stitching, placement, spare cells |
| `make route`, `make eco` | clock tree, repair, routing, repair on the routed layout |
| `make build/flow/13_final.odb` | fill and the base layout of release 1.2, from the base RTL |
| `make eco-synth`, `make eco-patch-netlist` | synthesis of the patched RTL, and the change's logic traced, mapped and placed on spares |
| `make final`, `make gds`, `make mask-diff` | the metal-only change wired and routed on the base, the final DEF and GDS, and the masks that the change touches against the base GDS |
| `make eco-patch`, `make base-rtl` | the change's RTL patch written from the release 1.2 commit, and the base RTL rebuilt from it |
| `make image`, `make placement-image` | the layout picture and the placement picture by unit |
| `make views`, `make views-copy`, `make power-reports` | the hand-off views and their read-back checks, the abstract and models copied into `views/`, and the idle and full-load power reports |
| `make hold-census`, `make spare-report`, `make channel-margin` | reports of the hold cells by path class and unit, of the spare cells by type and group with their ties and each unit's reach to a free spare flop, and of the free tracks of the gcell edges at the first reference channel's mouth |
| `make checks`, `make check-power-ratio-rtl` | the own checks: reset X check, scan shift, power ratio, SLVT share and figures, spare report; the power check's RTL run and its row count alone |
| `make checks-selftest`, `make views-selftest` | each own check on a planted bad input, which it must fail |
| `make check-bridge`, `make check-bridge-selftest` | the packet bridge alone around a reset, with a delay on every assign and the pin swept over the clk_fab cycle, and the same on copies with each reset-order fault planted back |
| `make equivalence`, `make equivalence-selftest` | equivalence of the placed netlist, and its check on an inverted output |
| `make GRADE=r16 route-census`, `read-path-nets`, `read-path-timing`, `check-read-fence` | the nets across the corridor under roots 1 and 2 by class from the global route, the nets between the two reference channels after synthesis, the read path's setup by stage at SS, and the read fences built on the stitched placement, which fail where the query finds no register |
| `make signoff` | every stage from the RTL to the GDS, the views and the own checks, then the whole sign-off run, for the 1.0 GHz macro, then the 1.2 GHz grade and the sixteen-row derivative |
| `make GRADE=1g2 TARGET` | any target above but those of the metal-only change, for the 1.2 GHz grade in `build/1g2/`; its final stage is the routed layout with fill, and `make GRADE=1g2 signoff-timing` runs its slack and electrical checks alone, between layouts |
| `make GRADE=r16 TARGET` | any target above but those of the metal-only change, for the sixteen-row derivative in `build/r16/`, with the settings of `flow/grade_r16.tcl`; its final stage is the routed layout with fill |

With `GRADE=1g2`, make first builds release 1.3's final layout, whose pins
the grade copies. The sign-off configurations are `signoff/cse_top.toml`,
`signoff/cse_top_1g2.toml` and `signoff/cse_top_r16.toml`. `make signoff`
for both products of release 1.4 took 73 minutes on 8 threads, with about
10 GB of memory and 12 GB of `build/`. The build folder `build/` is never
committed.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and synthesis, the router, the simulator and equivalence checking, whose
tools, versions and steps `tools/README.rst` gives. Everything that names
them stays in `tools/`. OpenROAD draws the layout picture, OpenSTA reads
back the views' models and constraints, KLayout's Python module merges the
GDS and draws the placement picture, and the sign-off command builds the
testbench in Verilator. Scripts and tests run with `$(PYTHON)` (`python3`
unless set). The model's tests import pytest and numpy. `.ci/run` picks the
first of `python3` and `/usr/bin/python3` that has both, and where neither
has, installs the distribution's packages (`python3-pytest`,
`python3-numpy`) and uses `/usr/bin/python3`.

## Documents

- The Design Specification (`doc/plan.rst`) gives sizing, floorplan, clocking, test and the speed grade.
- The Interface Specification (`doc/interface.rst`) gives ports, registers, packets and every outcome at the ports.
- The Integration Notes (`doc/integration.rst`) give outline, pins, supplies, clocks, resets, scan, spare cells, current and views.
- The Verification Test Plan (`doc/verification.rst`) describes the testbench and its runs.
- The Design Review Record (`doc/design_review.rst`) lists the faults found in the plan, their fixes and covering runs.
- The Release History (`doc/history.rst`) gives each release's sign-off, the own checks, the hand-off views and the open items.
- `runs/` holds the table of runs (`runs.csv`), a record of each run that decided something, the power reports (`power.rst`) and the sign-off figures (`signoff.csv`).
