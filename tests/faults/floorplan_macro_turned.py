#!/usr/bin/env python3
# deliberate test bug: the first SRAM macro is turned by 180 degrees, so
# its pins face away from their channel.
# ----------------------------------------------------------------------
# floorplan_macro_turned.py    DEF copy with one macro turned
# ----------------------------------------------------------------------

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()

placement = re.compile(r"^(\s*-\s+(\S+)\s+fakeram\S*\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(N|FN)(\s)", re.M)
match = placement.search(text)
if match is None:
    sys.exit(f"no SRAM macro placed N or FN in {source}")
turned = "S" if match.group(3) == "N" else "FS"
text = text[:match.start(3)] + turned + text[match.end(3):]
target.write_text(text)
print(f"{match.group(2)} turned from {match.group(3)} to {turned}")
