#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py    Floorplan and scan targets of a placed DEF
# ----------------------------------------------------------------------

import argparse
import fnmatch
import json
import os
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------
# Targets of cse_top
# ----------------------------------------------------------------------

TARGETS = {
    "die": [215.244, 162.0],
    "core_margin": 1.08,
    "start_utilization": [0.50, 0.58],
    "macro_halo": 2.0,
    "pin_channel": 24.0,
    "gcell": 0.57,
    "macro_orients": ["N", "FN"],
    "scan_chains": 16,
    "scan_flop": "SDFH*",
    "first_stage": "*stage1*",
    "pin_sides": [
        {"ports": ["smp_*", "clk_core", "rst_core_n"], "edge": "left"},
        {"ports": ["pkt_*", "clk_fab", "rst_fab_n"], "edge": "top"},
        {"ports": ["scan_*"], "edge": "bottom"},
    ],
    "signal_layers": ["M1", "M7"],
    "pin_only_layer": "M1",
    "supply_top": "M9",
}

# Frozen outline of each product, and for the sixteen-row derivative the
# map macros whose pin channels no array cell may enter
PRODUCTS = {
    "cse_top": {"die": [215.244, 162.0]},
    "cse_top_1g2": {"die": [215.244, 162.0]},
    "cse_top_r16": {"die": [230.742, 174.96], "array_clear_of": ["fakeram7_256x256"], "array_prefix": "u_array."},
}

PLATFORM_LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
    "lef/fakeram7_64x256.lef",
    "lef/fakeram7_256x256.lef",
]

ORIENT_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}

# ----------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------


def read_lef(paths):
    masters = {}
    name = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def statements(text):
    """DEF section bodies split into statements that start with '-'."""
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|NETS)\s+\d+\s*;(.*?)^END \1",
                             text, re.S | re.M):
        body = match.group(2)
        sections[match.group(1)] = [s.strip() for s in re.split(r"^\s*-\s", body, flags=re.M)
                                    if s.strip()]
    return sections


def read_def(path):
    text = Path(path).read_text()
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {}}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) for v in die.groups())
    for row in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        name, site, x, y, orient, count, rows, step_x, step_y = row.groups()
        design["rows"].append({"name": name, "x": int(x), "y": int(y),
                               "width": int(count) * int(step_x), "count": int(rows)})
    sections = statements(text)
    for item in sections.get("COMPONENTS", []):
        words = item.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        design["components"][words[0]] = {
            "master": words[1],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    for item in sections.get("PINS", []):
        words = item.split()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        special = "+ SPECIAL" in item
        design["pins"][words[0]] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "special": special,
        }
    for item in sections.get("BLOCKAGES", []):
        if not item.startswith("PLACEMENT"):
            continue
        for rect in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            design["blockages"].append(tuple(int(v) for v in rect.groups()))
    for item in sections.get("NETS", []):
        name = item.split()[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)
    return design


# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------


def box_of(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["x"], component["y"]
    return (x, y, x + round(width * units), y + round(height * units))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def is_tap(master, masters):
    return "WELLTAP" in masters[master]["class"] or master.startswith("TAPCELL")


def is_macro(master, masters):
    return masters[master]["class"].startswith("BLOCK")


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------


class Checker:
    def __init__(self, design, start, masters, targets, settings):
        self.design = design
        self.start = start
        self.masters = masters
        self.targets = targets
        self.settings = settings
        self.units = design["units"]
        self.results = {}
        rows = design["rows"]
        self.core = (min(r["x"] for r in rows), min(r["y"] for r in rows),
                     max(r["x"] + r["width"] for r in rows),
                     max(r["y"] + self.row_height() * r["count"] for r in rows))
        self.macros = {name: c for name, c in design["components"].items()
                       if is_macro(c["master"], masters)}
        self.halo = round(targets["macro_halo"] * self.units)

    def row_height(self):
        ys = sorted({r["y"] for r in self.design["rows"]})
        steps = [b - a for a, b in zip(ys, ys[1:]) if b > a]
        return min(steps) if steps else 270

    def record(self, name, problems, figure=None):
        self.results[name] = {"passed": not problems, "problems": problems[:20],
                              "count": len(problems), "figure": figure}

    def um(self, value):
        return value / self.units

    def utilization(self):
        core = self.core
        core_area = self.um(core[2] - core[0]) * self.um(core[3] - core[1])
        halo = self.targets["macro_halo"]
        blocked = 0.0
        for component in self.macros.values():
            width, height = self.masters[component["master"]]["size"]
            blocked += (width + 2 * halo) * (height + 2 * halo)
        cells = 0.0
        for component in self.start["components"].values():
            master = component["master"]
            if is_macro(master, self.masters) or is_tap(master, self.masters):
                continue
            width, height = self.masters[master]["size"]
            cells += width * height
        value = cells / (core_area - blocked)
        low, high = self.targets["start_utilization"]
        problems = []
        if not low <= value <= high:
            problems.append(f"starting utilization {value:.4f}, outside {low} to {high}")
        self.record("utilization", problems, round(value, 4))

    def outline(self):
        width, height = self.targets["die"]
        margin = round(self.targets["core_margin"] * self.units)
        want = (0, 0, round(width * self.units), round(height * self.units))
        problems = []
        if self.design["die"] != want:
            problems.append(f"die {self.design['die']}, frozen outline {want}")
        core = (want[0] + margin, want[1] + margin, want[2] - margin, want[3] - margin)
        if self.core != core:
            problems.append(f"rows span {self.core}, core {core}")
        for key, value in (("die_width", width), ("die_height", height), ("core_margin", self.targets["core_margin"])):
            try:
                setting = float(self.settings.get(key))
            except (TypeError, ValueError):
                setting = None
            if setting is None or abs(setting - value) > 1e-9:
                problems.append(f"settings give {key} = {self.settings.get(key)}, frozen {value}")
        self.record("outline", problems, f"{self.um(self.design['die'][2]):.3f} x {self.um(self.design['die'][3]):.3f} um")

    def keepouts(self):
        problems = []
        zones = {name: grow(box_of(c, self.masters, self.units), self.halo)
                 for name, c in self.macros.items()}
        for name, zone in zones.items():
            if not any(contains(block, zone) for block in self.design["blockages"]):
                problems.append(f"{name}: no placement blockage holds its halo")
        for name, component in self.design["components"].items():
            if name in self.macros or component["x"] is None:
                continue
            box = box_of(component, self.masters, self.units)
            for macro, zone in zones.items():
                if overlaps(box, zone):
                    problems.append(f"{name} lies in the keep-out of {macro}")
        self.record("keepouts", problems)

    def taps(self):
        problems = []
        taps = {}
        for component in self.design["components"].values():
            if component["x"] is not None and is_tap(component["master"], self.masters):
                taps.setdefault(component["y"], []).append(component["x"])
        for row in self.design["rows"]:
            xs = taps.get(row["y"], [])
            if not any(row["x"] <= x < row["x"] + row["width"] for x in xs):
                problems.append(f"row {row['name']} at ({self.um(row['x'])}, {self.um(row['y'])}) has no tap cell")
        self.record("taps", problems, len(self.design["rows"]))

    def channels(self):
        problems = []
        # A pin edge moved onto the router's gcell grid may take up to one
        # gcell from the channel behind it
        least = self.targets["pin_channel"] - self.targets["gcell"]
        need = round(least * self.units) - 1
        boxes = {name: box_of(c, self.masters, self.units) for name, c in self.macros.items()}
        for name, component in self.macros.items():
            box = boxes[name]
            if component["orient"] == "N":
                lane = (box[0] - need, box[1], box[0], box[3])
            elif component["orient"] == "FN":
                lane = (box[2], box[1], box[2] + need, box[3])
            else:
                continue
            for other, other_box in boxes.items():
                if other != name and overlaps(lane, other_box):
                    problems.append(f"{name}: {other} stands within {least:.2f} um of its pins")
            if lane[0] < self.core[0] or lane[2] > self.core[2]:
                problems.append(f"{name}: its pin edge faces the core edge")
            touches = (box[0] == self.core[0] or box[2] == self.core[2] or
                       box[1] == self.core[1] or box[3] == self.core[3])
            if not touches:
                problems.append(f"{name} is not flush with a core edge")
        self.record("channels", problems)

    # Cells of the array, placed in a map macro's pin channel, would
    # lengthen the map update loop
    def array(self):
        masters = self.targets.get("array_clear_of")
        if not masters:
            return
        need = round((self.targets["pin_channel"] - self.targets["gcell"]) * self.units) - 1
        lanes = {}
        for name, component in self.macros.items():
            if component["master"] not in masters:
                continue
            box = box_of(component, self.masters, self.units)
            if component["orient"] == "N":
                lanes[name] = (box[0] - need, box[1], box[0], box[3])
            elif component["orient"] == "FN":
                lanes[name] = (box[2], box[1], box[2] + need, box[3])
        if not lanes:
            self.record("array", [f"no macro of {', '.join(masters)} with a pin channel"])
            return
        prefix = self.targets["array_prefix"]
        cells = 0
        problems = []
        for name, component in self.design["components"].items():
            if not name.startswith(prefix) or component["x"] is None:
                continue
            cells += 1
            for macro, (x0, y0, x1, y1) in lanes.items():
                if x0 <= component["x"] < x1 and y0 <= component["y"] < y1:
                    problems.append(f"{name} at ({self.um(component['x']):.2f}, {self.um(component['y']):.2f}) um "
                                    f"stands in the pin channel of {macro}")
                    break
        if not cells:
            problems.append(f"no cell named {prefix}*")
        self.record("array", problems, f"{cells} cells, {len(problems)} in {len(lanes)} channels")

    def orientation(self):
        allowed = self.targets["macro_orients"]
        problems = [f"{name} is {ORIENT_NAMES.get(c['orient'], c['orient'])}"
                    for name, c in self.macros.items() if c["orient"] not in allowed]
        self.record("orientation", problems, len(self.macros))

    def pin_sides(self):
        die = self.design["die"]
        boxes = [grow(box_of(c, self.masters, self.units), self.halo) for c in self.macros.values()]
        problems = []
        for name, pin in self.design["pins"].items():
            if pin["special"]:
                continue
            rule = next((r for r in self.targets["pin_sides"]
                         if any(fnmatch.fnmatchcase(name, p) for p in r["ports"])), None)
            if rule is None:
                problems.append(f"{name} has no side in the targets")
                continue
            if pin["x"] is None:
                problems.append(f"{name} is not placed")
                continue
            edges = {"left": abs(pin["x"] - die[0]), "right": abs(die[2] - pin["x"]),
                     "bottom": abs(pin["y"] - die[1]), "top": abs(die[3] - pin["y"])}
            edge = min(edges, key=edges.get)
            if edge != rule["edge"]:
                problems.append(f"{name} is on the {edge} edge, not {rule['edge']}")
                continue
            # A pin never sits beside a macro that is flush with its edge
            for box in boxes:
                if edge in ("left", "right") and box[1] < pin["y"] < box[3] and \
                        (box[0] <= self.core[0] if edge == "left" else box[2] >= self.core[2]):
                    problems.append(f"{name} sits beside a macro on the {edge} edge")
                if edge in ("top", "bottom") and box[0] < pin["x"] < box[2] and \
                        (box[3] >= self.core[3] if edge == "top" else box[1] <= self.core[1]):
                    problems.append(f"{name} sits over a macro on the {edge} edge")
        self.record("pin_sides", problems, len(self.design["pins"]))

    def scan_chains(self):
        components = self.design["components"]
        loads = {}
        drivers = {}
        for net, terms in self.design["nets"].items():
            for inst, pin in terms:
                key = ("PIN", pin) if inst == "PIN" else (inst, pin)
                loads.setdefault(net, []).append(key)
                drivers[key] = net
        flop_pattern = self.targets["scan_flop"]

        def master(inst):
            return components[inst]["master"] if inst in components else ""

        def sinks(net, seen):
            found = []
            for inst, pin in loads.get(net, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                kind = master(inst)
                if fnmatch.fnmatchcase(kind, flop_pattern) and pin == "SI":
                    found.append((inst, "SI"))
                elif kind.startswith("DLL") and pin == "D":
                    found.append((inst, "D"))
                elif kind.startswith(("BUF", "INV", "CKINV", "HB")) and pin == "A":
                    out = drivers.get((inst, "Y"))
                    if out and out not in seen:
                        seen.add(out)
                        found.extend(sinks(out, seen))
            return found

        problems = []
        lengths = []
        chained = set()
        ports = sorted((p for p in self.design["pins"] if p.startswith("scan_in")),
                       key=lambda p: int(re.sub(r"\D", "", p) or 0))
        for port in ports:
            net = drivers.get(("PIN", port))
            length = 0
            last = None
            ended = False
            for _ in range(len(components) + 1):
                found = sinks(net, {net}) if net else []
                if len(found) != 1:
                    problems.append(f"{port}: chain broken after {length} flops ({len(found)} scan loads)")
                    break
                inst, pin = found[0]
                if inst == "PIN":
                    ended = True
                    break
                if pin == "SI":
                    length += 1
                    last = inst
                    chained.add(inst)
                    net = drivers.get((inst, "QN"))
                else:
                    net = drivers.get((inst, "Q"))
            if ended:
                lengths.append(length)
                if last and fnmatch.fnmatchcase(last.replace("\\", ""), self.targets["first_stage"]):
                    problems.append(f"{port}: chain ends on the first synchronizer stage {last}")
        if len(lengths) != self.targets["scan_chains"]:
            problems.append(f"{len(lengths)} complete chains, {self.targets['scan_chains']} required")
        if lengths and max(lengths) - min(lengths) > 1:
            problems.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")
        # Spare flops stay off the chains; the spare report checks their ties
        missing = [n for n, c in components.items()
                   if fnmatch.fnmatchcase(c["master"], flop_pattern) and n not in chained
                   and not re.fullmatch(r"spare_g\d+_\w+", n)]
        if missing:
            problems.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
        self.record("scan_chains", problems, lengths)

    def layers(self):
        def level(layer):
            match = re.fullmatch(r"M(\d+)", layer or "")
            return int(match.group(1)) if match else None

        low, high = (level(layer) for layer in self.targets["signal_layers"])
        problems = []
        for key in ("signal_bottom", "signal_top", "clock_bottom", "clock_top"):
            value = level(self.settings.get(key))
            if value is None or not low <= value <= high:
                problems.append(f"settings give {key} = {self.settings.get(key)}, outside "
                                f"{self.targets['signal_layers'][0]} to {self.targets['signal_layers'][1]}")
        for key in ("pin_only_layer", "supply_top"):
            if self.settings.get(key) != self.targets[key]:
                problems.append(f"settings give {key} = {self.settings.get(key)}, target {self.targets[key]}")
        for name, pin in self.design["pins"].items():
            if pin["special"] or pin["layer"] is None:
                continue
            if level(pin["layer"]) is None or not low <= level(pin["layer"]) <= high:
                problems.append(f"pin {name} on {pin['layer']}, outside the signal layers")
        self.record("layers", problems)

    def run(self):
        for check in (self.outline, self.utilization, self.keepouts, self.taps, self.channels, self.array,
                      self.orientation, self.pin_sides, self.scan_chains, self.layers):
            check()
        return self.results


# A later file overrides an earlier one, as a speed grade's settings do
def read_settings(paths):
    settings = {}
    for path in [paths] if isinstance(paths, (str, Path)) else paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def platform_lefs():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    return [os.path.join(platform, lef) for lef in PLATFORM_LEFS]


def check(placed, start, settings_paths, targets_path=None, product="cse_top"):
    targets = dict(TARGETS)
    targets.update(PRODUCTS[product])
    if targets_path:
        targets.update(json.loads(Path(targets_path).read_text()))
    masters = read_lef(platform_lefs())
    design = read_def(placed)
    start_design = read_def(start) if start and start != placed else design
    return Checker(design, start_design, masters, targets, read_settings(settings_paths)).run()


def print_results(results):
    for name, result in results.items():
        status = "PASS" if result["passed"] else "FAIL"
        figure = "" if result["figure"] is None else f"  ({result['figure']})"
        print(f"{status}  {name}{figure}")
        for problem in result["problems"]:
            print(f"      {problem}")
        if result["count"] > len(result["problems"]):
            print(f"      ... {result['count'] - len(result['problems'])} more")


# ----------------------------------------------------------------------
# Self-test on the stored cases
# ----------------------------------------------------------------------


def selftest(folder):
    folder = Path(folder)
    passed = failed = 0
    for case in sorted(p for p in folder.iterdir() if p.is_dir()):
        expect = (case / "expect.txt").read_text().split()
        settings = case / "settings.tcl" if (case / "settings.tcl").exists() else folder / "settings.tcl"
        targets = case / "targets.json" if (case / "targets.json").exists() else folder / "targets.json"
        results = check(case / "placed.def", case / "start.def" if (case / "start.def").exists() else None,
                        settings, targets)
        failing = sorted(name for name, result in results.items() if not result["passed"])
        wanted = sorted(name for name in expect if name != "none")
        if failing == wanted:
            passed += 1
            print(f"PASS  {case.name}: fails {', '.join(failing) or 'nothing'} as expected")
            for name in failing:
                for problem in results[name]["problems"][:3]:
                    print(f"      {problem}")
        else:
            failed += 1
            print(f"FAIL  {case.name}: expected {', '.join(wanted) or 'nothing'} to fail, "
                  f"got {', '.join(failing) or 'nothing'}")
            print_results(results)
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="placed", help="placed DEF")
    parser.add_argument("--start-def", help="DEF of the scan netlist before placement, for the utilization")
    parser.add_argument("--settings", nargs="+", default=["flow/settings.tcl"],
                        help="layout settings, then a speed grade's that override them")
    parser.add_argument("--targets", help="JSON that replaces some targets")
    parser.add_argument("--product", default="cse_top", choices=sorted(PRODUCTS),
                        help="product whose frozen outline and array rule apply")
    parser.add_argument("--report", help="JSON report to write")
    parser.add_argument("--selftest", metavar="FOLDER", help="run the stored good and bad cases")
    args = parser.parse_args()

    if args.selftest:
        return 0 if selftest(args.selftest) else 1
    if not args.placed:
        parser.error("--def is required")
    results = check(args.placed, args.start_def, args.settings, args.targets, args.product)
    print_results(results)
    if args.report:
        Path(args.report).write_text(json.dumps(results, indent=2) + "\n")
    failed = sum(not r["passed"] for r in results.values())
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
