# Echizen-CSE

Echizen-CSE is the LTE cell-search correlator of a handset modem baseband,
built as one flat hard macro, `cse_top`, on ASAP7 at 1.0 GHz (SS, 0.63 V,
100 C). It captures a window of four-antenna samples, correlates it against
the three PSS roots at 32 frequency hypotheses in an 8 x 4 array of complex
multiply-accumulate cells, adds the energies of several half-frames into a
lag-by-bin map for each root, keeps the eight strongest candidates, and
checks each of them against SSS and CRS references. It holds about 50,000
placed standard cells and nine SRAM macros.

![Routed cse_top](doc/layout.png)

The picture, made by `make image`, shows the routed block of run r06
(215 x 162 um), with the map macros along the south edge, the reference
macros along the north edge, the capture macros at the west edge, and the
logic in the channels and the band between them.

## Status

**Signed off.** The whole sign-off run of the routed layout of run r06
ended `SIGNOFF PASS cse_top: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`, in both modes (func and shift) at the
slow, typical and fast corners, and the project's own checks below pass.
The sign-off figures of that run are in `runs/signoff.csv`. A build of
every stage from a clean checkout gave the same final DEF and netlist,
byte for byte, at 8 threads. The hold
slack at the fast corner is 0.03 ps, which leaves no margin for a
rebuild that places differently (see Open items).

RTL freeze is declared at commit 3b40db0, and from here on an RTL change
needs a reason from a report, a review or a failing test. The frozen
netlist gives the outline below, which the specification's starting
utilization sets.

| Figure | Value |
|---|---|
| Die | 215.244 x 162.000 um |
| Core | 213.084 x 159.840 um, 34,059 um2 |
| Macros with 2 um halos | 19,309 um2 |
| Standard cells after the scan swap | 7,947 um2 |
| Starting utilization, cells over the core less macros and halos | 53.9% |
| Sign-off `utilisation_pct`, cells, taps and macros over the core (routed) | 73.1% |

## Targets and results

Every figure below comes from run r06, which built the RTL of commit
3b40db0 with the flow and constraints of commit d14feb2, and from the
whole sign-off run of that layout, unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock clk_core | 1.0 GHz, setup uncertainty 30 ps, hold 8 ps | setup +112.5 ps (func, SS), hold +0.03 ps (FF) | r06 sign-off |
| Clock clk_fab | 500 MHz, setup uncertainty 60 ps, hold 8 ps | met within the figures above | r06 sign-off |
| Scan shift mode | 100 MHz | setup +4.73 ns (SS), hold +0.03 ps (FF) | r06 sign-off |
| Derates | 5% OCV, 10% on the typical-only SRAMs | `sdc` 21 of 21 items | r06 sign-off |
| West budgets (`smp_`) | 400 ps in and out | met; port-register spread 18.3 ps | r06 sign-off |
| North budgets (`pkt_`) | 900 ps in and out | met | r06 sign-off |
| Row count | 4 to 16, nearest 50,000 cells | R = 8 | synth-rows |
| Placed cells | about 50,000 | 49,277 | r06 sign-off |
| Throughput | 98,304 cycles per window at R = 8 | 98,363 cycles from last sample to WINDOW_DONE | r06 bench |
| Window latency | at most 256 cycles over 786,432/R | 59 cycles | r06 bench |
| Outline | 4:3 at 54% starting utilization | 213.084 x 159.840 um core, 53.9% | r06 |
| Layers | signals M1 to M7, power M8 and M9 | no signal wire above M7 | r06 sign-off |
| SLVT share | at most 28% of cells | 0% (0 of 49,277 cells) | r06 own check |
| Static IR drop | at most 3% per rail | 0.99% (6.9 mV), fed at the M9 pins | r06 sign-off |
| Idle power | at most 14% of full load, clock tree included | 11.5% (2.16 mW idle, 18.73 mW full load, estimate) | r06 own check |
| Full scan | 16 balanced chains, clock gating throughout | 16 chains of 797 to 798 flops, shift simulation passes; 10 unit gates and the fine gates of synthesis | r06 own check |
| DRC and LVS | no class of error beyond a stock block's | 0 violations (39,388 stock markers not judged), LVS 7 of 7 | r06 sign-off |
| Coverage | 90% lines and branches | 99.7% lines, 99.3% branches | r06 sign-off |
| Mutants | 85% of all, 70% of control | 93.3% and 90.0% | r06 sign-off |

Power at the typical corner over the sustained workload is 80.2 mW, of
which 61.8 mW is the SRAM estimate. The SRAM timing views are typical
only, so every figure on a path through an SRAM is an estimate.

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
| `make route`, `make final`, `make gds` | clock tree, repair, routing, fill, GDS |
| `make image` | the layout picture |
| `make signoff` | every stage from the RTL to the GDS, then the whole sign-off run |
| `make checks` | the own checks: reset X check, scan shift, power ratio, SLVT share and figures |
| `make checks-selftest` | each own check on a planted bad input, which it must fail |
| `make equivalence`, `make equivalence-selftest` | equivalence of the placed netlist, and its check on an inverted output |

`make signoff` needs about 20 GB and takes about an hour on 8 threads. The
build folder is `build/`, which is never committed.

## Tools

The project needs the installed `signoff` command, which is its sign-off.
It also needs synthesis, the router, the simulator and the equivalence
checker that `tools/README.rst` names, with their versions and the step
that each one runs. Everything that names them stays in `tools/`.
Verilator, OpenROAD and KLayout's Python module serve the scan and power
simulations, the pictures and the GDS merge. `.ci/run` installs pytest.

## Own checks

The sign-off command makes every check of the specification but these,
which the project's own scripts cover (`scripts/checks.mk`). Each one was
seen to fail on a planted bad input (`make checks-selftest`).

| Check | Script | Result |
|---|---|---|
| Four-state outputs after reset, RTL and final netlist | `make check-xcheck` | no unknown control output in 600 cycles after reset |
| Scan shift through all 16 chains, final netlist | `make check-scan` | 16 chains, longest 798 flops, 1,660 shift cycles |
| Idle to full-load standard-cell power | `make check-power-ratio` | 11.5%, with parasitics extracted from the routed DEF at the typical corner |
| SLVT share, placed cells, utilization, skew and insertion delay | `make check-slvt` | 0% SLVT, 49,277 cells, 53.9%, clk_core latency 89 to 253 ps (the SRAM clocks lead) |
| Floorplan and scan targets of the placed design | `make check-floorplan` | 8 of 8 |

Flat timing across a hierarchy does not apply to `cse_top`. The macro is
hardened as one flat level with no hardened block inside it, so the
sign-off timing run already times every path, those through the SRAM
macros included, in one flat database.

## Open items

These points were found and left open. None of them fails a check of
the specification.

- Hold at the fast corner is met by 0.03 ps, at the `wd_in` pins of the
  ambiguity reference macro. Its clock branch leads its registers by only
  25.2 ps at the fast corner, and that of the root 2 reference macro by
  34.7 ps, against the plan's 40 ps. Global-route parasitics read about
  20 ps more lead on these branches than the final extraction, so hold
  repair does not see the shortfall (runs r04 to r06). Raising these two
  leads is the next layout change.
- The stitch stage keeps a scan chain from ending on a synchronizer's
  first stage, but not from leaving a clock domain there. In run r04 a
  lockup latch took the output of a first stage and the crossings check
  failed. The layout of r06 passes because its scan order happens not to
  do so. The stitch change that prevents it is in run r05, and waits for
  the SRAM leads above, because the placement that it moves broke hold.
- Global routing ends with two gcell edges over the derated capacity, on
  which the router still reports free tracks. Detailed routing is clean.
- The idle power ratio rests on typical-only SRAM views and leaves the
  SRAM estimates out, so it is an estimate.
- The correlator array has no placement region, so the plan's middle band
  is followed only as far as the placer's own choice.
- Four mutants survive that no functional run can see, and the test plan
  (`doc/verification.rst`, section 8) gives the reason for each.
- The own checks' planted faults run from `make checks-selftest` and
  `make equivalence-selftest`, not as `[[fault]]` entries of the sign-off
  configuration, whose `faults` check is therefore not applicable.

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | design specification, floorplan and clocking |
| `doc/interface.rst` | ports, registers, packets and every outcome at the ports |
| `doc/verification.rst` | testbench and test plan |
| `doc/design_review.rst` | faults found in the plan, their fixes and covering runs |
| `runs/` | table of runs (`runs.csv`), a record of each run that decided something, and the sign-off figures (`signoff.csv`) |
| `tools/README.rst` | tools, versions and which tool runs each step |
