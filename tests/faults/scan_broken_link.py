#!/usr/bin/env python3
# deliberate test bug: the last flop of scan chain 5 reads its scan input
# from a constant, so the chain is cut ahead of scan_out[5].
# ----------------------------------------------------------------------
# scan_broken_link.py    Netlist copy with one chain link cut
# ----------------------------------------------------------------------

import re
import sys
from pathlib import Path

netlist, report, target = sys.argv[1], sys.argv[2], sys.argv[3]
text = Path(netlist).read_text()

line = next(l for l in Path(report).read_text().splitlines() if re.match(r"chain\s+5\s", l))
last = line.split(" last ")[1].strip().replace("\\[", "[").replace("\\]", "]")
start = text.find(f"\\{last} ")
if start < 0:
    start = text.find(f" {last} (")
if start < 0:
    sys.exit(f"flop {last} not found in {netlist}")
link = re.compile(r"\.SI\(([^)]*)\)").search(text, start)
text = text[:link.start()] + ".SI(1'b0)" + text[link.end():]
Path(target).write_text(text)
print(f"scan input of {last} cut from {link.group(1)}")
