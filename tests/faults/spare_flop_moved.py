#!/usr/bin/env python3
# deliberate test bug: a spare flop that the metal-only change left free
# is moved by one placement site, as a change that moved a cell would.
# ----------------------------------------------------------------------
# spare_flop_moved.py    DEF copy with a free spare flop moved
# ----------------------------------------------------------------------

import re
import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# The spare flops that the change takes carry their registers' names in
# the final DEF, so the first one still named as a spare is a free one
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
spare = re.compile(r"^(\s*-\s+(spare_g\d+_ff\d+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))",
                   re.M).search(text, components.start(1), components.end(1))
if not spare:
    sys.exit(f"spare_flop_moved: no placed spare flop in {source}")
site = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) \d+ ;", text, re.M)
if not site:
    sys.exit(f"spare_flop_moved: no row with a site step in {source}")

step = int(site.group(1))
x = int(spare.group(4))
Path(target).write_text(text[:spare.start(4)] + str(x + step) + text[spare.end(4):])

units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
print(f"spare_flop_moved: {spare.group(2)} ({spare.group(3)}) moved one site east, "
      f"from x = {x / units:g} to {(x + step) / units:g} um")
