import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from keepouts import markers  # noqa: E402
from splice import encode, net_entries, routed_paths  # noqa: E402


# CORNER PATCHES
# The scratch router checks no corner-to-corner spacing against special
# wiring, so the splice can leave a routed wire end diagonal to a held one on
# the next track, a few nanometres short of the held end. Such an end is
# lengthened along its track past the held corner, so that the two ends run
# side by side at the track spacing. Only the routed net's wiring changes.
def net_rects(net, layer):
    rects = []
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
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == layer:
                        rects.append((box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            elif shape.getTechLayer().getName() == layer:
                box = shape.getBox()
                rects.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return rects


def lengthened(rect, box, horizontal, reach, overlap):
    """The rectangle lengthened past the box, if it ends beside the box at most reach short of it."""
    x0, y0, x1, y1 = box
    r0, s0, r1, s1 = rect
    if not horizontal:
        x0, y0, x1, y1 = y0, x0, y1, x1
        r0, s0, r1, s1 = s0, r0, s1, r1
    if s1 != y0 and s0 != y1:
        return None
    if r1 <= x0 and x0 - r1 <= reach:
        patch = (r0, s0, x1 + overlap, s1)
    elif r0 >= x1 and r0 - x1 <= reach:
        patch = (x0 - overlap, s0, r1, s1)
    else:
        return None
    if not horizontal:
        patch = (patch[1], patch[0], patch[3], patch[2])
    return patch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("routed_def", help="the scratch route, whose wiring of the patched nets is encoded again")
    parser.add_argument("spliced_report")
    parser.add_argument("release_report")
    parser.add_argument("routed_nets")
    parser.add_argument("out")
    parser.add_argument("--def", dest="def_out")
    parser.add_argument("--reach", type=int, default=20, help="how far short of the marker a wire end may stop")
    # Ends flush with the held corner were still counted by the router's
    # check, and 18 nm past it gave end-of-line markers.
    parser.add_argument("--overlap", type=int, default=4, help="run past the held corner, database units")
    arguments = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    block = db.getChip().getBlock()
    tech = db.getTech()
    units = block.getDbUnitsPerMicron()
    routed = {line.strip() for line in open(arguments.routed_nets) if line.strip()}
    baseline = {(kind, layer, box) for kind, layer, box, _ in markers(arguments.release_report)}
    found = [marker for marker in markers(arguments.spliced_report) if marker[:3] not in baseline]

    patches = {}
    unmended = []
    seen = set()
    for kind, layer, box, nets in found:
        if kind != "Corner Spacing" or (layer, box) in seen:
            continue
        seen.add((layer, box))
        box = tuple(value * units // 1000 for value in box)
        where = f"{layer} at {box[0] / units:.3f} {box[1] / units:.3f} um: {' '.join(nets)}"
        movers = [name for name in nets if name in routed]
        if len(nets) != 2 or len(movers) != 1:
            unmended.append(where)
            continue
        net = block.findNet(movers[0])
        horizontal = tech.findLayer(layer).getDirection() == "HORIZONTAL"
        rects = [patch for patch in (lengthened(rect, box, horizontal, arguments.reach, arguments.overlap)
                                     for rect in net_rects(net, layer)) if patch]
        if not rects:
            unmended.append(where)
            continue
        patches.setdefault(movers[0], []).extend((layer, rect) for rect in rects)

    entries = net_entries(arguments.routed_def, set(patches))
    for name, rects in patches.items():
        net = block.findNet(name)
        rule = None
        paths = routed_paths(entries[name])
        for layer, (x0, y0, x1, y1) in rects:
            paths.append([layer, "(", str(x0), str(y0), ")", "RECT", "(", "0", "0", str(x1 - x0), str(y1 - y0), ")"])
        odb.dbWire.destroy(net.getWire())
        if "+ NONDEFAULTRULE" in entries[name]:
            rule = entries[name].split("+ NONDEFAULTRULE", 1)[1].split()[0]
        encode(block, net, paths, rule)

    odb.write_db(db, arguments.out)
    if arguments.def_out:
        odb.write_def(block, arguments.def_out)
    count = sum(len(rects) for rects in patches.values())
    print(f"PATCH: {count} patches on {len(patches)} routed nets for {len(seen)} new corner-spacing markers, "
          f"{len(unmended)} without a patch")
    for where in unmended:
        print(f"PATCH: no patch for {where}")


if __name__ == "__main__":
    main()
