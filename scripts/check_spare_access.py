# ----------------------------------------------------------------------
# check_spare_access.py  Free spare outputs and whole tie nets
# ----------------------------------------------------------------------
"""Usage: openroad -python scripts/check_spare_access.py DB

DB is a routed database such as build/mayfly_tsi/eco.odb. The database
is read rather than its DEF, because the tie nets are judged on their
extracted parasitics, and extraction needs the database in any case."""

import bisect
import os
import re
import sys
import tempfile
import traceback

import odb
from openroad import Design, Tech

SPARE = re.compile(r"^(spare_\d+_\d+)_(nand|nor|inv|aoi|mux|flop)\d+$")
TIE = re.compile(r"^spare_\d+_\d+_tie\d+$")
SHOWN = 12


def fail(message):
    print(f"check_spare_access: FAIL, {message}", flush=True)
    sys.exit(1)


def crashed(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    print(f"check_spare_access: FAIL, {kind.__name__}: {value}", flush=True)


sys.excepthook = crashed


if len(sys.argv) != 2:
    fail("usage: openroad -python scripts/check_spare_access.py DB")
database = sys.argv[1]
if not os.path.isfile(database):
    fail(f"cannot read {database}")
for variable in ("FLOW_HOME", "PDK_ROOT"):
    if not os.environ.get(variable):
        fail(f"{variable} is not set")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
rules = os.path.join(platform, "rcx_patterns.rules")
libraries = [os.path.join(platform, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
             os.path.join(kit, "sg13g2_sram", "lib", "RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"),
             os.path.join(kit, "sg13g2_sram", "lib", "RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib"),
             os.path.join(kit, "sg13g2_io", "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib")]
for path in [rules] + libraries:
    if not os.path.isfile(path):
        fail(f"{path} is missing")

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
if block is None:
    fail(f"{database} holds no block")
metal2 = block.getDataBase().getTech().findLayer("Metal2")
if metal2 is None:
    fail("the technology has no Metal2")
margin = metal2.getSpacing()
dbu = block.getDbUnitsPerMicron()


# A Tcl command's error is caught there and stops this session
def tcl(command):
    status = design.evalTclString(f"catch {{{command}}} ::access_result")
    result = design.evalTclString("set ::access_result")
    if status.strip() != "0":
        fail(f"{command.split()[0]}: {result}")
    return result


def um(value):
    return value / dbu


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


# Boxes sorted by their west edge, for overlap queries
class BoxIndex:
    def __init__(self, boxes):
        self.boxes = sorted(boxes, key=lambda box: box[0])
        self.starts = [box[0] for box in self.boxes]
        self.widest = max((box[2] - box[0] for box in self.boxes), default=0)

    def over(self, x0, y0, x1, y1):
        low = bisect.bisect_left(self.starts, x0 - self.widest)
        high = bisect.bisect_left(self.starts, x1)
        return [box for box in self.boxes[low:high] if x0 < box[2] and y0 < box[3] and box[1] < y1]


# ======================================================================
# Unused spares and their output windows
# ======================================================================

# Unused, as check_spares.tcl judges it: every input on a tie net of the
# spare's own group driven by one tie-low cell, and the output open
def unused(inst, group):
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if iterm.isOutputSignal():
            if net is not None and (len(net.getITerms()) > 1 or len(net.getBTerms()) > 0):
                return False
            continue
        if net is None or len(net.getBTerms()) > 0:
            return False
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if (not re.match(rf"^{group}_tie\d+_lo$", net.getName()) or len(drivers) != 1
                or drivers[0].getInst().getMaster().getName() != "sg13g2_tielo"):
            return False
    return True


# Windows of an output: each of its pin's shapes widened by one Metal2
# spacing, for the search; a wire counts as the ECO routing's release
# test counts it
spares = 0
free_spares = 0
outputs = []
windows = []
tie_drivers = []
for inst in block.getInsts():
    name = inst.getName()
    if TIE.match(name):
        tie_drivers += [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        continue
    match = SPARE.match(name)
    if not match:
        continue
    spares += 1
    free = unused(inst, match.group(1))
    free_spares += free
    inputs = {iterm.getNet().getId() for iterm in inst.getITerms()
              if iterm.isInputSignal() and iterm.getNet() is not None}
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal():
            continue
        own = iterm.getNet().getId() if iterm.getNet() is not None else None
        for layer, box in iterm.getGeometries():
            window = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin,
                      pin_name(iterm), own, inputs)
            outputs.append(window)
            if free:
                windows.append(window)
if spares == 0:
    fail(f"no spare cell in {database}")
if not windows:
    fail(f"none of the {spares} spares is unused")
print(f"Spares: {spares}, unused {free_spares}, output windows {um(margin):.3f} um beyond the pin", flush=True)
window_index = BoxIndex(windows)

# ======================================================================
# Other nets' wiring in the windows
# ======================================================================

# Metal2 shapes, the Metal2 pads of Via1 and Via2 included, from regular
# and special wiring
def via_metal2(name, via, x, y):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getName() == "Metal2":
            yield name, x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    fail(f"a via of {wire.getNet().getName()} is not the technology's")
                x, y = shape.getViaXY()
                yield from via_metal2(via.getName(), via, x, y)
            elif shape.getTechLayer().getName() == "Metal2":
                yield "Metal2", shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()


def special_shapes(net):
    for special in net.getSWires():
        for box in special.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                if via is None:
                    fail(f"a special via of {net.getName()} has no definition")
                point = box.getViaXY()
                x, y = (point.x(), point.y()) if hasattr(point, "x") else point
                yield from via_metal2(via.getName(), via, x, y)
            elif box.getTechLayer().getName() == "Metal2":
                yield "Metal2", box.xMin(), box.yMin(), box.xMax(), box.yMax()


# The router's spacing is measured between the shapes' nearest points, so
# a wire beside the corner of the widened window may stand legally within
# it. A shape counts when it is closer to the pin's shape than one Metal2
# spacing.
def too_close(window, x0, y0, x1, y1):
    dx = max(0, window[0] + margin - x1, x0 - (window[2] - margin))
    dy = max(0, window[1] + margin - y1, y0 - (window[3] - margin))
    return dx * dx + dy * dy < margin * margin


# Each covering net is a base net, the tie net of another spare, or the
# spare's own tie net. The last reaches the cell's inputs beside the
# output and is left out, as the ECO routing's release test leaves it out.
covered = {}
covering = {"base": set(), "tie": set(), "own": set()}
routed = 0
for net in block.getNets():
    shapes = []
    wire = net.getWire()
    if wire is not None:
        routed += 1
        shapes = wire_shapes(wire)
    for what, x0, y0, x1, y1 in list(shapes) + list(special_shapes(net)):
        for window in window_index.over(x0, y0, x1, y1):
            if window[5] == net.getId() or not too_close(window, x0, y0, x1, y1):
                continue
            if net.getId() in window[6]:
                kind = "own"
            elif TIE.match(net.getName().removesuffix("_lo")):
                kind = "tie"
            else:
                kind = "base"
            covering[kind].add(net.getName())
            covered.setdefault(window[4], []).append(
                (kind, f"{net.getName()} {what} ({um(x0):.3f} {um(y0):.3f}) ({um(x1):.3f} {um(y1):.3f})"))

if routed == 0:
    fail(f"no net of {database} is routed")

# Outputs under base nets are listed first
rank = {"base": 0, "tie": 1, "own": 2}
own_only = sorted(pin for pin, entries in covered.items() if all(entry[0] == "own" for entry in entries))
for pin in own_only:
    del covered[pin]
for entries in covered.values():
    entries[:] = [entry for entry in entries if entry[0] != "own"]
    entries.sort(key=lambda entry: rank[entry[0]])
for pin in sorted(covered, key=lambda pin: (rank[covered[pin][0][0]], pin))[:SHOWN]:
    entries = covered[pin]
    print(f"covered  {pin}: {entries[0][1]}" + (f", {len(entries) - 1} more" if len(entries) > 1 else ""))
print(f"note  {len(own_only)} unused spare outputs have their own tie net's Metal2 within the window, "
      f"which the release test leaves out", flush=True)
failures = []
outputs_free = len({window[4] for window in windows})
if covered:
    under = {kind: sum(1 for entries in covered.values() if any(entry[0] == kind for entry in entries))
             for kind in ("base", "tie")}
    nets = len(covering["base"] | covering["tie"])
    failures.append(f"{len(covered)} spare outputs under {nets} other nets")
    print(f"FAIL  windows: {len(covered)} of {outputs_free} unused spare outputs hold Metal2 of {nets} other nets "
          f"closer than one Metal2 spacing: {under['base']} under {len(covering['base'])} base nets, "
          f"{under['tie']} under {len(covering['tie'])} tie nets of other spares", flush=True)
else:
    print(f"ok    windows: {outputs_free} unused spare outputs hold no other net's Metal2 "
          f"closer than one Metal2 spacing", flush=True)

# ======================================================================
# Blockages over the spare outputs
# ======================================================================

# Reported only. The ECO flow lifts the blockages over the pins that a
# change connects.
output_index = BoxIndex(outputs)
blocked = {"Metal2": set()}
obstructions = {"Metal2": 0}
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    layer = box.getTechLayer()
    if layer is None or layer.getName() not in obstructions:
        continue
    over = output_index.over(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if over:
        obstructions[layer.getName()] += 1
        blocked[layer.getName()].update(window[4] for window in over)
output_pins = {window[4] for window in outputs}
for layer in obstructions:
    open_outputs = sorted({window[4] for window in windows} - blocked[layer])
    print(f"note  blockages on {layer}: {obstructions[layer]} over {len(blocked[layer])} of {len(output_pins)} "
          f"spare outputs, {len(open_outputs)} unused outputs without one {' '.join(open_outputs[:SHOWN])}",
          flush=True)

# ======================================================================
# Tie nets whole
# ======================================================================

# A load that no wire of its net reaches has no parasitics after
# extraction, and OpenSTA lists the net's driver as partially annotated.
# The whole design is written to the SPEF, because write_spef -nets
# crashes on a list of a thousand names.
tie_nets = {}
loadless = 0
for iterm in tie_drivers:
    net = iterm.getNet()
    loads = 0 if net is None else len(net.getBTerms()) + sum(1 for load in net.getITerms() if load.isInputSignal())
    if loads == 0:
        loadless += 1
        continue
    tie_nets[pin_name(iterm)] = net
if not tie_nets:
    fail(f"no tie net with loads among {len(tie_drivers)} spare tie cells")

for path in libraries:
    tcl(f"read_liberty {path}")
tcl("define_process_corner -ext_model_index 0 nominal")
tcl(f"extract_parasitics -ext_model_file {rules}")
with tempfile.TemporaryDirectory() as scratch:
    spef = os.path.join(scratch, "extracted.spef")
    tcl(f"write_spef {spef}")
    if not os.path.isfile(spef):
        fail("extraction wrote no parasitics")
    tcl(f"read_spef {spef}")
tcl("with_output_to_variable ::access_annotation { report_parasitic_annotation -report_unannotated }")
annotation = design.evalTclString("set ::access_annotation")

section = None
sections = 0
stated = {}
listed = {}
driver = None
for line in annotation.splitlines():
    header = re.match(r"^Found (\d+) (partially )?unannotated drivers\.?$", line)
    if header:
        sections += 1
        section = "partial" if header.group(2) else "none"
        stated[section] = int(header.group(1))
    elif section and re.match(r"^ \S+$", line):
        driver = line.strip()
        listed[driver] = (section, [])
    elif section == "partial" and driver and re.match(r"^  \S+$", line):
        listed[driver][1].append(line.strip())
    elif line.strip():
        fail(f"unparsed line in report_parasitic_annotation: {line}")
if sections != 2:
    fail(f"report_parasitic_annotation gave {sections} sections, not 2")

counts = {"none": 0, "partial": 0}
for section, missing in listed.values():
    counts[section] += 1
if counts != stated:
    fail(f"report_parasitic_annotation states {stated} drivers and lists {counts}")
print(f"note  annotation: {counts['none']} drivers without parasitics, {counts['partial']} partially annotated "
      f"in the design", flush=True)

broken = []
for pin, net in sorted(tie_nets.items()):
    if pin not in listed:
        continue
    section, missing = listed[pin]
    if section == "none":
        broken.append(f"{net.getName()} from {pin} has no parasitics")
    else:
        broken.append(f"{net.getName()} from {pin} does not reach {' '.join(missing) or 'a load'}")
for line in broken[:SHOWN]:
    print(f"parts  {line}")
if broken:
    failures.append(f"{len(broken)} tie nets in parts")
    print(f"FAIL  tie nets: {len(broken)} of {len(tie_nets)} with loads not whole", flush=True)
else:
    print(f"ok    tie nets: {len(tie_nets)} with loads whole, {loadless} tie cells without loads", flush=True)

# ======================================================================
# Verdict
# ======================================================================

if failures:
    print(f"check_spare_access: FAIL, {', '.join(failures)}, on {database}", flush=True)
    sys.exit(1)
print(f"check_spare_access: PASS, {outputs_free} unused spare outputs free, {len(tie_nets)} tie nets whole, "
      f"on {database}", flush=True)
