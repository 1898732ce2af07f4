import argparse
import re
import sys

import odb


# HELD WIRING
# Every routed net but the changed ones becomes special wiring of the same
# shapes, which the router treats as fixed. Only the changed nets stay
# regular and are routed. Vias are held as the boxes of their layers, since
# the router does not keep clear of a special via's metal. A net with M1 or
# M2 wiring over a new cell is routed again, since the cell's own shapes on
# those layers (the scan flop has M2) would short to it. Note that the
# router does not check corner-to-corner spacing (M2.S.6, M3.S.6) against
# special wiring, so such markers can remain between a routed net and a
# held one: the route stage finds them on the spliced database and adds
# their gaps to the held nets here as keep-outs (eco/eco1/keepouts.py).
def held_shapes(net):
    """The wire's rectangles as (layer, box), vias as the boxes of each layer."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = item.point.getX(), item.point.getY()
                for box in via.getBoxes():
                    shapes.append((box.getTechLayer(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)))
            else:
                box = shape.getBox()
                shapes.append((shape.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return shapes


def overlaps(box, areas):
    return any(box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3] for area in areas)


def hold(net, shapes, keepouts):
    special = odb.dbSWire.create(net, "ROUTED")
    for layer, box in shapes + keepouts:
        odb.dbSBox.create(special, layer, *box, "NONE")
    odb.dbWire.destroy(net.getWire())
    net.setSpecial()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("def_file")
    parser.add_argument("nets")
    parser.add_argument("new_cells")
    parser.add_argument("out")
    parser.add_argument("--exempt", help="nets routed in an earlier round, with the new cells in place: never released")
    parser.add_argument("--keepouts", help="lines 'net layer x0 y0 x1 y1' from eco/eco1/keepouts.py")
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
    exempt = set()
    if arguments.exempt:
        exempt = {line.strip() for line in open(arguments.exempt) if line.strip()}

    areas = []
    for line in open(arguments.new_cells):
        inst = block.findInst(line.strip()) if line.strip() else None
        if line.strip() and inst is None:
            sys.exit(f"HOLD FAIL: new cell {line.strip()} is not in {arguments.def_file}")
        if inst is not None:
            box = inst.getBBox()
            areas.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # KEEP-OUTS
    # Boxes that earlier rounds found between a routed corner and a held one
    # join the held net's special wiring, so that the router keeps its
    # spacing from the gap.
    keepouts = {}
    if arguments.keepouts:
        for line in open(arguments.keepouts):
            if not line.strip():
                continue
            fields = line.split()
            layer = tech.findLayer(fields[1]) if len(fields) == 6 else None
            if layer is None:
                sys.exit(f"HOLD FAIL: unparsed keep-out {line.strip()!r}")
            keepouts.setdefault(fields[0], []).append((layer, tuple(int(value) for value in fields[2:])))
    kept = 0
    missing = [name for name in changed if block.findNet(name) is None]
    if missing:
        sys.exit(f"HOLD FAIL: {len(missing)} changed nets are not in {arguments.def_file}, first {missing[0]}")

    held = shapes = unwired = 0
    released = []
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
        net_shapes = held_shapes(net)
        if name not in exempt and any(layer.getName() in ("M1", "M2") and overlaps(box, areas)
                                      for layer, box in net_shapes):
            odb.dbWire.destroy(net.getWire())
            released.append(name)
            continue
        hold(net, net_shapes, keepouts.get(name, []))
        kept += len(keepouts.get(name, []))
        shapes += len(net_shapes)
        held += 1
    with open(arguments.out + ".released", "w") as stream:
        stream.write("".join(f"{name}\n" for name in released))
    missing = [name for name in changed if block.findNet(name) is None]
    if missing:
        sys.exit(f"HOLD FAIL: {len(missing)} changed nets are not in {arguments.def_file}, first {missing[0]}")
    odb.write_def(block, arguments.out)
    print(f"HOLD: {held} nets held as special wiring ({shapes} shapes), {unwired} without wires, "
          f"{len(changed)} changed and {len(released)} with M1 or M2 over a new cell left to route, "
          f"{kept} of {sum(len(boxes) for boxes in keepouts.values())} keep-outs on held nets")


if __name__ == "__main__":
    main()
