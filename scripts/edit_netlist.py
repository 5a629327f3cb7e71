#!/usr/bin/env python3
# ----------------------------------------------------------------------
# edit_netlist.py    Port removal and test faults in a netlist
# ----------------------------------------------------------------------

import argparse
import re
import sys

DRIVER_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")


def remove_ports(text, ports):
    """Turn the named ports into plain wires of the top module."""
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("edit_netlist: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) != len(names) - len(ports):
        sys.exit(f"edit_netlist: ports {ports} not all found")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text)
        if count != 1:
            sys.exit(f"edit_netlist: no output declaration of {port}")
    return text


def invert_output(text, port):
    """Put an inverter between an output port and the cell that drives it."""
    pattern = re.compile(r"\.(" + "|".join(DRIVER_PINS) + r")\(" + re.escape(port) + r"\)")
    match = pattern.search(text)
    if match is None:
        sys.exit(f"edit_netlist: no driver of {port} found")
    text = text[:match.start()] + f".{match.group(1)}(fault_net)" + text[match.end():]
    cell = "INVx1_ASAP7_75t_L fault_inverter (.A(fault_net),\n    .Y(" + port + "));\n"
    end = text.rindex("endmodule")
    text = text[:end] + cell + text[end:]
    first_wire = text.index(" wire ")
    return text[:first_wire] + " wire fault_net;\n" + text[first_wire:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--invert-output", help="output port whose value is inverted")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    if args.remove_port:
        text = remove_ports(text, args.remove_port)
    if args.invert_output:
        text = invert_output(text, args.invert_output)
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
