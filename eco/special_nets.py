# Kept wires as special nets

import os
import time

import odb

source = os.environ["SPECIAL_SOURCE_ODB"]
added = os.environ["SPECIAL_ADDED_CELLS"]
released_odb = os.environ["SPECIAL_RELEASED_ODB"]
rerouted_list = os.environ["SPECIAL_REROUTED_NETS"]
target = os.environ["SPECIAL_TARGET_DEF"]
started = time.time()

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Index the new cells by area
BIN = 2000
cells = {}
for name in open(added).read().split():
    inst = block.findInst(name)
    if inst is None:
        raise SystemExit(f"special_nets: no cell {name}")
    box = inst.getBBox()
    for x in range(box.xMin() // BIN, box.xMax() // BIN + 1):
        for y in range(box.yMin() // BIN, box.yMax() // BIN + 1):
            cells.setdefault((x, y), []).append(box)


def over_new_cell(layer, box):
    if layer not in ("M1", "V1", "M2"):
        return False
    for x in range(box.xMin() // BIN, box.xMax() // BIN + 1):
        for y in range(box.yMin() // BIN, box.yMax() // BIN + 1):
            for cell in cells.get((x, y), ()):
                if box.xMin() < cell.xMax() and cell.xMin() < box.xMax() and \
                   box.yMin() < cell.yMax() and cell.yMin() < box.yMax():
                    return True
    return False


def net_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while paths.getNextShape(path_shape):
            yield path_shape


# Release the kept nets that cross a new cell low down
# Their wires can sit where the new pins need their access vias, and the
# router can't move a held wire.
released = []
for net in block.getNets():
    wire = net.getWire()
    if net.getSigType() in ("POWER", "GROUND") or wire is None:
        continue
    for path_shape in net_shapes(wire):
        shape = path_shape.shape
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            layers = [via.getBottomLayer().getName(), via.getTopLayer().getName()]
        else:
            layers = [shape.getTechLayer().getName()]
        if any(over_new_cell(layer, shape.getBox()) for layer in layers):
            released.append(net)
            break
print(f"special_nets: {len(released)} kept nets cross a new cell on M1 or M2 and are routed again")

for net in released:
    odb.dbWire.destroy(net.getWire())
odb.write_db(db, released_odb)

# List every net that the scratch route will route
with open(rerouted_list, "w") as listing:
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is None and \
           len(net.getITerms()) + len(net.getBTerms()) > 1:
            listing.write(net.getName() + "\n")

# Copy each routed signal net's shapes into special wiring
# The router then takes them as fixed and routes only the nets that have
# no wire, where a routed database read back into it shows markers on kept
# wires and stops on pins without access (DRT-1231).
nets = 0
shapes = 0
for net in block.getNets():
    wire = net.getWire()
    if net.getSigType() in ("POWER", "GROUND") or wire is None:
        continue
    swire = odb.dbSWire.create(net, "ROUTED")
    for path_shape in net_shapes(wire):
        shape = path_shape.shape
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            point = path_shape.point
            odb.dbSBox.create(swire, via, point.getX(), point.getY(), "NONE")
        else:
            box = shape.getBox()
            odb.dbSBox.create(swire, shape.getTechLayer(), box.xMin(), box.yMin(),
                              box.xMax(), box.yMax(), "NONE")
        shapes += 1
    odb.dbWire.destroy(wire)
    net.setSpecial()
    nets += 1

odb.write_def(block, target)
print(f"special_nets: {nets} nets with {shapes} shapes held as special wiring in {time.time() - started:.0f} s")
