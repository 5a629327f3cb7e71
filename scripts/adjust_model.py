#!/usr/bin/env python3
# ----------------------------------------------------------------------
# adjust_model.py    Port-net and reset figures applied to a timing model
# ----------------------------------------------------------------------

import argparse
import math
import os
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")

# ----------------------------------------------------------------------
# Figures from the model session
# ----------------------------------------------------------------------


def read_figures(path):
    wires, resets = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "wire" and len(words) == 3:
                wires[words[1]] = float(words[2])
            elif words[0] == "reset" and len(words) == 7:
                port, clock, edge = words[1:4]
                if edge not in ("rise", "fall"):
                    sys.exit(f"{path}:{number}: edge must be rise or fall, not {edge}")
                arc = resets.setdefault(port, {"clock": clock, "rise": {}, "fall": {}})
                if arc["clock"] != clock:
                    sys.exit(f"{path}:{number}: {port} is timed to {arc['clock']} and {clock}")
                arc[edge][(float(words[4]), float(words[5]))] = float(words[6])
            else:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
    if not wires:
        sys.exit(f"{path}: no port net figures")
    for port, wire in wires.items():
        if wire < 0:
            sys.exit(f"{path}: {port} has a negative wire delay, {wire}")
    return wires, resets


# ----------------------------------------------------------------------
# Liberty groups
# ----------------------------------------------------------------------


def closing_brace(text, start):
    """Index of the brace that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError(f"unclosed group at offset {start}")


def groups(text, pattern, start=0, end=None):
    """(match, body start, body end) of each group whose head matches."""
    end = len(text) if end is None else end
    found = []
    position = start
    head = re.compile(pattern)
    while True:
        match = head.search(text, position, end)
        if not match:
            return found
        brace = text.index("{", match.start())
        close = closing_brace(text, brace)
        found.append((match, brace + 1, close))
        position = close + 1


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def templates(text):
    found = {}
    for match, start, end in groups(text, r"lu_table_template\((\w+)\)\s*\{"):
        body = text[start:end]
        axes = [[float(value) for value in axis.split(",")] for axis in re.findall(r'index_\d\("([^"]*)"\)', body)]
        variables = re.findall(r"variable_\d\s*:\s*(\w+)\s*;", body)
        found[match.group(1)] = (variables, axes)
    return found


# ----------------------------------------------------------------------
# Table values
# ----------------------------------------------------------------------


# Two decimals as the writer gives them, rounded towards pessimism: a
# check up, an early delay down
def rounded(value, upward):
    scaled = math.ceil(value * 100 - 1e-6) if upward else math.floor(value * 100 + 1e-6)
    text = f"{scaled / 100:.2f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def values_text(rows, upward):
    lines = ['"' + ",".join(rounded(value, upward) for value in row) + '"' for row in rows]
    return "values(" + ",\\\n ".join(lines) + ")"


def table_rows(table_body):
    match = re.search(r"values\((.*?)\)\s*;", table_body, re.S)
    rows = [[float(value) for value in NUMBER.findall(row)] for row in re.findall(r'"([^"]*)"', match.group(1))]
    return match, rows


def shift_table(table_body, delta, upward):
    match, rows = table_rows(table_body)
    new = values_text([[value + delta for value in row] for row in rows], upward)
    return table_body[:match.start()] + new + table_body[match.end() - 1:]


# ----------------------------------------------------------------------
# Adjustment
# ----------------------------------------------------------------------


def reset_table(arc, edge, template, lookup, port):
    variables, axes = lookup[template]
    if variables != ["related_pin_transition", "constrained_pin_transition"] or len(axes) != 2:
        sys.exit(f"{port}: template {template} is not related by constrained slew")
    rows = []
    for related in axes[0]:
        row = []
        for constrained in axes[1]:
            key = next((key for key in arc[edge] if math.isclose(key[0], related, abs_tol=1e-3)
                        and math.isclose(key[1], constrained, abs_tol=1e-3)), None)
            if key is None:
                sys.exit(f"{port} {edge}: no figure at slews {related:g} and {constrained:g}")
            row.append(arc[edge][key])
        rows.append(row)
    return rows


def adjust_timing(pin, body, wires, resets, lookup, counts):
    related = attribute(body, "related_pin")
    kind = attribute(body, "timing_type") or ""
    early = attribute(body, "sdf_cond") is not None

    if pin in resets and kind.startswith("setup_"):
        arc = resets[pin]
        if arc["clock"] != related:
            sys.exit(f"{pin}: the model times it to {related}, the figures to {arc['clock']}")
        tables = groups(body, r"\b(rise_constraint|fall_constraint)\((\w+)\)\s*\{")
        rise = next((table for table in tables if table[0].group(1) == "rise_constraint"), None)
        if rise is None:
            sys.exit(f"{pin}: the setup arc has no rise_constraint")
        template = rise[0].group(2)
        indent = body[body.rfind("\n", 0, rise[0].start()) + 1:rise[0].start()]
        blocks = [f"{edge}_constraint({template}) {{\n {values_text(reset_table(arc, edge, template, lookup, pin), True)};\n{indent}}}"
                  for edge in ("rise", "fall") if arc[edge]]
        first = min(table[0].start() for table in tables)
        last = max(table[2] for table in tables)
        counts["reset"] += 1
        return body[:first] + f"\n{indent}".join(blocks) + body[last + 1:]

    if kind.startswith("hold_"):
        if pin not in wires:
            sys.exit(f"{pin}: no port net figure for its hold arc")
        delta, upward, names = wires[pin], True, ("rise_constraint", "fall_constraint")
        counts["hold"].append((delta, pin))
    elif kind.startswith("setup_") or (kind in ("rising_edge", "falling_edge") and early):
        if related not in wires:
            sys.exit(f"{pin}: no port net figure for its clock {related}")
        counts["clocks"].add(related)
        if kind.startswith("setup_"):
            delta, upward, names = wires[related], True, ("rise_constraint", "fall_constraint")
            counts["setup"] += 1
        else:
            delta, upward, names = -wires[related], False, ("cell_rise", "cell_fall")
            counts["early"] += 1
    else:
        return body

    for match, start, end in reversed(groups(body, r"\b(\w+)\((\w+)\)\s*\{")):
        if match.group(1) in names:
            body = body[:start] + shift_table(body[start:end], delta, upward) + body[end:]
    return body


def adjust(text, wires, resets):
    lookup = templates(text)
    counts = {"hold": [], "setup": 0, "early": 0, "reset": 0, "clocks": set()}
    pins_seen = set()
    for match, start, end in reversed(groups(text, r'\n    pin\("([^"]+)"\)\s*\{')):
        pin = match.group(1)
        pins_seen.add(pin)
        body = text[start:end]
        for timing, timing_start, timing_end in reversed(groups(body, r"\btiming\(\)\s*\{")):
            new = adjust_timing(pin, body[timing_start:timing_end], wires, resets, lookup, counts)
            body = body[:timing_start] + new + body[timing_end:]
        text = text[:start] + body + text[end:]
    if not counts["hold"]:
        sys.exit("the model has no hold arc")
    for port in resets:
        if port not in pins_seen:
            sys.exit(f"the model has no pin {port}")
    if counts["reset"] != len(resets):
        sys.exit(f"{counts['reset']} reset arcs replaced, {len(resets)} expected")
    return text, counts


def main():
    parser = argparse.ArgumentParser(description="Apply the port-net and reset figures of the model session to its Liberty.")
    parser.add_argument("--lib", required=True, help="Liberty as the writer gave it")
    parser.add_argument("--figures", required=True, help="figures file of the model session")
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", default="model")
    args = parser.parse_args()

    wires, resets = read_figures(args.figures)
    with open(args.lib) as handle:
        text = handle.read()
    text, counts = adjust(text, wires, resets)
    with open(args.out + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(args.out + ".tmp", args.out)

    most, pin = max(counts["hold"])
    print(f"{args.label}: {len(counts['hold'])} hold arcs up by their port net, at most {most:.2f} ps ({pin})")
    print(f"{args.label}: {counts['setup']} setup arcs up and {counts['early']} early clock-to-output arcs down by the "
          "clock port net, " + ", ".join(f"{clock} {wires[clock]:.2f} ps" for clock in sorted(counts["clocks"])))
    for port, arc in sorted(resets.items()):
        edges = [edge for edge in ("rise", "fall") if arc[edge]]
        print(f"{args.label}: {port} timed without {arc['clock']} latency, "
              + ", ".join(f"{edge} {max(arc[edge].values()):.2f} ps at most" for edge in edges))


if __name__ == "__main__":
    main()
