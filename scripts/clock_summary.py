#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_summary.py    Clock tree power by level, from clock_nets.tcl
# ----------------------------------------------------------------------

import csv
import json
import sys
from collections import defaultdict
from pathlib import Path


def load(folder, interval):
    folder = Path(folder)
    nets = list(csv.DictReader(open(folder / f"{interval}.nets.tsv"), delimiter="\t"))
    power = {cell["name"]: cell for cell in json.load(open(folder / f"{interval}.cells.json"))}
    return nets, power


def level_of(net):
    """Level of the tree that a net belongs to, named by what drives it."""
    driver, gate, unit = net["driver"], net["gate"], net["unit_gate"]
    if net["clock"] == "clk_fab":
        return "clk_fab delay chain" if driver.startswith("clk_fab_delay") or driver == "clk_fab" else "clk_fab tree"
    if unit.startswith("sram_clock_gate"):
        if driver.startswith("sram_clock_delay"):
            return "SRAM delay chains"
        if driver.startswith("sram_clock_gate"):
            return "SRAM gate copies"
        return "SRAM branch drivers"
    if gate == "none":
        if int(net["n_fine"]):
            return "trunk, fine-gate drivers"
        if int(net["n_flop"]) + int(net["n_latch"]):
            return "trunk, flop leaves"
        return "trunk, root and upper"
    if driver.startswith("u_gate_"):
        return "unit gates"
    if gate == unit:
        return "unit trees above fine gates"
    return "fine gates and below"


def main():
    folder, interval = sys.argv[1], sys.argv[2]
    nets, power = load(folder, interval)
    table = defaultdict(lambda: defaultdict(float))
    for net in nets:
        key = level_of(net)
        row = table[key]
        row["nets"] += 1
        row["wire_um"] += float(net["wire_um"])
        row["wire_cap"] += float(net["wire_cap"])
        row["pin_cap"] += float(net["pin_cap"])
        row["flops"] += int(net["n_flop"]) + int(net["n_latch"])
        active = net["density"] not in ("-", "0.00000e+00")
        row["active"] += active
        if net["driver"] in power:
            cell = power[net["driver"]]
            for part in ("internal", "switching", "leakage", "total"):
                row[part] += cell[part] * 1e6
    print(f"{'level':<30}{'nets':>6}{'active':>7}{'wire um':>10}{'wire fF':>9}{'pin fF':>9}{'sinks':>7}"
          f"{'int uW':>9}{'sw uW':>9}{'leak uW':>9}{'total uW':>10}")
    total = defaultdict(float)
    for key in sorted(table, key=lambda k: -table[k]["total"]):
        row = table[key]
        print(f"{key:<30}{row['nets']:>6.0f}{row['active']:>7.0f}{row['wire_um']:>10.1f}{row['wire_cap']:>9.1f}"
              f"{row['pin_cap']:>9.1f}{row['flops']:>7.0f}{row['internal']:>9.2f}{row['switching']:>9.2f}"
              f"{row['leakage']:>9.2f}{row['total']:>10.2f}")
        for name, value in row.items():
            total[name] += value
    print(f"{'all':<30}{total['nets']:>6.0f}{total['active']:>7.0f}{total['wire_um']:>10.1f}{total['wire_cap']:>9.1f}"
          f"{total['pin_cap']:>9.1f}{total['flops']:>7.0f}{total['internal']:>9.2f}{total['switching']:>9.2f}"
          f"{total['leakage']:>9.2f}{total['total']:>10.2f}")


if __name__ == "__main__":
    main()
