import collections
import ctypes
import json
import sys

import odb
from openroad import Design, Tech

# Usage: openroad -python -no_init scripts/tile_edge_pins.py DB OUT.json [NETS_TO_SKIP]
# The database must hold the access points of its pin access (after detailed_route or pin_access).
db_path, out_path = sys.argv[1], sys.argv[2]
skip = set(open(sys.argv[3]).read().split()) if len(sys.argv) > 3 else set()
tech = Tech()
design = Design(tech)
design.readDb(db_path)
block = design.getBlock()

# ACCESS POINTS OF EACH PIN-ACCESS CLASS
# dbMPin::getPinAccess returns a vector of vectors that the Python binding leaves opaque, so it is
# read through its address and matched to the access points by theirs
by_address = {int(ap.this): ap for ap in block.getAccessPoints()}


def vector(address):
    begin = ctypes.c_void_p.from_address(address).value or 0
    end = ctypes.c_void_p.from_address(address + 8).value or 0
    return begin, end


classes = {}


def class_points(mpin):
    key = (mpin.getMaster().getName(), mpin.getId())
    if key not in classes:
        begin, end = vector(int(mpin.getPinAccess()))
        groups = []
        for group in range(begin, end, 24):
            first, last = vector(group)
            points = []
            for slot in range(first, last, 8):
                ap = by_address.get(ctypes.c_void_p.from_address(slot).value)
                if ap is not None:
                    points.append(tuple(ap.getPoint()))
            groups.append(points)
        classes[key] = groups
    return classes[key]


# ROUTER TILES
# 7 by 7 gcells, shifted by the iteration's offset
grid = block.getGCellGrid()
lines_x = list(grid.getGridX())
lines_y = list(grid.getGridY())
die = block.getDieArea()


def spans(lines, value, high, offset, size=7):
    found = []
    for start in range(offset, len(lines), size):
        low = lines[max(start, 0)]
        last = min(start + size - 1, len(lines) - 1)
        top = lines[last + 1] if last + 1 < len(lines) else high
        if low <= value <= top:
            found.append((low, top))
    return found


# WIRE POINTS
# Path points, junctions and via origins, each with its layer; a via counts on both its layers
def wire_points(net):
    wire = net.getWire()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    points = set()
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            if op != odb.dbWireDecoder.PATH:
                coord = wire.getCoord(decoder.getJunctionValue())
                point = (coord[0], coord[1])
                points.add((point, layer))
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            coord = decoder.getPoint()
            point = (coord[0], coord[1])
            points.add((point, layer))
        elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom = via.getBottomLayer().getName()
            top = via.getTopLayer().getName()
            points.add((point, bottom))
            points.add((point, top))
            layer = top if layer == bottom else bottom
    return points


# PINS WITHOUT AN ACCESS POINT IN A TILE THAT A KEPT WIRE MAKES THEM A TERMINAL OF
counts = collections.Counter()
found = []
for net in block.getNets():
    if net.isSpecial() or net.getName() in skip or net.getWire() is None:
        continue
    points = wire_points(net)
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not inst.getMaster().isCore():
            continue
        touching = {(point, layer) for point, layer in points for shape_layer, box in iterm.getGeometries()
                    if shape_layer.getName() == layer
                    and box.xMin() <= point[0] <= box.xMax() and box.yMin() <= point[1] <= box.yMax()}
        if not touching:
            continue
        counts["pins touched by a kept wire"] += 1
        x, y = inst.getLocation()
        access = []
        for mpin in iterm.getMTerm().getMPins():
            groups = class_points(mpin)
            if inst.getPinAccessIdx() < len(groups):
                access += [(ax + x, ay + y) for ax, ay in groups[inst.getPinAccessIdx()]]
        for point, layer in touching:
            for offset in range(0, -7, -1):
                for low_x, high_x in spans(lines_x, point[0], die.xMax(), offset):
                    for low_y, high_y in spans(lines_y, point[1], die.yMax(), offset):
                        if any(low_x <= ax <= high_x and low_y <= ay <= high_y for ax, ay in access):
                            continue
                        counts["offset %d" % offset] += 1
                        found.append({"pin": iterm.getName(), "net": net.getName(), "point": point, "layer": layer,
                                      "offset": offset, "tile": [low_x, low_y, high_x, high_y],
                                      "location": [x, y], "orient": str(inst.getOrient())})
print("tile_edge_pins: " + json.dumps(dict(counts)))
with open(out_path, "w") as handle:
    json.dump(found, handle, indent=0)
