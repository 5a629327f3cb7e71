#!/usr/bin/env python3
# deliberate test bug: the derivative's design file loses its row define,
# so the RTL and the bench build eight rows.
# ----------------------------------------------------------------------
# row_define_dropped.py    Design file copy without CSE_ROWS
# ----------------------------------------------------------------------

import json
import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
design = json.loads(Path(source).read_text())
defines = design.get("defines") or {}
if "CSE_ROWS" not in defines:
    sys.exit(f"no CSE_ROWS define in {source}")
del defines["CSE_ROWS"]
design["defines"] = defines or None
Path(target).write_text(json.dumps(design, indent=2) + "\n")
print(f"CSE_ROWS dropped from {target}")
