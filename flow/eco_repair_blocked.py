# Lists the nets whose wires cross a cell added by the repair round (flow/eco_repair.tcl) on
# the lower layers: the new cells stand where fill stood, under wires that the complete route
# laid over the fill, so those wires would short to or crowd the new pins, and the router
# cannot move a wire of a net that it does not route. Run by openroad -python; writes
# ECO_BUILD/reports/7_6_repair_blocked.txt
import os
import sys

import odb

build = os.environ["ECO_BUILD"]
# the cell pins lie on M1; a wire on M1 or M2 or a V1 or V2 cut over the cell, or within
# margin of its edges, is taken
layers = {"M1", "M2", "V1", "V2"}
margin_um = 0.108

db = odb.dbDatabase.create()
odb.read_db(db, f"{build}/7_6_repair_place.odb")
block = db.getChip().getBlock()
margin = int(margin_um * block.getDbUnitsPerMicron())

bin_size = int(5 * block.getDbUnitsPerMicron())
bins = {}
cells = 0
for inst in block.getInsts():
    if not inst.getName().startswith("eco_fix_"):
        continue
    cells += 1
    box = inst.getBBox()
    rect = (box.xMin() - margin, box.yMin(), box.xMax() + margin, box.yMax())
    for bx in range(rect[0] // bin_size, rect[2] // bin_size + 1):
        for by in range(rect[1] // bin_size, rect[3] // bin_size + 1):
            bins.setdefault((bx, by), []).append((rect, inst))
if not cells:
    sys.exit("no cell of the repair round (eco_fix_*) in 7_6_repair_place.odb")


def overlaps(shape_box):
    x0, y0, x1, y1 = shape_box
    for bx in range(x0 // bin_size, x1 // bin_size + 1):
        for by in range(y0 // bin_size, y1 // bin_size + 1):
            for rect, inst in bins.get((bx, by), ()):
                if x0 < rect[2] and x1 > rect[0] and y0 < rect[3] and y1 > rect[1]:
                    return True
    return False


blocked = []
shapes = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.isSpecial():
        continue
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    hit = False
    while not hit and itr.getNextPath(path):
        while itr.getNextShape(path_shape):
            shapes += 1
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                name = via.getBottomLayer().getName() if via is not None else ""
                if name not in ("M1", "M2"):
                    continue
            elif shape.getTechLayer() is None or shape.getTechLayer().getName() not in layers:
                continue
            if overlaps((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())):
                hit = True
                break
    if hit:
        blocked.append(net.getName())

with open(f"{build}/reports/7_6_repair_blocked.txt", "w") as out:
    for name in blocked:
        out.write(name + "\n")
print(f"eco_repair_blocked: {len(blocked)} nets cross the {cells} new cells on M1, M2, V1 or V2 ({shapes} shapes read)")
