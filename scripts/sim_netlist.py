#!/usr/bin/env python3
# ----------------------------------------------------------------------
# sim_netlist.py    Netlist copy without instance and net name clashes
# ----------------------------------------------------------------------

import re
import sys
from pathlib import Path

# Verilator refuses an instance that shares its name with a net, as the
# layout's clock buffers do (sram_clock_0 drives net sram_clock_0), and
# the simulator warns of it. Such instances get a suffix, so that the
# copy builds in both; nets and ports keep their names.
source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()
nets = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", text, re.M))
renamed = 0


def rename(match):
    global renamed
    if match.group(2) in nets:
        renamed += 1
        return f"{match.group(1)}{match.group(2)}_cell{match.group(3)}"
    return match.group(0)


text = re.sub(r"^(\s*\w+_ASAP7_75t_S?L\s+)(\S+)(\s*\()", rename, text, flags=re.M)
Path(target).write_text(text)
print(f"{renamed} instances renamed in {target}")
