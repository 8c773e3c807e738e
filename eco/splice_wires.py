# Splice routed wires into the edited database

import os
import sys
import time

import odb

edited = os.environ["SPLICE_EDITED_ODB"]
routed = os.environ["SPLICE_ROUTED_ODB"]
target = os.environ["SPLICE_TARGET_ODB"]
tiles_file = os.environ["SPLICE_TILES"]
TILE = 40000
started = time.time()


def fail(message):
    print(f"splice_wires: {message}")
    print("splice_wires: FAIL")
    sys.exit(1)


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


edited_db, edited_block = read(edited)
routed_db, routed_block = read(routed)
tech = edited_db.getTech()

# Copy each wire opcode by opcode
# Junctions refer to earlier points by their place in the wire, so each
# point's new place is noted for the branches that start from it.
decoder = odb.dbWireDecoder


def copy_wire(source_wire, net):
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    places = {}

    def layer_of():
        layer = tech.findLayer(source.getLayer().getName())
        if layer is None:
            fail(f"no layer {source.getLayer().getName()} for {net.getName()}")
        return layer

    # A path under a non-default rule carries the rule as its next opcode
    def rule_of():
        if source.peek() != decoder.RULE:
            return None
        source.next()
        rule = source.getRule()
        name = rule.getNonDefaultRule().getName()
        target_rule = edited_block.findNonDefaultRule(name) or tech.findNonDefaultRule(name)
        layer_rule = target_rule.getLayerRule(tech.findLayer(rule.getLayer().getName())) if target_rule else None
        if layer_rule is None:
            fail(f"no rule {name} on {rule.getLayer().getName()} for {net.getName()}")
        return layer_rule

    source = odb.dbWireDecoder()
    source.begin(source_wire)
    while True:
        opcode = source.next()
        if opcode == decoder.END_DECODE:
            break
        if opcode == decoder.PATH:
            rule = rule_of()
            if rule is None:
                encoder.newPath(layer_of(), source.getWireType())
            else:
                encoder.newPath(layer_of(), source.getWireType(), rule)
        elif opcode == decoder.JUNCTION:
            rule = rule_of()
            if rule is None:
                encoder.newPath(places[source.getJunctionValue()], source.getWireType())
            else:
                encoder.newPath(places[source.getJunctionValue()], source.getWireType(), rule)
        elif opcode == decoder.SHORT:
            encoder.newPathShort(places[source.getJunctionValue()], layer_of(), source.getWireType())
        elif opcode == decoder.VWIRE:
            encoder.newPathVirtualWire(places[source.getJunctionValue()], layer_of(), source.getWireType())
        elif opcode == decoder.POINT:
            x, y = source.getPoint()
            places[source.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == decoder.POINT_EXT:
            x, y, extension = source.getPoint_ext()
            places[source.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == decoder.TECH_VIA:
            via = tech.findVia(source.getTechVia().getName())
            if via is None:
                fail(f"no via {source.getTechVia().getName()} for {net.getName()}")
            places[source.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == decoder.VIA:
            name = source.getVia().getName()
            via = edited_block.findVia(name)
            if via is None:
                via = odb.dbVia.copy(edited_block, source.getVia())
            places[source.getJunctionId()] = encoder.addVia(via)
        elif opcode == decoder.RECT:
            # The binding gives no output arguments here, so read the four
            # deltas from the wire's own data at the opcode
            place = source.getJunctionId()
            encoder.addRect(*(source_wire.getData(place + offset) for offset in range(4)))
        elif opcode == decoder.ITERM:
            iterm = source.getITerm()
            inst = edited_block.findInst(iterm.getInst().getName())
            encoder.addITerm(inst.findITerm(iterm.getMTerm().getName()))
        elif opcode == decoder.BTERM:
            encoder.addBTerm(edited_block.findBTerm(source.getBTerm().getName()))
        else:
            fail(f"opcode {opcode} in {net.getName()} is not handled")
    encoder.end()


# Take the wires of the nets that the scratch route routed
spliced = 0
tiles = set()
for routed_net in routed_block.getNets():
    if routed_net.isSpecial() or routed_net.getSigType() in ("POWER", "GROUND"):
        continue
    if len(routed_net.getITerms()) + len(routed_net.getBTerms()) < 2:
        continue
    net = edited_block.findNet(routed_net.getName())
    if net is None:
        fail(f"the edited database has no net {routed_net.getName()}")
    if net.getWire() is not None:
        fail(f"net {net.getName()} is routed in both databases")
    if routed_net.getWire() is None:
        fail(f"the route left net {net.getName()} without a wire")
    copy_wire(routed_net.getWire(), net)
    spliced += 1

    # Note the check tiles that the new wire crosses
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while paths.getNextShape(path_shape):
            box = path_shape.shape.getBox()
            for x in range(box.xMin() // TILE, box.xMax() // TILE + 1):
                for y in range(box.yMin() // TILE, box.yMax() // TILE + 1):
                    tiles.add((x, y))

# Check that every signal net has a wire now
for net in edited_block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or len(net.getITerms()) + len(net.getBTerms()) < 2:
        continue
    if net.getWire() is None:
        fail(f"net {net.getName()} has no wire")

odb.write_db(edited_db, target)
with open(tiles_file, "w") as listing:
    for x, y in sorted(tiles):
        listing.write(f"{x * TILE} {y * TILE} {(x + 1) * TILE} {(y + 1) * TILE}\n")
print(f"splice_wires: {spliced} routed nets spliced in {time.time() - started:.0f} s, "
      f"their wires in {len(tiles)} tiles of {TILE // 1000} um")
