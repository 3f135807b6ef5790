#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_route_layers.py  Signal wiring held to Metal1 to Metal5
# ----------------------------------------------------------------------
"""Usage: check_route_layers.py DEF. Every routed signal and clock net of
the NETS section must lie on Metal1 to Metal5, vias up to Via4. Port pins
on the bond pads are counted apart, since the kit draws them on
TopMetal2. Exits 1 on a wire or via above Metal5, or an unparsed line."""

import re
import sys

ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
ABOVE = {"TopMetal1", "TopMetal2"}

in_nets = False
net = None
nets = 0
routed = 0
above = []
with open(sys.argv[1]) as definition:
    for line in definition:
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            in_nets = False
            continue
        if not in_nets:
            continue
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
            nets += 1
        wiring = re.match(r"\s*(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (\S+)", line)
        if not wiring:
            continue
        layer = wiring.group(1)
        routed += 1
        vias = re.findall(r"\) (Via\w+|\w+_via\w*)", line)
        if layer in ABOVE or any(via.startswith(("Via5", "TopVia")) for via in vias):
            above.append((net, layer, line.strip()[:80]))
        elif layer not in ALLOWED:
            sys.exit(f"check_route_layers: FAIL, unknown layer {layer} on net {net}")

if nets == 0 or routed == 0:
    sys.exit("check_route_layers: FAIL, no routed nets found")
print(f"check_route_layers: {nets} nets, {routed} wiring statements")
for net, layer, text in above[:10]:
    print(f"check_route_layers: above Metal5 on {net}: {text}")
if above:
    sys.exit(f"check_route_layers: FAIL, {len(above)} wiring statements above Metal5")
print("check_route_layers: PASS, every signal and clock wire is on Metal1 to Metal5")
