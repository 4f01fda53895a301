"""Scratch-session step of the held-net route: every net that the patch left
routed becomes a special net, with its wire's shapes as special wires, so that
the router sees it as fixed and routes only the patch's nets.

Run as: openroad -python eco/tile/hold_nets.py, with TILE_SCRATCH (the
scratch database to write), TILE_DEF (the patched DEF), TILE_LEFS (the tech
and cell LEFs), TILE_NETS (the names of the nets that the patch changed),
TILE_CELLS (the patch's cells), TILE_KEPT_NETS (nets that keep their wires)
and TILE_ROUTED_NETS (the names of every net to route, written here)."""

import os
import sys

import odb
from openroad import Design, Tech

tech = Tech()
for lef in os.environ["TILE_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ["TILE_DEF"])
block = design.getBlock()

changed = set(line.strip() for line in open(os.environ["TILE_NETS"]) if line.strip())
kept = set(line.strip() for line in open(os.environ["TILE_KEPT_NETS"]) if line.strip() and not line.startswith("#"))

# The patch's cells sit where filler was, under wires of other nets. A net
# with a shape on the lower layers over one of them is routed again too, or
# the new pins could not be reached.
LOWER = {"M1", "V1", "M2", "V2", "M3"}
MARGIN = 100
cells = set()
for line in open(os.environ["TILE_CELLS"]):
    if line.strip() and not line.startswith("#"):
        cells.add(line.split()[0])
areas = []
for inst in block.getInsts():
    if inst.getName() in cells:
        box = inst.getBBox()
        areas.append((box.xMin() - MARGIN, box.yMin() - MARGIN, box.xMax() + MARGIN, box.yMax() + MARGIN))
if len(areas) != len(cells):
    sys.exit(f"hold_nets: {len(cells) - len(areas)} of the patch's cells are not in the DEF")
BIN = 2000
bins = {}
for index, (x1, y1, x2, y2) in enumerate(areas):
    for bx in range(x1 // BIN, x2 // BIN + 1):
        for by in range(y1 // BIN, y2 // BIN + 1):
            bins.setdefault((bx, by), []).append(index)


def over_cells(x1, y1, x2, y2):
    for bx in range(x1 // BIN, x2 // BIN + 1):
        for by in range(y1 // BIN, y2 // BIN + 1):
            for index in bins.get((bx, by), ()):
                ax1, ay1, ax2, ay2 = areas[index]
                if x1 < ax2 and ax1 < x2 and y1 < ay2 and ay1 < y2:
                    return True
    return False


def shapes(wire):
    path_iterator = odb.dbWirePathItr()
    path_iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(path_shape):
            yield path_shape.shape


# The X port paths and the clock nets are kept, and the patch placed no cell
# under their lower-layer wires.
released = set()
kept_over_cells = []
for net in block.getNets():
    if net.getName() in changed or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    for shape in shapes(net.getWire()):
        box = shape.getBox()
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            lower = via.getBottomLayer().getName() in LOWER
        else:
            lower = shape.getTechLayer().getName() in LOWER
        if lower and over_cells(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
            if net.getName() in kept:
                kept_over_cells.append(net.getName())
            else:
                released.add(net.getName())
            break
if kept_over_cells:
    sys.exit(f"hold_nets: {len(kept_over_cells)} kept nets have wires over the patch's cells, first {kept_over_cells[0]}")
for name in released:
    odb.dbWire_destroy(block.findNet(name).getWire())
route = changed | released
with open(os.environ["TILE_ROUTED_NETS"], "w") as out:
    out.write("\n".join(sorted(route)) + "\n")
print(f"hold_nets: {len(released)} more nets have wires over the patch's cells and are routed again")

held = 0
boxes = 0
for net in block.getNets():
    name = net.getName()
    if name in route or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes(wire):
        if shape.isVia():
            x, y = shape.getViaXY()
            odb.dbSBox_create(swire, shape.getTechVia() or shape.getVia(), x, y, "NONE")
        else:
            box = shape.getBox()
            odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
        boxes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    net.setWireOrdered(True)
    held += 1

missing = [name for name in changed if block.findNet(name) is None]
if missing:
    sys.exit(f"hold_nets: {len(missing)} nets to route are not in the DEF, first {missing[0]}")
print(f"hold_nets: {held} nets held with {boxes} special shapes, {len(route)} nets to route")
design.writeDb(os.environ["TILE_SCRATCH"])
