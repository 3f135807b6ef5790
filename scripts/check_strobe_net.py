#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_strobe_net.py  Read-complete strobe kept in a netlist
# ----------------------------------------------------------------------
"""Usage: check_strobe_net.py NETLIST. The metal-only alarm change after
freeze needs the core-domain read-complete strobe as a live net: driven by
a flip-flop and read by at least one cell. Exits 1 if it is not."""

import re
import sys

NET = "u_core.host_read_done"

text = open(sys.argv[1]).read()
escaped = re.escape("\\" + NET + " ")
connections = re.findall(r"\.(\w+)\(" + escaped + r"\)", text)
if not connections:
    sys.exit(f"check_strobe_net: FAIL, net {NET} is not in {sys.argv[1]}")

drivers = [pin for pin in connections if pin in ("Q", "Q_N")]
loads = [pin for pin in connections if pin not in ("Q", "Q_N")]
print(f"check_strobe_net: {NET} has {len(drivers)} flip-flop driver(s) and {len(loads)} load pin(s)")
if len(drivers) != 1 or not loads:
    sys.exit("check_strobe_net: FAIL, the strobe must have one flip-flop driver and a load")
print("check_strobe_net: PASS")
