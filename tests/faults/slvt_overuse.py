#!/usr/bin/env python3
# deliberate test bug: every third standard cell of the database is turned
# to its SLVT twin, about 33 % against a limit of 28 %.
# ----------------------------------------------------------------------
# slvt_overuse.py    DEF copy with too many SLVT cells
# ----------------------------------------------------------------------

import os
import re
import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lef = Path(platform) / "lef" / "asap7sc7p5t_28_SL_1x_220121a.lef"
slvt_cells = set(re.findall(r"^MACRO (\S+)", lef.read_text(), re.M))

count = 0
swapped = 0
lines = []
in_components = False
for line in Path(source).read_text().splitlines(keepends=True):
    if line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        in_components = False
    match = re.match(r"(\s*-\s+\S+\s+)(\S+)_ASAP7_75t_L(\s.*)", line, re.S) if in_components else None
    if match and f"{match.group(2)}_ASAP7_75t_SL" in slvt_cells and not match.group(2).startswith(("TAPCELL", "FILLER", "DECAP")):
        count += 1
        if count % 3 == 0:
            line = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(3)}"
            swapped += 1
    lines.append(line)
Path(target).write_text("".join(lines))
print(f"{swapped} of {count} cells turned to SLVT")
