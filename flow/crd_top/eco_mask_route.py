import os
import sys

import odb
import openroad

folder = os.environ["ECO_DIR"]
threads = int(os.environ.get("ECO_THREADS", "4"))
bottom_layer = os.environ.get("ECO_BOTTOM_LAYER", "M2")
top_layer = os.environ.get("ECO_TOP_LAYER", "M5")
# a repair pass may keep a held wire's M6 as it is, and it moves no wire on
# the frozen layers above
repair_top_layer = os.environ.get("ECO_REPAIR_TOP_LAYER", "M6")
output = os.environ["ECO_OUTPUT"]

with open(f"{folder}/changed_nets.txt") as handle:
    changed = set(handle.read().split())


def read_set(name):
    if not os.path.exists(f"{folder}/{name}"):
        return set()
    with open(f"{folder}/{name}") as handle:
        return set(handle.read().split())


# held nets whose wires left the router no legal way in the first pass are
# routed again in full with the changed nets
extra_file = f"{folder}/rerouted_nets.txt"
extra = read_set("rerouted_nets.txt")
# after a check has found new wires too close to held ones (its spots: the
# held net, the layer and the box), a repair pass takes the new nets and the
# held nets at fault as ordinary routed nets with their wires, and the router
# mends the spots; held nets that it changed are listed in repaired_nets.txt
spots = []
if os.path.exists(f"{folder}/repair_spots.txt"):
    with open(f"{folder}/repair_spots.txt") as handle:
        spots = [line.split() for line in handle if line.strip()]
repairing = bool(spots)
repaired_file = f"{folder}/repaired_nets.txt"
repaired = read_set("repaired_nets.txt")
with open(f"{folder}/lefs.txt") as handle:
    lefs = handle.read().split()

# the router's session reads the DEF: from the database, detailed_route
# crashes once nets are turned special
tech = openroad.Tech()
for lef in lefs:
    tech.readLef(lef)
design = openroad.Design(tech)
design.readDef(f"{folder}/pass_input.def" if repairing else f"{folder}/eco_edit.def")
block = design.getBlock()


def shapes_of(net):
    """each shape of a net's wire, copied out as it comes (the iterator hands
    out one shape object again and again)"""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                shapes.append((via, box.getViaXY(), None))
            else:
                shapes.append((None, None, (box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return shapes


def wire_signature(net):
    wire = net.getWire()
    if wire is None:
        return None
    return tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.length()))


if repairing:
    # a clock net, or one with metal above the repair's layers, stays special
    # wiring, and the spot gets a blockage in its stead
    def movable(name):
        net = block.findNet(name)
        if net.getSigType() == "CLOCK" or net.getWire() is None:
            return False
        top_level = tech.getDB().getTech().findLayer(repair_top_layer).getRoutingLevel()
        for via, origin, rect in shapes_of(net):
            layer = via.getTopLayer() if via is not None else rect[0]
            if layer.getRoutingLevel() > top_level:
                return False
        return True

    # a spot between two new nets names the one to hold: the router found
    # no fault there, so that net stays special wiring in this pass, and the
    # other is routed around a blockage over the spot
    new_nets = changed | extra | repaired
    pinned = {spot[0] for spot in spots if spot[0] in new_nets}
    partners = {spot[0] for spot in spots if spot[0] not in new_nets and movable(spot[0])}
    blocked_spots = [spot[1:] for spot in spots if spot[0] not in partners]
    routing = (new_nets - pinned) | partners
else:
    routing = changed | extra
    for name in routing:
        net = block.findNet(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())

# every other routed net is held as special wiring, which the router treats
# as fixed metal and never routes again
held = 0
for net in block.getNets():
    if net.getName() in routing or net.isSpecial() or net.getWire() is None:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    for via, origin, rect in shapes_of(net):
        if via is not None:
            odb.dbSBox_create(special, via, origin[0], origin[1], "NONE")
        else:
            odb.dbSBox_create(special, *rect, "NONE")
    odb.dbWire_destroy(net.getWire())
    net.setSpecial()
    held += 1
print(f"eco route: {held} nets held as special wiring, {len(routing)} to route")

design.evalTclString(f"set_thread_count {threads}")
if repairing:
    # blockages over the spots where a new wire came too close to a clock
    # net, which stays special wiring; they stay in this session only
    for layer, x0, y0, x1, y1 in blocked_spots:
        odb.dbObstruction_create(block, tech.getDB().getTech().findLayer(layer), int(x0), int(y0), int(x1), int(y1))
    blockages = len(blocked_spots)
    # guides around each wire, a gcell wider on every side, so that the
    # router keeps the wires and mends them where they break a rule
    grid = block.getGCellGrid()
    xs, ys = grid.getGridX(), grid.getGridY()
    if len(xs) < 2 or len(ys) < 2:
        sys.exit("eco route: the DEF has no gcell grid")
    step_x, step_y = xs[1] - xs[0], ys[1] - ys[0]

    def gcells(x0, y0, x1, y1, margin):
        return ((x0 - xs[0]) // step_x - margin) * step_x + xs[0], ((y0 - ys[0]) // step_y - margin) * step_y + ys[0], \
            ((x1 - xs[0]) // step_x + 1 + margin) * step_x + xs[0], ((y1 - ys[0]) // step_y + 1 + margin) * step_y + ys[0]

    pin_layer = tech.getDB().getTech().findLayer(bottom_layer).getRoutingLevel() - 1
    pin_layer_name = [layer.getName() for layer in tech.getDB().getTech().getLayers()
                      if layer.getRoutingLevel() == pin_layer][0]
    signatures = {}
    with open(f"{folder}/repair.guide", "w") as guide:
        for name in sorted(routing):
            net = block.findNet(name)
            signatures[name] = wire_signature(net)
            if net.getWire() is None:
                # a net left with one pin has no wire, and nothing to repair
                if len(net.getITerms()) + len(net.getBTerms()) > 1:
                    sys.exit(f"eco route: {name} has no wire to repair")
                continue
            boxes = set()
            for via, origin, rect in shapes_of(net):
                if via is not None:
                    for layer in (via.getBottomLayer(), via.getTopLayer()):
                        boxes.add(gcells(origin[0], origin[1], origin[0], origin[1], 1) + (layer.getName(),))
                else:
                    boxes.add(gcells(*rect[1:], 1) + (rect[0].getName(),))
            for iterm in net.getITerms():
                bounds = iterm.getBBox()
                boxes.add(gcells(bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax(), 0) + (pin_layer_name,))
            guide.write(f"{name}\n(\n" + "".join("%d %d %d %d %s\n" % box for box in sorted(boxes)) + ")\n")
    print(f"eco route: repair of {len(new_nets - pinned)} new nets and {len(partners)} held nets, "
          f"{blockages} blockages, new nets held: {' '.join(sorted(pinned)) or 'none'}")
    design.evalTclString(f"set_routing_layers -signal {bottom_layer}-{repair_top_layer}")
    design.evalTclString(f"read_guides {folder}/repair.guide")
else:
    design.evalTclString(f"set_routing_layers -signal {bottom_layer}-{top_layer}")
    design.evalTclString(f"global_route -guide_file {folder}/eco_route.guide -allow_congestion")
design.evalTclString(
    f"detailed_route -output_drc {folder}/eco_route_drc.rpt -droute_end_iter 64 -verbose 1")

# a violation against a blockage is no violation once the blockages are gone,
# and the check after this pass judges the wires against the held ones
violations = []
with open(f"{folder}/eco_route_drc.rpt") as handle:
    for line in handle:
        if line.strip().startswith("srcs:") and "obstruction" not in line:
            violations.append([name[len("net:"):] for name in line.split()[1:] if name.startswith("net:")])
if violations:
    blocking = {name for names in violations for name in names if name not in routing}
    if repairing:
        # the check after this pass judges what is left
        print(f"eco route: {len(violations)} violations left in the router's report, see {folder}/eco_route_drc.rpt")
    elif not blocking:
        sys.exit(f"eco route: {len(violations)} violations among the changed nets, see {folder}/eco_route_drc.rpt")
    else:
        with open(extra_file, "w") as handle:
            handle.write("\n".join(sorted(extra | blocking)) + "\n")
        print(f"eco route: {len(violations)} violations against held nets {' '.join(sorted(blocking))}; "
              "they are routed again in the next pass")
        sys.exit(3)

# a repair pass copies the nets whose wires it changed, and lists the held
# ones among them
copied = routing
if repairing:
    copied = {name for name in routing if wire_signature(block.findNet(name)) != signatures[name]}
    moved = sorted(copied & partners)
    with open(repaired_file, "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(repaired | set(moved))))
    print(f"eco route: the repair changed {len(copied)} nets, {len(moved)} of them held: {' '.join(moved)}")

# the new wires go into the edited database, whose other wires never left it
target = odb.dbDatabase.create()
odb.read_db(target, f"{folder}/pass_target.odb" if repairing else f"{folder}/eco_edit.odb")
target_block = target.getChip().getBlock()
target_tech = target.getTech()


def target_via(via):
    found = target_block.findVia(via.getName())
    if found is not None:
        return found
    found = odb.dbVia_create(target_block, via.getName())
    params = via.getViaParams()
    copy = odb.dbViaParams()
    copy.setBottomLayer(target_tech.findLayer(params.getBottomLayer().getName()))
    copy.setCutLayer(target_tech.findLayer(params.getCutLayer().getName()))
    copy.setTopLayer(target_tech.findLayer(params.getTopLayer().getName()))
    for name in ("XCutSize", "YCutSize", "XCutSpacing", "YCutSpacing", "XBottomEnclosure", "YBottomEnclosure",
                 "XTopEnclosure", "YTopEnclosure", "NumCutRows", "NumCutCols", "XOrigin", "YOrigin",
                 "XTopOffset", "YTopOffset", "XBottomOffset", "YBottomOffset"):
        getattr(copy, "set" + name)(getattr(params, "get" + name)())
    found.setViaParams(copy)
    return found


# the decoder cannot hand out a patch's corners through this binding, so
# they are read from the raw wire: a RECT code with three operands after it
RECT_CODE = 14
OPCODE_MASK = 0x1F


def raw_rects(source):
    rects = []
    for index in range(source.length()):
        if source.getOpcode(index) & OPCODE_MASK == RECT_CODE:
            rects.append([source.getData(index + step) for step in range(4)])
    return rects


def copy_wire(source, net):
    rects = raw_rects(source)
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            layer = target_tech.findLayer(decoder.getLayer().getName())
            encoder.newPath(layer, decoder.getWireType())
        elif opcode in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = target_tech.findLayer(decoder.getLayer().getName())
            start = junctions[decoder.getJunctionValue()]
            if opcode == odb.dbWireDecoder.JUNCTION:
                encoder.newPath(start, decoder.getWireType())
            elif opcode == odb.dbWireDecoder.SHORT:
                encoder.newPathShort(start, layer, decoder.getWireType())
            else:
                encoder.newPathVirtualWire(start, layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(target_tech.findVia(decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(target_via(decoder.getVia()))
        elif opcode == odb.dbWireDecoder.RECT:
            encoder.addRect(*rects.pop(0))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            found = target_block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName())
            encoder.addITerm(found)
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(target_block.findBTerm(decoder.getBTerm().getName()))
        elif opcode == odb.dbWireDecoder.RULE:
            pass
        else:
            sys.exit(f"eco route: opcode {opcode} of {net.getName()} not copied")
    encoder.end()
    if rects:
        sys.exit(f"eco route: {len(rects)} patches of {net.getName()} not copied")


routed = 0
for name in sorted(copied):
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        continue
    target_net = target_block.findNet(name)
    if target_net.getWire() is not None:
        odb.dbWire_destroy(target_net.getWire())
    copy_wire(net.getWire(), target_net)
    routed += 1
print(f"eco route: {routed} nets copied; held nets routed again in full: {' '.join(sorted(extra)) or 'none'}")

unrouted = [name for name in sorted(routing)
            if block.findNet(name) is not None and block.findNet(name).getWire() is None
            and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
if unrouted:
    sys.exit(f"eco route: left unrouted: {' '.join(unrouted)}")

odb.write_db(target, output)
