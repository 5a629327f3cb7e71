#!/usr/bin/env python3
# ----------------------------------------------------------------------
# liberty_models.py    Simulation models of kit cells from Liberty
# ----------------------------------------------------------------------

import argparse
import gzip
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_cells(path):
    """Cells with their pins, functions and storage groups."""
    cells = {}
    stack = []
    cell = None
    with open_text(path) as handle:
        for line in handle:
            group = GROUP.match(line)
            if group:
                kind = group.group(1)
                names = [n.strip().strip('"') for n in group.group(2).split(",")]
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"name": names[0], "pins": {}, "storage": [], "icg": ""}
                    cells[cell["name"]] = cell
                elif cell and kind == "pin" and len(stack) == 3:
                    cell["pins"][names[0]] = {"direction": "", "function": ""}
                    current = cell["pins"][names[0]]
                elif cell and kind in ("ff", "latch") and len(stack) == 3:
                    current = {"kind": kind, "names": names}
                    cell["storage"].append(current)
                elif len(stack) == 3:
                    current = {}
                line = line[group.end():]
            attribute = ATTRIBUTE.match(line)
            if attribute and cell and len(stack) == 3:
                current[attribute.group(1)] = attribute.group(2).strip()
            elif attribute and cell and len(stack) == 2 and attribute.group(1) == "clock_gating_integrated_cell":
                cell["icg"] = attribute.group(2).strip()
            for _ in range(line.count("}")):
                if stack:
                    stack.pop()
                if len(stack) < 2:
                    cell = None
    return cells


# ----------------------------------------------------------------------
# Verilog text
# ----------------------------------------------------------------------


def expression(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    # Juxtaposed terms mean AND in Liberty
    text = re.sub(r"(\w|\))\s+(?=[\w~(])", r"\1 & ", text)
    return text.strip() or "1'bx"


def edge(text):
    text = text.strip()
    if text.startswith("!"):
        return "negedge", text[1:].strip("() "), f"!{text[1:].strip('() ')}"
    return "posedge", text.strip("() "), text.strip("() ")


def module_text(cell):
    pins = cell["pins"]
    ports = [name for name, pin in pins.items() if pin.get("direction") in ("input", "output", "inout")]
    lines = [f"module {cell['name']} ({', '.join(ports)});"]
    for name in ports:
        lines.append(f"  {pins[name]['direction']} {name};")

    # ICG: the enable latch is open while the clock is low
    if cell["icg"].startswith("latch_posedge"):
        clock = next(n for n, p in pins.items() if p.get("clock_gate_clock_pin") == "true")
        enables = [n for n, p in pins.items() if p.get("clock_gate_enable_pin") == "true"
                   or p.get("clock_gate_test_pin") == "true"]
        output = next(n for n, p in pins.items() if p.get("clock_gate_out_pin") == "true")
        lines.append("  reg IQ;")
        lines.append(f"  always @(*) if (!{clock}) IQ = {' | '.join(enables)};")
        lines.append(f"  assign {output} = {clock} & IQ;")
        lines.append("endmodule")
        return "\n".join(lines)

    for storage in cell["storage"]:
        state, inverse = storage["names"][0], storage["names"][1]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        clear = storage.get("clear", "")
        preset = storage.get("preset", "")
        if storage["kind"] == "ff":
            events = [" ".join(edge(storage["clocked_on"])[:2])]
            body = []
            if clear:
                sense, signal, active = edge(clear)
                events.append(f"{sense} {signal}")
                body.append(f"if ({active}) {state} <= 1'b0;")
            if preset:
                sense, signal, active = edge(preset)
                events.append(f"{sense} {signal}")
                body.append(f"{'else ' if body else ''}if ({active}) {state} <= 1'b1;")
            assignment = f"{state} <= {expression(storage['next_state'])};"
            body.append(f"else {assignment}" if body else assignment)
            lines.append(f"  always @({' or '.join(events)})")
            lines.append("    " + "\n    ".join(body))
        else:
            enable = expression(storage["enable"])
            data = expression(storage["data_in"])
            lines.append("  always @(*)")
            if clear:
                lines.append(f"    if ({expression(clear)}) {state} = 1'b0;")
                lines.append(f"    else if ({enable}) {state} = {data};")
            else:
                lines.append(f"    if ({enable}) {state} = {data};")

    for name in ports:
        function = pins[name].get("function", "")
        if pins[name]["direction"] == "output" and function:
            lines.append(f"  assign {name} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of Liberty cells")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", default="*", help="only cells that match this pattern")
    parser.add_argument("--lef", action="append", default=[],
                        help="cells of this LEF that have no Liberty and no signal pin get empty models")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    pattern = re.compile("^" + re.escape(args.cells).replace(r"\*", ".*") + "$")
    modules = {}
    for path in args.liberty:
        for name, cell in read_cells(path).items():
            if pattern.match(name) and name not in modules:
                modules[name] = module_text(cell)

    # Fill and tap cells appear in routed netlists without a Liberty view
    for path in args.lef:
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", Path(path).read_text(), re.S | re.M):
            signals = [pin for pin, use in re.findall(r"PIN (\S+)(?:(?!END).)*?USE (\w+)", body, re.S)
                       if use not in ("POWER", "GROUND")]
            if name not in modules and pattern.match(name) and not signals:
                modules[name] = f"module {name} ();\nendmodule"

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w") as handle:
        handle.write("// Generated from Liberty\n`timescale 1ns/1ps\n\n")
        for name in sorted(modules):
            handle.write(modules[name] + "\n\n")
    print(f"{len(modules)} cell models in {out}")


if __name__ == "__main__":
    sys.exit(main())
