#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_eco_nets.py  Nets outside an ECO's edit left untouched
# ----------------------------------------------------------------------
"""Usage: check_eco_nets.py BASE_DEF ECO_DEF EDITED_LIST. Compares the
NETS section of both DEFs net by net, connections and wiring, and exits
1 if a net missing from EDITED_LIST changed, disappeared or is new."""

import re
import sys


def fail(message):
    print(f"check_eco_nets: FAIL, {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# ======================================================================
# DEF nets
# ======================================================================

def read_nets(path):
    try:
        definition = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    nets = {}
    declared = None
    in_nets = False
    name = None
    lines = []
    with definition:
        for number, line in enumerate(definition, 1):
            header = re.match(r"NETS (\d+) ;", line)
            if header:
                if declared is not None:
                    fail(f"{path}:{number}: a second NETS section")
                declared = int(header.group(1))
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                in_nets = False
                continue
            start = re.match(r"\s*- (\S+)", line)
            if start and name is None:
                name = plain(start.group(1))
                lines = []
            elif name is None:
                fail(f"{path}:{number}: line outside a net: {line.strip()[:60]}")
            lines.append(line.rstrip("\n"))
            if line.rstrip().endswith(";"):
                if name in nets:
                    fail(f"{path}:{number}: net {name} appears twice")
                nets[name] = "\n".join(lines)
                name = None
    if declared is None:
        fail(f"{path} has no NETS section")
    if in_nets:
        fail(f"{path} ends inside its NETS section")
    if name is not None:
        fail(f"{path}: net {name} is not closed")
    if len(nets) != declared:
        fail(f"{path} declares {declared} nets and holds {len(nets)}")
    return nets


if len(sys.argv) != 4:
    fail("usage: check_eco_nets.py BASE_DEF ECO_DEF EDITED_LIST")
base_path, eco_path, list_path = sys.argv[1:]

try:
    with open(list_path) as listing:
        edited = {plain(line.strip()) for line in listing if line.strip()}
except OSError as error:
    fail(f"cannot read {list_path}: {error.strerror}")
if not edited:
    fail(f"{list_path} lists no net")

base = read_nets(base_path)
eco = read_nets(eco_path)

# ======================================================================
# Comparison
# ======================================================================

errors = []
for name in sorted(edited):
    if name not in base and name not in eco:
        errors.append(f"{name}: listed as edited, but in neither DEF")
for name in sorted(base):
    if name in edited:
        continue
    if name not in eco:
        errors.append(f"{name}: disappeared")
    elif eco[name] != base[name]:
        errors.append(f"{name}: changed outside the edit")
for name in sorted(eco):
    if name not in base and name not in edited:
        errors.append(f"{name}: new, but not listed as edited")

for error in errors:
    print(f"check_eco_nets: {error}")
compared = len(set(base) | set(eco))
if errors:
    print(f"check_eco_nets: FAIL, {len(errors)} offending nets of {compared} compared, {len(edited)} edited")
    sys.exit(1)
print(f"check_eco_nets: PASS, {compared} nets compared, {len(edited)} edited")
