#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_power_ratio.py    Idle to full-load standard-cell power ratio
# ----------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

RATIO_LIMIT = 14.0
SCOPE = "TOP/cse_tb/dut"
INTERVALS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
GROUPS = ("Clock", "Sequential", "Combinational", "Macro", "Pad", "Total")

# A routed layout leaves a few drivers without a wire (unused macro and
# adder outputs, and the spare cells' open outputs, which are not
# counted); far more means the parasitics never reached the timer.
UNANNOTATED_LIMIT = 0.01

# Pins left without activity fall back to a default toggle rate
ANNOTATED_LIMIT = 0.99

# ----------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------


def figures(text):
    return {m.group(1): int(m.group(2)) for m in re.finditer(r"^FIGURE (\w+) (-?\d+)", text, re.M)}


def verdict(text):
    lines = [line for line in text.splitlines() if line.startswith("BENCH ")]
    return lines[-1] if lines else "no verdict"


def run_bench(command, log):
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = Path(log).read_text()
    return status, text, time.time() - start


# ----------------------------------------------------------------------
# Activity files
# ----------------------------------------------------------------------


def window_saif(path, start_ps, end_ps):
    """The duration runs from time zero, and so may the low time; both are
    cut back to the window so that toggle rates are per window."""
    duration = end_ps - start_ps
    text = Path(path).read_text()
    text = re.sub(r"\(DURATION \d+\)", f"(DURATION {duration})", text)

    def clamp(match):
        high = min(int(match.group(2)), duration)
        return f"(T0 {duration - high}) (T1 {high})"

    text = re.sub(r"\(T0 (\d+)\) \(T1 (\d+)\)", clamp, text)
    Path(path).write_text(text)


# ----------------------------------------------------------------------
# Power analysis
# ----------------------------------------------------------------------


def analyze(name, saif, args, work):
    environment = dict(os.environ, POWER_DEF=args.def_file, POWER_SPEF=args.spef or "", POWER_SDC=args.sdc,
                       POWER_OUT=str(work), POWER_SCOPE=SCOPE, POWER_ACTIVITY=f"{name} {saif}")
    log = work / f"{name}.analysis.log"
    command = shlex.split(args.analysis) + ["scripts/report_power.tcl"]
    with open(log, "w") as handle:
        status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    report = work / f"{name}.power.rpt"
    if status or not report.exists():
        return None, f"power analysis of {name} failed, see {log}"

    groups = {}
    for line in report.read_text().splitlines():
        words = line.split()
        if words and words[0] in GROUPS:
            if len(words) < 5:
                return None, f"unread line in {report}: {line}"
            groups[words[0]] = [float(word) * 1e3 for word in words[1:5]]
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        return None, f"no {', '.join(missing)} in {report}"

    shares = {}
    for kind, prefix in (("hold", "hold"), ("spare", "spare_g")):
        share_report = work / f"{name}.{kind}.rpt"
        if not share_report.exists():
            return None, f"no {kind} cell report {share_report}"
        share_lines = share_report.read_text().splitlines()
        count = re.match(rf"{kind} cells: (\d+)$", share_lines[0]) if share_lines else None
        if not count:
            return None, f"no {kind} cell count in {share_report}"
        total = [0.0] * 4
        found = 0
        for line in share_lines[1:]:
            words = line.split()
            if len(words) == 5 and words[4].startswith(prefix):
                try:
                    values = [float(word) * 1e3 for word in words[:4]]
                except ValueError:
                    return None, f"unread line in {share_report}: {line}"
                total = [part + value for part, value in zip(total, values)]
                found += 1
        if found != int(count.group(1)):
            return None, f"{found} of {count.group(1)} {kind} cells read from {share_report}"
        shares[kind] = (total, found)
    hold, found = shares["hold"]

    text = log.read_text()
    setting = {}
    for key in ("parasitics", "corner", "nets"):
        match = re.search(rf"^{key}: (.*)$", text, re.M)
        if not match:
            return None, f"no {key} line in {log}"
        setting[key] = match.group(1)
    drivers = re.search(r"^Found (\d+) unannotated drivers\.\n((?:\s+\S+\n)*)", text, re.M)
    if not drivers:
        return None, f"no parasitic annotation count in {log}"
    pins = drivers.group(2).split()
    if len(pins) != int(drivers.group(1)):
        return None, f"{len(pins)} of {drivers.group(1)} unannotated drivers listed in {log}"
    # Spare cells leave their outputs open by design, so they have no wire
    setting["spare_outputs"] = sum(1 for pin in pins if re.match(r"\\?spare_g\d+_", pin))
    setting["unannotated"] = len(pins) - setting["spare_outputs"]
    if "estimate" not in setting["parasitics"] and \
            setting["unannotated"] > UNANNOTATED_LIMIT * int(setting["nets"]):
        return None, (f"{setting['unannotated']} of {setting['nets']} net drivers have no parasitics "
                      f"in the analysis of {name}, see {log}")

    annotation = (work / f"{name}.annotation.rpt").read_text()
    annotated = re.search(r"^\s*saif\s+(\d+)", annotation, re.M)
    unannotated = re.search(r"^\s*unannotated\s+(\d+)", annotation, re.M)
    if not annotated:
        return None, f"no pin annotated from {saif}, see {work / f'{name}.annotation.rpt'}"
    total = int(annotated.group(1)) + (int(unannotated.group(1)) if unannotated else 0)
    share = int(annotated.group(1)) / total
    setting["activity"] = f"{100.0 * share:.1f} % of {total} pins annotated"
    if share < ANNOTATED_LIMIT:
        return None, f"only {setting['activity']} from {saif}"
    return {"groups": groups, "setting": setting, "hold": hold, "hold_count": found,
            "spare": shares["spare"][0], "spare_count": shares["spare"][1]}, setting["activity"]


def power(result, group, column=3):
    return result["groups"][group][column]


def cell_power(result, column=3):
    return sum(power(result, group, column) for group in ("Clock", "Sequential", "Combinational"))


# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

TITLES = {"load": "full-load", "idle": "idle"}
WORKLOADS = {"load": "windows 1 and 2 of the sustained workload, back to back",
             "idle": "after the candidate read, packet port alive, no search pending"}
ROWS = (("Clock tree", "Clock"), ("Registers", "Sequential"), ("Combinational logic", "Combinational"))
RULE = "-" * 76


def table_row(label, values):
    return f"{label:<32}" + "".join(f"{value:>11.4f}" for value in values)


def write_report(path, name, result, window, ratio_line, args):
    setting = result["setting"]
    start, end = (window[key] for key in INTERVALS[name])
    cells = [cell_power(result, column) for column in range(4)]
    macros = result["groups"]["Macro"]
    lines = [
        RULE,
        f"{path.name}    Power of cse_top over the {TITLES[name]} interval",
        RULE,
        "Generated by scripts/check_power_ratio.py from the workload's activity.",
        "",
        f"Interval      {start} to {end} ns ({end - start} ns)",
        f"Workload      {WORKLOADS[name]}",
        f"Corner        {setting['corner']}",
        f"Netlist       {Path(args.netlist).name if args.netlist else 'not given'} and its DEF",
        f"Parasitics    {setting['parasitics']}",
        f"              ({setting['unannotated']} of {setting['nets']} net drivers without parasitics, "
        f"{setting['spare_outputs']} open spare outputs besides)",
        f"Activity      {setting['activity']}",
        "SRAM macros   estimates, because their timing and power views are typical only",
        "",
        f"{'Group (mW)':<32}{'Internal':>11}{'Switching':>11}{'Leakage':>11}{'Total':>11}",
        RULE,
    ]
    for label, group in ROWS:
        lines.append(table_row(label, result["groups"][group]))
    lines += [
        table_row(f"  of which hold cells ({result['hold_count']})", result["hold"]),
        table_row(f"  of which spare cells ({result['spare_count']})", result["spare"]),
        RULE,
        table_row("Standard cells", cells),
        table_row("SRAM macros (estimate)", macros),
        RULE,
        table_row("Block (estimate)", [cell + macro for cell, macro in zip(cells, macros)]),
        "",
        "The clock tree holds every cell on a clock net, clock gates included.",
        "Hold cells are buffers off the clock nets, so they count as combinational logic.",
        "",
        ratio_line,
        "",
    ]
    path.write_text("\n".join(lines))


def intervals_of(out):
    log = out / "netlist.log"
    if not log.exists():
        return None
    window = figures(log.read_text())
    if any(key not in window for pair in INTERVALS.values() for key in pair):
        return None
    return window


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Idle and full-load power from the workload's activity")
    parser.add_argument("--rtl-simulation")
    parser.add_argument("--netlist-simulation")
    parser.add_argument("--netlist", default="")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--spef")
    parser.add_argument("--sdc")
    parser.add_argument("--analysis", help="command line that runs a Tcl script in the layout tool")
    parser.add_argument("--out", required=True)
    parser.add_argument("--analysis-only", action="store_true",
                        help="judge the activity files already in --out, with no simulation")
    parser.add_argument("--reports", help="folder of the interval reports; implies --analysis-only")
    parser.add_argument("--period-ns", help="clk_core period of both bench runs; default the bench's 1.0 ns")
    parser.add_argument("--rows", type=int, default=8, help="row count of the product, which the RTL run must show")
    parser.add_argument("--rtl-only", action="store_true",
                        help="stop after the RTL run and its row count, with no netlist run or analysis")
    args = parser.parse_args()
    if args.rtl_only:
        if not args.rtl_simulation or args.analysis_only or args.reports:
            parser.error("--rtl-only needs --rtl-simulation and runs no analysis")
    elif not (args.def_file and args.sdc and args.analysis):
        parser.error("the analysis needs --def, --sdc and --analysis")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    notes = []
    if args.netlist and not Path(args.netlist).name.startswith("final"):
        notes.append("placed netlist without clock tree")
    saif = {name: out / f"{name}.saif" for name in INTERVALS}
    if args.analysis_only or args.reports:
        missing = [str(path) for path in saif.values() if not path.exists()]
        if missing:
            print(f"POWER-RATIO FAIL no {', '.join(missing)}")
            return 1
    else:
        # Intervals from the RTL run, activity from the netlist run, both
        # at the same core period
        if not args.rtl_only:
            for path in saif.values():
                path.unlink(missing_ok=True)
        bench_args = ["+test=workload"] + ([f"+period_ns={args.period_ns}"] if args.period_ns else [])
        status, text, seconds = run_bench([args.rtl_simulation] + bench_args, out / "rtl.log")
        window = figures(text)
        if status or not verdict(text).startswith("BENCH PASS") or any(
                key not in window for pair in INTERVALS.values() for key in pair):
            print(f"POWER-RATIO FAIL the RTL workload gave no intervals ({verdict(text)}), see {out / 'rtl.log'}")
            return 1

        # A lost row define builds the RTL with the package's eight rows
        rows = window.get("rows")
        if rows != args.rows:
            print(f"POWER-RATIO FAIL rows {rows if rows is not None else 'not reported'} in the RTL run "
                  f"against {args.rows} for the product, see {out / 'rtl.log'}")
            return 1
        print(f"rtl run: {rows} rows, {seconds:.0f} s, {verdict(text)}")
        if args.rtl_only:
            for name, (start, end) in INTERVALS.items():
                print(f"{name:<5} interval  {window[start]} to {window[end]} ns")
            return 0

        command = [args.netlist_simulation] + bench_args
        for name, (start, end) in INTERVALS.items():
            command.append(f"+activity={saif[name]},{window[start]},{window[end]}")
        status, text, seconds = run_bench(command, out / "netlist.log")
        netlist_window = figures(text)
        print(f"netlist run: {Path(args.netlist).name}, {seconds:.0f} s, {verdict(text)}")
        if status or not verdict(text).startswith("BENCH PASS"):
            print(f"POWER-RATIO FAIL the workload did not pass on the netlist, see {out / 'netlist.log'}")
            return 1
        moved = [key for pair in INTERVALS.values() for key in pair if netlist_window.get(key) != window[key]]
        if moved:
            print(f"POWER-RATIO FAIL the netlist run moved {', '.join(moved)} from the RTL run's intervals")
            return 1
        for match in re.finditer(r"^ACTIVITY (\S+) (\d+) (\d+)( cut)?$", text, re.M):
            if match.group(4):
                print(f"POWER-RATIO FAIL the run ended inside the window of {match.group(1)}")
                return 1
            window_saif(match.group(1), int(match.group(2)), int(match.group(3)))
        for name in INTERVALS:
            if not saif[name].exists():
                print(f"POWER-RATIO FAIL no activity written for {name}")
                return 1
        for name, (start, end) in INTERVALS.items():
            print(f"{name:<5} interval  {window[start]} to {window[end]} ns")

    work = Path(args.reports) / "analysis" if args.reports else out
    work.mkdir(parents=True, exist_ok=True)
    results = {}
    for name in INTERVALS:
        result, summary = analyze(name, saif[name], args, work)
        if result is None:
            print(f"POWER-RATIO FAIL {summary}")
            return 1
        results[name] = result
        print(f"{name:<5} standard cells {cell_power(result):9.4f} mW  (clock tree {power(result, 'Clock'):.4f}, "
              f"registers {power(result, 'Sequential'):.4f}, combinational {power(result, 'Combinational'):.4f})  "
              f"SRAM {power(result, 'Macro'):.4f} mW  {summary}")

    parasitics = results["load"]["setting"]["parasitics"]
    notes.insert(0, f"parasitics: {parasitics}")
    if "estimate" in parasitics or "placed" in " ".join(notes):
        notes.insert(0, "estimate")
    notes.append("typical corner, SRAM macros with typical-only views left out")
    load = cell_power(results["load"])
    idle = cell_power(results["idle"])
    ratio = 100.0 * idle / load if load > 0 else float("inf")
    state = "PASS" if ratio <= RATIO_LIMIT else "FAIL"
    verdict_line = (f"POWER-RATIO {state} idle {idle:.4f} mW over full load {load:.4f} mW is {ratio:.2f} %, "
                    f"at most {RATIO_LIMIT:.0f} % ({', '.join(notes)})")
    print(verdict_line)

    # The reports are written whatever the ratio; the check gives the verdict
    if args.reports:
        window = intervals_of(out)
        if window is None:
            print(f"POWER-RATIO FAIL no workload intervals in {out / 'netlist.log'}")
            return 1
        ratio_line = (f"Idle over full load, standard cells with the clock tree: {idle:.4f} / {load:.4f} mW\n"
                      f"= {ratio:.2f} %, at most {RATIO_LIMIT:.0f} % (Design Specification, section 7): {state}")
        for name in INTERVALS:
            path = Path(args.reports) / f"{name}.rpt"
            write_report(path, name, results[name], window, ratio_line, args)
            print(f"wrote {path}")
        return 0
    return 0 if state == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
