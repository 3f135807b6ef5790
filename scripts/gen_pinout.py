#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_pinout.py  Writes doc/pinout.rst from the final layout's DEF
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

SIDES = ["west", "east", "north", "south"]

# Kind of pad by cell, and the name that a supply pad stands for
KINDS = {
    "sg13g2_IOPadIn":      ("input", None),
    "sg13g2_IOPadOut4mA":  ("output", None),
    "sg13g2_IOPadOut16mA": ("output", None),
    "sg13g2_IOPadVdd":     ("core supply", "VDD"),
    "sg13g2_IOPadVss":     ("core ground", "VSS"),
    "sg13g2_IOPadIOVdd":   ("I/O supply", "IOVDD"),
    "sg13g2_IOPadIOVss":   ("I/O ground", "IOVSS"),
}

BOND_PREFIX = "IO_BOND_"
BOND_MASTER = "bondpad_70x70"


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    return sizes


def read_def(path):
    """Die, placed components and the nets on pad pins"""
    units = 1000.0
    die = None
    components = {}
    pad_nets = {}
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = [value / units for value in numbers[:4]]
                elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                                 text, re.S)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, float(x) / units, float(y) / units, orient)
            else:
                head = text.split(" + ", 1)[0]
                net = head.split()[1]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if pin == "pad" and not inst.startswith(BOND_PREFIX):
                        pad_nets[inst] = net
    if die is None:
        sys.exit(f"gen_pinout: no DIEAREA in {path}")
    return die, components, pad_nets


def centre(component, sizes):
    master, x, y, orient = component
    if master not in sizes:
        sys.exit(f"gen_pinout: no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x + width / 2, y + height / 2


def collect_pads(die, components, pad_nets, sizes):
    x0, y0, x1, y1 = die
    pads = {side: [] for side in SIDES}
    for name, component in components.items():
        master = component[0]
        if not master.startswith("sg13g2_IOPad"):
            continue
        if master not in KINDS:
            sys.exit(f"gen_pinout: pad {name} has the unknown cell {master}")
        kind, supply = KINDS[master]
        port = supply or pad_nets.get(name)
        if port is None:
            sys.exit(f"gen_pinout: pad {name} has no net on its pad pin")
        bond = components.get(BOND_PREFIX + name)
        if bond is None:
            sys.exit(f"gen_pinout: pad {name} has no bond pad {BOND_PREFIX + name}")
        bond_x, bond_y = centre(bond, sizes)
        distances = {"west": bond_x - x0, "east": x1 - bond_x, "south": bond_y - y0, "north": y1 - bond_y}
        side = min(distances, key=distances.get)
        along = bond_y if side in ("west", "east") else bond_x
        drive = re.search(r"(\d+)mA$", master)
        pads[side].append({
            "along": along, "port": port, "cell": master, "kind": kind,
            "drive": f"{drive.group(1)} mA" if drive else "", "x": bond_x, "y": bond_y,
        })
    for side in SIDES:
        pads[side].sort(key=lambda pad: pad["along"])
    return pads


# ======================================================================
# reStructuredText
# ======================================================================

def table(headers, rows):
    """Simple table with every column as wide as its widest entry"""
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def literal(port):
    return f"``{port}``" if port not in ("VDD", "VSS", "IOVDD", "IOVSS") else port


def longest_output_run(pads):
    """Most outputs between two I/O supply pads on one side"""
    longest = run = 0
    for pad in pads:
        if pad["kind"] == "output":
            run += 1
            longest = max(longest, run)
        elif pad["kind"].startswith("I/O"):
            run = 0
    return longest


def document(die, pads, bond_size):
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    total = sum(len(side_pads) for side_pads in pads.values())
    pitches = sorted({round(later["along"] - earlier["along"], 3)
                      for side_pads in pads.values() for earlier, later in zip(side_pads, side_pads[1:])})
    if len(pitches) == 1:
        spacing = f"on a pitch of {pitches[0]:g} um"
    else:
        spacing = f"at pitches from {pitches[0]:g} um to {pitches[-1]:g} um"

    pad_rows = []
    for side in SIDES:
        for position, pad in enumerate(pads[side], 1):
            pad_rows.append([side, position, literal(pad["port"]), pad["cell"], pad["kind"], pad["drive"],
                             f"{pad['x']:.3f}", f"{pad['y']:.3f}"])

    counts = Counter(pad["cell"] for side_pads in pads.values() for pad in side_pads)
    cell_rows = [[cell, KINDS[cell][0], counts[cell]] for cell in KINDS if counts[cell]]

    side_rows = []
    for side in SIDES:
        supplies = Counter(pad["port"] for pad in pads[side] if KINDS[pad["cell"]][1])
        side_rows.append([side, supplies["VDD"], supplies["VSS"], supplies["IOVDD"], supplies["IOVSS"],
                          longest_output_run(pads[side])])

    text = f"""\
.. Generated by scripts/gen_pinout.py from the DEF of the final layout
   (make pinout). Edit the floorplan or the generator, not this file.

==========================================
MAYFLY-TSI Pinout
==========================================

1. Pads
=======

MAYFLY-TSI has {total} pads on a die of {die_width:,.0f} um by {die_height:,.0f} um. The order
of the pads on each side is kept from the previous part, so that the line
card needs no change. The pads are spread evenly along each side with I/O
fillers between them, and the bond pads lie {spacing}. The
floorplan check compares the order, cell and bond pad of every placed pad
with the table below.

Positions count from the south end of the west and east sides and from
the west end of the north and south sides. The bond pad is the kit's
{bond_size[0]:g} um by {bond_size[1]:g} um pad, and its centre is given from the lower left
corner of the die. A power pad is named by its supply. The table gives
every pad.

{table(["Side", "Pos", "Pad", "Cell", "Kind", "Drive", "Bond X (um)", "Bond Y (um)"], pad_rows)}

In scan shift the pins ``rx_data[7:0]`` carry the eight scan inputs and
``tx_data[7:0]`` the eight scan outputs.

2. Pad cells
============

Each pad is a cell of the kit's I/O library. The table gives the number
of pads of each cell.

{table(["Cell", "Kind", "Count"], cell_rows)}

3. Supplies by side
===================

The table gives the power pads of each side and the longest run of
output pads between two I/O supply pads on that side.

{table(["Side", "VDD", "VSS", "IOVDD", "IOVSS", "Outputs in a run"], side_rows)}
"""
    return text


def main():
    parser = argparse.ArgumentParser(description="Pinout document from a DEF")
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef_files)
    die, components, pad_nets = read_def(args.def_file)
    pads = collect_pads(die, components, pad_nets, sizes)
    for side in SIDES:
        if len(pads[side]) < 2:
            sys.exit(f"gen_pinout: {len(pads[side])} pads on the {side} side")
    with open(args.output, "w") as out:
        out.write(document(die, pads, sizes[BOND_MASTER]))
    print(f"gen_pinout: {sum(len(p) for p in pads.values())} pads written to {args.output}")


if __name__ == "__main__":
    main()
