import argparse
import re
import sys

import odb


# HELD WIRING
# Every routed net but the changed ones becomes special wiring of the same
# shapes, which the router treats as fixed. Only the changed nets stay
# regular and are routed.
def hold(net):
    wire = net.getWire()
    special = odb.dbSWire.create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    shapes = 0
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                odb.dbSBox.create(special, via, item.point.getX(), item.point.getY(), "NONE")
            else:
                box = shape.getBox()
                odb.dbSBox.create(special, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            shapes += 1
    odb.dbWire.destroy(wire)
    net.setSpecial()
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("def_file")
    parser.add_argument("nets")
    parser.add_argument("out")
    arguments = parser.parse_args()

    db = odb.dbDatabase.create()
    for path in arguments.lef:
        odb.read_lef(db, path)
    tech = db.getTech()
    if tech is None or len(db.getLibs()) != len(arguments.lef) - 1:
        sys.exit(f"HOLD FAIL: the technology and {len(arguments.lef) - 1} libraries were not all read")
    # OpenROAD writes soft partial placement blockages that its DEF reader
    # refuses. They do not bear on routing and are left out of the copy.
    text = open(arguments.def_file).read()
    text, dropped = re.subn(r"\n\s*- PLACEMENT [^;]*;", "", text)
    count = re.search(r"\nBLOCKAGES (\d+) ;", text)
    if count:
        text = text.replace(count.group(0), f"\nBLOCKAGES {int(count.group(1)) - dropped} ;")
    readable = arguments.out + ".in"
    with open(readable, "w") as stream:
        stream.write(text)
    if odb.read_def(tech, readable) is None:
        sys.exit(f"HOLD FAIL: cannot read {arguments.def_file}")
    block = db.getChip().getBlock()
    changed = {line.strip() for line in open(arguments.nets) if line.strip()}

    held = shapes = unwired = 0
    for net in block.getNets():
        name = net.getName()
        if name in changed:
            if net.getWire() is not None:
                odb.dbWire.destroy(net.getWire())
            continue
        if net.isSpecial():
            continue
        if net.getWire() is None:
            unwired += 1
            continue
        shapes += hold(net)
        held += 1
    missing = [name for name in changed if block.findNet(name) is None]
    if missing:
        sys.exit(f"HOLD FAIL: {len(missing)} changed nets are not in {arguments.def_file}, first {missing[0]}")
    odb.write_def(block, arguments.out)
    print(f"HOLD: {held} nets held as special wiring ({shapes} shapes), {unwired} without wires, {len(changed)} left to route")


if __name__ == "__main__":
    main()
