#!/usr/bin/env python3
# deliberate test bug: the idle interval's activity is replaced by the
# full-load interval's, as if the block never went idle.
# ----------------------------------------------------------------------
# power_busy_idle.py    Activity copy with a busy idle interval
# ----------------------------------------------------------------------

import shutil
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
if source.resolve() != target.resolve():
    shutil.copyfile(source / "load.saif", target / "load.saif")
shutil.copyfile(source / "load.saif", target / "idle.saif")
print(f"{target / 'idle.saif'} holds the load interval's activity")
