#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_power_ratio.py    Idle to full-load standard-cell power ratio
# ----------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

RATIO_LIMIT = 14.0
SCOPE = "TOP/cse_tb/dut"
INTERVALS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}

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
    """The simulator counts the duration and high time from zero; both are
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


def analyze(name, saif, args):
    environment = dict(os.environ, POWER_DEF=args.def_file, POWER_SPEF=args.spef or "", POWER_SDC=args.sdc,
                       POWER_OUT=args.out, POWER_SCOPE=SCOPE, POWER_ACTIVITY=f"{name} {saif}")
    log = Path(args.out) / f"{name}.analysis.log"
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2",
                                 "scripts/report_power.tcl"], env=environment, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    report = Path(args.out) / f"{name}.power.rpt"
    if status or not report.exists():
        return None, f"power analysis of {name} failed, see {log}"
    groups = {}
    for line in report.read_text().splitlines():
        words = line.split()
        if len(words) >= 5 and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            groups[words[0]] = float(words[4]) * 1e3
    annotation = (Path(args.out) / f"{name}.annotation.rpt").read_text()
    parasitics = re.search(r"^parasitics: (.*)$", log.read_text(), re.M)
    groups["parasitics"] = parasitics.group(1) if parasitics else "unknown"
    return groups, annotation_summary(annotation)


def annotation_summary(text):
    annotated = re.search(r"^\s*saif\s+(\d+)", text, re.M)
    missing = re.search(r"^\s*unannotated\s+(\d+)", text, re.M)
    if not annotated:
        return "no pin annotated from the activity file"
    total = int(annotated.group(1)) + (int(missing.group(1)) if missing else 0)
    return f"{100.0 * int(annotated.group(1)) / total:.1f} % of {total} pins annotated"


def cell_power(groups):
    return groups["Total"] - groups.get("Macro", 0.0) - groups.get("Pad", 0.0)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Idle and full-load power from the workload's activity")
    parser.add_argument("--rtl-simulation")
    parser.add_argument("--netlist-simulation")
    parser.add_argument("--netlist", default="")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--analysis-only", action="store_true",
                        help="judge the activity files already in --out, with no simulation")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    notes = []
    if args.netlist and not Path(args.netlist).name.startswith("final"):
        notes.append("placed netlist without clock tree")
    if args.analysis_only:
        saif = {name: out / f"{name}.saif" for name in INTERVALS}
        missing = [str(path) for path in saif.values() if not path.exists()]
        if missing:
            print(f"POWER-RATIO FAIL no {', '.join(missing)}")
            return 1
    else:
        # Intervals from the RTL run, activity from the netlist run
        status, text, _ = run_bench([args.rtl_simulation, "+test=workload"], out / "rtl.log")
        window = figures(text)
        if status or not verdict(text).startswith("BENCH PASS") or any(
                key not in window for pair in INTERVALS.values() for key in pair):
            print(f"POWER-RATIO FAIL the RTL workload gave no intervals ({verdict(text)}), see {out / 'rtl.log'}")
            return 1
        saif = {name: out / f"{name}.saif" for name in INTERVALS}
        command = [args.netlist_simulation, "+test=workload"]
        for name, (start, end) in INTERVALS.items():
            saif[name].unlink(missing_ok=True)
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

    with ThreadPoolExecutor(max_workers=max(1, args.threads // 2)) as pool:
        results = dict(zip(INTERVALS, pool.map(lambda name: analyze(name, saif[name], args), INTERVALS)))
    for name, (groups, summary) in results.items():
        if groups is None:
            print(f"POWER-RATIO FAIL {summary}")
            return 1
        print(f"{name:<5} standard cells {cell_power(groups):9.4f} mW  (sequential {groups.get('Sequential', 0):.4f}, "
              f"combinational {groups.get('Combinational', 0):.4f}, clock {groups.get('Clock', 0):.4f})  "
              f"macros {groups.get('Macro', 0):.4f} mW  {summary}")

    parasitics = results["load"][0]["parasitics"]
    notes.insert(0, f"parasitics: {parasitics}")
    if "placement" in parasitics or "placed" in " ".join(notes):
        notes.insert(0, "estimate")
    notes.append("typical corner, macros with typical-only views left out")
    load = cell_power(results["load"][0])
    idle = cell_power(results["idle"][0])
    ratio = 100.0 * idle / load if load > 0 else float("inf")
    state = "PASS" if ratio <= RATIO_LIMIT else "FAIL"
    print(f"POWER-RATIO {state} idle {idle:.4f} mW over full load {load:.4f} mW is {ratio:.2f} %, "
          f"at most {RATIO_LIMIT:.0f} % ({', '.join(notes)})")
    return 0 if state == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
