#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_eco_nets.py  Pad nets and unedited nets after an ECO
# ----------------------------------------------------------------------
"""Usage: check_eco_nets.py BASE_DEF ECO_DEF EDITED_LIST [RELEASED_LIST].
Compares the NETS section of both DEFs net by net, connections and
wiring. Nets in EDITED_LIST are the change; nets in RELEASED_LIST were
released to the router because their wires lay over a pin that joined a
net in the change, and may change in their wiring alone. Exits 1 if any
other net changed, if a pad or port net is released, if a released net
changed its connections, if any net disappeared, or if a new net is not
listed."""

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

PAD_MASTERS = ("sg13g2_IOPad", "bondpad_")


def read_pads(path):
    try:
        definition = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    pads = set()
    in_components = False
    with definition:
        for line in definition:
            if re.match(r"COMPONENTS \d+ ;", line):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            component = re.match(r"\s*- (\S+) (\S+)", line)
            if in_components and component and component.group(2).startswith(PAD_MASTERS):
                pads.add(plain(component.group(1)))
    if not pads:
        fail(f"{path} places no pad cell")
    return pads


def on_pad(text, pads):
    head = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD|USE)", text)[0]
    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
        if instance == "PIN" or plain(instance) in pads:
            return True
    return False


def connections(text):
    head = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD|USE)", text)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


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


if len(sys.argv) not in (4, 5):
    fail("usage: check_eco_nets.py BASE_DEF ECO_DEF EDITED_LIST [RELEASED_LIST]")
base_path, eco_path, list_path = sys.argv[1:4]
released = set()
if len(sys.argv) == 5:
    try:
        with open(sys.argv[4]) as listing:
            released = {plain(line.strip()) for line in listing if line.strip()}
    except OSError as error:
        fail(f"cannot read {sys.argv[4]}: {error.strerror}")

try:
    with open(list_path) as listing:
        edited = {plain(line.strip()) for line in listing if line.strip()}
except OSError as error:
    fail(f"cannot read {list_path}: {error.strerror}")
if not edited:
    fail(f"{list_path} lists no net")

base = read_nets(base_path)
eco = read_nets(eco_path)
pads = read_pads(base_path)

# ======================================================================
# Comparison
# ======================================================================

errors = []
moved = []
for name in sorted(released & edited):
    errors.append(f"{name}: listed as edited and as released")
for name in sorted(edited):
    if name not in base and name not in eco:
        errors.append(f"{name}: listed as edited, but in neither DEF")
for name in sorted(base):
    if name in edited:
        continue
    if name not in eco:
        errors.append(f"{name}: disappeared")
    elif name in released:
        kind = "clock" if "USE CLOCK" in base[name] else "signal"
        if on_pad(base[name], pads):
            errors.append(f"{name}: pad or port net released")
        elif connections(eco[name]) != connections(base[name]):
            errors.append(f"{name}: released, but its connections changed")
        else:
            moved.append((name, kind))
    elif eco[name] != base[name]:
        if on_pad(base[name], pads):
            errors.append(f"{name}: pad or port net changed outside the edit")
        else:
            errors.append(f"{name}: changed outside the edit, and not released")
for name in sorted(eco):
    if name not in base and name not in edited:
        errors.append(f"{name}: new, but not listed as edited")

for name in sorted(released):
    if name not in base:
        errors.append(f"{name}: listed as released, but not in the base")
for name, kind in moved:
    state = "rerouted in part" if eco[name] != base[name] else "unchanged"
    print(f"check_eco_nets: {name}: {kind} net released over a new pin, {state}")
for error in errors:
    print(f"check_eco_nets: {error}")
compared = len(set(base) | set(eco))
clocks = sum(1 for name, kind in moved if kind == "clock")
summary = (f"{compared} nets compared, {len(edited)} edited, "
           f"{len(moved)} released over new pins ({clocks} clock)")
if errors:
    print(f"check_eco_nets: FAIL, {len(errors)} offending nets, {summary}")
    sys.exit(1)
print(f"check_eco_nets: PASS, {summary}, every other net unchanged")
