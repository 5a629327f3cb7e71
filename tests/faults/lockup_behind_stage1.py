#!/usr/bin/env python3
# deliberate test bug: a scan lockup latch takes its data from the output
# of a synchronizer's first stage, as the scan order of run r04 did.
# ----------------------------------------------------------------------
# lockup_behind_stage1.py    DEF copy with a latch behind a first stage
# ----------------------------------------------------------------------

import os
import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
platform = Path(os.environ.get("PLATFORM_DIR") or os.path.join(flow_home, "platforms", "asap7"))

# ----------------------------------------------------------------------
# Pin directions of the kit cells
# ----------------------------------------------------------------------

outputs = {}
for lef in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"):
    master = pin = None
    for line in (platform / "lef" / lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
            outputs[master] = set()
        elif words[:1] == ["PIN"] and master:
            pin = words[1]
        elif words[:2] == ["DIRECTION", "OUTPUT"] and master and pin:
            outputs[master].add(pin)

# ----------------------------------------------------------------------
# Components and connections
# ----------------------------------------------------------------------

text = source.read_text()
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
master_of = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M))

nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
terms = {}
net_of = {}
for statement in re.finditer(r"^\s*-\s+(\S+)(.*?);", nets.group(1), re.S | re.M):
    name = statement.group(1)
    wiring = statement.group(2).find("+")
    pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.group(2)[:wiring] if wiring >= 0 else statement.group(2))
    terms[name] = pairs
    for inst, pin in pairs:
        net_of[(inst, pin)] = name


def driver(net):
    for inst, pin in terms.get(net, []):
        if inst == "PIN" or pin in outputs.get(master_of.get(inst, ""), ()):
            return inst, pin
    return None


roots = {}


def clock_root(net):
    """Port at the root of a clock net, through buffers and clock gates."""
    if net in roots:
        return roots[net]
    roots[net] = ""
    source = driver(net)
    if source and source[0] == "PIN":
        roots[net] = source[1]
    elif source:
        pin = "CLK" if master_of[source[0]].startswith("ICG") else "A"
        if (source[0], pin) in net_of:
            roots[net] = clock_root(net_of[(source[0], pin)])
    return roots[net]


def domain(inst):
    return clock_root(net_of.get((inst, "CLK"), ""))


def data_loads(net, depth=2):
    """Flops whose D the net reaches through at most one buffer or inverter."""
    found = []
    for inst, pin in terms.get(net, []):
        kind = master_of.get(inst, "")
        if pin == "D" and kind.startswith(("DFF", "SDF")):
            found.append(inst)
        elif depth > 1 and pin == "A" and kind.startswith(("INV", "BUF", "HB")):
            for out in outputs.get(kind, ()):
                found.extend(data_loads(net_of.get((inst, out), ""), depth - 1))
    return found


# ----------------------------------------------------------------------
# First stage and latch
# ----------------------------------------------------------------------

# A first stage whose output reaches the second stage of the same clock
stages = []
for inst in sorted(master_of):
    if "stage1" not in inst or "QN" not in outputs.get(master_of[inst], ()):
        continue
    output = net_of.get((inst, "QN"))
    second = [flop for flop in data_loads(output) if "stage2" in flop and domain(flop) == domain(inst)]
    if second and domain(inst):
        stages.append((inst, output, second[0]))

latches = sorted(inst for inst in master_of if inst.startswith("scan_lockup_"))
choice = next(((stage, latch) for stage in stages for latch in latches if domain(latch) == domain(stage[0])), None)
if choice is None:
    sys.exit(f"no first stage with a lockup latch of its own clock in {source} "
             f"({len(stages)} first stages, {len(latches)} lockup latches)")
(stage, output, second), latch = choice
old = net_of[(latch, "D")]

# ----------------------------------------------------------------------
# Reconnection
# ----------------------------------------------------------------------

# The routed wires are left as they are, because the crossings check
# reads only the connections
term = f"( {latch} D )"


def edit(text, net, change):
    statement = re.compile(rf"^(\s*-\s+{re.escape(net)}\s)(.*?)(\+|;)", re.S | re.M)
    match = statement.search(text, nets.start(1))
    return text[:match.start(2)] + change(match.group(2)) + text[match.end(2):]


text = edit(text, old, lambda body: re.sub(r"\s*" + re.escape(term), "", body, count=1))
text = edit(text, output, lambda body: body.rstrip() + f" {term} ")
target.write_text(text)

print(f"{latch} ({domain(latch)}) D moved from {old} to {output}, the output of {stage}, "
      f"which feeds {second}")
