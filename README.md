# Echizen-CSE

Echizen-CSE is the LTE cell-search correlator of a handset modem baseband,
built as one flat hard macro, `cse_top`, on ASAP7 at 1.0 GHz (SS, 0.63 V,
100 C). It captures a window of four-antenna samples, correlates it against
the three PSS roots at 32 frequency hypotheses in an 8 x 4 array of complex
multiply-accumulate cells, adds the energies of several half-frames into a
lag-by-bin map for each root, keeps the eight strongest candidates, and
checks each of them against SSS and CRS references. It holds about 54,000
placed standard cells and nine SRAM macros.

![Placement of cse_top by unit](doc/placement-small.png)

The picture, made by `make placement-image`, shows the placed block of run
r07 (215 x 162 um) with its cells shaded by unit. The map macros lie along
the south edge, the reference macros along the north edge and the capture
macros at the west edge. The correlator array fills the west half between
them, and the packet bridge, sort and control sit in the north-east. The
routed layout of the same run, drawn by `make image`, is in
`doc/layout.png`.

## Status

**Signed off.** The whole sign-off run of the routed layout of run r07
ended `SIGNOFF PASS cse_top: 30 passed; not applicable: frozen, antenna,
levels, record`, in both modes (func and shift) at the slow, typical and
fast corners, with the record written by that run (`--record`). The
planted faults of the own checks and the committed hand-off views are
judged in it (`faults` 7 of 7, `rebuilt` 4 of 4), and the own checks below
pass. The hold slack keeps the 5 ps guard band in every mode and corner
(+10.9 ps at the fast corner), and every SRAM clock leads its registers by
at least 40 ps at the fast corner.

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
| Sign-off `utilisation_pct`, cells, taps and macros over the core (routed) | 74.2% |

## Targets and results

Every figure below comes from run r07, which built the RTL of commit
3b40db0 with the flow and constraints of commit bc2c71b, and from the
whole sign-off run of that layout, unless the row names another run. The
release run of section Release 1.0 gave the same figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock clk_core | 1.0 GHz, setup uncertainty 30 ps, hold 8 ps | setup +116.2 ps (func, SS), hold +10.9 ps (FF) | r07 sign-off |
| Clock clk_fab | 500 MHz, setup uncertainty 60 ps, hold 8 ps | met within the figures above | r07 sign-off |
| Scan shift mode | 100 MHz | setup +4.78 ns (SS), hold +10.9 ps (FF) | r07 sign-off |
| Hold guard band | 5 ps at sign-off in every mode and corner (Design Specification, section 7) | +10.9 ps at FF, +27.1 ps at SS | r07 sign-off |
| SRAM clock lead | at least 40 ps at FF on the final extraction | 53.1 to 101.7 ps (136.4 to 203.4 ps at SS) | r07 flow |
| Derates | 5% OCV, 10% on the typical-only SRAMs | `sdc` 21 of 21 items | r07 sign-off |
| West budgets (`smp_`) | 400 ps in and out | met; port-register spread 20.6 ps | r07 sign-off |
| North budgets (`pkt_`) | 900 ps in and out | met | r07 sign-off |
| Row count | 4 to 16, nearest 50,000 cells | R = 8 | synth-rows |
| Placed cells | about 50,000 | 53,997 | r07 sign-off |
| Throughput | 98,304 cycles per window at R = 8 | 98,363 cycles from last sample to WINDOW_DONE | r07 bench |
| Window latency | at most 256 cycles over 786,432/R | 59 cycles | r07 bench |
| Outline | 4:3 at 54% starting utilization, die 34,800 to 34,940 um2 | 215.244 x 162.000 um (34,869.5 um2), 53.9% | r07 |
| Global routing | no gcell edge over its derated capacity | none | r07 flow |
| Layers | signals M1 to M7, power M8 and M9 | no signal wire above M7 | r07 sign-off |
| SLVT share | at most 28% of cells | 0% (0 of 53,997 cells) | r07 own check |
| Static IR drop | at most 3% per rail | 1.05% (7.3 mV), fed at the M9 pins | r07 sign-off |
| Idle power | at most 14% of full load, clock tree included | 9.62% (2.05 mW idle, 21.31 mW full load, estimate) | r07 own check |
| Full scan | 16 balanced chains, clock gating throughout | 16 chains of 797 to 798 flops, shift simulation passes; 10 unit gates and the fine gates of synthesis | r07 own check |
| DRC and LVS | no class of error beyond a stock block's | 0 violations (39,019 stock markers not judged), LVS 7 of 7 | r07 sign-off |
| Coverage | 90% lines and branches | 99.7% lines, 99.3% branches | r07 sign-off |
| Mutants | 85% of all, 70% of control | 93.3% and 90.0% | r07 sign-off |

Power at the typical corner over the sustained workload is 80.2 mW, of
which 61.8 mW is the SRAM estimate. The SRAM timing views are typical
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

## Release 1.0

**Release 1.0 is commit b7db414, and it is signed off.** A fresh clone of
that commit, with an empty `build/`, ran `make signoff THREADS=8`. It
rebuilt every stage, the hand-off views and the own checks, and the whole
sign-off ended `SIGNOFF PASS cse_top: 31 passed; not applicable: frozen,
antenna, levels`, with the record of run r07 judged (`record` 22 of 22),
the committed views proved equal to the rebuilt ones (`rebuilt` 4 of 4)
and the seven planted faults caught (`faults` 7 of 7). Its final DEF and
netlist equal those of run r07 byte for byte, and every figure above is
that run's (`runs/release-1.0.rst`).

What is signed off is the block at 1.0 GHz in both modes at the slow,
typical and fast corners, with its views. What stays open is listed under
Open items; none of it fails a check of the specification. The SRAM
timing views are typical only, so the SRAM paths and the power figures
that include the SRAMs are estimates.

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

| Check | Script | Result (run r07) |
|---|---|---|
| Four-state outputs after reset, RTL and final netlist | `make check-xcheck` | no unknown control output in 600 cycles after reset |
| Scan shift through all 16 chains, final netlist | `make check-scan` | 16 chains, longest 798 flops, 1,660 shift cycles |
| Idle to full-load standard-cell power | `make check-power-ratio` | 9.62% (2.05 mW idle, 21.31 mW full load, estimate) |
| SLVT share, placed cells, utilization, skew and insertion delay | `make check-slvt` | 0% SLVT, 53,997 cells, 53.9%, clk_core latency up to 253 ps (the SRAM clocks lead) |
| Floorplan and scan targets of the placed design | `make check-floorplan` | 9 of 9 |
| Equivalence of the placed netlist | `make equivalence` | proved equal to the RTL |

Flat timing across a hierarchy does not apply to `cse_top`. The macro is
hardened as one flat level with no hardened block inside it, so the
sign-off timing run already times every path, those through the SRAM
macros included, in one flat database.

## Open items

These points were found and left open. None of them fails a check of
the specification.

- The SRAM leads reach 90 to 102 ps at the fast corner on the capture,
  map 0 and two reference macros, against the 40 ps needed. The read
  buses of the three map banks therefore carry hold buffers (256 chains
  each), and the hold cells doubled from r06 (4,801 to 9,653). Sizing each
  SRAM branch to a lead of 40 to 50 ps would save most of them.
- Global routing ends with no overflow on the floorplan of r07, but two
  other floorplans tried in r07, with the map macros aligned westward or
  the rows under the north band kept free, ended with one to three gcell
  edges over the derated capacity. The margin is thin at the mouth of the
  first reference channel, where the reference read data of the two
  channels meet under the middle reference macros.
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
- The timing models read hold up to about 5 ps better than flat timing at
  some ports, and the stand-alone constraints leave shift timing to the
  layout tool, since OpenSTA passes no clock edge through a clock gate
  whose test enable is high (Integration Notes, section 4).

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
