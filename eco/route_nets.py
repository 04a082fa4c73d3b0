# ECO routing of listed nets

import argparse
import collections
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

import odb
import openroad

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
LEF_FILES = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x32.lef",
    "fakeregfile_128x64.lef",
]

# Routing stage settings
SIGNAL_LAYERS = "M2-M7"
LAYER_ADJUSTMENT = 0.10
# The router reaches a pin only through the access points that it computes before routing,
# without regard to wires, and a held M2 wire can cover all three that it makes by default.
ACCESS_POINTS = 8

# Supply nets are special wiring in the design, and the routing session holds them as such
SUPPLY_NETS = ("VDD", "VSS")
BOX_LINE = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
KEEPOUT_GROWTH = 0.072
KEEPOUT_SEARCH = 0.1
KEEPOUT_MOST = 1.0

# Corner-to-corner rules of the kit's DRC deck on M2 and M3 (nm), and the search around a shape
CORNER_SPACING = {"M2": 20, "M3": 20}
CORNER_REACH = 20
CORNER_BUCKET = 1000

# Most violations of a round after which the next routes only the nets in them
INCREMENTAL_VIOLATIONS = 10

PATH_KINDS = ("PATH", "JUNCTION", "SHORT", "VWIRE")
Decoder = odb.dbWireDecoder
start_time = time.time()


def report(text):
    print(f"[route_nets {time.time() - start_time:7.1f} s] {text}", flush=True)


def read_database(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database


def read_net_names(path):
    with open(path) as net_file:
        return [line.strip() for line in net_file if line.strip() and not line.startswith("#")]


# Decode a wire into operations, with layers, vias and rules by name
# Each point, via and patch keeps its junction id, from which later paths may branch. A patch
# (RECT) is read from the wire's own data, because the decoder's getRect cannot hand its values
# to Python.
def decode_wire(wire):
    decoder = Decoder()
    decoder.begin(wire)
    operations = []
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            return operations
        if opcode == Decoder.PATH:
            operations.append(("PATH", None, decoder.getLayer().getName(), decoder.getWireType()))
        elif opcode in (Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            kind = {Decoder.JUNCTION: "JUNCTION", Decoder.SHORT: "SHORT", Decoder.VWIRE: "VWIRE"}[opcode]
            operations.append((kind, decoder.getJunctionValue(), decoder.getLayer().getName(),
                               decoder.getWireType()))
        elif opcode == Decoder.RULE:
            rule = decoder.getRule()
            owner = rule.getNonDefaultRule()
            operations.append(("RULE", None, owner.getName() if owner else "", rule.getLayer().getName(),
                               rule.getWidth(), rule.getSpacing()))
        elif opcode == Decoder.POINT:
            operations.append(("POINT", decoder.getJunctionId(), *decoder.getPoint()[:2]))
        elif opcode == Decoder.POINT_EXT:
            operations.append(("POINT_EXT", decoder.getJunctionId(), *decoder.getPoint_ext()[:3]))
        elif opcode == Decoder.TECH_VIA:
            operations.append(("TECH_VIA", decoder.getJunctionId(), decoder.getTechVia().getName()))
        elif opcode == Decoder.VIA:
            operations.append(("VIA", decoder.getJunctionId(), decoder.getVia().getName()))
        elif opcode == Decoder.RECT:
            index = decoder.getJunctionId()
            operations.append(("RECT", index, decoder.getLayer().getName(),
                               *(wire.getData(index + offset) for offset in range(4))))
        elif opcode == Decoder.ITERM:
            iterm = decoder.getITerm()
            operations.append(("ITERM", None, iterm.getInst().getName(), iterm.getMTerm().getName()))
        elif opcode == Decoder.BTERM:
            operations.append(("BTERM", None, decoder.getBTerm().getName()))
        else:
            operations.append(("OPCODE", None, opcode))


def via_shapes(via):
    return tuple(sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                        for box in via.getBoxes()))


# Fingerprint every wire and special wire of a net
# A block via is taken with its shapes, since the wire holds only its name.
def net_signature(net):
    parts = [net.getName(), net.isSpecial()]
    wire = net.getWire()
    if wire:
        for operation in decode_wire(wire):
            parts.append(operation)
            if operation[0] == "VIA":
                parts.append(via_shapes(net.getBlock().findVia(operation[2])))
    for swire in net.getSWires():
        parts.append(("SWIRE", swire.getWireType(), swire.getShield().getName() if swire.getShield() else ""))
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                parts.append(("SVIA", via.getName(), *box.getViaXY(), box.getWireShapeType()))
            else:
                parts.append(("SBOX", box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(),
                              box.yMax(), box.getWireShapeType(), box.getDirection()))
    return hashlib.blake2b(repr(parts).encode(), digest_size=16).digest()


def block_signatures(block):
    return {net.getName(): net_signature(net) for net in block.getNets()}


# Shapes of a wire, in groups that are one piece of metal (a segment, a via, a patch)
def wire_shapes(wire):
    groups = []
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = path_shape.point.x(), path_shape.point.y()
                groups.append([(box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y,
                                box.xMax() + x, box.yMax() + y) for box in via.getBoxes()])
            else:
                groups.append([(shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                                shape.xMax(), shape.yMax())])
    return groups + [[patch] for patch in wire_patches(wire)]


# Patches, which the path iterator leaves out, placed from the point before each
def wire_patches(wire):
    patches = []
    point = None
    for operation in decode_wire(wire):
        if operation[0] in ("POINT", "POINT_EXT"):
            point = operation[2:4]
        elif operation[0] == "RECT":
            layer, x0, y0, x1, y1 = operation[2:]
            patches.append((layer, point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1))
    return patches


def pin_shapes(net):
    pins = []
    for iterm in net.getITerms():
        pins.append([(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                     for layer, rect in iterm.getGeometries()])
    for bterm in net.getBTerms():
        pins.append([(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                     for bpin in bterm.getBPins() for box in bpin.getBoxes()])
    return pins


# Tell whether a net's wire joins all of its pins in one piece
# Every pin and every piece of metal is a node, and two nodes join where their shapes on one
# layer touch or overlap.
def fully_connected(net):
    if not net.getWire():
        return False
    groups = pin_shapes(net) + wire_shapes(net.getWire())
    parent = list(range(len(groups)))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    shapes = sorted((x0, x1, layer, y0, y1, index)
                    for index, group in enumerate(groups) for layer, x0, y0, x1, y1 in group)
    for position, (x0, x1, layer, y0, y1, index) in enumerate(shapes):
        for other_x0, _, other_layer, other_y0, other_y1, other_index in shapes[position + 1:]:
            if other_x0 > x1:
                break
            if other_layer == layer and other_y0 <= y1 and other_y1 >= y0:
                parent[root(other_index)] = root(index)
    return len({root(index) for index in range(len(groups))}) == 1


# Spacing of a net's rule on each layer where it exceeds the layer's own
def rule_spacings(net):
    rule = net.getNonDefaultRule()
    spacings = {}
    if not rule:
        return spacings
    for layer in net.getBlock().getDb().getTech().getLayers():
        layer_rule = rule.getLayerRule(layer) if layer.getType() == "ROUTING" else None
        if layer_rule and layer_rule.getSpacing() > layer.getSpacing():
            spacings[layer.getName()] = layer_rule.getSpacing()
    return spacings


# Count the listed nets' shapes that come nearer to a held net than its rule's spacing
def rule_spacing_faults(block, listed):
    bucket = 2000
    index = {}
    for net in block.getNets():
        spacings = rule_spacings(net)
        if net.getName() in listed or not spacings or not net.getWire():
            continue
        for group in wire_shapes(net.getWire()):
            for layer, x0, y0, x1, y1 in group:
                if layer in spacings:
                    for column in range(x0 // bucket, x1 // bucket + 1):
                        for row in range(y0 // bucket, y1 // bucket + 1):
                            index.setdefault((layer, column, row), []).append((x0, y0, x1, y1, spacings[layer]))
    faults = 0
    for name in listed:
        wire = block.findNet(name).getWire()
        for group in wire_shapes(wire) if wire else []:
            for layer, x0, y0, x1, y1 in group:
                near = set()
                for column in range((x0 - bucket) // bucket, (x1 + bucket) // bucket + 1):
                    for row in range((y0 - bucket) // bucket, (y1 + bucket) // bucket + 1):
                        near.update(index.get((layer, column, row), []))
                for held_x0, held_y0, held_x1, held_y1, spacing in near:
                    dx = max(held_x0 - x1, x0 - held_x1, 0)
                    dy = max(held_y0 - y1, y0 - held_y1, 0)
                    faults += dx * dx + dy * dy < spacing * spacing
    return faults


# Write decoded operations as the wire of a net in another database
def encode_wire(operations, net):
    block = net.getBlock()
    tech = block.getDb().getTech()
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    new_ids = {}
    for position, operation in enumerate(operations):
        kind = operation[0]
        if kind in PATH_KINDS:
            rule = []
            if position + 1 < len(operations) and operations[position + 1][0] == "RULE":
                rule.append(find_layer_rule(block, *operations[position + 1][2:4]))
            layer = tech.findLayer(operation[2])
            wire_type = operation[3]
            if kind == "PATH":
                encoder.newPath(layer, wire_type, *rule)
            elif kind == "JUNCTION":
                encoder.newPath(new_ids[operation[1]], wire_type, *rule)
            elif kind == "SHORT":
                encoder.newPathShort(new_ids[operation[1]], layer, wire_type, *rule)
            else:
                encoder.newPathVirtualWire(new_ids[operation[1]], layer, wire_type, *rule)
        elif kind == "POINT":
            new_ids[operation[1]] = encoder.addPoint(*operation[2:4])
        elif kind == "POINT_EXT":
            new_ids[operation[1]] = encoder.addPoint(*operation[2:5])
        elif kind == "TECH_VIA":
            new_ids[operation[1]] = encoder.addTechVia(tech.findVia(operation[2]))
        elif kind == "VIA":
            new_ids[operation[1]] = encoder.addVia(block.findVia(operation[2]))
        elif kind == "RECT":
            new_ids[operation[1]] = encoder.addRect(*operation[3:7])
        elif kind == "ITERM":
            encoder.addITerm(block.findInst(operation[2]).findITerm(operation[3]))
        elif kind == "BTERM":
            encoder.addBTerm(block.findBTerm(operation[2]))
        elif kind != "RULE":
            raise RuntimeError(f"net {net.getName()}: wire operation {operation} cannot be copied")
    encoder.end()


def find_layer_rule(block, rule_name, layer_name):
    tech = block.getDb().getTech()
    rule = block.findNonDefaultRule(rule_name) or tech.findNonDefaultRule(rule_name)
    layer_rule = rule.getLayerRule(tech.findLayer(layer_name)) if rule else None
    if not layer_rule:
        raise RuntimeError(f"no rule {rule_name} on {layer_name} in the output database")
    return layer_rule


# Make sure that a via of a new wire means the same in the output
# A block via that the router made is copied shape by shape.
def match_via(operation, routing_block, block):
    name = operation[2]
    if operation[0] == "TECH_VIA":
        source = routing_block.getDb().getTech().findVia(name)
        target = block.getDb().getTech().findVia(name)
        if not target or via_shapes(source) != via_shapes(target):
            raise RuntimeError(f"via {name} differs between the kit's LEF and the input")
        return
    source = routing_block.findVia(name)
    target = block.findVia(name)
    if target:
        if via_shapes(source) != via_shapes(target):
            raise RuntimeError(f"via {name} differs between the routing session and the input")
        return
    target = odb.dbVia_create(block, name)
    for box in source.getBoxes():
        odb.dbBox_create(target, block.getDb().getTech().findLayer(box.getTechLayer().getName()),
                         box.xMin(), box.yMin(), box.xMax(), box.yMax())


# Keep a held net's rule spacing
# Each shape of a held net on a layer where its rule asks for more than the layer's spacing (the
# trunk's double spacing on M6 and M7) gets an obstruction grown by the difference, with the
# layer's own width as its effective width, so that the router keeps the rule's spacing to it
# whether or not it applies the rule of a special net.
def keep_rule_spacing(net):
    spacings = rule_spacings(net)
    if not spacings or not net.getWire():
        return 0
    block = net.getBlock()
    tech = block.getDb().getTech()
    count = 0
    for group in wire_shapes(net.getWire()):
        for layer_name, x0, y0, x1, y1 in group:
            if layer_name in spacings:
                layer = tech.findLayer(layer_name)
                grow = spacings[layer_name] - layer.getSpacing()
                obstruction = odb.dbObstruction_create(block, layer, x0 - grow, y0 - grow, x1 + grow, y1 + grow)
                obstruction.setEffectiveWidth(layer.getWidth())
                count += 1
    return count


# Turn a net's wire into special wiring, shape by shape
# The router takes special wiring as fixed shapes and keeps its spacing to them.
def hold_net(net):
    wire = net.getWire()
    if wire:
        swire = odb.dbSWire_create(net, "ROUTED")
        iterator = odb.dbWirePathItr()
        iterator.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while iterator.getNextPath(path):
            while iterator.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    odb.dbSBox_create(swire, via, path_shape.point.x(), path_shape.point.y(), "NONE")
                else:
                    odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                      shape.xMax(), shape.yMax(), "NONE")
        tech = net.getBlock().getDb().getTech()
        for layer, x0, y0, x1, y1 in wire_patches(wire):
            odb.dbSBox_create(swire, tech.findLayer(layer), x0, y0, x1, y1, "NONE")
        odb.dbWire_destroy(wire)
    net.setSpecial()


# Run a command in the routing session, and stop on its error
def run_command(design, command):
    status, message = design.evalTclString(
        f"list [catch {{{command}}} route_nets_message] $route_nets_message").split(" ", 1)
    if status != "0":
        raise RuntimeError(f"{command.split()[0]} failed: {message}")


# Count the router's violations, and name the held nets in them
# A report that is missing is a fault of the step, not a clean route. Each violation is kept with
# its layer, box and nets.
def read_violations(drc_path, listed):
    if not os.path.exists(drc_path):
        raise RuntimeError(f"the router wrote no violation report {drc_path}")
    violations = []
    with open(drc_path) as drc_file:
        for line in drc_file:
            line = line.strip()
            if line.startswith("violation type:"):
                violations.append({"type": line.split(":", 1)[1].strip(), "nets": [], "box": None})
            elif line.startswith("srcs:") and violations:
                violations[-1]["nets"] = [source[4:] for source in line.split()[1:] if source.startswith("net:")]
            elif line.startswith("bbox") and violations:
                match = BOX_LINE.match(line)
                if not match:
                    raise RuntimeError(f"unread line in {drc_path}: {line}")
                violations[-1]["box"] = (match.group(5), *(float(match.group(k)) for k in range(1, 5)))
    held_nets = sorted({name for violation in violations for name in violation["nets"] if name not in listed})
    return violations, held_nets


# Keep-outs for the next round
# A listed wire that the router left shorted or too close to a supply via stack, in a violation
# with no held signal net, cannot be mended on the same track, since the stack's pads lie off the
# tracks. The next rounds get an obstruction on that layer over the supply vias by the violation,
# grown by two tracks, so that the wire takes another way.
def supply_keepouts(violations, listed, block):
    units = block.getDbUnitsPerMicron()
    reach = round(KEEPOUT_SEARCH * units)
    keepouts = []
    for violation in violations:
        nets = violation["nets"]
        supplies = [name for name in nets if name in SUPPLY_NETS]
        if not violation["box"] or not supplies or not all(name in listed or name in SUPPLY_NETS for name in nets):
            continue
        layer, *corners = violation["box"]
        x0, y0, x1, y1 = (round(value * units) for value in corners)
        boxes = [(x0, y0, x1, y1)]
        for name in supplies:
            for swire in block.findNet(name).getSWires():
                for box in swire.getWires():
                    if box.isVia() and layer in via_layers(box) and box.xMin() <= x1 + reach and \
                            box.xMax() >= x0 - reach and box.yMin() <= y1 + reach and box.yMax() >= y0 - reach:
                        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        grow = KEEPOUT_GROWTH * units
        left, bottom = min(box[0] for box in boxes) - grow, min(box[1] for box in boxes) - grow
        right, top = max(box[2] for box in boxes) + grow, max(box[3] for box in boxes) + grow
        if max(right - left, top - bottom) > KEEPOUT_MOST * units:
            raise RuntimeError(f"keep-out on {layer} at {x0 / units} {y0 / units} spans over {KEEPOUT_MOST} um")
        keepouts.append(f"{layer} {left / units:.4f} {bottom / units:.4f} {right / units:.4f} {top / units:.4f}")
    return keepouts


def via_layers(box):
    via = box.getTechVia() or box.getBlockVia()
    return (via.getBottomLayer().getName(), via.getTopLayer().getName())


def add_keepouts(block, path):
    tech = block.getDb().getTech()
    units = block.getDbUnitsPerMicron()
    count = 0
    for line in read_net_names(path):
        layer_name, *corners = line.split()
        layer = tech.findLayer(layer_name)
        if not layer or len(corners) != 4:
            raise RuntimeError(f"unread keep-out line in {path}: {line}")
        x0, y0, x1, y1 = (round(float(value) * units) for value in corners)
        odb.dbObstruction_create(block, layer, x0, y0, x1, y1)
        count += 1
    return count


# Compare an output with its input
# Every net but the listed ones must keep its wire and special wire exactly, and every listed
# net must have a wire that joins all of its pins.
# Find corner-to-corner faults between listed and held wires
# The router keeps M2 and M3 corner spacing between the wires that it routes, but not against
# held special wiring. Two shapes of different nets on one layer whose projections do not
# overlap on either axis are a fault when their nearest corners lie closer than the rule. As in
# the kit's deck, a corner that touches a side-by-side run of any two shapes within the rule is
# left to the parallel spacing rules. Shapes are not merged, so a fault may be named once for
# each piece of a wire's end.
def corner_faults(block, listed):
    held_buckets = collections.defaultdict(list)
    all_buckets = collections.defaultdict(list)
    listed_shapes = []
    for net in block.getNets():
        if not net.getWire():
            continue
        name = net.getName()
        for group in wire_shapes(net.getWire()):
            for shape in group:
                if shape[0] not in CORNER_SPACING:
                    continue
                keys = shape_buckets(shape)
                if name in listed:
                    listed_shapes.append((name, shape))
                else:
                    for key in keys:
                        held_buckets[key].append((name, shape))
                for key in keys:
                    all_buckets[key].append(shape)
    faults = set()
    for name, (layer, x0, y0, x1, y1) in listed_shapes:
        rule = CORNER_SPACING[layer]
        for key in shape_buckets((layer, x0, y0, x1, y1)):
            for other, (other_layer, a0, b0, a1, b1) in held_buckets.get(key, ()):
                if other_layer != layer or other == name:
                    continue
                gap_x = max(a0 - x1, x0 - a1)
                gap_y = max(b0 - y1, y0 - b1)
                if gap_x < 0 or gap_y < 0 or gap_x * gap_x + gap_y * gap_y >= rule * rule:
                    continue
                box = (min(x1, a1), min(y1, b1), max(x0, a0), max(y0, b0))
                nearby = {shape for bucket in shape_buckets((layer, *box)) for shape in all_buckets.get(bucket, ())
                          if shape[0] == layer and shape[1] <= box[2] + rule and box[0] <= shape[3] + rule
                          and shape[2] <= box[3] + rule and box[1] <= shape[4] + rule}
                if not side_by_side(sorted(nearby), box, rule):
                    faults.add((layer, name, other, *box))
    return sorted(faults)


# Find a side-by-side run of two shapes within the rule that touches a box
def side_by_side(shapes, box, rule):
    for index, (_, x0, y0, x1, y1) in enumerate(shapes):
        for _, a0, b0, a1, b1 in shapes[index + 1:]:
            gap_x = max(a0 - x1, x0 - a1)
            gap_y = max(b0 - y1, y0 - b1)
            if min(x1, a1) - max(x0, a0) > 0 and 0 < gap_y < rule:
                run = (max(x0, a0), min(y1, b1), min(x1, a1), max(y0, b0))
            elif min(y1, b1) - max(y0, b0) > 0 and 0 < gap_x < rule:
                run = (min(x1, a1), max(y0, b0), max(x0, a0), min(y1, b1))
            else:
                continue
            if run[0] <= box[2] and box[0] <= run[2] and run[1] <= box[3] and box[1] <= run[3]:
                return True
    return False


def corner_keepout(corner):
    layer, _, _, x0, y0, x1, y1 = corner
    grow = CORNER_SPACING[layer]
    return (f"{layer} {(min(x0, x1) - grow) / 1000:.4f} {(min(y0, y1) - grow) / 1000:.4f} "
            f"{(max(x0, x1) + grow) / 1000:.4f} {(max(y0, y1) + grow) / 1000:.4f}")


def shape_buckets(shape):
    _, x0, y0, x1, y1 = shape
    return [(column, row)
            for column in range((x0 - CORNER_REACH) // CORNER_BUCKET, (x1 + CORNER_REACH) // CORNER_BUCKET + 1)
            for row in range((y0 - CORNER_REACH) // CORNER_BUCKET, (y1 + CORNER_REACH) // CORNER_BUCKET + 1)]


def check_output(reference, output_path, listed):
    report(f"reading {output_path} for the comparison")
    database = read_database(output_path)
    block = database.getChip().getBlock()
    signatures = block_signatures(block)
    changed = sorted(name for name in set(reference) | set(signatures)
                     if name not in listed and reference.get(name) != signatures.get(name))
    for name in changed[:20]:
        report(f"held net changed: {name}")
    unrouted = []
    for name in sorted(listed):
        net = block.findNet(name)
        if not net or not fully_connected(net):
            unrouted.append(name)
            report(f"listed net without a full route: {name}")
    spacing_faults = rule_spacing_faults(block, listed)
    corners = corner_faults(block, listed)
    for layer, name, other, *box in corners[:20]:
        report(f"corner spacing on {layer}: {name} and {other} at {box[0] / 1000:.3f} {box[1] / 1000:.3f}")
    odb.dbDatabase.destroy(database)
    return {
        "nets_routed": len(listed) - len(unrouted),
        "nets_without_full_route": len(unrouted),
        "rule_spacing_faults": spacing_faults,
        "corner_spacing_faults": len(corners),
        "held_nets": len(set(signatures) - listed),
        "held_nets_changed": len(changed),
    }, corners


def write_summary(figures, summary_path):
    lines = [f"{key} {value}" for key, value in figures.items()]
    if summary_path:
        with open(summary_path, "w") as summary_file:
            summary_file.write("\n".join(lines) + "\n")
    for line in lines:
        print(line, flush=True)


def route(arguments):
    listed = read_net_names(arguments.nets)
    listed_set = set(listed)
    work = arguments.work or os.path.splitext(arguments.output)[0] + "_route"
    os.makedirs(work, exist_ok=True)
    report(f"{len(listed)} nets to route on {arguments.threads} threads, work folder {work}")

    # Read the input and fingerprint every net
    # A listed net with a rule of its own (a trunk net) is refused, since the trunk is routed
    # by its own stage, on M6 and M7.
    report(f"reading {arguments.input}")
    database = read_database(arguments.input)
    block = database.getChip().getBlock()
    for name in listed:
        net = block.findNet(name)
        if not net:
            raise RuntimeError(f"listed net {name} is not in {arguments.input}")
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            raise RuntimeError(f"listed net {name} is a special or supply net")
        if net.getNonDefaultRule():
            raise RuntimeError(f"listed net {name} carries rule {net.getNonDefaultRule().getName()}")
    reference = block_signatures(block)
    report(f"fingerprinted the wires of {len(reference)} nets")

    # Write the input as DEF, without the listed nets' wires
    # The routing session starts from DEF, because the router's pin access crashes (signal 11)
    # once the nets are held in a session read from this .odb.
    for name in listed:
        net = block.findNet(name)
        if net.getWire():
            odb.dbWire_destroy(net.getWire())
    def_path = os.path.join(work, "route_input.def")
    odb.write_def(block, def_path)
    odb.dbDatabase.destroy(database)
    report(f"wrote {def_path}")

    # Read the kit's LEF and the DEF
    tech = openroad.Tech()
    for lef in arguments.lef or [os.path.join(LEF_DIR, name) for name in LEF_FILES]:
        tech.readLef(lef)
    design = openroad.Design(tech)
    design.readDef(def_path)
    routing_block = design.getBlock()
    run_command(design, f"set_thread_count {arguments.threads}")

    # Hold every other net as special wiring
    held = 0
    obstructions = 0
    for net in routing_block.getNets():
        if net.getName() not in listed_set and not net.isSpecial():
            obstructions += keep_rule_spacing(net)
            hold_net(net)
            held += 1
    report(f"held {held} nets as special wiring, {obstructions} obstructions keep their rule spacing")
    if arguments.keepouts:
        report(f"{add_keepouts(routing_block, arguments.keepouts)} keep-outs from earlier rounds")

    # Route globally
    congestion_path = os.path.join(work, "congestion.rpt")
    if os.path.exists(congestion_path):
        os.remove(congestion_path)
    run_command(design, f"set_routing_layers -signal {SIGNAL_LAYERS} -clock M6-M7")
    run_command(design, f"set_global_routing_layer_adjustment {SIGNAL_LAYERS} {LAYER_ADJUSTMENT}")
    run_command(design, f"pin_access -min_access_points {ACCESS_POINTS}")
    run_command(design, f"global_route -allow_congestion -congestion_report_file {congestion_path} -verbose")
    congested = 0
    if os.path.exists(congestion_path):
        with open(congestion_path) as congestion_file:
            congested = congestion_file.read().count("violation type")
    report(f"global route done, {congested} congested edges")

    # Route in detail
    drc_path = os.path.join(work, "route_drc.rpt")
    if os.path.exists(drc_path):
        os.remove(drc_path)
    passes = f" -droute_end_iter {arguments.passes}" if arguments.passes else ""
    run_command(design, f"detailed_route -output_drc {drc_path} -min_access_points {ACCESS_POINTS}"
                        f"{passes} -verbose 1")
    found, blocking = read_violations(drc_path, listed_set)
    violations = len(found)
    report(f"detailed route done, {violations} violations")
    keepouts = supply_keepouts(found, listed_set, routing_block)
    for line in keepouts:
        report(f"keep-out for the next round: {line}")
    with open(os.path.join(work, "keepouts.txt"), "w") as keepout_file:
        keepout_file.write("".join(f"{line}\n" for line in keepouts))

    # Copy the new wires and guides into the input
    report(f"reading {arguments.input} again for the output")
    database = read_database(arguments.input)
    block = database.getChip().getBlock()
    tech_out = database.getTech()
    copied = 0
    copy_faults = 0
    for name in listed:
        source = routing_block.findNet(name)
        target = block.findNet(name)
        if target.getWire():
            odb.dbWire_destroy(target.getWire())
        for guide in list(target.getGuides()):
            odb.dbGuide_destroy(guide)
        if not source.getWire():
            continue
        operations = decode_wire(source.getWire())
        for operation in operations:
            if operation[0] in ("TECH_VIA", "VIA"):
                match_via(operation, routing_block, block)
        encode_wire(operations, target)
        copy_faults += decode_wire(target.getWire()) != operations
        for guide in source.getGuides():
            via_layer = guide.getViaLayer()
            odb.dbGuide_create(target, tech_out.findLayer(guide.getLayer().getName()),
                               tech_out.findLayer(via_layer.getName()) if via_layer else None,
                               guide.getBox(), guide.isCongested())
        copied += 1
    odb.write_db(database, arguments.output)
    odb.dbDatabase.destroy(database)
    report(f"copied {copied} wires, {copy_faults} of them not as routed, wrote {arguments.output}")

    # Compare the output with the input
    figures = {"nets_listed": len(listed)}
    checked, corners = check_output(reference, arguments.output, listed_set)
    figures.update(checked)

    # List the nets in faults for the next round
    # Held signal nets in router violations may be routed again; supply nets never. A corner fault
    # gets a keep-out over its box, grown by the rule, so that the new wire ends elsewhere and the
    # held net keeps its wires.
    held_signal = []
    for name in sorted(blocking):
        net = routing_block.findNet(name)
        supply = net is None or net.getSigType() in ("POWER", "GROUND") or name in SUPPLY_NETS
        report(f"held {'supply' if supply else 'signal'} net in a violation: {name}")
        if not supply:
            held_signal.append(name)
    with open(os.path.join(work, "held_in_violations.txt"), "w") as held_file:
        held_file.write("".join(f"{name}\n" for name in held_signal))
    with open(os.path.join(work, "listed_in_violations.txt"), "w") as listed_file:
        listed_file.write("".join(f"{name}\n" for name in sorted(
            {name for violation in found for name in violation["nets"] if name in listed_set} |
            {corner[1] for corner in corners})))
    corner_keepouts = sorted({corner_keepout(corner) for corner in corners})
    with open(os.path.join(work, "keepouts.txt"), "a") as keepout_file:
        keepout_file.write("".join(f"{line}\n" for line in corner_keepouts))
    figures.update({
        "detailed_route_violations": violations,
        "held_nets_in_violations": len(blocking),
        "global_route_congested_edges": congested,
        "wires_not_copied_as_routed": copy_faults,
        "held_signal_nets_in_violations": len(held_signal),
        "run_time_s": round(time.time() - start_time),
        "threads": arguments.threads,
    })
    write_summary(figures, os.path.join(work, "route_nets.rpt"))
    return not (figures["nets_without_full_route"] or violations or figures["rule_spacing_faults"]
                or corners or copy_faults or figures["held_nets_changed"])


def compare(arguments):
    listed = set(read_net_names(arguments.nets))
    report(f"reading {arguments.input}")
    database = read_database(arguments.input)
    reference = block_signatures(database.getChip().getBlock())
    odb.dbDatabase.destroy(database)
    figures = {"nets_listed": len(listed)}
    checked, corners = check_output(reference, arguments.output, listed)
    figures.update(checked)
    write_summary(figures, None)
    return not (figures["nets_without_full_route"] or figures["rule_spacing_faults"]
                or corners or figures["held_nets_changed"])


# Route in rounds
# The first round routes the listed nets on the input. A round that ends with violations against
# held signal nets adds them to the nets to route, as rerouted release nets, since the router
# treats a held wire as fixed and only routing both nets again clears such a violation. A
# violation between a listed wire and a supply via stack gets a keep-out. While the round before
# left more than a few violations, the next round routes every net so far on the input again, so
# that they share the room; after that it routes only the nets in the violations on the round
# before. Supply nets are never routed again. A round without violations ends the step, and its
# output is compared with the input for every net that no round routed.
def route_rounds(arguments):
    passes = [int(value) for value in arguments.round_passes.split(",")]
    work = arguments.work or os.path.splitext(arguments.output)[0] + "_route"
    os.makedirs(work, exist_ok=True)
    base = read_net_names(arguments.nets)
    routed = list(base)
    added = []
    keepouts = []
    round_nets = list(base)
    round_input = arguments.input
    openroad_binary = arguments.openroad or shutil.which("openroad")
    if not openroad_binary:
        raise RuntimeError("no openroad binary to run a round")
    rounds_path = os.path.join(work, "rounds.rpt")
    with open(rounds_path, "w") as rounds_file:
        rounds_file.write("round input passes nets_listed release_nets_added keepouts violations "
                          "held_signal_nets new_keepouts status\n")
    status = 1
    for number, round_passes in enumerate(passes, 1):
        round_work = os.path.join(work, f"round_{number}")
        os.makedirs(round_work, exist_ok=True)
        nets_path = os.path.join(round_work, "nets.txt")
        with open(nets_path, "w") as nets_file:
            nets_file.write("".join(f"{name}\n" for name in round_nets))
        keepouts_path = os.path.join(round_work, "keepouts_in.txt")
        with open(keepouts_path, "w") as keepouts_file:
            keepouts_file.write("".join(f"{line}\n" for line in keepouts))
        output = os.path.join(round_work, "routed.odb")
        incremental = round_input != arguments.input
        report(f"round {number}: {len(round_nets)} nets on {'the round before' if incremental else 'the input'}, "
               f"{len(added)} release nets rerouted so far, {len(keepouts)} keep-outs, at most {round_passes} passes")
        command = [openroad_binary, "-python", "-exit", "-threads", str(arguments.threads), __file__,
                   "--input", round_input, "--nets", nets_path, "--output", output,
                   "--threads", str(arguments.threads), "--work", round_work, "--passes", str(round_passes),
                   "--keepouts", keepouts_path]
        for lef in arguments.lef or []:
            command += ["--lef", lef]

        # Reuse a round whose inputs are unchanged
        key = round_key(command, [round_input, nets_path, keepouts_path])
        key_path = os.path.join(round_work, "round.key")
        summary_path = os.path.join(round_work, "route_nets.rpt")
        if arguments.reuse and os.path.exists(key_path) and open(key_path).read() == key and \
                os.path.exists(summary_path) and os.path.exists(output):
            report(f"round {number}: inputs unchanged, its earlier result is reused")
            status = 0 if read_summary(summary_path).get("round_passed") else 1
        else:
            if os.path.exists(key_path):
                os.remove(key_path)
            status = subprocess.run(command).returncode
            if not os.path.exists(summary_path):
                raise RuntimeError(f"round {number} ended with status {status} and wrote no summary")
            with open(summary_path, "a") as summary_file:
                summary_file.write(f"round_passed {int(status == 0)}\n")
            with open(key_path, "w") as key_file:
                key_file.write(key)
        figures = read_summary(summary_path)
        held = read_net_names(os.path.join(round_work, "held_in_violations.txt"))
        listed_faults = read_net_names(os.path.join(round_work, "listed_in_violations.txt"))
        found = read_net_names(os.path.join(round_work, "keepouts.txt"))
        violations = figures["detailed_route_violations"] + figures["corner_spacing_faults"]
        with open(rounds_path, "a") as rounds_file:
            rounds_file.write(f"{number} {'previous' if incremental else 'input'} {round_passes} {len(round_nets)} "
                              f"{len(added)} {len(keepouts)} {violations} {len(held)} {len(found)} "
                              f"{'PASS' if status == 0 else 'FAIL'}\n")
        if status == 0 or not os.path.exists(output):
            break
        new_keepouts = [line for line in found if line not in keepouts]
        if not held and not new_keepouts and set(listed_faults) >= set(round_nets):
            report(f"round {number} failed with nothing new to route again or keep out")
            break
        added += [name for name in held if name not in added and name not in base]
        routed += [name for name in held if name not in routed]
        keepouts += new_keepouts
        if violations > INCREMENTAL_VIOLATIONS and not incremental:
            round_nets = list(routed)
        else:
            round_nets = sorted(set(listed_faults) | set(held))
            round_input = output
    with open(os.path.join(work, "release_nets_rerouted.txt"), "w") as added_file:
        added_file.write("".join(f"{name}\n" for name in added))
    with open(os.path.join(work, "keepouts.txt"), "w") as keepouts_file:
        keepouts_file.write("".join(f"{line}\n" for line in keepouts))
    routed_path = os.path.join(work, "nets_routed.txt")
    with open(routed_path, "w") as routed_file:
        routed_file.write("".join(f"{name}\n" for name in routed))
    report(f"{len(added)} release nets routed again, {len(keepouts)} keep-outs; rounds in {rounds_path}")
    if status != 0:
        return False

    # Compare the last round's output with the step's input
    shutil.copyfile(output, arguments.output)
    figures = {"nets_listed": len(routed), "release_nets_rerouted": len(added), "rounds": number}
    checked, corners = check_output(block_signatures_of(arguments.input), arguments.output, set(routed))
    figures.update(checked)
    write_summary(figures, os.path.join(work, "route_nets.rpt"))
    return not (figures["nets_without_full_route"] or figures["rule_spacing_faults"]
                or corners or figures["held_nets_changed"])


# Key of a round: its command with this script's text and the content of its input files
def round_key(command, paths):
    digest = hashlib.sha256(" ".join(command[1:]).encode())
    with open(__file__, "rb") as script:
        digest.update(script.read())
    for path in paths:
        with open(path, "rb") as input_file:
            for block in iter(lambda: input_file.read(1 << 24), b""):
                digest.update(block)
    return digest.hexdigest() + "\n"


def block_signatures_of(path):
    database = read_database(path)
    signatures = block_signatures(database.getChip().getBlock())
    odb.dbDatabase.destroy(database)
    return signatures


def read_summary(path):
    if not os.path.exists(path):
        raise RuntimeError(f"the round wrote no summary {path}")
    figures = {}
    with open(path) as summary_file:
        for line in summary_file:
            key, value = line.split()
            figures[key] = int(value)
    return figures


def main():
    parser = argparse.ArgumentParser(prog="openroad -python -exit eco/route_nets.py")
    parser.add_argument("--input", required=True, help="database with the new cells placed and connected")
    parser.add_argument("--nets", required=True, help="nets to route, one name a line")
    parser.add_argument("--output", required=True, help="routed database")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", help="folder for the DEF and the router's reports")
    parser.add_argument("--lef", action="append", help="LEF file in place of the kit's list (repeat)")
    parser.add_argument("--keepouts", help="obstructions for the router, one 'LAYER x0 y0 x1 y1' (um) a line")
    parser.add_argument("--passes", type=int, help="most detailed routing passes (default: the router's)")
    parser.add_argument("--round-passes",
                        help="route in rounds, with these most passes for each round (comma list)")
    parser.add_argument("--reuse", action="store_true",
                        help="reuse a round of an earlier run in the same work folder whose inputs are unchanged")
    parser.add_argument("--openroad", help="openroad binary for the rounds (default: from PATH)")
    parser.add_argument("--compare-only", action="store_true",
                        help="compare an existing output with its input, without routing")
    arguments = parser.parse_args()
    if arguments.compare_only:
        passed = compare(arguments)
    elif arguments.round_passes:
        passed = route_rounds(arguments)
    else:
        passed = route(arguments)
    report("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
