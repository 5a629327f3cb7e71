#!/usr/bin/env python3
# deliberate test bug: the read registers carry a generate scope's prefix,
# as synthesis names them when the released statements sit in a named
# generate block, so the read fence's query finds none of them.
# ----------------------------------------------------------------------
# read_word_renamed.py    DEF copy with the read registers renamed
# ----------------------------------------------------------------------

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()

pattern = re.compile(r"\bu_ref_store\.read_word\b")
text, count = pattern.subn("u_ref_store.g_word.read_word", text)
if count == 0:
    sys.exit(f"no u_ref_store.read_word in {source}")
target.write_text(text)
print(f"{count} names of u_ref_store.read_word moved under u_ref_store.g_word")
