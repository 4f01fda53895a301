"""Boxes that new cells keep out of: the lower-layer wires of the kept nets,
widened by the margin that eco/tile/hold_nets.py looks for.

Run as: openroad -python eco/tile/keep_out.py, with KEEP_DB (the database),
KEEP_NETS (the kept nets' names) and KEEP_OUTPUT (one box a line, in DBU)."""

import os
import sys

import odb

LOWER = {"M1", "V1", "M2", "V2", "M3"}
MARGIN = 100

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["KEEP_DB"])
block = database.getChip().getBlock()

names = [line.strip() for line in open(os.environ["KEEP_NETS"]) if line.strip() and not line.startswith("#")]
boxes = []
missing = 0
for name in names:
    net = block.findNet(name)
    if net is None:
        missing += 1
        continue
    wire = net.getWire()
    if wire is None:
        continue
    path_iterator = odb.dbWirePathItr()
    path_iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                lower = via.getBottomLayer().getName() in LOWER
            else:
                lower = shape.getTechLayer().getName() in LOWER
            if lower:
                box = shape.getBox()
                boxes.append((box.xMin() - MARGIN, box.yMin() - MARGIN, box.xMax() + MARGIN, box.yMax() + MARGIN))
if missing:
    sys.exit(f"keep_out: {missing} kept nets are not in the database")

with open(os.environ["KEEP_OUTPUT"], "w") as out:
    for box in boxes:
        out.write("%d %d %d %d\n" % box)
print(f"keep_out: {len(boxes)} boxes from {len(names)} kept nets")
