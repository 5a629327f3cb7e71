#!/usr/bin/env python3
# deliberate test bug: the parasitics hold one port net, so the timer
# sees no wire on any other net, as when an extraction is not read back.
# ----------------------------------------------------------------------
# power_no_parasitics.py    Activity folder with near-empty parasitics
# ----------------------------------------------------------------------

import sys
from pathlib import Path

SPEF = """*SPEF "IEEE 1481-1998"
*DESIGN "cse_top"
*DATE "planted fault"
*VENDOR "none"
*PROGRAM "power_no_parasitics.py"
*VERSION "1"
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*PORTS
rst_core_n I

*D_NET rst_core_n 0.1
*CONN
*P rst_core_n I
*CAP
1 rst_core_n 0.1
*END
"""

source, target = Path(sys.argv[1]).resolve(), Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
for name in ("load.saif", "idle.saif"):
    link = target / name
    link.unlink(missing_ok=True)
    link.symlink_to(source / name)
(target / "parasitics.spef").write_text(SPEF)
print(f"{target / 'parasitics.spef'} holds the parasitics of rst_core_n alone")
