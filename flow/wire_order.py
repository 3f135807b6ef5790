# ----------------------------------------------------------------------
# wire_order.py  Nets that wire ordering splits, and their repair
# ----------------------------------------------------------------------

import shutil
import sys

import odb
from openroad import Design, Tech

# The extractor orders each routed wire into trees before it builds RC
# segments. Where four or more wire points meet at one spot and one of them
# lies inside a bent path, the ordering can drop every joint of one point,
# so the net is extracted in parts although its metal is whole. Such a net
# is stored again with its paths in reverse order, which leaves every shape
# as it was.

source = sys.argv[1]
target = sys.argv[2] if len(sys.argv) > 2 else None

tech = Tech()
design = Design(tech)


def signal_nets(block):
    return [net for net in block.getNets()
            if net.getWire() is not None and net.getSigType() not in ("POWER", "GROUND")]


def read_paths(net):
    wire = net.getWire()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    paths = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return paths
        if opcode == odb.dbWireDecoder.PATH:
            paths.append([decoder.getLayer(), decoder.getWireType(), []])
        elif opcode == odb.dbWireDecoder.POINT:
            paths[-1][2].append(("point", *decoder.getPoint()))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            paths[-1][2].append(("point_ext", *decoder.getPoint_ext()))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            paths[-1][2].append(("tech_via", decoder.getTechVia()))
        elif opcode == odb.dbWireDecoder.VIA:
            paths[-1][2].append(("via", decoder.getVia()))
        elif opcode == odb.dbWireDecoder.RECT:
            first = decoder.getJunctionId()
            paths[-1][2].append(("rect", *[wire.getData(first + i) for i in range(4)]))
        elif opcode not in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            return None


def write_paths(net, paths):
    encoder = odb.dbWireEncoder()
    encoder.begin(net.getWire())
    for layer, wire_type, items in paths:
        encoder.newPath(layer, wire_type)
        for item in items:
            kind = item[0]
            if kind == "point":
                encoder.addPoint(item[1], item[2])
            elif kind == "point_ext":
                encoder.addPoint(item[1], item[2], item[3])
            elif kind == "tech_via":
                encoder.addTechVia(item[1])
            elif kind == "via":
                encoder.addVia(item[1])
            else:
                encoder.addRect(*item[1:])
    encoder.end()
    net.setWireOrdered(False)


def describe(paths):
    named = []
    for layer, wire_type, items in paths:
        shapes = [tuple(v.getName() if hasattr(v, "getName") else v for v in item) for item in items]
        named.append(repr((layer.getName(), str(wire_type), shapes)))
    return sorted(named)


def split_nets(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    odb.orderWires(design.getLogger(), block)
    split = []
    for net in signal_nets(block):
        iterator = odb.dbWirePathItr()
        iterator.begin(net.getWire())
        wire_path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        trees = 0
        while iterator.getNextPath(wire_path):
            if not wire_path.is_branch and not wire_path.is_short:
                trees += 1
            while iterator.getNextShape(shape):
                pass
        if trees > 1:
            split.append((net.getName(), trees))
    odb.dbDatabase.destroy(db)
    return split


# ======================================================================
# Check
# ======================================================================

split = split_nets(source)
for name, trees in split:
    print("split by wire ordering: %s (%d trees)" % (name, trees))
print("wire ordering: %d nets split" % len(split))
if target is None:
    sys.exit(1 if split else 0)
if not split:
    shutil.copyfile(source, target)
    sys.exit(0)

# ======================================================================
# Repair
# ======================================================================

design.readDb(source)
block = design.getBlock()
for name, trees in split:
    net = block.findNet(name)
    paths = read_paths(net)
    if paths is None:
        print("wire of %s holds junctions, left as it is" % name)
        sys.exit(1)
    write_paths(net, list(reversed(paths)))
    if describe(read_paths(net)) != describe(paths):
        print("shapes of %s changed in the rewrite" % name)
        sys.exit(1)
design.writeDb(target)

left = split_nets(target)
for name, trees in left:
    print("still split after the rewrite: %s (%d trees)" % (name, trees))
sys.exit(1 if left else 0)
