#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_tm2_wide_space.py  The kit's TM2.bR on the layout's TopMetal2
# ----------------------------------------------------------------------
"""Usage: check_tm2_wide_space.py GDS [TOP]
       check_tm2_wide_space.py --self-test

The kit's recommended rule TM2.bR: TopMetal2 lines at least one of which
is wider than TM2_bR_w, over a parallel run of more than TM2_bR_cr, are
at least TM2_bR apart; not checked within IND. The three values are read
from the kit's DRC rule values (sg13g2_tech_default.json) at run time.

The sign-off's drc runs the kit's statement of TM2.bR, a separation
check of TopMetal2 against its wide part that is shielded (KLayout's
default): two 10 um lines 3 um apart over 200 um give it no marker, and
with shielding off it finds them. Here the wide part is measured against
all of TopMetal2 with shielding off (see --self-test).

Reads TopMetal2 drawing (134/0) and IND (27/0) of the top cell with its
whole hierarchy; fill is on its own datatype and is not read. Prints
each marker at the centre of its edge pair and exits 1 on any marker, on
a GDS without TopMetal2 drawing, on a top cell other than TOP, or on a
missing rule value. --self-test builds seven small layouts in memory and
exits 1 unless each gives its expected marker count."""

import json
import os
import sys

import klayout.db as kdb

TM2 = (134, 0)
IND = (27, 0)


def rule_values():
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout",
                        "tech", "drc", "rule_decks", "sg13g2_tech_default.json")
    with open(path) as handle:
        values = json.load(handle)
    # The rule values sit in one table of the file; find the three keys
    def find(node, key):
        if isinstance(node, dict):
            if key in node:
                return node[key]
            for child in node.values():
                found = find(child, key)
                if found is not None:
                    return found
        return None
    rule = {}
    for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"):
        value = find(values, key)
        if value is None:
            raise SystemExit(f"check_tm2_wide_space: FAIL, {key} not found in {path}")
        rule[key] = float(value)
    return rule


def markers(layout, top, rule):
    dbu = layout.dbu
    metal = kdb.Region(top.begin_shapes_rec(layout.layer(*TM2)))
    metal.merge()
    ind = kdb.Region(top.begin_shapes_rec(layout.layer(*IND)))
    lines = metal - ind if not ind.is_empty() else metal
    half = int(round(rule["TM2_bR_w"] / 2 / dbu))
    wide = lines.sized(-half).sized(half)
    space = int(round(rule["TM2_bR"] / dbu))
    run = int(round(rule["TM2_bR_cr"] / dbu)) + 1
    # Euclidian, every angle, parallel run above the limit, shielding off
    pairs = wide.separation_check(lines, space, False, kdb.Metrics.Euclidian, None, run, None, False)
    found = {}
    for pair in pairs.each():
        # A pair of two wide lines comes once from each side
        key = tuple(sorted([(pair.first.x1, pair.first.y1, pair.first.x2, pair.first.y2),
                            (pair.second.x1, pair.second.y1, pair.second.x2, pair.second.y2)]))
        # Overlapping lines of one polygon's own edges are not spaces
        if pair.distance() == 0:
            continue
        found.setdefault(key, pair)
    return metal.count(), sorted(found.values(), key=lambda p: (p.bbox().center().x, p.bbox().center().y))


def check(path, top_name):
    rule = rule_values()
    layout = kdb.Layout()
    options = kdb.LoadLayoutOptions()
    options.layer_map = kdb.LayerMap()
    options.layer_map.map(kdb.LayerInfo(*TM2), 0)
    options.layer_map.map(kdb.LayerInfo(*IND), 1)
    options.create_other_layers = False
    layout.read(path, options)
    tops = layout.top_cells()
    if len(tops) != 1 or (top_name and tops[0].name != top_name):
        print(f"check_tm2_wide_space: FAIL, top cells {[c.name for c in tops]}, expected {top_name}")
        return 1
    count, found = markers(layout, tops[0], rule)
    if count == 0:
        print(f"check_tm2_wide_space: FAIL, no TopMetal2 drawing in {path}")
        return 1
    dbu = layout.dbu
    for pair in found:
        centre = pair.bbox().center()
        print(f"TM2.bR at ({centre.x * dbu:.2f}, {centre.y * dbu:.2f}): "
              f"{pair.distance() * dbu:.3f} um apart")
    verdict = "FAIL" if found else "PASS"
    print(f"check_tm2_wide_space: {verdict}, {len(found)} markers of TM2.bR "
          f"(space {rule['TM2_bR']} um beside lines wider than {rule['TM2_bR_w']} um over a run "
          f"of more than {rule['TM2_bR_cr']} um) on {count} TopMetal2 polygons of {tops[0].name}")
    return 1 if found else 0


# Boxes in um, and the markers each must give
SELF_TEST = {
    "two 10 um lines 3 um apart over 200 um": ([(0, 0, 200, 10), (0, 13, 200, 23)], 1),
    "two 10 um lines 5 um apart": ([(0, 0, 200, 10), (0, 15, 200, 25)], 0),
    "two 5 um lines 3 um apart": ([(0, 0, 200, 5), (0, 8, 200, 13)], 0),
    "10 um lines 3 um apart over a 40 um run": ([(0, 0, 200, 10), (160, 13, 360, 23)], 0),
    "10 um line, 2 um line 3 um beside it": ([(0, 0, 200, 10), (0, 13, 200, 15)], 1),
    "two 5 um stripes 3 um apart from a 10 um line": (
        [(0, 0, 200, 10), (50, 10, 55, 200), (58, 10, 63, 200)], 0),
    "two 10 um lines 3 um apart under IND": (
        [(0, 0, 200, 10), (0, 13, 200, 23)], 0),
}


def self_test():
    rule = rule_values()
    failed = 0
    for name, (boxes, expected) in SELF_TEST.items():
        layout = kdb.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("t")
        metal = layout.layer(*TM2)
        for box in boxes:
            top.shapes(metal).insert(kdb.DBox(*box))
        if "IND" in name:
            top.shapes(layout.layer(*IND)).insert(kdb.DBox(-10, -10, 210, 33))
        _, found = markers(layout, top, rule)
        ok = len(found) == expected
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {len(found)} markers, expected {expected}")
    print(f"check_tm2_wide_space self-test: {'FAIL' if failed else 'PASS'}, "
          f"{len(SELF_TEST) - failed} of {len(SELF_TEST)} cases")
    return 1 if failed else 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        sys.exit(self_test())
    if len(sys.argv) not in (2, 3):
        print(__doc__)
        sys.exit(1)
    sys.exit(check(sys.argv[1], sys.argv[2] if len(sys.argv) == 3 else None))
