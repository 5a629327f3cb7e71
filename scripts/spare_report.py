#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_report.py    Spare-cell inventory, tie nets and flop reach
# ----------------------------------------------------------------------

import argparse
import csv
import fnmatch
import math
import os
import re
import sys
import tempfile
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

# ----------------------------------------------------------------------
# Names and classes
# ----------------------------------------------------------------------

SPARE_NAME = re.compile(r"^spare_g(\d{2,})_(\w+)$")
TIE_NET = re.compile(r"^spare_g(\d{2,})_(lo|hi)$")

UNITS = ["u_array", "u_energy", "u_map0", "u_map1", "u_map2", "u_capture", "u_ref_store", "u_sort",
         "u_ambiguity", "u_bridge", "u_pkt_rx", "u_pkt_tx", "u_sequencer", "u_regs"]
# Control units and the data words inside them; --settings reads the
# layout settings' own lists instead
CLASSES = {
    "control_units": ["u_regs", "u_sequencer", "u_bridge", "u_pkt_rx", "u_pkt_tx", "u_sort",
                      "u_map0", "u_map1", "u_map2"],
    "data_words": ["*.write_data*", "*.read_stage*", "*.read_data*"],
}

# Lockup latches (DLL*) are left out on purpose
FLOP_PREFIXES = ("SDFH", "DFF")

PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")
ROTATED = {"E", "W", "FE", "FW"}
ORIENTS = {"N", "S", "FN", "FS"} | ROTATED

DEF_SECTIONS = {"COMPONENTS", "NETS", "PINS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES",
                "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "PROPERTYDEFINITIONS",
                "PINPROPERTIES", "SLOTS"}
DEF_HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
              "GCELLGRID", "HISTORY", "TECHNOLOGY", "NAMESCASESENSITIVE", "COMPONENTMASKSHIFT"}
COMPONENT_OPTIONS = {"SOURCE", "WEIGHT", "REGION", "EEQMASTER", "HALO", "ROUTINGHALO", "PROPERTY",
                     "MASKSHIFT", "GENERATE"}

# ----------------------------------------------------------------------
# Failure messages
# ----------------------------------------------------------------------

MISSING_FILE = "missing file"
DEF_UNPARSED = "DEF not parsed"
LEF_UNPARSED = "LEF not parsed"
NO_MASTER = "master not in the LEFs"
NO_SPARES = "no spare cells"
BAD_NAME = "spare name off the convention"
UNKNOWN_PIN = "pin not in the LEF"
TIE_CELLS = "tie cells of a group"
TIE_DRIVER = "tie net not driven by its tie cell"
INPUT_OFF_TIE = "spare input not on its tie net"
OUTPUT_ON_NET = "spare output on a net"
FOREIGN_ON_TIE = "non-spare pin on a tie net"
OTHER_GROUP = "tie net feeds another group"
NOT_FIXED = "spare not fixed"
FLOP_UNPLACED = "flop not placed"
NO_FLOPS = "no flops to reach"
NO_SPARE_FLOP = "no group with a spare flop"
BEYOND_REACH = "flop beyond reach"
USED_ON_TIE = "used spare input on a tie net"
USED_OPEN = "used spare input unconnected"
USED_UNKNOWN = "used spare not in the layout"

MESSAGES = {MISSING_FILE, DEF_UNPARSED, LEF_UNPARSED, NO_MASTER, NO_SPARES, BAD_NAME, UNKNOWN_PIN,
            TIE_CELLS, TIE_DRIVER, INPUT_OFF_TIE, OUTPUT_ON_NET, FOREIGN_ON_TIE, OTHER_GROUP, NOT_FIXED,
            FLOP_UNPLACED, NO_FLOPS, NO_SPARE_FLOP, BEYOND_REACH, USED_ON_TIE, USED_OPEN, USED_UNKNOWN}
CONNECTIVITY = {BAD_NAME, UNKNOWN_PIN, TIE_CELLS, TIE_DRIVER, INPUT_OFF_TIE, OUTPUT_ON_NET, FOREIGN_ON_TIE,
                OTHER_GROUP, NOT_FIXED, USED_ON_TIE, USED_OPEN, USED_UNKNOWN}
REACH = {FLOP_UNPLACED, NO_FLOPS, NO_SPARE_FLOP, BEYOND_REACH}


class Unchecked(Exception):
    def __init__(self, message, detail):
        super().__init__(f"{message}: {detail}")
        self.message = message
        self.detail = detail


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------


class Master:
    def __init__(self, name):
        self.name = name
        self.cell_class = ""
        self.width = None
        self.height = None
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height

    def signal_pins(self, direction):
        return [pin for pin, (pin_direction, use) in self.pins.items()
                if use not in ("POWER", "GROUND") and pin_direction == direction]


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise Unchecked(MISSING_FILE, f"{path} ({error.strerror})")
        master = None
        pin = None
        properties = False
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if words[0] == "MACRO":
                    if master is not None:
                        raise Unchecked(LEF_UNPARSED, f"{path}:{number}: MACRO inside {master.name}")
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    if master.width is None:
                        raise Unchecked(LEF_UNPARSED, f"{path}:{number}: {master.name} has no SIZE")
                    master = None
                elif pin is None and words[0] == "CLASS":
                    master.cell_class = " ".join(words[1:]).rstrip(" ;")
                elif pin is None and words[0] == "SIZE":
                    try:
                        master.width, master.height = float(words[1]), float(words[3])
                    except (IndexError, ValueError):
                        raise Unchecked(LEF_UNPARSED, f"{path}:{number}: {line.strip()}")
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = [None, "SIGNAL"]
                elif pin is not None and words[0] == "DIRECTION":
                    master.pins[pin][0] = words[1]
                elif pin is not None and words[0] == "USE":
                    master.pins[pin][1] = words[1]
        if master is not None:
            raise Unchecked(LEF_UNPARSED, f"{path} ends inside MACRO {master.name}")
    if not masters:
        raise Unchecked(LEF_UNPARSED, "no MACRO in " + " ".join(str(path) for path in paths))
    return masters


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = None
        self.x = None
        self.y = None
        self.orient = None


class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.dbu = None
        self.components = {}
        self.nets = []


ESCAPE = re.compile(r"\\(.)")
COMMENT = re.compile(r"(^|\s)#.*")


def unescape(name):
    return ESCAPE.sub(r"\1", name) if "\\" in name else name


def statements(handle, connections_only):
    """Token lists of the DEF, one per statement without its semicolon,
    each with the number of the line it starts on. While the flag in
    connections_only is set, a statement is cut at its first '+', which
    saves reading the routing of every net."""
    tokens = []
    start = 0
    cut = False
    for number, line in enumerate(handle, 1):
        if cut and ";" not in line:
            continue
        if "#" in line:
            line = COMMENT.sub("", line)
        words = line.split()
        if not words:
            continue
        if not tokens and not cut:
            start = number
            # END lines and the opening of PROPERTYDEFINITIONS carry no semicolon
            if (words[0] == "END" and len(words) == 2) or words == ["PROPERTYDEFINITIONS"]:
                yield start, words
                continue
        if ";" not in line and not connections_only[0]:
            tokens.extend(words)
            continue
        for word in words:
            if word == ";" or (word.endswith(";") and not word.endswith("\\;")):
                if word != ";" and not cut:
                    tokens.append(word[:-1])
                yield start, tokens
                tokens = []
                start = number
                cut = False
            elif cut:
                continue
            elif word == "+" and connections_only[0]:
                tokens.append(word)
                cut = True
            else:
                tokens.append(word)
    if tokens or cut:
        yield start, tokens + ["<end of file>"]


def parse_component(tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        raise ValueError("'- name master' expected")
    component = Component(unescape(tokens[1]), tokens[2])
    index = 3
    while index < len(tokens):
        if tokens[index] != "+":
            raise ValueError(f"'+' expected before {tokens[index]}")
        key = tokens[index + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            if tokens[index + 2] != "(" or tokens[index + 5] != ")" or tokens[index + 6] not in ORIENTS:
                raise ValueError(f"bad {key} location")
            component.status = key
            component.x, component.y = int(tokens[index + 3]), int(tokens[index + 4])
            component.orient = tokens[index + 6]
            index += 7
        elif key == "UNPLACED":
            component.status = key
            index += 2
        elif key in COMPONENT_OPTIONS:
            index += 2
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise ValueError(f"unknown option + {key}")
    return component


def parse_net(tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise ValueError("'- name' expected")
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] == "MUSTJOIN":
            index += 1
            continue
        if tokens[index] != "(":
            raise ValueError(f"'(' expected before {tokens[index]}")
        owner, pin = tokens[index + 1], tokens[index + 2]
        if owner == "*":
            raise ValueError("wildcard connection")
        index += 3
        while tokens[index] != ")":
            index += 1
        pins.append((owner if owner == "PIN" else unescape(owner), unescape(pin)))
        index += 1
    return unescape(tokens[1]), pins


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Unchecked(MISSING_FILE, f"{path} ({error.strerror})")

    design = Design(path)
    section = None
    declared = 0
    found = 0
    seen = set()
    ended = False
    connections_only = [False]
    with handle:
        for number, tokens in statements(handle, connections_only):
            where = f"{path}:{number}"
            if ended:
                raise Unchecked(DEF_UNPARSED, f"{where}: text after END DESIGN")
            if tokens[0] == "END":
                if section is None and tokens[1] == "DESIGN":
                    ended = True
                    continue
                if tokens[1] != section:
                    raise Unchecked(DEF_UNPARSED, f"{where}: END {tokens[1]} inside {section or 'the header'}")
                if section in ("COMPONENTS", "NETS") and found != declared:
                    raise Unchecked(DEF_UNPARSED, f"{where}: {section} holds {found} entries, {declared} declared")
                section = None
                connections_only[0] = False
                continue

            if section is None:
                keyword = tokens[0]
                if keyword in DEF_SECTIONS:
                    section = keyword
                    connections_only[0] = section == "NETS"
                    seen.add(section)
                    found = 0
                    if section in ("COMPONENTS", "NETS"):
                        try:
                            declared = int(tokens[1])
                        except (IndexError, ValueError):
                            raise Unchecked(DEF_UNPARSED, f"{where}: {' '.join(tokens[:3])}")
                elif keyword == "UNITS":
                    try:
                        design.dbu = int(tokens[3])
                    except (IndexError, ValueError):
                        raise Unchecked(DEF_UNPARSED, f"{where}: {' '.join(tokens)}")
                elif keyword == "DESIGN":
                    design.name = tokens[1] if len(tokens) > 1 else None
                elif keyword not in DEF_HEADER:
                    raise Unchecked(DEF_UNPARSED, f"{where}: unknown statement {keyword}")
                continue

            if section == "COMPONENTS":
                try:
                    component = parse_component(tokens)
                except (ValueError, IndexError) as error:
                    raise Unchecked(DEF_UNPARSED, f"{where}: component {' '.join(tokens[1:3])}: {error}")
                if component.name in design.components:
                    raise Unchecked(DEF_UNPARSED, f"{where}: component {component.name} twice")
                design.components[component.name] = component
                found += 1
            elif section == "NETS":
                try:
                    design.nets.append(parse_net(tokens))
                except (ValueError, IndexError) as error:
                    raise Unchecked(DEF_UNPARSED, f"{where}: net {tokens[1] if len(tokens) > 1 else ''}: {error}")
                found += 1

    if section is not None:
        raise Unchecked(DEF_UNPARSED, f"{path} ends inside {section}")
    if not ended:
        raise Unchecked(DEF_UNPARSED, f"{path} has no END DESIGN")
    for needed in ("COMPONENTS", "NETS"):
        if needed not in seen:
            raise Unchecked(DEF_UNPARSED, f"{path} has no {needed} section")
    if design.dbu is None:
        raise Unchecked(DEF_UNPARSED, f"{path} has no UNITS")
    for net, pins in design.nets:
        for owner, pin in pins:
            if owner != "PIN" and owner not in design.components:
                raise Unchecked(DEF_UNPARSED, f"net {net} names {owner}, which is not a component")
    return design


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------


class Result:
    def __init__(self):
        self.failures = []
        self.sections = []
        self.spare_rows = []
        self.reach_rows = []
        self.unit_rows = []
        self.summary = None
        self.design = None

    def fail(self, message, detail):
        self.failures.append((message, detail))

    def messages(self):
        return {message for message, _ in self.failures}


def is_flop(master):
    return master.startswith(FLOP_PREFIXES)


def box(component, master, dbu):
    width, height = (master.height, master.width) if component.orient in ROTATED else (master.width, master.height)
    x, y = component.x / dbu, component.y / dbu
    return x, y, x + width, y + height


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def reach_class(name):
    unit = name.split(".", 1)[0] if "." in name else "(top)"
    if unit not in CLASSES["control_units"]:
        return unit, "other"
    if any(fnmatch.fnmatchcase(name.replace("\\", ""), word) for word in CLASSES["data_words"]):
        return f"{unit} data", "other"
    return f"{unit} control", "control"


def read_settings(path):
    """Reach and class lists of the layout settings (set NAME VALUE or set NAME {LIST})."""
    values = {}
    for match in re.finditer(r"^set\s+(spare_\w+)\s+(\{[^}]*\}|\S+)", Path(path).read_text(), re.M):
        values[match.group(1)] = match.group(2).strip("{}").split()
    wanted = ["spare_reach_control", "spare_reach_other", "spare_control_units", "spare_data_words"]
    missing = [name for name in wanted if name not in values]
    if missing:
        raise SystemExit(f"spare_report: {path} sets no {', '.join(missing)}")
    CLASSES["control_units"] = values["spare_control_units"]
    CLASSES["data_words"] = values["spare_data_words"]
    return float(values["spare_reach_control"][0]), float(values["spare_reach_other"][0])


def renamed_spares(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError):
        return []
    return [(unescape(match.group(1)), unescape(match.group(2)))
            for match in re.finditer(r"^(\S+)\s+renamed\s+(\S+)", text, re.M)]


def read_used(path, group_of, result):
    """Spares wired by a metal-only change: a name a line, then an optional description."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unchecked(MISSING_FILE, f"{path} ({error.strerror})")
    except UnicodeDecodeError:
        raise Unchecked(MISSING_FILE, f"{path} (not a text file)")
    used = {}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split(None, 1)
        if not words or words[0].startswith("#"):
            continue
        role = words[1].strip() if len(words) > 1 else ""
        # A spare that became a named register keeps its group under the new name
        renamed = re.match(r"renamed\s+(\S+)", role)
        name = unescape(renamed.group(1) if renamed else words[0])
        if name in group_of:
            used[name] = role
        else:
            result.fail(USED_UNKNOWN, f"{name} ({path}:{number})")
    return used


def inventory(design, masters, groups, used, result):
    dbu = design.dbu
    # Standard-cell area
    spare_names = {name for cells in groups.values() for name in cells}
    all_cells = logic_cells = 0.0
    for component in design.components.values():
        master = masters[component.master]
        if not master.cell_class.startswith(("CORE", "ENDCAP")):
            continue
        all_cells += master.area
        if component.name not in spare_names and not master.cell_class.startswith(PHYSICAL_CLASSES):
            logic_cells += master.area

    # Groups
    by_master = defaultdict(lambda: [0, 0.0])
    lines = ["1  Inventory", "", "The spare cells are listed by type below.", ""]
    centres = {}
    group_lines = []
    spare_area = 0.0
    flops = free = 0
    for group in sorted(groups):
        cells = [design.components[name] for name in groups[group]]
        boxes = []
        group_flops = group_free = 0
        for cell in cells:
            master = masters[cell.master]
            by_master[cell.master][0] += 1
            by_master[cell.master][1] += master.area
            spare_area += master.area
            if is_flop(cell.master):
                group_flops += 1
                group_free += cell.name not in (used or {})
            if cell.x is not None:
                boxes.append(box(cell, master, dbu))
            result.spare_rows.append([group, cell.name, cell.master,
                                      "" if cell.x is None else f"{cell.x / dbu:.3f}",
                                      "" if cell.y is None else f"{cell.y / dbu:.3f}"])
        flops += group_flops
        free += group_free
        if boxes:
            x0, y0 = min(b[0] for b in boxes), min(b[1] for b in boxes)
            x1, y1 = max(b[2] for b in boxes), max(b[3] for b in boxes)
            centres[group] = ((x0 + x1) / 2, (y0 + y1) / 2, group_flops, group_free)
            group_lines.append(f"{group:12s} {len(cells):6d} {group_flops:6d} {(x0 + x1) / 2:9.3f} "
                               f"{(y0 + y1) / 2:9.3f} {x1 - x0:8.3f} {y1 - y0:8.3f}")
        else:
            group_lines.append(f"{group:12s} {len(cells):6d} {group_flops:6d} {'-':>9s} {'-':>9s} {'-':>8s} {'-':>8s}")

    lines.append(f"{'master':28s} {'cells':>6s} {'area um2':>10s}")
    for name in sorted(by_master):
        count, area = by_master[name]
        lines.append(f"{name:28s} {count:6d} {area:10.3f}")
    lines += ["", "The groups are listed below with the centre and size of the box around their cells.", "",
              f"{'group':12s} {'cells':>6s} {'flops':>6s} {'x um':>9s} {'y um':>9s} {'w um':>8s} {'h um':>8s}"]
    lines += group_lines

    count = sum(len(cells) for cells in groups.values())
    logic_share = 100.0 * spare_area / logic_cells if logic_cells else float("nan")
    all_share = 100.0 * spare_area / all_cells if all_cells else float("nan")
    lines += ["",
              f"The {count} spare cells in {len(groups)} groups take {spare_area:.3f} um2 and hold {free} free flops.",
              "Their share of the standard-cell area is given in the table below.",
              "",
              f"{'standard cells':44s} {'area um2':>12s} {'spares %':>9s}",
              f"{'all but taps, fill and spares':44s} {logic_cells:12.3f} {logic_share:9.2f}",
              f"{'all, taps, fill and spares included':44s} {all_cells:12.3f} {all_share:9.2f}"]
    result.sections.append(lines)
    result.summary = (f"spares: {count} cells in {len(groups)} groups, {spare_area:.3f} um2 "
                      f"({logic_share:.2f}% of standard-cell area), {free} free flops")
    if used is not None:
        result.summary += f", {len(used)} cells used ({flops - free} flop{'' if flops - free == 1 else 's'})"
    return centres


def usage(design, groups, used, used_path, result):
    by_master = defaultdict(lambda: [0, 0])
    by_group = {}
    for group in sorted(groups):
        cells_used = flops_used = flops_free = 0
        for name in groups[group]:
            master = design.components[name].master
            is_used = name in used
            by_master[master][0 if is_used else 1] += 1
            cells_used += is_used
            if is_flop(master):
                flops_used += is_used
                flops_free += not is_used
        by_group[group] = (cells_used, flops_used, flops_free)
    flops_used = sum(row[1] for row in by_group.values())
    flops_free = sum(row[2] for row in by_group.values())

    # By type
    lines = ["1.1  Spares used", "", f"The spares that a metal-only change has wired are read from {used_path}."]
    lines += textwrap.wrap(f"The change uses {len(used)} spare cells, among them {flops_used} "
                           f"flop{'' if flops_used == 1 else 's'}, and leaves {flops_free} spare flops free. "
                           f"The spares are counted by type below.", 100)
    lines += ["", f"{'master':28s} {'used':>6s} {'free':>6s}"]
    for name in sorted(by_master):
        lines.append(f"{name:28s} {by_master[name][0]:6d} {by_master[name][1]:6d}")

    # By group
    lenders = [group for group in sorted(by_group) if by_group[group][0]]
    others = [group for group in sorted(by_group) if not by_group[group][0]]
    lines += ["", "The groups that lend cells to the change are listed below.", "",
              f"{'group':12s} {'cells used':>10s} {'flops used':>10s} {'flops free':>10s}"]
    for group in lenders:
        cells_used, group_used, group_free = by_group[group]
        lines.append(f"{group:12s} {cells_used:10d} {group_used:10d} {group_free:10d}")
    if others:
        lines += ["", f"The other {len(others)} groups lend no cell and hold "
                      f"{sum(by_group[group][2] for group in others)} free flops."]

    # By unit
    lines.append("")
    if not result.unit_rows:
        lines.append("No distances by unit were measured, as the reach section shows.")
        return lines
    lines += textwrap.wrap("Each unit of the reach table is listed below with the groups that hold a free flop "
                           "within its reach, the free flops in them, and its largest distance to a group with a "
                           "spare flop before the change and to a group with a free flop after it.", 100)
    lines += ["", f"{'unit':18s} {'class':8s} {'flops':>6s} {'groups':>7s} {'free':>6s} {'before um':>10s} "
                  f"{'after um':>9s} {'reach um':>9s}"]
    for label, kind, count, near, free, before, after, limit in result.unit_rows:
        lines.append(f"{label:18s} {kind:8s} {count:6d} {near:7d} {free:6d} {before:10.3f} {after:9.3f} {limit:9.1f}")
    return lines


def connectivity(design, masters, groups, used, result):
    components = design.components
    taken = used or {}
    group_of = {name: group for group, cells in groups.items() for name in cells}

    # Nets of the spares' pins
    net_of = {}
    net_pins = {}
    for net, pins in design.nets:
        for owner, pin in pins:
            if owner in group_of:
                net_of[(owner, pin)] = net
        if TIE_NET.match(net):
            net_pins[net] = pins

    # Tie cells by master, never by label
    tie_low = defaultdict(list)
    tie_high = defaultdict(list)
    for group, cells in groups.items():
        for name in cells:
            master = masters[components[name].master]
            if master.cell_class == "CORE TIELOW" or master.name.startswith("TIELO"):
                tie_low[group].append(name)
            elif master.cell_class == "CORE TIEHIGH" or master.name.startswith("TIEHI"):
                tie_high[group].append(name)
    for group in sorted(groups):
        if len(tie_low[group]) != 1 or len(tie_high[group]) != 1:
            result.fail(TIE_CELLS, f"{group} has {len(tie_low[group])} tie-low and {len(tie_high[group])} tie-high cells")

    for (owner, pin), net in net_of.items():
        if pin not in masters[components[owner].master].pins:
            result.fail(UNKNOWN_PIN, f"{owner}/{pin} on {net}")

    # Pins of the spares
    inputs = outputs = outputs_on_nets = 0
    used_inputs = 0
    for group in sorted(groups):
        own = {f"{group}_lo", f"{group}_hi"}
        for name in sorted(groups[group]):
            component = components[name]
            master = masters[component.master]
            if any(direction is None for direction, use in master.pins.values() if use not in ("POWER", "GROUND")):
                raise Unchecked(LEF_UNPARSED, f"{master.name} has a pin without DIRECTION")
            if component.status != "FIXED":
                result.fail(NOT_FIXED, f"{name} is {component.status or 'without a status'}")

            if name in taken:
                for pin in master.signal_pins("INPUT"):
                    used_inputs += 1
                    net = net_of.get((name, pin))
                    if net is None:
                        result.fail(USED_OPEN, f"{name}/{pin}")
                    elif TIE_NET.match(net):
                        result.fail(USED_ON_TIE, f"{name}/{pin} on {net}")
                # A used tie cell may still drive its own tie net, but no other used output may reach one
                for pin in master.signal_pins("OUTPUT") + master.signal_pins("INOUT"):
                    net = net_of.get((name, pin))
                    if net is None or not TIE_NET.match(net):
                        continue
                    if not ((name in tie_low[group] and net == f"{group}_lo") or
                            (name in tie_high[group] and net == f"{group}_hi")):
                        result.fail(OUTPUT_ON_NET, f"{name}/{pin} on {net}")
                continue

            for pin in master.signal_pins("INPUT"):
                inputs += 1
                net = net_of.get((name, pin))
                if net is None:
                    result.fail(INPUT_OFF_TIE, f"{name}/{pin} is unconnected")
                elif net not in own:
                    result.fail(INPUT_OFF_TIE, f"{name}/{pin} on {net}")
            for pin in master.signal_pins("OUTPUT") + master.signal_pins("INOUT"):
                outputs += 1
                net = net_of.get((name, pin))
                if net is None:
                    continue
                outputs_on_nets += 1
                if not ((name in tie_low[group] and net == f"{group}_lo") or
                        (name in tie_high[group] and net == f"{group}_hi")):
                    result.fail(OUTPUT_ON_NET, f"{name}/{pin} on {net}")

    # Tie nets
    loads = foreign = 0
    for group in sorted(groups):
        tied = [name for name in groups[group]
                if name not in taken and masters[components[name].master].signal_pins("INPUT")]
        if tied and f"{group}_lo" not in net_pins:
            result.fail(TIE_DRIVER, f"{group}_lo does not exist")
    for net in sorted(net_pins):
        group = "spare_g" + TIE_NET.match(net).group(1)
        kind = TIE_NET.match(net).group(2)
        ties = tie_low[group] if kind == "lo" else tie_high[group]
        if group not in groups:
            result.fail(TIE_DRIVER, f"{net} belongs to no group")
        driven = False
        for owner, pin in net_pins[net]:
            if owner == "PIN":
                foreign += 1
                result.fail(FOREIGN_ON_TIE, f"port {pin} on {net}")
                continue
            if owner not in group_of:
                foreign += 1
                result.fail(FOREIGN_ON_TIE, f"{owner}/{pin} on {net}")
                continue
            direction = masters[components[owner].master].pins.get(pin, [None])[0]
            if direction in ("OUTPUT", "INOUT"):
                driven = driven or owner in ties
                continue
            if owner in taken:
                continue
            loads += 1
            if group_of[owner] != group:
                result.fail(OTHER_GROUP, f"{owner}/{pin} on {net}")
        if not driven and group in groups:
            result.fail(TIE_DRIVER, f"{net} is not driven by {' or '.join(ties) or 'a tie cell of ' + group}")

    problems = [message for message, _ in result.failures if message in CONNECTIVITY]
    tie_pins = sum(len(pins) for pins in net_pins.values())
    lines = ["2  Connectivity", "",
             "Every spare must be FIXED, with every input on its own group's tie net and no other output",
             "on any net than a tie cell's on its own tie net. The checks and their counts are as follows.", "",
             f"{'check':52s} {'checked':>8s} {'failed':>7s}",
             f"{'spare cells FIXED':52s} {len(group_of):8d} {problems.count(NOT_FIXED):7d}",
             f"{'spare input pins on their own tie net':52s} {inputs:8d} {problems.count(INPUT_OFF_TIE):7d}",
             f"{'spare output pins off every used net':52s} {outputs:8d} {problems.count(OUTPUT_ON_NET):7d}",
             f"{'groups with one tie-low and one tie-high cell':52s} {len(groups):8d} {problems.count(TIE_CELLS):7d}",
             f"{'tie nets driven by their own tie cell':52s} {len(net_pins):8d} {problems.count(TIE_DRIVER):7d}",
             f"{'tie net loads in their own group':52s} {loads:8d} {problems.count(OTHER_GROUP):7d}",
             f"{'tie net pins of the spares alone':52s} {tie_pins:8d} {problems.count(FOREIGN_ON_TIE):7d}",
             ""]
    if used is not None:
        named = len(taken) + problems.count(USED_UNKNOWN)
        off_tie = problems.count(USED_ON_TIE) + problems.count(USED_OPEN)
        lines[2:4] = textwrap.wrap("Every spare must be FIXED. A free spare must have every input on its own "
                                   "group's tie net and no other output on any net than a tie cell's on its own tie "
                                   "net. A spare used by the change must have every input on a net of the design "
                                   "that is no tie net, and its outputs may drive nets. The checks and their counts "
                                   "are as follows.", 100)
        lines[-1:-1] = [f"{'used spares in the layout':52s} {named:8d} {problems.count(USED_UNKNOWN):7d}",
                        f"{'used spare input pins on design nets':52s} {used_inputs:8d} {off_tie:7d}"]
    free = "free " if used is not None else ""
    if problems.count(OUTPUT_ON_NET) == 0 and foreign == 0:
        verdict = (f"No {free}spare drives a used net. Of the {outputs} {free}spare output pins, {outputs_on_nets} are "
                   f"on nets, each a tie cell's on its own tie net, and the {len(net_pins)} tie nets carry no pin of "
                   f"another cell.")
    else:
        verdict = (f"Spares touch used nets. {problems.count(OUTPUT_ON_NET)} spare output pins are on other nets "
                   f"than their own tie net, and the tie nets carry {foreign} pins of other cells or ports.")
    lines += textwrap.wrap(verdict, 100)
    lines += failure_lines(result, CONNECTIVITY)
    result.sections.append(lines)


def reach(design, centres, reach_control, reach_other, used, result):
    dbu = design.dbu
    limits = {"control": reach_control, "other": reach_other}
    holders = [(group, x, y) for group, (x, y, flops, free) in sorted(centres.items()) if free]
    base_holders = [(group, x, y) for group, (x, y, flops, free) in sorted(centres.items()) if flops]
    flops = [component for component in design.components.values()
             if is_flop(component.master) and not SPARE_NAME.match(component.name)]
    lines = ["3  Reach", "",
             "Every flop (SDFH* and DFF* masters, lockup latches excluded) must lie within the Manhattan reach",
             f"of its class from the centre of a group that holds a spare flop: {reach_control:g} um for control",
             f"flops, {reach_other:g} um for the others. {len(base_holders)} groups hold spare flops as placed"
             + (f", {len(holders)} of them a free one." if used is not None else "."), ""]

    if not flops:
        result.fail(NO_FLOPS, f"no flop in {design.path}")
    if not base_holders:
        result.fail(NO_SPARE_FLOP, "no group holds a spare flop")
    placed = []
    for flop in flops:
        if flop.x is None:
            result.fail(FLOP_UNPLACED, f"{flop.name} is {flop.status or 'without a status'}")
        else:
            placed.append(flop)
    if not flops or not base_holders:
        lines += failure_lines(result, REACH)
        result.sections.append(lines)
        return

    # Nearest group with a free spare flop
    rows = defaultdict(list)
    base_rows = defaultdict(list)
    in_reach = defaultdict(set)
    beyond = []
    # After a metal-only change the reach is judged on the groups as they
    # were placed, and the distance to a flop still free is a figure for
    # the next change
    after_rows = defaultdict(list)
    after_beyond = 0
    for flop in placed:
        label, kind = reach_class(flop.name)
        x, y = flop.x / dbu, flop.y / dbu
        distances = [(abs(x - cx) + abs(y - cy), group) for group, cx, cy in holders] or [(float("inf"), None)]
        judged = distances if used is None else [(abs(x - cx) + abs(y - cy), group) for group, cx, cy in base_holders]
        distance, group = min(judged)
        rows[(label, kind)].append(distance)
        if distance > limits[kind] + 1e-9:
            beyond.append((distance - limits[kind], flop.name, label, kind, x, y, distance, group))
        if used is not None:
            after = min(distances)[0]
            after_rows[(label, kind)].append(after)
            after_beyond += after > limits[kind] + 1e-9
            in_reach[(label, kind)].update(near for span, near in distances if span <= limits[kind] + 1e-9)

    # Figures by unit
    order = {unit: index for index, unit in enumerate(UNITS)}
    lines.append(f"{'unit':18s} {'class':8s} {'flops':>6s} {'max um':>8s} {'p95 um':>8s} {'reach um':>9s} {'beyond':>7s}")
    for label, kind in sorted(rows, key=lambda key: (order.get(key[0].split()[0], len(order)), key[0])):
        distances = rows[(label, kind)]
        worst = max(distances)
        p95 = percentile(distances, 0.95)
        count = sum(distance > limits[kind] + 1e-9 for distance in distances)
        lines.append(f"{label:18s} {kind:8s} {len(distances):6d} {worst:8.3f} {p95:8.3f} {limits[kind]:9.1f} {count:7d}")
        result.reach_rows.append([label, kind, len(distances), f"{worst:.3f}", f"{p95:.3f}",
                                  f"{limits[kind]:g}", count])
        if used is not None:
            near = in_reach[(label, kind)]
            result.unit_rows.append([label, kind, len(distances), len(near),
                                     sum(centres[group][3] for group in near),
                                     worst, max(after_rows[(label, kind)]), limits[kind]])

    if beyond:
        beyond.sort(reverse=True)
        for _, name, label, kind, x, y, distance, group in beyond:
            result.fail(BEYOND_REACH, f"{name} ({kind}) at ({x:.3f}, {y:.3f}) is {distance:.3f} um from {group}, "
                                      f"reach {limits[kind]:g} um")
        lines += ["", f"{len(beyond)} flops lie beyond reach, the farthest first:"]
    if used is not None:
        lines += ["", f"After the change {after_beyond} flops lie beyond reach of a group with a free spare flop "
                      "(section 1.1)."]
        result.after_beyond = after_beyond
    lines += failure_lines(result, REACH)
    result.sections.append(lines)


def failure_lines(result, messages, shown=10):
    lines = []
    for message in sorted({message for message, _ in result.failures if message in messages}):
        details = [detail for kind, detail in result.failures if kind == message]
        lines.append("")
        for detail in details[:shown]:
            lines.append(f"FAIL  {message}: {detail}")
        if len(details) > shown:
            lines.append(f"      and {len(details) - shown} more")
    return lines


def check(def_path, lef_paths, reach_control=12.0, reach_other=20.0, used_path=None):
    result = Result()
    try:
        masters = read_lefs(lef_paths)
        design = read_def(def_path)
        result.design = design.name

        missing = sorted({component.master for component in design.components.values()} - set(masters))
        if missing:
            raise Unchecked(NO_MASTER, f"{len(missing)} masters, first {', '.join(missing[:5])}")

        # Groups by name, and spares renamed by a change by the used list
        groups = defaultdict(list)
        for name in design.components:
            match = SPARE_NAME.match(name)
            if match:
                groups[f"spare_g{match.group(1)}"].append(name)
            elif name.startswith("spare_"):
                result.fail(BAD_NAME, name)
        if used_path is not None:
            for spare, current in renamed_spares(used_path):
                match = SPARE_NAME.match(spare)
                if match and current in design.components and spare not in design.components:
                    groups[f"spare_g{match.group(1)}"].append(current)
        if not groups:
            raise Unchecked(NO_SPARES, f"no component named spare_gNN_* in {def_path}")

        used = None
        if used_path is not None:
            group_of = {name: group for group, cells in groups.items() for name in cells}
            used = read_used(used_path, group_of, result)

        centres = inventory(design, masters, groups, used, result)
        connectivity(design, masters, groups, used, result)
        reach(design, centres, reach_control, reach_other, used, result)
        if used is not None:
            result.sections.insert(1, usage(design, groups, used, used_path, result))
    except Unchecked as problem:
        result.fail(problem.message, problem.detail)
        result.sections.append(["Not checked", "", f"FAIL  {problem.message}: {problem.detail}"])
        result.summary = f"spares: not checked, {problem.message}"
        return result

    messages = result.messages()
    wiring = sorted(messages & CONNECTIVITY)
    distance = sorted(messages & REACH)
    result.summary += "; connectivity " + (f"FAILED ({', '.join(wiring)})" if wiring else "clean")
    if BEYOND_REACH in messages:
        count = sum(message == BEYOND_REACH for message, _ in result.failures)
        distance = [f"{count} flop{'s' if count > 1 else ''} beyond reach"] + [message for message in distance if message != BEYOND_REACH]
    result.summary += "; reach " + (f"FAILED ({', '.join(distance)})" if distance else "met")
    if getattr(result, "after_beyond", None) is not None:
        result.summary += f"; {result.after_beyond} flops beyond reach of a free spare flop after the change"
    return result


# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------


def write_report(result, path, def_path):
    lines = [f"Spare cells of {result.design or 'the design'} in {def_path}", "(generated by scripts/spare_report.py)", ""]
    for section in result.sections:
        lines += section + [""]
    lines.append(result.summary)
    Path(path).write_text("\n".join(lines) + "\n")


def write_csv(result, path, def_path):
    with open(path, "w", newline="") as handle:
        handle.write(f"# generated by scripts/spare_report.py from {def_path}\n")
        writer = csv.writer(handle)
        writer.writerow(["record", "group", "instance", "master", "x_um", "y_um",
                         "unit", "class", "flops", "max_um", "p95_um", "reach_um", "beyond"])
        for row in result.spare_rows:
            writer.writerow(["spare"] + row + [""] * 7)
        for row in result.reach_rows:
            writer.writerow(["reach"] + [""] * 5 + row)


# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------


def platform_lefs():
    platform = os.environ.get("PLATFORM_DIR") or "/opt/orfs/flow/platforms/asap7"
    return [f"{platform}/lef/asap7_tech_1x_201209.lef", f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef"]


def selftest(folder, lefs):
    folder = Path(folder)
    manifest = folder / "manifest.txt"
    if not manifest.is_file():
        print(f"FAIL  {manifest} is missing")
        return False

    cases = []
    for number, line in enumerate(manifest.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split(None, 1)
        if len(words) != 2 or (words[1] != "clean" and words[1] not in MESSAGES):
            print(f"FAIL  {manifest}:{number}: '{line}' is no case and message")
            return False
        cases.append((words[0], words[1]))

    # Cases
    passed = failed = 0
    listed = {name for name, _ in cases}
    companions = {Path(name).with_suffix(".used").name for name in listed}
    strays = [path.name for path in folder.glob("*.def") if path.name not in listed]
    strays += [path.name for path in folder.glob("*.used") if path.name not in companions]
    for stray in sorted(strays):
        failed += 1
        print(f"FAIL  {stray}: not in the manifest")

    with tempfile.TemporaryDirectory(prefix="spare_report.") as scratch:
        for name, expected in cases:
            used = (folder / name).with_suffix(".used")
            result = check(folder / name, lefs, used_path=used if used.exists() else None)
            write_report(result, Path(scratch) / "case.rpt", folder / name)
            write_csv(result, Path(scratch) / "case.csv", folder / name)
            found = sorted(result.messages())
            wanted = [] if expected == "clean" else [expected]
            status = 1 if result.failures else 0
            if found == wanted:
                passed += 1
                if wanted:
                    detail = next(detail for message, detail in result.failures if message == expected)
                    print(f"PASS  {name}: exit {status}, {expected}")
                    print(f"      {detail}")
                else:
                    print(f"PASS  {name}: exit {status}, {result.summary}")
            else:
                failed += 1
                print(f"FAIL  {name}: expected {expected}, got {', '.join(found) or 'clean'}")
                for message, detail in result.failures[:5]:
                    print(f"      {message}: {detail}")
    print(f"{passed} passed, {failed} failed")
    return failed == 0


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Inventory, tie-net check and flop reach of the spare cells in a DEF")
    parser.add_argument("--def", dest="def_file", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", help="tech LEF, cell LEFs and macro LEFs")
    parser.add_argument("--reach-control", type=float, default=12.0, help="reach of control flops in um")
    parser.add_argument("--reach-other", type=float, default=20.0, help="reach of the other flops in um")
    parser.add_argument("--report", help="text report to write")
    parser.add_argument("--csv", help="CSV of the spares and the reach figures")
    parser.add_argument("--settings", help="layout settings whose spare_* values replace the reach options")
    parser.add_argument("--used", metavar="FILE", help="spares wired by a metal-only change, one name a line")
    parser.add_argument("--selftest", metavar="FOLDER", help="run the stored cases of the folder's manifest")
    args = parser.parse_args()

    if args.selftest:
        return 0 if selftest(args.selftest, args.lef or platform_lefs()) else 1
    if not args.def_file or not args.lef:
        parser.error("--def and --lef are required")

    if args.settings:
        args.reach_control, args.reach_other = read_settings(args.settings)
    result = check(args.def_file, args.lef, args.reach_control, args.reach_other, args.used)
    if args.report:
        write_report(result, args.report, args.def_file)
    if args.csv:
        write_csv(result, args.csv, args.def_file)
    for message, detail in result.failures[:20]:
        print(f"FAIL  {message}: {detail}")
    if len(result.failures) > 20:
        print(f"      and {len(result.failures) - 20} more")
    print(result.summary)
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
