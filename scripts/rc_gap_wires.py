import csv
import os
import odb

# Routed length per layer (centre line, um), via count per cut layer and guide length per layer of every routed net
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["RC_GAP_ODB"])
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
layers = [f"M{index}" for index in range(1, 10)]
cuts = [f"V{index}" for index in range(1, 9)]

with open(os.environ["RC_GAP_WIRES"], "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["net", "type"] + layers + cuts + [f"G{name}" for name in layers])
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        length = dict.fromkeys(layers, 0.0)
        vias = dict.fromkeys(cuts, 0)
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    bottom = via.getBottomLayer().getName()
                    vias[f"V{bottom[1:]}"] += 1
                    continue
                box = shape.getBox()
                long_side, short_side = max(box.dx(), box.dy()), min(box.dx(), box.dy())
                length[piece.layer.getName()] += (long_side - short_side) / unit

        # A guide covers whole gcells and the estimate's segment runs between the centres of its end gcells,
        # so a guide one gcell long is taken as a via or pin stack without wire
        guided = dict.fromkeys(layers, 0.0)
        for guide in net.getGuides():
            box = guide.getBox()
            guided[guide.getLayer().getName()] += (max(box.dx(), box.dy()) - min(box.dx(), box.dy())) / unit
        writer.writerow([net.getName(), net.getSigType()]
                        + [f"{length[name]:.3f}" for name in layers] + [vias[name] for name in cuts]
                        + [f"{guided[name]:.3f}" for name in layers])
print("rc_gap_wires: wrote", os.environ["RC_GAP_WIRES"])
