#!/usr/bin/env python3
# ----------------------------------------------------------------------
# unit_picture.py    Placement picture of cse_top shaded by unit
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as kdb
import klayout.lay as klay

# ----------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------

# Legend order, label and fill colour of every group
GROUPS = [
    ("array", "Correlator array", 0xE6194B),
    ("energy", "Energy", 0xF58231),
    ("map0", "Map bank 0", 0x3CB44B),
    ("map1", "Map bank 1", 0x1B7A2E),
    ("map2", "Map bank 2", 0xA9D66B),
    ("capture", "Capture", 0x4363D8),
    ("ref_store", "Reference store", 0x42D4F4),
    ("sort", "Sort", 0x911EB4),
    ("ambiguity", "Ambiguity", 0xF032E6),
    ("bridge", "Packet bridge", 0xBFA000),
    ("packet", "Decoder, encoder", 0x9A6324),
    ("control", "Sequencer, registers", 0x000075),
    ("clock", "Clock tree", 0x505050),
    ("repair", "Repair buffers", 0xB4B4B4),
    ("spare", "Spare cells", 0x000000),
]

UNIT_PREFIXES = {
    "u_array": "array",
    "u_energy": "energy",
    "u_map0": "map0",
    "u_map1": "map1",
    "u_map2": "map2",
    "u_capture": "capture",
    "u_ref_store": "ref_store",
    "u_sort": "sort",
    "u_ambiguity": "ambiguity",
    "u_bridge": "bridge",
    "u_pkt_rx": "packet",
    "u_pkt_tx": "packet",
    "u_sequencer": "control",
    "u_regs": "control",
}

MACRO_LABELS = {
    "u_capture.u_sram0.u_macro": "CAPTURE 0",
    "u_capture.u_sram1.u_macro": "CAPTURE 1",
    "u_ref_store.u_sram_root0.u_macro": "ROOT 0",
    "u_ref_store.u_sram_root1.u_macro": "ROOT 1",
    "u_ref_store.u_sram_root2.u_macro": "ROOT 2",
    "u_ref_store.u_sram_amb.u_macro": "AMBIGUITY",
    "u_map0.u_sram.u_macro": "MAP 0",
    "u_map1.u_sram.u_macro": "MAP 1",
    "u_map2.u_sram.u_macro": "MAP 2",
}

PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE SPACER", "ENDCAP PRE", "ENDCAP POST", "CORE ENDCAP", "ENDCAP"}
PHYSICAL_NAMES = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Scan and clock pins tie every unit together, so they cast no vote
SCAN_PINS = {"SI", "SE"}
CLOCK_PINS = {"CLK", "clk"}
NO_VOTE_PINS = SCAN_PINS | CLOCK_PINS | {"GCLK", "ENA"}

# ----------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------


class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.cell_class = ""
        self.outputs = set()


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        master = None
        pin = None
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and master is None:
                    site = words[1]
                elif site is not None and words[0] == "SIZE":
                    sites[site] = float(words[3])
                    site = None
                elif words[0] == "MACRO":
                    master = masters.setdefault(words[1], Master(words[1]))
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
                elif words[0] == "CLASS" and pin is None:
                    master.cell_class = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    master.outputs.add(pin)
    if not masters:
        sys.exit("unit_picture: no MACRO in the LEF files")
    return masters, sites


class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "source", "group", "unit", "outputs", "inputs")

    def __init__(self, name, master, x, y, orient, source):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.source = source
        self.group = None
        self.unit = None
        self.outputs = []
        self.inputs = []


class Net:
    __slots__ = ("name", "use", "pins")

    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.pins = []


class Design:
    def __init__(self):
        self.dbu = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.nets = {}

    def um(self, value):
        return value / self.dbu


def unescape(name):
    return name.replace("\\", "")


def statements(handle, end):
    """Statements of a DEF section, each a token list, up to END <end>"""
    tokens = []
    for line in handle:
        words = line.split()
        if words[:2] == ["END", end]:
            return
        tokens.extend(words)
        if tokens and tokens[-1] == ";":
            yield tokens
            tokens = []
    sys.exit(f"unit_picture: DEF ends inside {end}")


def read_def(path):
    design = Design()
    sections = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design.dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                design.die = tuple(numbers[:4])
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design.rows.append((x, y, x + count * step))
            elif words[0] == "COMPONENTS":
                sections.add("COMPONENTS")
                for tokens in statements(handle, "COMPONENTS"):
                    name, master = unescape(tokens[1]), tokens[2]
                    x = y = 0
                    orient = "N"
                    source = ""
                    for position, token in enumerate(tokens):
                        if token in ("PLACED", "FIXED", "COVER"):
                            x, y = int(tokens[position + 2]), int(tokens[position + 3])
                            orient = tokens[position + 5]
                        elif token == "SOURCE":
                            source = tokens[position + 1]
                    design.components[name] = Component(name, master, x, y, orient, source)
            elif words[0] == "NETS":
                sections.add("NETS")
                for tokens in statements(handle, "NETS"):
                    net = Net(unescape(tokens[1]))
                    index = 2
                    while index < len(tokens) and tokens[index] == "(":
                        net.pins.append((unescape(tokens[index + 1]), tokens[index + 2]))
                        index += 4
                    if "USE" in tokens:
                        net.use = tokens[tokens.index("USE") + 1]
                    design.nets[net.name] = net
    for section in ("COMPONENTS", "NETS"):
        if section not in sections:
            sys.exit(f"unit_picture: no {section} section in {path}")
    if design.die is None or not design.rows:
        sys.exit(f"unit_picture: no DIEAREA or no ROW in {path}")
    return design


# ----------------------------------------------------------------------
# Attribution of cells to units
# ----------------------------------------------------------------------


def unit_of_name(name):
    prefix = name.split(".", 1)[0]
    return UNIT_PREFIXES.get(prefix)


def classify(design, masters):
    """Named cells take their unit from their path. Cells that synthesis
    left without a path take the unit that most of their loads have, wave
    by wave back from the registers and macros, and the rest that of their
    drivers."""
    missing = sorted({c.master for c in design.components.values() if c.master not in masters})
    if missing:
        sys.exit(f"unit_picture: {len(missing)} masters not in the LEF files, first {missing[0]}")

    clock_drivers = set()
    for net in design.nets.values():
        for component, pin in net.pins:
            if component == "PIN" or component not in design.components:
                continue
            cell = design.components[component]
            if pin in masters[cell.master].outputs:
                cell.outputs.append(net)
                if net.use == "CLOCK":
                    clock_drivers.add(component)
            elif pin not in NO_VOTE_PINS and net.use == "SIGNAL":
                cell.inputs.append(net)

    # Cells that feed only clock pins or the clock tree, such as a delay
    # chain or a gate before the tree is built, are part of it even where
    # their nets are not marked as clock nets
    while True:
        found = set()
        for name, cell in design.components.items():
            if name in clock_drivers or not cell.outputs:
                continue
            loads = [(load, pin) for net in cell.outputs for load, pin in net.pins
                     if load != name and pin not in SCAN_PINS]
            if loads and all(pin in CLOCK_PINS or (load in clock_drivers and pin != "ENA") for load, pin in loads):
                found.add(name)
        if not found:
            break
        clock_drivers |= found

    for cell in design.components.values():
        master = masters[cell.master]
        if master.cell_class.startswith("BLOCK"):
            cell.group = "macro"
            cell.unit = unit_of_name(cell.name)
        elif master.cell_class in PHYSICAL_CLASSES or PHYSICAL_NAMES.match(cell.master) or cell.name.startswith("PHY_EDGE"):
            cell.group = "physical"
        elif re.match(r"spare_g\d+_", cell.name):
            cell.group = "spare"
        else:
            cell.unit = unit_of_name(cell.name)
            if cell.name in clock_drivers:
                cell.group = "clock"
            elif cell.source == "TIMING":
                cell.group = "repair"

    logic = [cell for cell in design.components.values() if cell.group not in ("macro", "physical")]

    def vote(cell, nets, loads):
        votes = Counter()
        for net in nets:
            for component, pin in net.pins:
                if component == cell.name or component == "PIN" or pin in NO_VOTE_PINS:
                    continue
                other = design.components[component]
                is_output = pin in masters[other.master].outputs
                if is_output != loads and other.unit is not None:
                    votes[other.unit] += 1
        return votes.most_common(1)[0][0] if votes else None

    for loads in (True, False):
        while True:
            found = {}
            for cell in logic:
                if cell.unit is None:
                    unit = vote(cell, cell.outputs if loads else cell.inputs, loads)
                    if unit is not None:
                        found[cell.name] = unit
            if not found:
                break
            for name, unit in found.items():
                design.components[name].unit = unit

    for cell in logic:
        if cell.group is None:
            cell.group = cell.unit if cell.unit is not None else "unknown"
    return logic


# ----------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------


class Canvas:
    def __init__(self, dbu):
        self.layout = kdb.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("picture")
        self.layers = []
        self.generator = kdb.TextGenerator.default_generator()

    def layer(self, fill, frame, pattern=0, width=1):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, fill, frame, pattern, width))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(kdb.DBox(x0, y0, x1, y1))

    def text(self, layer, text, x, y, height, anchor="left", rotate=False):
        """Text of the given cap height in um, anchored at its left or centre"""
        region = self.generator.text(text, self.layout.dbu, height)
        box = region.bbox()
        if rotate:
            region.transform(kdb.Trans(kdb.Trans.R90))
            box = region.bbox()
        dx = -box.left if anchor == "left" else -box.center().x
        dy = -box.bottom if anchor == "left" else -box.center().y
        region.move(round(x / self.layout.dbu) + dx, round(y / self.layout.dbu) + dy)
        self.top.shapes(layer).insert(region)

    def text_width(self, text, height):
        return self.generator.text(text, self.layout.dbu, height).bbox().width() * self.layout.dbu

    def save(self, path, width, height, left, bottom, right, top):
        view = klay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.set_config("cell-box-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()

        # The view lists every layer with default colours, which go first
        view.clear_layers()
        for index, fill, frame, pattern, line_width in self.layers:
            node = klay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(index).layer}/0"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = pattern
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        view.save_image_with_options(path, width, height, 0, 2, 0.0, kdb.DBox(left, bottom, right, top), False)


def draw(design, masters, sites, logic, path, width):
    um = design.um
    die_x0, die_y0, die_x1, die_y1 = (um(value) for value in design.die)

    # Core outline as the hull of the rows
    row_height = max(sites.values())
    core = (um(min(row[0] for row in design.rows)), um(min(row[1] for row in design.rows)),
            um(max(row[2] for row in design.rows)), um(max(row[1] for row in design.rows)) + row_height)

    # Text is sized in pixels, so the small picture stays legible
    text_px = max(12.0, width / 100.0)
    pad_px = text_px
    scale = (width - 2 * pad_px) / (die_x1 - die_x0)
    text_h = text_px / scale
    pad = pad_px / scale

    canvas = Canvas(1.0 / design.dbu)
    fills = {}
    for key, _, colour in GROUPS:
        fills[key] = canvas.layer(colour, colour)
    fills["unknown"] = canvas.layer(0xFF0000, 0x000000)
    die_layer = canvas.layer(0xFFFFFF, 0x000000, pattern=1, width=2)
    core_layer = canvas.layer(0xFFFFFF, 0xA0A0B0, pattern=1, width=1)
    macro_layer = canvas.layer(0xF4F0E6, 0x303030, pattern=0, width=2)
    ink = canvas.layer(0x101010, 0x101010)

    canvas.box(die_layer, die_x0, die_y0, die_x1, die_y1)
    canvas.box(core_layer, *core)

    # Macros under their names
    for cell in design.components.values():
        if cell.group != "macro":
            continue
        master = masters[cell.master]
        x0, y0 = um(cell.x), um(cell.y)
        w, h = (master.height, master.width) if cell.orient in ("E", "W", "FE", "FW") else (master.width, master.height)
        canvas.box(macro_layer, x0, y0, x0 + w, y0 + h)
        label = MACRO_LABELS[cell.name]
        size = 1.5 * text_h
        rotate = canvas.text_width(label, size) > 0.9 * w
        canvas.text(ink, label, x0 + w / 2, y0 + h / 2, size, anchor="centre", rotate=rotate)

    # Standard cells, grey groups first so that units stay on top
    order = ["repair", "clock"] + [key for key, _, _ in GROUPS if key not in ("repair", "clock")] + ["unknown"]
    by_group = defaultdict(list)
    for cell in logic:
        by_group[cell.group].append(cell)
    for group in order:
        for cell in by_group.get(group, []):
            master = masters[cell.master]
            x0, y0 = um(cell.x), um(cell.y)
            canvas.box(fills[group], x0, y0, x0 + master.width, y0 + master.height)

    # Legend under the die, in as many columns as fit
    entries = [(fills[key], label.upper()) for key, label, _ in GROUPS]
    if by_group.get("unknown"):
        entries.append((fills["unknown"], "NOT ATTRIBUTED"))
    entries.append((macro_layer, "SRAM MACRO"))
    entries.append((None, "20 UM"))
    swatch = 1.2 * text_h
    gap = 0.8 * text_h
    column_w = swatch + gap + max(canvas.text_width(label, text_h) for _, label in entries) + 2 * text_h
    columns = max(1, int((die_x1 - die_x0) // column_w))
    rows = -(-len(entries) // columns)
    column_w = (die_x1 - die_x0) / columns
    step = 2.0 * text_h
    for index, (layer, label) in enumerate(entries):
        x = die_x0 + (index // rows) * column_w
        y = die_y0 - pad - step * (index % rows + 1)
        if layer is None:
            canvas.box(ink, x, y + 0.4 * text_h, x + 20.0, y + 0.7 * text_h)
            canvas.text(ink, label, x + 20.0 + gap, y, text_h)
            continue
        canvas.box(layer, x, y - 0.1 * text_h, x + swatch, y + 1.1 * text_h)
        canvas.text(ink, label, x + swatch + gap, y, text_h)

    left = die_x0 - pad
    right = die_x1 + pad
    bottom = die_y0 - pad - step * rows - pad
    top = die_y1 + pad
    height = round((top - bottom) * scale)
    canvas.save(path, width, height, left, bottom, right, top)
    return width, height


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Placement picture of a DEF with the standard cells shaded by unit")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--image", nargs=2, action="append", metavar=("PNG", "WIDTH"), required=True)
    args = parser.parse_args()

    masters, sites = read_lefs(args.lef)
    design = read_def(args.def_file)
    if not sites:
        sys.exit("unit_picture: no SITE in the LEF files")
    logic = classify(design, masters)

    counts = Counter(cell.group for cell in logic)
    macros = [cell for cell in design.components.values() if cell.group == "macro"]
    unnamed = [cell.name for cell in macros if cell.name not in MACRO_LABELS]
    if len(macros) != 9 or unnamed:
        sys.exit(f"unit_picture: {len(macros)} macros found, nine expected ({', '.join(unnamed)})")
    # A placed design has no tree and no repair yet, but every unit has cells
    for key, label, _ in GROUPS:
        print(f"{label:22s} {counts.get(key, 0):7d}")
        if counts.get(key, 0) == 0 and key not in ("clock", "repair"):
            sys.exit(f"unit_picture: no cell of unit {key}")
    print(f"{'Not attributed':22s} {counts.get('unknown', 0):7d}")

    for path, width in args.image:
        size = draw(design, masters, sites, logic, path, int(width))
        print(f"unit_picture: {path}, {size[0]} x {size[1]} px")


if __name__ == "__main__":
    main()
