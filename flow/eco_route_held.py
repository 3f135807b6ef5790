# ----------------------------------------------------------------------
# eco_route_held.py  Edited nets routed around every other net, held
# ----------------------------------------------------------------------
"""Run by flow/eco_metal.tcl as: openroad -python flow/eco_route_held.py.
Reads the edited layout from ECO_HELD_DEF (LEF views as the floorplan
stage reads them), holds every net that is not in ECO_HELD_NETS as a
special net whose shapes are its routed segments and vias, routes the
listed nets on their global routes (ECO_HELD_GUIDES) in Metal2 to Metal4,
mends antennas by jumpers alone, and writes the listed nets' wiring to
ECO_HELD_WIRES, one code a line, for eco_metal.tcl to encode again.

A pin that had no net before the change, such as a spare's output, may
have other nets' Metal2 over it where the base kept no blockage there. A
net whose Metal2, a via's pad included, comes within one Metal2 spacing
of such a pin's shapes (ECO_HELD_PINS) cannot be held: it is released,
keeps its wires as a routed net that the router may mend, and its wiring
is written back too.
Released nets are listed in ECO_HELD_RELEASED; a pad or port net is never
released, and the session stops instead.

The detailed router's repair moves pieces of nearby nets, clock-tree and
pad nets among them. Nets held as FIXED kept their wires, but the router
left shorts on the new pins without reporting them (run E06); a special
net is an obstacle that it never reroutes, and shorts against it are
reported. Held this way, no net outside the edit and the released ones
changes. The session starts from the DEF, since the conversion
on a database read from its .odb crashed in other flows."""

import os
import re
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print(f"eco_route_held: FAIL, {message}", flush=True)
    sys.exit(1)


def environment(name):
    value = os.environ.get(name)
    if not value:
        fail(f"{name} is not set")
    return value


platform = os.path.join(environment("FLOW_HOME"), "platforms", "ihp-sg13g2")
kit = os.path.join(environment("PDK_ROOT"), "ihp-sg13g2", "libs.ref")
views = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
         os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
         os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
         os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x16_c2_bm_bist.lef"),
         os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"),
         os.path.join(platform, "lef", "bondpad_70x70.lef")]
def_path = environment("ECO_HELD_DEF")
guide_path = environment("ECO_HELD_GUIDES")
list_path = environment("ECO_HELD_NETS")
pins_path = environment("ECO_HELD_PINS")
released_path = environment("ECO_HELD_RELEASED")
wires_path = environment("ECO_HELD_WIRES")
drc_path = environment("ECO_HELD_DRC")
threads = int(environment("ROUTE_THREADS"))
end_iteration = int(environment("ROUTE_END_ITERATION"))

for path in views + [def_path, guide_path, list_path, pins_path]:
    if not os.path.isfile(path):
        fail(f"{path} is missing")

with open(list_path) as listing:
    routed = [line.strip() for line in listing if line.strip()]
if not routed:
    fail(f"{list_path} lists no net")

tech = Tech()
for path in views:
    tech.readLef(path)
design = Design(tech)
design.readDef(def_path)
block = design.getBlock()


# A Tcl command's error does not reach Python by itself: it is caught
# there and stops this session
def tcl(command):
    status = design.evalTclString(f"catch {{{command}}} ::held_result")
    result = design.evalTclString("set ::held_result")
    if status.strip() != "0":
        fail(f"{command.split()[0]}: {result}")
    return result


# ======================================================================
# Every other net held as special wiring
# ======================================================================

nets = {}
for name in routed:
    net = block.findNet(name)
    if net is None:
        fail(f"net {name} is not in {def_path}")
    if net.isSpecial():
        fail(f"net {name} is a special net")
    if net.getWire() is not None:
        fail(f"net {name} still has wires")
    nets[name] = net

# A net left with one pin, such as a spare's tie net after the spare is
# taken, needs no wire
def terminals(net):
    return len(net.getITerms()) + len(net.getBTerms())


wired = {name for name, net in nets.items() if terminals(net) >= 2}

# Shapes of the pins that joined a net in the change, each widened by one
# Metal2 spacing
metal2 = block.getDataBase().getTech().findLayer("Metal2")
if metal2 is None:
    fail("the technology has no Metal2")
margin = metal2.getSpacing()
new_pins = []
with open(pins_path) as listing:
    for line in listing:
        if not line.strip():
            continue
        instance_name, pin_name = line.split()
        instance = block.findInst(instance_name)
        iterm = instance.findITerm(pin_name) if instance is not None else None
        if iterm is None:
            fail(f"no pin {instance_name}/{pin_name} in {def_path}")
        for layer, box in iterm.getGeometries():
            new_pins.append((f"{instance_name}/{pin_name}", instance_name, box.xMin() - margin,
                             box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))


def shapes_of(wire):
    shapes = []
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
                    fail(f"a wire of {wire.getNet().getName()} has a via that is not the technology's")
                shapes.append(("via", via, *shape.getViaXY(), shape.xMin(), shape.yMin(),
                               shape.xMax(), shape.yMax(), via.getBottomLayer().getName()))
            else:
                shapes.append(("box", shape.getTechLayer(), shape.xMin(), shape.yMin(),
                               shape.xMax(), shape.yMax()))
    return shapes


def metal2_boxes(shapes):
    boxes = []
    for shape in shapes:
        if shape[0] == "via":
            x, y = shape[2], shape[3]
            for box in shape[1].getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() == "Metal2":
                    boxes.append((x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
        elif shape[1].getName() == "Metal2":
            boxes.append(tuple(shape[2:6]))
    return boxes


# A net lies over a new pin when any of its Metal2, a via's pad included,
# is closer to one of the pin's shapes than one Metal2 spacing, measured
# between the nearest points as the router measures it. A net of the
# pin's own cell, such as a spare's tie net, reaches that cell's inputs
# beside the pin and does not count.
def over_new_pin(net, shapes):
    cells = {iterm.getInst().getName() for iterm in net.getITerms()}
    for x0, y0, x1, y1 in metal2_boxes(shapes):
        for pin, cell, px0, py0, px1, py1 in new_pins:
            if cell in cells or not (x0 < px1 and px0 < x1 and y0 < py1 and py0 < y1):
                continue
            dx = max(0, px0 + margin - x1, x0 - (px1 - margin))
            dy = max(0, py0 + margin - y1, y0 - (py1 - margin))
            if dx * dx + dy * dy < margin * margin:
                return pin
    return None


def pad_net(net):
    if len(net.getBTerms()) > 0:
        return True
    return any(iterm.getInst().getMaster().getType()
               not in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_SPACER", "CORE_ANTENNACELL", "BLOCK")
               for iterm in net.getITerms())


held = 0
boxes = 0
released = {}
for net in block.getNets():
    if net.isSpecial() or net.getName() in nets:
        continue
    wire = net.getWire()
    if wire is not None:
        shapes = shapes_of(wire)
        pin = over_new_pin(net, shapes)
        if pin is not None:
            if pad_net(net):
                fail(f"pad or port net {net.getName()} lies over the new pin {pin}")
            released[net.getName()] = net
            print(f"Released {net.getName()}: its wire lies over the new pin {pin}", flush=True)
            continue
        special = odb.dbSWire_create(net, "ROUTED")
        for shape in shapes:
            if shape[0] == "via":
                odb.dbSBox_create(special, shape[1], shape[2], shape[3], "NONE")
            else:
                odb.dbSBox_create(special, *shape[1:6], "NONE")
            boxes += 1
        odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"Nets held as special wiring: {held}, with {boxes} shapes; new pins {len({pin[0] for pin in new_pins})} "
      f"with {len(new_pins)} shapes; released {len(released)}", flush=True)
with open(released_path, "w") as listing:
    for name in sorted(released):
        listing.write(name + "\n")

# ======================================================================
# Global routes of the edited nets, then detailed routing
# ======================================================================

# Only the routed nets' guides are read: the held nets are no longer
# routed by anyone
guides_kept = guide_path + ".routed"
with open(guide_path) as source, open(guides_kept, "w") as target:
    name = None
    kept = 0
    edited_boxes = []
    for line in source:
        text = line.strip()
        if name is None:
            name = text
            keep = name in wired or name in released
            kept += keep
        if keep:
            target.write(line)
            fields = text.split()
            if name in wired and len(fields) == 5:
                edited_boxes.append(tuple(int(value) for value in fields[:4]))
        if text == ")":
            name = None
if kept != len(wired) + len(released):
    fail(f"{guide_path} guides {kept} of the {len(wired)} edited nets with two pins or more "
         f"and {len(released)} released nets")
tcl(f"read_guides {guides_kept}")

tcl(f"set_thread_count {threads}")
# The edited nets are routed on Metal2 to Metal4. A released net keeps
# its base wiring and guides, which may reach Metal5, so the router works
# on Metal2 to Metal5, and Metal5 is blocked around the edited nets'
# guides (20 um beyond them) except where a released net has Metal5
# metal. The blockage lives in this session alone.
tcl("set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5")
metal5 = block.getDataBase().getTech().findLayer("Metal5")
if metal5 is None:
    fail("the technology has no Metal5")
reach = 20 * block.getDbUnitsPerMicron()
if not edited_boxes:
    fail("the edited nets have no guides")
x_low = min(box[0] for box in edited_boxes)
y_low = min(box[1] for box in edited_boxes)
x_high = max(box[2] for box in edited_boxes)
y_high = max(box[3] for box in edited_boxes)
region = (x_low - reach, y_low - reach, x_high + reach, y_high + reach)
space = metal5.getSpacing()
holes = []
for net in released.values():
    for shape in shapes_of(net.getWire()):
        if shape[0] == "via":
            layers = (shape[1].getBottomLayer().getName(), shape[1].getTopLayer().getName())
            if "Metal5" not in layers:
                continue
            x0, y0, x1, y1 = shape[4:8]
        elif shape[1].getName() == "Metal5":
            x0, y0, x1, y1 = shape[2:6]
        else:
            continue
        holes.append((x0 - space, y0 - space, x1 + space, y1 + space))
# The region less the holes, in vertical slabs between the holes' edges
cuts = sorted({region[0], region[2]} | {x for hole in holes for x in (hole[0], hole[2])
                                         if region[0] < x < region[2]})
blockages = 0
for left, right in zip(cuts, cuts[1:]):
    spans = sorted((max(hole[1], region[1]), min(hole[3], region[3])) for hole in holes
                   if hole[0] < right and left < hole[2] and hole[1] < region[3] and region[1] < hole[3])
    bottom = region[1]
    for low, high in spans + [(region[3], region[3])]:
        if low > bottom:
            odb.dbObstruction_create(block, metal5, left, bottom, right, low)
            blockages += 1
        bottom = max(bottom, high)
print(f"Metal5 blocked over {region[0]} {region[1]} {region[2]} {region[3]} in {blockages} boxes, "
      f"{len(holes)} released shapes left open", flush=True)
route = f"detailed_route -output_drc {drc_path} -or_seed 1 -droute_end_iter {end_iteration} -verbose 1"
tcl(route)


def antennas():
    return tcl("check_antennas")


# Antennas are mended by jumpers alone, since a diode would be a new cell.
# The jumper step reads the detailed routes, so it runs after the router.
for round_number in range(3):
    if int(antennas()) == 0:
        break
    tcl("repair_antennas -jumper_only -iterations 1")
    tcl(route)
violations = int(antennas())
if violations:
    fail(f"{violations} antenna violations after jumper repair")

with open(drc_path) as report:
    markers = sum(1 for line in report if line.startswith("violation type"))
if markers:
    fail(f"the router left {markers} violations ({drc_path})")

# ======================================================================
# Wiring of the routed nets, code by code
# ======================================================================

def rule_of(decoder):
    if decoder.peek() != odb.dbWireDecoder.RULE:
        return "-"
    decoder.next()
    return decoder.getRule().getName()


def decode(net):
    wire = net.getWire()
    if wire is None:
        fail(f"net {net.getName()} was not routed")
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    lines = []
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return lines
        if op == odb.dbWireDecoder.PATH:
            lines.append(f"path {decoder.getLayer().getName()} {rule_of(decoder)}")
        elif op == odb.dbWireDecoder.JUNCTION:
            junction = decoder.getJunctionValue()
            rule = rule_of(decoder)
            start = decoder.next()
            if start == odb.dbWireDecoder.POINT:
                lines.append(f"junction {junction} {rule}")
            elif start == odb.dbWireDecoder.POINT_EXT:
                lines.append(f"junction_ext {junction} {rule} {decoder.getPoint_ext()[2]}")
            else:
                fail(f"wire of {net.getName()}: junction without its point")
        elif op == odb.dbWireDecoder.SHORT:
            junction = decoder.getJunctionValue()
            layer = decoder.getLayer().getName()
            lines.append(f"short {layer} {junction} {rule_of(decoder)}")
        elif op == odb.dbWireDecoder.VWIRE:
            junction = decoder.getJunctionValue()
            layer = decoder.getLayer().getName()
            lines.append(f"virtual {layer} {junction} {rule_of(decoder)}")
        elif op == odb.dbWireDecoder.POINT:
            lines.append("point {} {}".format(*decoder.getPoint()))
        elif op == odb.dbWireDecoder.POINT_EXT:
            lines.append("point_ext {} {} {}".format(*decoder.getPoint_ext()))
        elif op == odb.dbWireDecoder.TECH_VIA:
            lines.append(f"tech_via {decoder.getTechVia().getName()}")
        elif op == odb.dbWireDecoder.VIA:
            fail(f"wire of {net.getName()} uses a via that is not the technology's")
        elif op == odb.dbWireDecoder.RECT:
            first = decoder.getJunctionId()
            lines.append("rect {} {} {} {}".format(*[wire.getData(first + i) for i in range(4)]))
        elif op == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            lines.append(f"iterm {iterm.getInst().getName()} {iterm.getMTerm().getName()}")
        elif op == odb.dbWireDecoder.BTERM:
            lines.append(f"bterm {decoder.getBTerm().getName()}")
        else:
            fail(f"wire of {net.getName()}: code {op} out of place")


with open(wires_path + ".part", "w") as target:
    for name in routed:
        target.write(f"net {name}\n")
        if name in wired:
            for line in decode(nets[name]):
                target.write(line + "\n")
        elif nets[name].getWire() is not None:
            fail(f"net {name} has one pin and a wire")
        target.write("end\n")
    for name in sorted(released):
        target.write(f"net {name}\n")
        for line in decode(released[name]):
            target.write(line + "\n")
        target.write("end\n")
os.replace(wires_path + ".part", wires_path)
print(f"Edited nets routed: {len(wired)} of {len(routed)}, the others with one pin; wiring in {wires_path}", flush=True)
