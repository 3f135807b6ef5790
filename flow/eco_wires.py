#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_wires.py  Layers and lengths of an ECO's edited nets
# ----------------------------------------------------------------------
"""Usage: eco_wires.py DEF NETS TOP_LAYER. Prints each listed net's wire
length by layer from the DEF, and exits 1 if a listed net is missing
or uses a layer above TOP_LAYER."""

import re
import sys

ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def plain(name):
    return name.replace("\\", "")


def fail(message):
    sys.exit(f"eco_wires: FAIL, {message}")


if len(sys.argv) != 4 or sys.argv[3] not in ORDER:
    fail("usage: eco_wires.py DEF NETS TOP_LAYER")
def_path, list_path, top_layer = sys.argv[1:]
allowed = ORDER[:ORDER.index(top_layer) + 1]

with open(list_path) as listing:
    wanted = {plain(line.strip()) for line in listing if line.strip()}
if not wanted:
    fail(f"{list_path} lists no net")

# ======================================================================
# DEF nets
# ======================================================================

units = None
nets = {}
in_nets = False
net = None
with open(def_path) as definition:
    for line in definition:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found.group(1))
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
            name = plain(start.group(1))
            net = name if name in wanted else None
            if net:
                nets[net] = {"layers": {}}
            continue
        if net is None:
            continue
        wiring = re.match(r"\s*(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (\S+)(.*)", line)
        if not wiring:
            continue
        layer, rest = wiring.groups()
        if layer not in ORDER:
            fail(f"unknown layer {layer} on {net}")
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest.split("RECT")[0])
        length = 0
        previous = None
        for x, y in points:
            if previous is not None:
                px, py = previous
                x = px if x == "*" else int(x)
                y = py if y == "*" else int(y)
                length += abs(x - px) + abs(y - py)
            else:
                x, y = int(x), int(y)
            previous = (x, y)
        layers = nets[net]["layers"]
        layers[layer] = layers.get(layer, 0) + length
        for via in re.findall(r"\) (\S*[Vv]ia\S*)", rest):
            if via.startswith(("Via5", "TopVia")):
                layers.setdefault("TopMetal1", 0)

if units is None:
    fail(f"no UNITS line in {def_path}")

# ======================================================================
# Report
# ======================================================================

errors = []
total = 0.0
for name in sorted(wanted):
    if name not in nets:
        errors.append(f"{name} is not in the DEF")
        continue
    layers = nets[name]["layers"]
    length = sum(layers.values()) / units
    total += length
    used = [layer for layer in ORDER if layer in layers]
    detail = ", ".join(f"{layer} {layers[layer] / units:.1f}" for layer in used)
    print(f"eco_wires: {name:<40} {length:8.1f} um  {detail}")
    above = [layer for layer in used if layer not in allowed]
    if above:
        errors.append(f"{name} uses {', '.join(above)}")
print(f"eco_wires: {len(wanted)} nets, {total:.1f} um of wire")
for error in errors:
    print(f"eco_wires: {error}")
if errors:
    fail(f"{len(errors)} nets out of bounds")
print(f"eco_wires: PASS, every edited net on {allowed[0]} to {top_layer}")
