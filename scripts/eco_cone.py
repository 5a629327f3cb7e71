#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_cone.py    Logic of a netlist change against the base netlist
# ----------------------------------------------------------------------

import argparse
import fnmatch
import json
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty_models import read_cells  # noqa: E402

WIDTH = 4096
MASK = (1 << WIDTH) - 1

# Inputs held in functional mode. A proof holds scan_en alone, as the
# sign-off's equivalence does, so that it stands in test mode too.
HELD = {"scan_en": 0, "scan_mode": 0}
PROVED_HELD = {"scan_en": 0}


# ----------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
RANGE = re.compile(r"\[(\d+):(\d+)\]")


# Synthesis names a register by its RTL name and the cell type it
# inferred, which a change of the register's logic can alter
REGISTER_TYPE = re.compile(r"\$_[A-Z0-9_]+_$")


def register_key(name):
    return REGISTER_TYPE.sub("", name)


def bit_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text.replace(" ", "")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        text = COMMENT.sub("", Path(path).read_text())
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            words = statement.split(None, 2)
            if not words:
                continue
            if words[0] in ("input", "output", "wire", "inout"):
                self.declare(words[0], statement.strip()[len(words[0]):].strip())
                continue
            if words[0] == "assign":
                # Aliases, which a reader of the mapped cone resolves itself
                continue
            if len(words) < 3:
                raise ValueError(f"{path}: cannot read statement '{statement.strip()[:80]}'")
            cell, rest = words[0], statement.strip()[len(words[0]):].strip()
            if rest.startswith("\\"):
                name, rest = rest.split(None, 1)
                name = name[1:]
            else:
                name, rest = rest.split("(", 1)
                name, rest = name.strip(), "(" + rest
            pins = {}
            for match in CONNECTION.finditer(rest):
                pin, value = match.group(1), match.group(2).strip()
                if value.startswith("{"):
                    bits = [bit_name(b) for b in value.strip("{} ").split(",")]
                    for index, bit in enumerate(bits):
                        if bit:
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif value:
                    pins[pin] = bit_name(value)
            self.instances[name] = (cell, pins)

    def declare(self, kind, text):
        bits = RANGE.match(text)
        names = [n.strip() for n in RANGE.sub("", text).split(",") if n.strip()]
        names = [n[1:] if n.startswith("\\") else n for n in names]
        expanded = []
        for name in names:
            if bits:
                high, low = int(bits.group(1)), int(bits.group(2))
                step = -1 if high >= low else 1
                expanded += [f"{name}[{i}]" for i in range(high, low + step, step)]
            else:
                expanded.append(name)
        if kind == "input":
            self.inputs += expanded
        elif kind == "output":
            self.outputs += expanded


# ----------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------

def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"(\w|\))\s+(?=[\w~(])", r"\1 & ", text)
    return text


class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            self.cells.update(read_cells(path))
        self.functions = {}

    def kind(self, cell):
        info = self.cells.get(cell)
        if info is None:
            return "box"
        if info["icg"] or any(s["kind"] == "latch" for s in info["storage"]):
            return "source"
        if info["storage"]:
            return "flop"
        return "logic"

    def outputs(self, cell):
        info = self.cells.get(cell)
        if info is None:
            return []
        return [p for p, d in info["pins"].items() if d.get("direction") == "output"]

    def inputs(self, cell):
        info = self.cells.get(cell)
        if info is None:
            return []
        return [p for p, d in info["pins"].items() if d.get("direction") == "input"]

    def evaluator(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            function = self.cells[cell]["pins"][pin].get("function", "")
            if not function:
                raise ValueError(f"{cell}/{pin} has no function")
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", function)), key=len, reverse=True)
            code = python_expression(function)
            self.functions[key] = (names, compile(f"({code}) & MASK", f"{cell}/{pin}", "eval"))
        return self.functions[key]


# ----------------------------------------------------------------------
# Random simulation
# ----------------------------------------------------------------------

def signatures(netlist, library, values_of, skip=lambda name: False):
    """Value of every net under the random start values of values_of(kind, name)."""
    driver = {}
    values = {}
    for name in netlist.inputs:
        values[name] = values_of("port", name)
    for name, (cell, pins) in netlist.instances.items():
        if skip(name):
            continue
        kind = library.kind(cell)
        for pin in library.outputs(cell) if kind != "box" else []:
            if pin in pins:
                driver[pins[pin]] = (name, cell, pin)
        if kind == "box":
            # Macros: every pin not known as an input is taken as an output
            for pin, net in pins.items():
                if not re.match(r"(clk|ce_in|we_in|addr_in|wd_in|w_mask_in)", pin):
                    values.setdefault(net, values_of("box", f"{name}/{pin}"))
        elif kind == "flop":
            for pin in library.outputs(cell):
                if pin in pins:
                    state = values_of("register", register_key(name))
                    values[pins[pin]] = (~state & MASK) if pin.startswith("QN") else state
        elif kind == "source":
            for pin in library.outputs(cell):
                if pin in pins:
                    values[pins[pin]] = values_of("source", f"{name}/{pin}")

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in driver:
                values[current] = values_of("undriven", current)
                stack.pop()
                continue
            name, cell, pin = driver[current]
            pins = netlist.instances[name][1]
            names, code = library.evaluator(cell, pin)
            missing = [pins[n] for n in names if n in pins and pins[n] not in values]
            if missing:
                stack.extend(missing)
                continue
            scope = {n: values.get(pins.get(n), 0) for n in names}
            scope["MASK"] = MASK
            values[current] = eval(code, {}, scope)
            stack.pop()
        return values[net]

    return values, driver, evaluate


def witness_values(values_of, models):
    """Random values with the solutions of the solver in their first bits."""
    width = len(models)
    low = (1 << width) - 1
    bits = {}
    for index, model in enumerate(models):
        for key, value in model.items():
            if value:
                bits[key] = bits.get(key, 0) | (1 << index)

    def witnessed(kind, name):
        value = values_of(kind, name)
        if (kind, name) in bits:
            return (value & ~low & MASK) | bits[(kind, name)]
        if kind in ("port", "register", "box", "source") and not (kind == "port" and name in HELD):
            return value & ~low & MASK
        return value

    return witnessed


def random_values(seed):
    cache = {}

    def values_of(kind, name):
        if kind == "port" and name in HELD:
            return MASK if HELD[name] else 0
        key = (kind, name)
        if key not in cache:
            cache[key] = random.Random(f"{seed}:{kind}:{name}").getrandbits(WIDTH)
        return cache[key]

    return values_of


# ----------------------------------------------------------------------
# Proof of a match
# ----------------------------------------------------------------------

TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[!*+^()']|\S)")


def parse_function(text):
    """Liberty function as a tree: ('var', pin), ('const', v), ('not', x), ('and'|'or'|'xor', x, y)."""
    tokens = TOKEN.findall(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def atom():
        token = take()
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token == "!":
            node = ("not", atom())
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = atom()
        while peek() == "^":
            take()
            node = ("xor", node, atom())
        return node

    def conjunction():
        node = exclusive()
        while peek() is not None and peek() not in ("+", ")"):
            if peek() == "*":
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() == "+":
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if peek() is not None:
        raise ValueError(f"function {text} not read to its end")
    return tree


def verilog(node, pins, local):
    kind = node[0]
    if kind == "var":
        return local(pins[node[1]])
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{verilog(node[1], pins, local)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(node[1], pins, local)} {operator} {verilog(node[2], pins, local)})"


class Miter:
    """Two nets as one CNF, with their common sources as shared variables."""

    def __init__(self, library):
        self.library = library
        self.clauses = []
        self.count = 0
        self.shared = {}
        self.trees = {}

    def variable(self):
        self.count += 1
        return self.count

    def source(self, key):
        if key not in self.shared:
            self.shared[key] = self.variable()
        return self.shared[key]

    def gate(self, kind, a, b=None):
        y = self.variable()
        if kind == "and":
            self.clauses += [[-y, a], [-y, b], [y, -a, -b]]
        elif kind == "or":
            self.clauses += [[y, -a], [y, -b], [-y, a, b]]
        else:
            self.clauses += [[-y, a, b], [-y, -a, -b], [y, -a, b], [y, a, -b]]
        return y

    def tree(self, node, pins):
        kind = node[0]
        if kind == "var":
            return pins[node[1]]
        if kind == "const":
            return self.constant(node[1])
        if kind == "not":
            return -self.tree(node[1], pins)
        return self.gate(kind, self.tree(node[1], pins), self.tree(node[2], pins))

    def constant(self, value):
        if "one" not in self.shared:
            self.shared["one"] = self.variable()
            self.clauses.append([self.shared["one"]])
        return self.shared["one"] if value else -self.shared["one"]

    def net(self, netlist, driver, sources, net, side):
        """Literal of a net, built back to registers, ports and macros."""
        literals = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in literals:
                stack.pop()
                continue
            if current in sources:
                key = sources[current]
                literal = self.source(key[:2])
                literals[current] = -literal if key[2] else literal
                stack.pop()
                continue
            if current not in driver:
                literals[current] = self.source(("undriven", side, current))
                stack.pop()
                continue
            name, cell, pin = driver[current]
            pins = netlist.instances[name][1]
            inputs = self.library.inputs(cell)
            missing = [pins[p] for p in inputs if p in pins and pins[p] not in literals]
            if missing:
                stack.extend(missing)
                continue
            key = (cell, pin)
            if key not in self.trees:
                self.trees[key] = parse_function(self.library.cells[cell]["pins"][pin]["function"])
            values = {p: literals[pins[p]] if p in pins else self.source(("open", side, name, p)) for p in inputs}
            literals[current] = self.tree(self.trees[key], values)
            stack.pop()
        return literals[net]

    def write(self, path, difference):
        with open(path, "w") as handle:
            handle.write(f"p cnf {self.count} {len(self.clauses) + 1}\n")
            for clause in self.clauses + [[difference]]:
                handle.write(" ".join(str(v) for v in clause) + " 0\n")


def sources_of(netlist, library, skip=lambda name: False):
    """Nets that start a cone: ports, registers (as their stored value), macro and clock gate outputs."""
    sources = {}
    driver = {}
    for name in netlist.inputs:
        sources[name] = ("port", name, False)
    for name, (cell, pins) in netlist.instances.items():
        if skip(name):
            continue
        kind = library.kind(cell)
        if kind == "box":
            for pin, net in pins.items():
                if not re.match(r"(clk|ce_in|we_in|addr_in|wd_in|w_mask_in)", pin):
                    sources[net] = ("box", f"{name}/{pin}", False)
        elif kind == "flop":
            for pin in library.outputs(cell):
                if pin in pins:
                    sources[pins[pin]] = ("register", register_key(name), pin.startswith("QN"))
        elif kind == "source":
            for pin in library.outputs(cell):
                if pin in pins:
                    sources[pins[pin]] = ("source", f"{name}/{pin}", False)
        else:
            for pin in library.outputs(cell):
                if pin in pins:
                    driver[pins[pin]] = (name, cell, pin)
    return sources, driver


class Prover:
    def __init__(self, library, first, second, solver, folder, skip):
        self.library = library
        self.sides = []
        for netlist, skipped in ((first, lambda name: False), (second, skip)):
            sources, driver = sources_of(netlist, library, skipped)
            self.sides.append((netlist, driver, sources))
        self.solver = solver
        self.folder = Path(folder)
        self.folder.mkdir(parents=True, exist_ok=True)
        self.calls = 0

    def equal(self, first_net, second_net, inverted=False):
        miter = Miter(self.library)
        literals = []
        for index, net in enumerate((first_net, second_net)):
            netlist, driver, sources = self.sides[index]
            literals.append(miter.net(netlist, driver, sources, net, index))
        for name, value in PROVED_HELD.items():
            if ("port", name) in miter.shared:
                variable = miter.shared[("port", name)]
                miter.clauses.append([variable] if value else [-variable])
        difference = miter.gate("xor", literals[0], -literals[1] if inverted else literals[1])
        self.calls += 1
        cnf = self.folder / "miter.cnf"
        miter.write(cnf, difference)
        run = subprocess.run([*shlex.split(self.solver), str(cnf), str(self.folder / "miter.proof")],
                             stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        if run.returncode == 20:
            return True
        if run.returncode == 10:
            return False
        sys.exit(f"eco_cone: the solver gave no answer on {first_net} against {second_net} (exit {run.returncode})")

    def witnesses(self, first_net, second_net, count):
        """Values of the common sources under which the two nets differ, up
        to count different ones, from the solver's solutions."""
        miter = Miter(self.library)
        literals = []
        for index, net in enumerate((first_net, second_net)):
            netlist, driver, sources = self.sides[index]
            literals.append(miter.net(netlist, driver, sources, net, index))
        for name, value in HELD.items():
            if ("port", name) in miter.shared:
                variable = miter.shared[("port", name)]
                miter.clauses.append([variable] if value else [-variable])
        difference = miter.gate("xor", literals[0], literals[1])
        shared = {key: variable for key, variable in miter.shared.items()
                  if key[0] in ("port", "register", "box", "source")}
        found = []
        for _ in range(count):
            cnf = self.folder / "witness.cnf"
            miter.write(cnf, difference)
            run = subprocess.run([*shlex.split(self.solver), str(cnf), str(self.folder / "witness.proof")],
                                 capture_output=True, text=True)
            self.calls += 1
            if run.returncode == 20:
                break
            if run.returncode != 10:
                sys.exit(f"eco_cone: the solver gave no answer on {first_net} against {second_net} (exit {run.returncode})")
            true = set()
            for line in run.stdout.splitlines():
                if line.startswith("v "):
                    true.update(int(v) for v in line.split()[1:] if int(v) > 0)
            model = {key: variable in true for key, variable in shared.items()}
            found.append(model)
            miter.clauses.append([-v if model[k] else v for k, v in shared.items()])
        return found


# ----------------------------------------------------------------------
# Cone of the change
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Changes carried by one base net
# ----------------------------------------------------------------------

REWIRE_DEPTH = 4


def rewire_search(base, patched, library, roots, base_flops, patched_flops, base_eval, patched_eval,
                  by_value, is_spare, prove):
    """Changed registers whose new next state differs from the base only
    through one base net. Where the loads of that net in their cones can
    take a net of the patched netlist instead, a net root replaces them, so
    that a single new net is driven rather than a gate for each register.
    A move is a candidate where every register and port that the moved
    pins reach ends equal to the patched netlist on the simulation values,
    and is accepted once the solver proves each register that it covers."""
    changed = {r["register"]: r for r in roots if r["kind"] == "changed"}
    if len(changed) < 2:
        return []
    kind = lambda name: library.kind(base.instances[name][0])
    base_driver, base_loads = {}, {}
    for name, (cell, pins) in base.instances.items():
        if is_spare(name):
            continue
        outputs = library.outputs(cell)
        for pin, net in pins.items():
            if pin in outputs:
                base_driver[net] = name
            else:
                base_loads.setdefault(net, []).append((name, pin))
    patched_driver = {}
    for name, (cell, pins) in patched.instances.items():
        for pin in library.outputs(cell):
            if pin in pins:
                patched_driver[pins[pin]] = name
    key_of_base = {name: key for key, (name, pins) in base_flops.items()}

    def cone(netlist, driver, net, logic):
        """Gates and nets within REWIRE_DEPTH logic levels above a net."""
        gates, nets, frontier = set(), {net}, [net]
        for _ in range(REWIRE_DEPTH):
            following = []
            for current in frontier:
                name = driver.get(current)
                if name is None or not logic(name) or name in gates:
                    continue
                gates.add(name)
                cell, pins = netlist.instances[name]
                for pin in library.inputs(cell):
                    if pin in pins:
                        nets.add(pins[pin])
                        following.append(pins[pin])
            frontier = following
        return gates, nets

    base_logic = lambda name: kind(name) == "logic"
    patched_logic = lambda name: library.kind(patched.instances[name][0]) == "logic"
    cone_gates, base_nets, new_nets = set(), set(), set()
    for name, root in changed.items():
        gates, nets = cone(base, base_driver, base.instances[name][1]["D"], base_logic)
        cone_gates |= gates
        base_nets |= nets
        _, nets = cone(patched, patched_driver, root["net"], patched_logic)
        for net in nets:
            value = patched_eval(net)
            if value not in by_value and (~value & MASK) not in by_value:
                new_nets.add(net)

    def evaluate(name, pin, scope_of):
        names, code = library.evaluator(base.instances[name][0], pin)
        pins = base.instances[name][1]
        scope = {n: scope_of(name, n, pins.get(n)) for n in names}
        scope["MASK"] = MASK
        return eval(code, {}, scope)

    def trial(net, value, moved):
        """Nets that change when the moved pins read value, or None where a
        change reaches anything but a named register or an output."""
        values = {}

        def scope_of(name, pin, pin_net):
            if (name, pin) in moved:
                return value
            return values.get(pin_net, base_eval(pin_net) if pin_net else 0)

        queue = sorted({name for name, pin in moved})
        visits = 0
        while queue:
            name = queue.pop()
            visits += 1
            if visits > 5000:
                return None
            cell, pins = base.instances[name]
            for pin in library.outputs(cell):
                out = pins.get(pin)
                if out is None:
                    continue
                new = evaluate(name, pin, scope_of)
                if new == values.get(out, base_eval(out)):
                    continue
                values[out] = new
                for load, load_pin in base_loads.get(out, []):
                    if kind(load) == "logic":
                        queue.append(load)
                    elif kind(load) != "flop" or load_pin != "D":
                        return None
        return values

    def reach(gate):
        """Registers that a gate's output reaches through logic, or None
        where it reaches anything else."""
        found, stack, seen = set(), [gate], set()
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            if len(seen) > 2000:
                return None
            cell, pins = base.instances[name]
            for pin in library.outputs(cell):
                for load, load_pin in base_loads.get(pins.get(pin), []):
                    if kind(load) == "logic":
                        stack.append(load)
                    elif kind(load) == "flop" and load_pin == "D":
                        found.add(load)
                    else:
                        return None
        return found

    reaches = {name: reach(name) for name in cone_gates}

    # Levels of patched logic that a new net needs above the nets that the
    # base already has, on the simulation values
    levels = {}

    def depth(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in levels:
                stack.pop()
                continue
            value = patched_eval(current)
            name = patched_driver.get(current)
            if value in by_value or (~value & MASK) in by_value or name is None or not patched_logic(name):
                levels[current] = 0
                stack.pop()
                continue
            cell, pins = patched.instances[name]
            inputs = [pins[p] for p in library.inputs(cell) if p in pins]
            missing = [n for n in inputs if n not in levels]
            if missing:
                stack.extend(missing)
                continue
            levels[current] = 1 + max((levels[n] for n in inputs), default=0)
            stack.pop()
        return levels[net]

    accepted = []
    remaining = dict(changed)
    refused = set()
    while remaining:
        candidates = []
        for net in sorted(base_nets):
            # Only loads whose gates feed no register but the changed ones
            moved = frozenset((name, pin) for name, pin in base_loads.get(net, [])
                              if name in cone_gates and reaches[name] is not None and reaches[name]
                              and reaches[name] <= set(remaining))
            if not moved:
                continue
            for new in sorted(new_nets):
                for inverted in (False, True):
                    if (net, new, inverted) in refused:
                        continue
                    value = patched_eval(new)
                    value = (~value & MASK) if inverted else value
                    values = trial(net, value, moved)
                    if values is None:
                        continue
                    covered, wrong = [], False
                    reached = {name for changed_net in values for name, pin in base_loads.get(changed_net, [])
                               if kind(name) == "flop" and pin == "D"}
                    for name in reached:
                        key = key_of_base.get(name)
                        target = patched_flops.get(key)
                        if target is None or values[base.instances[name][1]["D"]] != patched_eval(target[2]["D"]):
                            wrong = True
                            break
                        if name in remaining:
                            covered.append(name)
                        else:
                            wrong = True
                            break
                    if wrong or any(port in values and values[port] != patched_eval(port) for port in base.outputs):
                        continue
                    if covered:
                        candidates.append((-len(covered), depth(new), net, new, inverted, sorted(covered),
                                           sorted(moved)))
        # The widest move first, and of those the one whose new net needs
        # the fewest levels of new logic
        best = None
        for _, _, net, new, inverted, covered, moved in sorted(candidates):
            root = {"kind": "net", "register": f"loads of {net}", "net": new, "inverted": inverted,
                    "base_net": net, "loads": [list(m) for m in moved], "registers": covered}
            if prove(root, accepted, set(covered)):
                best = root
                break
            refused.add((net, new, inverted))
        if best is None:
            break
        accepted.append(best)
        for name in best["registers"]:
            remaining.pop(name)
        base_nets.discard(best["base_net"])
    return accepted


def prove_rewire(library, base, patched, base_flops, solver, work, is_spare, root, earlier, reached):
    """The solver's proof of a net root on a copy of the base in which the
    moved pins read a copy of the patched net's logic. The copy's sources
    are the base's registers, ports and macro pins, paired by name, and a
    new register of the patched netlist stands in as a register alone.
    A register that a move reaches and does not cover is a changed one
    still to come, whose own proof then holds every move before it."""
    instances = dict(base.instances)
    base_pins_of = {key: (name, pins) for key, (name, pins) in base_flops.items()}
    driver = {}
    for name, (cell, pins) in patched.instances.items():
        for pin in library.outputs(cell) if library.kind(cell) != "box" else []:
            if pin in pins:
                driver[pins[pin]] = (name, cell, pin)
    boxes = {}
    for name, (cell, pins) in patched.instances.items():
        if library.kind(cell) == "box":
            for pin, net in pins.items():
                boxes[net] = (name, pin)
    renamed = {}

    def copy(net):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in renamed:
                continue
            if current in patched.inputs:
                renamed[current] = current
                continue
            if current in boxes:
                name, pin = boxes[current]
                if name not in base.instances or pin not in base.instances[name][1]:
                    return False
                renamed[current] = base.instances[name][1][pin]
                continue
            if current not in driver:
                return False
            name, cell, pin = driver[current]
            kind = library.kind(cell)
            if kind == "flop":
                key = register_key(name)
                if key in base_pins_of and pin in base_pins_of[key][1]:
                    renamed[current] = base_pins_of[key][1][pin]
                else:
                    renamed[current] = f"eco_check_{current}"
                    instances[name] = (cell, {pin: renamed[current]})
                continue
            if kind == "source":
                return False
            pins = patched.instances[name][1]
            missing = [pins[p] for p in library.inputs(cell) if p in pins and pins[p] not in renamed]
            if missing:
                stack.append(current)
                stack.extend(missing)
                continue
            renamed[current] = f"eco_check_{current}"
            instances[f"eco_check_{name}"] = (cell, {p: renamed[n] if p in library.inputs(cell) else f"eco_check_{n}"
                                                     for p, n in pins.items()})
        return True

    # The moves accepted before stay in the copy, so that moves that meet
    # are proved together
    for index, move in enumerate(earlier + [root]):
        if not copy(move["net"]):
            return False
        target = renamed[move["net"]]
        if move["inverted"]:
            instances[f"eco_check_not{index}"] = ("INVx1_ASAP7_75t_L", {"A": target, "Y": f"eco_check_not{index}"})
            target = f"eco_check_not{index}"
        for name, pin in move["loads"]:
            cell, pins = instances[name]
            instances[name] = (cell, {**pins, pin: target})
    checked = Netlist.__new__(Netlist)
    checked.path, checked.inputs, checked.outputs, checked.instances = base.path, base.inputs, base.outputs, instances
    prover = Prover(library, patched, checked, solver, work, is_spare)
    patched_d = {register_key(n): p["D"] for n, (c, p) in patched.instances.items() if library.kind(c) == "flop"}
    return all(register_key(name) in patched_d and
               prover.equal(patched_d[register_key(name)], base.instances[name][1]["D"])
               for name in sorted(reached))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--registers", nargs="*", default=[],
                        help="registers whose next state the change may move, as patterns")
    parser.add_argument("--removed", nargs="*", default=[],
                        help="registers of the base that the change takes out, as patterns; they stay unread")
    parser.add_argument("--solver", required=True, help="command that takes a CNF file and a proof file")
    parser.add_argument("--work", required=True, help="folder for the solver's files")
    parser.add_argument("--spare-prefix", default="spare_g")
    parser.add_argument("--module", required=True, help="cone written as a Verilog module")
    parser.add_argument("--json", required=True, help="roots and the base nets the cone starts from")
    parser.add_argument("--seed", default="cse")
    args = parser.parse_args()

    library = Library(args.lib)
    base = Netlist(args.base)
    patched = Netlist(args.patched)
    is_spare = lambda name: name.startswith(args.spare_prefix)
    values_of = random_values(args.seed)
    base_values, base_driver, base_eval = signatures(base, library, values_of, is_spare)
    patched_values, patched_driver, patched_eval = signatures(patched, library, values_of)
    prover = Prover(library, patched, base, args.solver, args.work, is_spare)

    # Base nets that logic drives, by value
    by_value = {}
    for net in sorted(base_driver) + sorted(base.inputs):
        by_value.setdefault(base_eval(net), []).append(net)

    # Registers match by RTL name; a changed one keeps its base instance
    base_flops = {register_key(n): (n, p) for n, (c, p) in base.instances.items()
                  if library.kind(c) == "flop" and not is_spare(n)}
    patched_flops = {register_key(n): (n, c, p) for n, (c, p) in patched.instances.items() if library.kind(c) == "flop"}
    missing = sorted(set(base_flops) - set(patched_flops))
    removed = [k for k in missing if any(fnmatch.fnmatchcase(k, pattern) for pattern in args.removed)]
    missing = [k for k in missing if k not in removed]
    if missing:
        sys.exit(f"eco_cone: registers of the base missing from the patched netlist: {missing[:10]}")
    unmatched = [p for p in args.removed if not any(fnmatch.fnmatchcase(k, p) for k in removed)]
    if unmatched:
        sys.exit(f"eco_cone: registers named as removed that the base lacks or the patched netlist keeps: {unmatched}")

    # Roots: new registers, and named registers whose next state the solver finds moved
    roots = []
    new_registers = []
    undeclared = []
    proved_same = 0
    for key, (name, cell, pins) in sorted(patched_flops.items()):
        if key not in base_flops:
            new_registers.append({"name": name, "cell": cell, "q": pins.get("QN") or pins.get("Q")})
            roots.append({"kind": "new", "register": name, "net": pins["D"]})
            continue
        base_name, base_pins = base_flops[key]
        declared = any(fnmatch.fnmatchcase(key, pattern) for pattern in args.registers)
        differs = patched_eval(pins["D"]) != base_eval(base_pins["D"])
        if differs and not declared:
            undeclared.append(name)
        elif declared and (differs or not prover.equal(pins["D"], base_pins["D"])):
            roots.append({"kind": "changed", "register": base_name, "net": pins["D"]})
        elif declared:
            proved_same += 1
    if undeclared:
        sys.exit(f"eco_cone: next state moved on registers the change does not name: {undeclared[:10]}")
    for port in patched.outputs:
        if not port.startswith("scan_out") and patched_eval(port) != base_eval(port):
            sys.exit(f"eco_cone: output {port} changed, which this flow does not patch")

    # A change that only rare values reach, such as one opcode, is unseen
    # on the random values; the solver's solutions where the next states
    # differ then take the first bits of every source
    hidden = [r for r in roots if r["kind"] == "changed"
              and patched_eval(r["net"]) == base_eval(base_flops[register_key(r["register"])][1]["D"])]
    if hidden:
        models = []
        for root in hidden:
            models += prover.witnesses(root["net"], base_flops[register_key(root["register"])][1]["D"], 16)
        values_of = witness_values(values_of, models)
        base_values, base_driver, base_eval = signatures(base, library, values_of, is_spare)
        patched_values, patched_driver, patched_eval = signatures(patched, library, values_of)
        by_value = {}
        for net in sorted(base_driver) + sorted(base.inputs):
            by_value.setdefault(base_eval(net), []).append(net)
        print(f"eco cone: {len(models)} solutions of {len(hidden)} changes unseen on random values")

    net_roots = rewire_search(base, patched, library, roots, base_flops, patched_flops,
                              base_eval, patched_eval, by_value, is_spare,
                              lambda root, earlier, reached: prove_rewire(library, base, patched, base_flops,
                                                                          args.solver, args.work, is_spare, root,
                                                                          earlier, reached))
    covered = {name for root in net_roots for name in root["registers"]}
    roots = [r for r in roots if r["register"] not in covered] + net_roots

    # Base nets below a moved pin carry another function once the change
    # is wired, so no cone may tap them
    base_loads = {}
    for name, (cell, pins) in base.instances.items():
        for pin, net in pins.items():
            if pin not in library.outputs(cell):
                base_loads.setdefault(net, []).append(name)
    disturbed = set()
    stack = [name for root in net_roots for name, pin in root["loads"]]
    seen = set()
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        cell, pins = base.instances[name]
        if library.kind(cell) != "logic":
            continue
        for pin in library.outputs(cell):
            if pin in pins:
                disturbed.add(pins[pin])
                stack += base_loads.get(pins[pin], [])

    # Back from each root to nets of the base, each match proved by the solver
    new_outputs = {r["q"]: r["name"] for r in new_registers}
    inputs = {}
    gates = {}
    visited = set()
    stack = [r["net"] for r in roots]
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        if net in new_outputs:
            inputs[net] = {"kind": "register", "register": new_outputs[net]}
            continue
        value = patched_eval(net)
        found = None
        # Every proved twin of the first polarity that has one, so that the
        # spare step can take the strongest driver
        for inverted, candidates in ((False, by_value.get(value, [])), (True, by_value.get(~value & MASK, []))):
            twins = [c for c in [c for c in candidates if c not in disturbed][:6] if prover.equal(net, c, inverted)]
            if twins:
                found = {"kind": "base", "net": twins[0], "inverted": inverted, "twins": twins}
                break
        if found:
            inputs[net] = found
            continue
        if net not in patched_driver:
            sys.exit(f"eco_cone: net {net} has no driver and no proved match in the base")
        name, cell, pin = patched_driver[net]
        gates[name] = cell
        pins = patched.instances[name][1]
        stack += [pins[p] for p in library.inputs(cell) if p in pins]

    # The complement of each base net where the base has one, so that a
    # gate of the change may take either polarity from the spares at hand
    for net, source in inputs.items():
        if source["kind"] != "base":
            continue
        value = base_eval(source["net"])
        flip = not source.get("inverted")
        for candidate in [c for c in by_value.get(~value & MASK, []) if c not in disturbed][:3]:
            if candidate != source["net"] and prover.equal(net, candidate, flip):
                source["complement"] = candidate
                break

    # Clock of each new register: the port, or base clock gates whose
    # enable the solver proves equal to its gate's in the patched netlist
    # and whose clock comes from the same gate or port above
    def base_source(netlist, driver_of, net):
        while net in driver_of and re.match(r"(BUF|INV|HB)", netlist.instances[driver_of[net]][0]):
            net = netlist.instances[driver_of[net]][1].get("A")
        return driver_of.get(net, net)

    def gclk_drivers(netlist):
        found = {}
        for name, (cell, pins) in netlist.instances.items():
            for pin in library.outputs(cell):
                if pin in pins:
                    found[pins[pin]] = name
        return found

    base_gclk = gclk_drivers(base)
    patched_gclk = gclk_drivers(patched)
    base_gates = [n for n, (c, p) in base.instances.items() if library.cells.get(c, {}).get("icg")]
    for register in new_registers:
        clock = patched.instances[register["name"]][1]["CLK"]
        if clock in patched.inputs:
            register["clock"] = {"port": clock}
            continue
        gate = patched_gclk.get(clock)
        gate_pins = patched.instances[gate][1] if gate else {}
        if not gate or "ENA" not in gate_pins:
            sys.exit(f"eco_cone: clock of {register['name']} comes from neither a port nor a clock gate")
        above = base_source(patched, patched_gclk, gate_pins["CLK"])
        enable = patched_eval(gate_pins["ENA"])
        # A unit gate keeps its name; synthesized gates are renumbered, and
        # an SRAM branch's gate copy never clocks a register
        def proved_gates(names):
            found = []
            for name in names:
                pins = base.instances[name][1]
                if base_source(base, base_gclk, pins.get("CLK")) != above or base_eval(pins["ENA"]) != enable:
                    continue
                if prover.equal(gate_pins["ENA"], pins["ENA"]):
                    found.append(name)
            return found

        matches = proved_gates([gate]) if gate in base.instances else []
        if not matches:
            matches = proved_gates([n for n in base_gates if not n.startswith("sram_clock")])
        if not matches:
            sys.exit(f"eco_cone: no clock gate of the base has the enable of {gate} for {register['name']}")
        register["clock"] = {"gates": sorted(matches), "patched_gate": gate}

    # The cone as a module: base nets and new registers come in, roots go out
    port_of = {net: f"in_{index}" for index, net in enumerate(sorted(inputs))}
    for index, root in enumerate(roots):
        root["port"] = f"out_{index}"
    header = [port_of[n] for n in sorted(inputs)] + [r["port"] for r in roots]
    lines = [f"module eco_cone ({', '.join(header)});"]
    lines += [f"  input {port_of[n]};" for n in sorted(inputs)]
    lines += [f"  output {r['port']};" for r in roots]
    inner = {}

    def local(net):
        if net not in inner:
            inner[net] = f"n_{len(inner)}"
        return inner[net]

    body = []
    for net in sorted(inputs):
        invert = "~" if inputs[net].get("inverted") else ""
        body.append(f"  assign {local(net)} = {invert}{port_of[net]};")
    # As plain logic, so that synthesis maps it afresh onto the spare types
    for name in sorted(gates):
        cell, pins = patched.instances[name]
        for pin in library.outputs(cell):
            if pin in pins:
                tree = parse_function(library.cells[cell]["pins"][pin]["function"])
                body.append(f"  assign {local(pins[pin])} = {verilog(tree, pins, local)};")
    body += [f"  assign {r['port']} = {'~' if r.get('inverted') else ''}{local(r['net'])};" for r in roots]
    lines += [f"  wire {w};" for w in sorted(inner.values(), key=lambda w: int(w[2:]))]
    lines += body + ["endmodule"]
    Path(args.module).write_text("\n".join(lines) + "\n")

    record = {
        "roots": roots,
        "new_registers": new_registers,
        "removed_registers": [base_flops[k][0] for k in removed],
        # Registers whose inferred type the change altered take the patched
        # netlist's names, so that equivalence pairs them by name
        "renamed_registers": sorted([base_flops[k][0], patched_flops[k][0]] for k in base_flops
                                    if k in patched_flops and base_flops[k][0] != patched_flops[k][0]),
        "inputs": [{"port": port_of[n], **inputs[n]} for n in sorted(inputs)],
        "gates": sorted(gates.values()),
        "declared_unchanged": proved_same,
        "solver_calls": prover.calls,
    }
    Path(args.json).write_text(json.dumps(record, indent=1) + "\n")
    net_roots = [r for r in roots if r["kind"] == "net"]
    print(f"eco cone: {len(roots)} roots ({len(new_registers)} new registers, "
          f"{len(roots) - len(new_registers) - len(net_roots)} changed, {len(net_roots)} nets moved for "
          f"{sum(len(r['registers']) for r in net_roots)} changed registers, "
          f"{proved_same} named and proved unchanged), "
          f"{len(gates)} gates of the patched netlist, {len(inputs)} base nets, {prover.calls} proofs"
          + (f", {len(removed)} base registers left unread" if removed else ""))
    for key in removed:
        print(f"  removed  {base_flops[key][0]}")
    for root in roots:
        print(f"  {root['kind']:8s} {root['register']}")
        for name in root.get("registers", []):
            print(f"           {name}")


if __name__ == "__main__":
    main()
