# Wires over the ECO's cells

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from route_nets import read_database, read_net_names, wire_shapes  # noqa: E402

LAYERS = ("M1", "V1", "M2")
BUCKET = 270


def report(text):
    print(f"cell_overlap: {text}", flush=True)


# Collect a cell's metal as placed, each shape with the net of its pin
# An obstruction belongs to no net, so any wire on it is a short.
def cell_shapes(inst):
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    left, bottom = inst.getBBox().xMin(), inst.getBBox().yMin()
    orient = inst.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        raise RuntimeError(f"{inst.getName()} is placed {orient}")
    shapes = []

    def add(box, net_name):
        if box.getTechLayer() is None or box.getTechLayer().getName() not in LAYERS:
            return
        x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
        if orient in ("MY", "R180"):
            x0, x1 = width - x1, width - x0
        if orient in ("MX", "R180"):
            y0, y1 = height - y1, height - y0
        shapes.append((box.getTechLayer().getName(), left + x0, bottom + y0, left + x1, bottom + y1, net_name))

    for box in master.getObstructions():
        add(box, None)
    for iterm in inst.getITerms():
        net = iterm.getNet()
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                add(box, net.getName() if net else "")
    return shapes


def main():
    parser = argparse.ArgumentParser(prog="openroad -python -exit eco/cell_overlap.py")
    parser.add_argument("--db", required=True)
    parser.add_argument("--cells", required=True, help="cells to check, one name a line")
    arguments = parser.parse_args()

    # Index the cells' shapes by row
    database = read_database(arguments.db)
    block = database.getChip().getBlock()
    buckets = collections.defaultdict(list)
    names = read_net_names(arguments.cells)
    for name in names:
        inst = block.findInst(name)
        if not inst:
            report(f"cell {name} is not in {arguments.db}")
            return 1
        for shape in cell_shapes(inst):
            for bucket in range(shape[2] // BUCKET, shape[4] // BUCKET + 1):
                buckets[bucket].append((name, shape))
    report(f"{sum(len(entries) for entries in buckets.values())} shapes of {len(names)} cells on {' '.join(LAYERS)}")

    # Find wires that touch a shape of another net
    faults = []
    wires = 0
    for net in block.getNets():
        if not net.getWire():
            continue
        wires += 1
        net_name = net.getName()
        for group in wire_shapes(net.getWire()):
            for layer, x0, y0, x1, y1 in group:
                if layer not in LAYERS:
                    continue
                for bucket in range(y0 // BUCKET, y1 // BUCKET + 1):
                    for name, (cell_layer, cx0, cy0, cx1, cy1, pin_net) in buckets.get(bucket, ()):
                        if cell_layer == layer and pin_net != net_name and \
                                x0 < cx1 and cx0 < x1 and y0 < cy1 and cy0 < y1:
                            faults.append(f"{net_name} on {layer} over {name} "
                                          f"({'obstruction' if pin_net is None else 'pin of ' + (pin_net or 'no net')}) "
                                          f"at {x0 / 1000:.3f} {y0 / 1000:.3f}")
    faults = sorted(set(faults))
    report(f"{wires} routed nets read")
    for fault in faults[:30]:
        report(f"short: {fault}")
    if faults:
        report(f"FAIL: {len(faults)} wire shapes overlap metal of another net in the listed cells")
        return 1
    report("PASS: no wire overlaps metal of another net in the listed cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
