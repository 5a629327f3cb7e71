#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_spares.py    Mapped change onto free spare cells of the base
# ----------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_cone import Library, Netlist  # noqa: E402

SPARE = re.compile(r"^spare_g(\d+)_(\w+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ASSIGN = re.compile(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^;\s]+)\s*;")
BUFFERS = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_places(path):
    places = {}
    masters = {}
    dbu = 1000
    section = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                match = COMPONENT.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / dbu, int(match.group(4)) / dbu)
                    masters[name] = match.group(2)
    return places, masters


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    points = [p for p in points if p is not None]
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


class Base:
    def __init__(self, netlist, library, places):
        self.netlist = netlist
        self.library = library
        self.places = places
        self.driver = {}
        self.sinks = {}
        for name, (cell, pins) in netlist.instances.items():
            outputs = set(library.outputs(cell))
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))

    def cell(self, name):
        return self.netlist.instances[name][0]

    def depth(self, net):
        """Levels of logic from a register, port or macro to a net."""
        if not hasattr(self, "depths"):
            self.depths = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.depths:
                stack.pop()
                continue
            driver = self.driver.get(current)
            cell = self.cell(driver[0]) if driver else None
            if driver is None or self.library.kind(cell) != "logic":
                self.depths[current] = 0
                stack.pop()
                continue
            pins = self.netlist.instances[driver[0]][1]
            inputs = [pins[p] for p in self.library.inputs(cell) if p in pins]
            missing = [n for n in inputs if n not in self.depths]
            if missing:
                stack.extend(missing)
                continue
            self.depths[current] = 1 + max((self.depths[n] for n in inputs), default=0)
            stack.pop()
        return self.depths[net]

    def pin_net(self, name, pin):
        return self.netlist.instances[name][1].get(pin)

    def driver_place(self, net):
        if net in self.driver:
            return self.places.get(self.driver[net][0])
        return None

    def is_flop(self, name):
        return self.library.kind(self.cell(name)) == "flop"

    def clock_root(self, net):
        """The clock gate or port above a clock net, through buffers."""
        while net in self.driver:
            name, pin = self.driver[net]
            cell = self.cell(name)
            if not BUFFERS.match(cell):
                return name
            net = self.pin_net(name, "A")
        return net

    def clock_path(self, net):
        """Clock gates above a clock net, nearest first, ending at the port."""
        path = []
        while True:
            root = self.clock_root(net)
            path.append(root)
            if root not in self.netlist.instances:
                return path
            net = self.pin_net(root, "CLK")
            if net is None:
                return path

    def clock_leaves(self, root_net):
        """Nets under a clock net, through buffers, that drive register clock pins."""
        leaves = []
        stack = [root_net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            registers = 0
            for name, pin in self.sinks.get(net, []):
                cell = self.cell(name)
                if BUFFERS.match(cell) and pin == "A":
                    stack.append(self.pin_net(name, "Y"))
                elif pin == "CLK" and self.library.kind(cell) == "flop" and not SPARE.match(name):
                    registers += 1
            if registers:
                leaves.append(net)
        return leaves


# ----------------------------------------------------------------------
# Scan chains of the base
# ----------------------------------------------------------------------

def scan_chains(base, count):
    """Scan elements of each chain in order, with the net that feeds each one's scan input."""
    chains = []
    for chain in range(count):
        elements = []
        net = f"scan_in[{chain}]"
        while True:
            found = []
            stack = [net]
            seen = set()
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                for name, pin in base.sinks.get(current, []):
                    cell = base.cell(name)
                    if pin == "SI" or (pin == "D" and base.library.kind(cell) == "source"):
                        found.append((name, current))
                    elif pin == "A" and re.match(r"^(BUF|HB|INV)", cell):
                        stack.append(base.pin_net(name, "Y"))
            if not found:
                break
            if len(found) > 1:
                sys.exit(f"eco_spares: scan net {net} reaches {len(found)} scan inputs")
            name, feed = found[0]
            elements.append(name)
            outputs = base.library.outputs(base.cell(name))
            net = base.pin_net(name, "QN" if "QN" in outputs else outputs[0])
        chains.append(elements)
    return chains


# ----------------------------------------------------------------------
# Assignment
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cone", required=True, help="record of the cone")
    parser.add_argument("--mapped", required=True, help="cone mapped onto spare types")
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the base layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--tcl", required=True, help="edits for the layout stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = Library(args.lib)
    cone = json.loads(Path(args.cone).read_text())
    places, masters = read_places(args.def_path)
    base = Base(Netlist(args.base), library, places)
    patched = Netlist(args.patched)
    mapped = Netlist(args.mapped)
    aliases = {unescape(a): unescape(b) for a, b in ASSIGN.findall(Path(args.mapped).read_text())}
    report = []

    # Free spares by type: inputs on the group's tie-low net, outputs open
    free = {}
    for name, (cell, pins) in base.netlist.instances.items():
        match = SPARE.match(name)
        if not match or match.group(2) in ("tielo", "tiehi"):
            continue
        tie = f"spare_g{match.group(1)}_lo"
        inputs = library.inputs(cell)
        outputs = library.outputs(cell)
        if all(pins.get(p) == tie for p in inputs) and not any(p in pins for p in outputs):
            free.setdefault(cell, []).append(name)

    # Elements of the change and their nets in the mapped namespace
    inputs = {i["port"]: i for i in cone["inputs"]}
    roots = {r["port"]: r for r in cone["roots"]}
    registers = {r["name"]: r for r in cone["new_registers"]}

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    gates = {name: (cell, {pin: resolve(net) for pin, net in pins.items()})
             for name, (cell, pins) in mapped.instances.items()}
    for name, (cell, pins) in gates.items():
        if cell not in free:
            sys.exit(f"eco_spares: the mapped cone uses {cell}, which no group holds free")

    # Fixed points: where each mapped net meets the base
    anchor = {}
    for port, source in inputs.items():
        if source["kind"] == "base":
            anchor[port] = base.driver_place(source["net"])
    for port, root in roots.items():
        if root["kind"] == "changed":
            anchor[port] = places.get(root["register"])
        elif root["kind"] == "net":
            anchor[port] = centroid([places.get(name) for name, pin in root["loads"]])

    # Targets, by relaxation over the gates and new registers
    register_d = {resolve(r["port"]): r["register"] for r in roots.values() if r["kind"] == "new"}
    register_q = {}
    for port, source in inputs.items():
        if source["kind"] == "register":
            register_q.setdefault(source["register"], []).append(port)
    # A new register sits by the base nets in its cone, or else by the
    # registers it feeds
    unit_of = lambda name: name.split(".", 1)[0]
    drivers = {}
    for name, (cell, pins) in gates.items():
        for pin, net in pins.items():
            if pin in library.outputs(cell):
                drivers[net] = name
    home = {}
    for register in registers:
        cone_inputs = set()
        stack = [resolve([p for p, r in roots.items() if r.get("register") == register][0])]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in inputs:
                cone_inputs.add(net)
            elif net in drivers:
                cell, pins = gates[drivers[net]]
                stack += [n for p, n in pins.items() if p not in library.outputs(cell)]
        own = [anchor[n] for n in cone_inputs if inputs[n]["kind"] == "base" and anchor.get(n)]
        fed = [anchor[p] for p, r in roots.items() if r["kind"] == "changed"
               and any(register_q.get(register, []))]
        unit = [places[n] for n in base.netlist.instances if n.startswith(unit_of(register) + ".")
                and base.is_flop(n)]
        home[register] = centroid(own) or centroid(fed) or centroid(unit)

    chosen = {}
    used = set()

    def assign(labels, cell_of, where_of):
        """Nearest pairs first over all labels and free spares of their types."""
        pairs = []
        for label in labels:
            where = where_of(label)
            if where is None:
                sys.exit(f"eco_spares: {label} has no position to aim at")
            for cell in cell_of(label):
                for spare in free.get(cell, []):
                    if spare not in used:
                        pairs.append((distance(places[spare], where), label, spare, cell))
        for _, label, spare, cell in sorted(pairs):
            if label not in chosen and spare not in used:
                chosen[label] = spare
                used.add(spare)
                if label in gates and cell != gates[label][0]:
                    swap(label, cell)
        for label in labels:
            if label not in chosen:
                sys.exit(f"eco_spares: no free {' or '.join(cell_of(label))} left for {label}")

    # An AO22 and an OAI22 are one function of each other's complements, so
    # a gate whose inputs all have their complements in the base takes
    # whichever of the two is nearer
    twins = {"AO22x1_ASAP7_75t_L": "OAI22x1_ASAP7_75t_L", "OAI22x1_ASAP7_75t_L": "AO22x1_ASAP7_75t_L"}

    def cells_of(name):
        cell, pins = gates[name]
        inputs_used = [net for pin, net in pins.items() if pin not in library.outputs(cell)]
        if cell in twins and all(net in inputs and inputs[net].get("complement") for net in inputs_used):
            return [cell, twins[cell]]
        return [cell]

    def swap(name, cell):
        old, pins = gates[name]
        gates[name] = (cell, {pin: (net if pin in library.outputs(old) else f"~{net}") for pin, net in pins.items()})

    def take(cell, where, label):
        assign([label], lambda _: [cell], lambda _: where)
        return chosen.pop(label)

    # New registers by their units, then the gates between the fixed ends
    flop_cell = "SDFHx1_ASAP7_75t_L"
    assign(sorted(registers), lambda _: [flop_cell], home.get)
    for net, register in register_d.items():
        anchor[net] = places[chosen[register]]
    for register, ports in register_q.items():
        for port in ports:
            anchor[port] = places[chosen[register]]

    # A gate on a base net sits close to its driver, so that the base
    # net's own paths gain little wire. A base net weighs four times, and
    # one more for every two levels of logic above it, so that a gate sits
    # nearest the input that arrives last.
    weight = {port: 4 + base.depth(source["net"]) // 2 for port, source in inputs.items()
              if source["kind"] == "base"}
    target = {}
    for _ in range(50):
        for name, (cell, pins) in gates.items():
            points = []
            for net in pins.values():
                if net in inputs and inputs[net]["kind"] == "base" and anchor.get(net):
                    points += [anchor[net]] * weight[net]
                else:
                    points.append(anchor.get(net) or target.get(("net", net)))
            target[name] = centroid(points) or target.get(name)
        for name, (cell, pins) in gates.items():
            for net in pins.values():
                if net not in anchor:
                    users = [target.get(g) for g, (c, p) in gates.items() if net in p.values()]
                    target[("net", net)] = centroid(users)
    # Where free OAI22 cells run short, one becomes two NOR2 and an OR2 of
    # one group, the same function one level deeper
    spare_group = lambda name: SPARE.match(name).group(1)
    places_cell = lambda name: base.cell(name)
    reserved = set()
    for name in sorted((g for g in gates if gates[g][0] == "OAI22x1_ASAP7_75t_L"), key=lambda g: target[g]):
        where = target[name]
        single = [s for s in free["OAI22x1_ASAP7_75t_L"] if s not in used and s not in reserved]
        groups_free = {}
        for cell, need in (("NOR2x1_ASAP7_75t_L", 2), ("OR2x2_ASAP7_75t_L", 1)):
            for spare in free.get(cell, []):
                if spare not in used and spare not in reserved:
                    groups_free.setdefault(spare_group(spare), {}).setdefault(cell, []).append(spare)
        triples = [cells for cells in groups_free.values()
                   if len(cells.get("NOR2x1_ASAP7_75t_L", [])) >= 2 and cells.get("OR2x2_ASAP7_75t_L")]
        best_single = min((distance(places[s], where), s) for s in single) if single else None
        best_triple = min((distance(places[c["OR2x2_ASAP7_75t_L"][0]], where), c) for c in triples) if triples else None

        # An AO22 on the complements is one level as well; an input whose
        # complement the base lacks takes a spare inverter of the group
        cell, pins = gates[name]
        lacking = [pin for pin in ("A1", "A2", "B1", "B2")
                   if not (pins[pin] in inputs and inputs[pins[pin]].get("complement"))]
        twin_groups = []
        for spare in free.get("AO22x1_ASAP7_75t_L", []):
            if spare in used or spare in reserved:
                continue
            inverters = [i for i in free.get("INVx1_ASAP7_75t_L", []) + free.get("INVx2_ASAP7_75t_L", [])
                         if spare_group(i) == spare_group(spare) and i not in used and i not in reserved]
            if len(inverters) >= len(lacking):
                twin_groups.append((distance(places[spare], where), spare, inverters[:len(lacking)]))
        best_twin = min(twin_groups) if twin_groups else None
        options = [(best_single[0], 0) if best_single else None,
                   (best_twin[0] + 1.0, 1) if best_twin else None,
                   (best_triple[0] + 5.0, 2) if best_triple else None]
        options = [option for option in options if option]
        if not options:
            continue
        choice = min(options)[1]
        if choice == 0:
            reserved.add(best_single[1])
            continue
        if choice == 1:
            _, spare, inverters = best_twin
            reserved.update([spare] + inverters)
            gates.pop(name)
            twin_pins = {"Y": pins["Y"]}
            for index, pin in enumerate(p for p in ("A1", "A2", "B1", "B2")):
                if pin in lacking:
                    inverted = f"{name}_not_{pin}"
                    gates[f"{name}_inv_{pin}"] = (places_cell(inverters[lacking.index(pin)]),
                                                  {"A": pins[pin], "Y": inverted})
                    target[f"{name}_inv_{pin}"] = where
                    twin_pins[pin] = inverted
                else:
                    twin_pins[pin] = f"~{pins[pin]}"
            gates[f"{name}_twin"] = ("AO22x1_ASAP7_75t_L", twin_pins)
            target[f"{name}_twin"] = where
            continue
        if best_triple is None:
            continue
        cells = best_triple[1]
        reserved.update(cells["NOR2x1_ASAP7_75t_L"][:2] + cells["OR2x2_ASAP7_75t_L"][:1])
        cell, pins = gates.pop(name)
        gates[f"{name}_low"] = ("NOR2x1_ASAP7_75t_L", {"A": pins["A1"], "B": pins["A2"], "Y": f"{name}_low"})
        gates[f"{name}_high"] = ("NOR2x1_ASAP7_75t_L", {"A": pins["B1"], "B": pins["B2"], "Y": f"{name}_high"})
        gates[f"{name}_or"] = ("OR2x2_ASAP7_75t_L", {"A": f"{name}_low", "B": f"{name}_high", "Y": pins["Y"]})
        for part in ("low", "high", "or"):
            target[f"{name}_{part}"] = where
    assign(sorted(gates), cells_of, target.get)

    # A new register then moves next to the gate that drives it, where the
    # gate sits by base nets late in the cycle
    d_driver = {}
    for name, (cell, pins) in gates.items():
        for pin, net in pins.items():
            if pin in library.outputs(cell) and net in register_d:
                d_driver[register_d[net]] = name
    for register in registers:
        if register in d_driver:
            used.discard(chosen.pop(register))
            home[register] = places[chosen[d_driver[register]]]
    assign(sorted(r for r in registers if r not in chosen), lambda _: [flop_cell], home.get)

    # Net of each mapped net in the base
    net_of = {}
    for port, source in inputs.items():
        if source["kind"] == "base":
            # Of the base nets that carry the signal, the one with the
            # strongest driver feels the new load least
            net_of[port] = max(source.get("twins", [source["net"]]),
                               key=lambda n: (drive(base, n), -distance(base.driver_place(n) or (0, 0),
                                                                       anchor.get(port) or (0, 0))))
            if source.get("complement"):
                net_of[f"~{port}"] = source["complement"]
        elif source["kind"] == "register":
            net_of[port] = f"eco_{short(source['register'])}_qn"
        else:
            sys.exit(f"eco_spares: input {port} is a constant, which the mapped cone should not keep")
    new_nets = sorted({n for n in (f"eco_{short(r)}_qn" for r in registers)})
    counter = 0
    for name, (cell, pins) in sorted(gates.items()):
        for pin, net in sorted(pins.items()):
            if net not in net_of:
                if net in roots and roots[net]["kind"] == "changed":
                    net_of[net] = f"eco_{short(roots[net]['register'])}_d"
                else:
                    net_of[net] = f"eco_n{counter}"
                    counter += 1
                new_nets.append(net_of[net])
    for port, root in roots.items():
        net = resolve(port)
        if net not in net_of:
            sys.exit(f"eco_spares: root {root['register']} is driven by nothing in the mapped cone")
    connections = []
    for name, (cell, pins) in sorted(gates.items()):
        for pin, net in sorted(pins.items()):
            connections.append((chosen[name], pin, net_of[net]))

    # New registers: clock leaf of their own unit's tree, scan_en leaf, a hop of a chain
    chains = scan_chains(base, args.chains)
    lengths = [sum(1 for e in chain if base.is_flop(e)) for chain in chains]
    rewires = []
    se_nets = sorted({base.pin_net(n, "SE") for n, (c, p) in base.netlist.instances.items()
                      if base.library.kind(c) == "flop" and not SPARE.match(n) and p.get("SE")})
    clocking = {}
    leaf_load = {}

    for register in sorted(registers):
        spare = chosen[register]
        where = places[spare]
        clock = registers[register]["clock"]
        if "port" in clock:
            leaves = base.clock_leaves(clock["port"])
            gate = clock["port"]
        else:
            leaves = sorted({leaf for g in clock["gates"] for leaf in base.clock_leaves(base.pin_net(g, "GCLK"))})
            gate = " ".join(clock["gates"]) if len(clock["gates"]) < 4 else f"{len(clock['gates'])} gates"
        if not leaves:
            sys.exit(f"eco_spares: no register leaf under {gate} for {register}")
        # The leaf and scan-enable net with a pin nearest, so that the
        # wire each gains stays short
        # and at most two new sinks to a leaf, so that no leaf slows much
        roomy = [n for n in leaves if leaf_load.get(n, 0) < 2]
        leaf = min(roomy or leaves,
                   key=lambda n: (min(distance(places[s], where) for s, p in base.sinks[n] if p == "CLK")
                                  + 10.0 * leaf_load.get(n, 0), n))
        leaf_load[leaf] = leaf_load.get(leaf, 0) + 1
        se = min(se_nets, key=lambda n: (min(distance(places[s], where) for s, p in base.sinks[n] if p == "SE"), n))
        clocking[register] = (leaf, se, gate)

    # Hops of each chain by the clock gates of their two flops; a hop under
    # the new flop's own gate costs its length alone, one under the unit's
    # gate or only in the same domain costs more and takes a hold cell on
    # each side
    rules = ("under the same clock gate", "under the unit's clock gate", "in the same clock domain")
    hop_reach = 60.0
    penalty = (0.0, 20.0, 60.0)
    hops = []
    for index, chain in enumerate(chains):
        for first, second in zip(chain, chain[1:]):
            if base.is_flop(first) and base.is_flop(second):
                hops.append((index, first, second, base.clock_path(base.pin_net(first, "CLK")),
                             base.clock_path(base.pin_net(second, "CLK"))))
    options = {}
    for register in sorted(registers):
        where = places[chosen[register]]
        own = base.clock_path(clocking[register][0])
        ranked = {}
        for index, first, second, first_path, second_path in hops:
            if first_path[0] == own[0] and second_path[0] == own[0]:
                rule = 0
            elif own[0] in first_path and own[0] in second_path:
                rule = 1
            elif first_path[-1] == own[-1] and second_path[-1] == own[-1]:
                rule = 2
            else:
                continue
            # A long scan wire costs more than its length
            near, far = distance(places[first], where), distance(places[second], where)
            cost = near + far + penalty[rule] + sum(max(0.0, d - 40.0) ** 2 / 20.0 for d in (near, far))
            ranked.setdefault(index, []).append((cost, first, second, rule))
        options[register] = {index: sorted(found)[:8] for index, found in ranked.items()}

    # Chains end within one flop of each other: each takes enough new flops
    # to reach the shorter final length, and a few the longer one
    total = sum(lengths) + len(registers)
    low = total // len(chains)
    longer = total % len(chains)
    if max(lengths) > low + 1:
        sys.exit(f"eco_spares: chain of {max(lengths)} flops cannot end within one of {low}")
    taken = [0] * len(chains)
    placed_on = {}
    used_hops = set()

    def feasible(index):
        counts = taken[:]
        counts[index] += 1
        if lengths[index] + counts[index] > low + 1:
            return False
        if sum(lengths[i] + counts[i] == low + 1 for i in range(len(chains))) > longer:
            return False
        needed = sum(max(0, low - lengths[i] - counts[i]) for i in range(len(chains)))
        return needed <= len(registers) - len(placed_on) - 1

    pairs = sorted((options[r][i][0][0], r, i) for r in options for i in options[r])
    while len(placed_on) < len(registers):
        for cost, register, index in pairs:
            if register in placed_on or not feasible(index):
                continue
            free_hops = [h for h in options[register][index] if (h[1], h[2]) not in used_hops]
            if not free_hops:
                continue
            placed_on[register] = (index, free_hops[0])
            used_hops.add((free_hops[0][1], free_hops[0][2]))
            taken[index] += 1
            break
        else:
            sys.exit("eco_spares: the new flops cannot be spread over the chains within one flop")

    for register in sorted(registers):
        spare = chosen[register]
        where = places[spare]
        leaf, se, gate = clocking[register]
        index, (cost, first, second, rule) = placed_on[register]
        hop_net = base.pin_net(second, "SI")
        q_net = f"eco_{short(register)}_qn"
        si_net = hop_net

        # A scan wire longer than the reach is driven by a spare buffer
        # beside its source, since a flop or a hold cell cannot drive it
        # within the slew limit
        if distance(places[first], where) > hop_reach:
            driver = take("BUFx4_ASAP7_75t_L", places[first], f"scan input wire of {register}")
            chosen[f"{register} scan input wire"] = driver
            new_nets.append(f"eco_{short(register)}_sin")
            connections += [(driver, "A", si_net), (driver, "Y", f"eco_{short(register)}_sin")]
            si_net = f"eco_{short(register)}_sin"
        if rule:
            hold = take("HB4xp67_ASAP7_75t_L", where, f"scan input of {register}")
            chosen[f"{register} scan input hold"] = hold
            new_nets.append(f"eco_{short(register)}_si")
            connections += [(hold, "A", si_net), (hold, "Y", f"eco_{short(register)}_si")]
            si_net = f"eco_{short(register)}_si"
        connections += [(spare, "CLK", leaf), (spare, "SE", se), (spare, "SI", si_net),
                         (spare, "D", net_of[resolve([p for p, r in roots.items()
                                                      if r.get("register") == register][0])]),
                         (spare, "QN", q_net)]
        so_net = q_net
        if rule:
            hold = take("HB4xp67_ASAP7_75t_L", where, f"scan output of {register}")
            chosen[f"{register} scan output hold"] = hold
            new_nets.append(f"eco_{short(register)}_so")
            connections += [(hold, "A", so_net), (hold, "Y", f"eco_{short(register)}_so")]
            so_net = f"eco_{short(register)}_so"
        if distance(places[second], where) > hop_reach:
            driver = take("BUFx4_ASAP7_75t_L", where, f"scan output wire of {register}")
            chosen[f"{register} scan output wire"] = driver
            new_nets.append(f"eco_{short(register)}_sout")
            connections += [(driver, "A", so_net), (driver, "Y", f"eco_{short(register)}_sout")]
            so_net = f"eco_{short(register)}_sout"
        rewires.append((second, "SI", so_net))
        report.append(f"register {register}: {spare} at ({where[0]:.2f}, {where[1]:.2f}), clock leaf {leaf} "
                      f"under {gate}, scan enable {se}, chain {index} between {first} and {second} ({rules[rule]})")
    lengths = [lengths[i] + taken[i] for i in range(len(chains))]

    for port, root in sorted(roots.items()):
        if root["kind"] == "changed":
            rewires.append((root["register"], "D", net_of[resolve(port)]))
        elif root["kind"] == "net":
            rewires += [(name, pin, net_of[resolve(port)]) for name, pin in root["loads"]]

    new_nets = sorted(set(new_nets))

    # Layout edits
    lines = ["# Edits of the metal-only change, written by scripts/eco_spares.py", ""]
    lines.append("set eco_new_nets {")
    lines += [f"  {{{n}}}" for n in new_nets]
    lines.append("}")
    lines.append("set eco_spares {")
    lines += [f"  {{{s}}}" for s in sorted(chosen.values())]
    lines.append("}")
    lines.append("set eco_connections {")
    lines += [f"  {{{i}}} {p} {{{n}}}" for i, p, n in connections]
    lines.append("}")
    lines.append("set eco_rewires {")
    lines += [f"  {{{i}}} {p} {{{n}}}" for i, p, n in rewires]
    lines.append("}")
    # Each gate's role is the registers it feeds
    users = {}
    for name, (cell, pins) in gates.items():
        for pin, net in pins.items():
            if pin not in library.outputs(cell):
                users.setdefault(net, []).append(name)
    root_of_net = {resolve(port): root["register"] for port, root in roots.items()}

    def fed(name):
        found, stack, seen = set(), [name], set()
        while stack:
            gate = stack.pop()
            if gate in seen:
                continue
            seen.add(gate)
            cell, pins = gates[gate]
            for pin, net in pins.items():
                if pin in library.outputs(cell):
                    if net in root_of_net:
                        found.add(root_of_net[net])
                    stack += users.get(net, [])
        return found

    roles = {}
    for label, spare in chosen.items():
        if label in gates:
            targets = sorted(fed(label))
            roles[spare] = "logic to " + (targets[0] if len(targets) == 1 else f"{len(targets)} registers")
        else:
            roles[spare] = label
    groups = {}
    for element, spare in sorted(chosen.items(), key=lambda item: item[1]):
        match = SPARE.match(spare)
        groups.setdefault(int(match.group(1)), []).append((spare, base.cell(spare), element))
    for port in sorted(inputs, key=lambda p: int(p[3:])):
        source = inputs[port]
        if source["kind"] == "base":
            report.append(f"input {port}: base net {net_of[port]}{' inverted' if source['inverted'] else ''}")
    for group, rows in sorted(groups.items()):
        for spare, cell, element in rows:
            report.append(f"group {group:2d}: {spare} ({cell}) for {roles[spare]}")
    report.append(f"spares used: {len(chosen)} in {len(groups)} groups; new nets {len(new_nets)}; "
                  f"rewired pins {len(rewires)}; base registers renamed {len(cone.get('renamed_registers', []))}; "
                  f"chain lengths {min(lengths)} to {max(lengths)}")
    lines.append("set eco_roles {")
    lines += [f"  {{{spare}}} {{{roles[spare]}}}" for spare in sorted(roles)]
    lines.append("}")
    # Brackets in a name stay escaped, as the layout holds the base's own
    # registers, or a reader takes them for a bus index
    lines.append("set eco_renames {")
    lines += [f"  {{{chosen[r]}}} {{{r.replace('[', chr(92) + '[').replace(']', chr(92) + ']')}}}"
              for r in sorted(registers)]
    lines += [f"  {{{old}}} {{{new.replace('[', chr(92) + '[').replace(']', chr(92) + ']')}}}"
              for old, new in cone.get("renamed_registers", [])]
    lines.append("}")
    lines.append(f"set eco_chain_lengths {{{' '.join(str(x) for x in lengths)}}}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    Path(args.report).write_text("\n".join(report) + "\n")
    print(report[-1])


def drive(base, net):
    """Drive strength of a net's driver, from the cell name (x2, x6f, xp5 as 0.5)."""
    if net not in base.driver:
        return 100.0
    match = re.search(r"x(p?)(\d+)", base.cell(base.driver[net][0]).split("_")[0])
    if not match:
        return 1.0
    return float(f"0.{match.group(2)}") if match.group(1) else float(match.group(2))


def short(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name.split("$")[0]).strip("_")


if __name__ == "__main__":
    main()
