#!/usr/bin/env python3
# deliberate test bug: the output of the first spare NAND2 is joined to a
# used net of the design, as a metal change that forgot to cut it would.
# ----------------------------------------------------------------------
# spare_output_used.py    DEF copy with a spare driving a used net
# ----------------------------------------------------------------------

import re
import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

spare = re.search(r"^\s*-\s+(spare_g\d+_nand2_\d+)\s+NAND2", text, re.M)
if not spare:
    sys.exit(f"spare_output_used: no spare NAND2 in {source}")
nets = re.search(r"^NETS\s+\d+\s*;\n", text, re.M)
used = re.compile(r"^(\s*-\s+(_\d+_)\s+\(\s*\S+\s+\S+\s*\)\s+\(\s*\S+\s+\S+\s*\))", re.M).search(text, nets.end())
if not used:
    sys.exit(f"spare_output_used: no used two-pin net in {source}")

joined = f"{used.group(1)} ( {spare.group(1)} Y )"
Path(target).write_text(text[:used.start()] + joined + text[used.end():])
print(f"spare_output_used: {spare.group(1)}/Y joined to net {used.group(2)}")
