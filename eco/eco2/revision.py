import argparse
import re
import sys

import klayout.db as db


# LAYER CLASSES
# Layers below M1 and the threshold and marker implants are base layers,
# which a metal-only revision keeps. M1 to M9 and V1 to V9 are the metal
# masks. Pin, label, net and blockage purposes and the outline layers are
# not masks. Any other drawn layer (31/0, on which the stream writes the
# DEF's partial placement blockages) is compared and listed as other.
BASE = {1, 2, 3, 7, 8, 10, 11, 12, 13, 16, 17, 18, 88, 97, 98, 99, 110}
METAL = {19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}
NOT_MASKS = {100, 101, 235}


def layer_names(path):
    names = {}
    text = open(path).read()
    for layer, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+([^<]*)</name>", text):
        names[(int(layer), int(datatype))] = name.strip()
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"MASKS FAIL: {path} has {len(tops)} top cells")
    return layout, tops[0]


def masks(arguments):
    names = layer_names(arguments.layer_names)
    start, start_top = read(arguments.start)
    final, final_top = read(arguments.final)
    if start.dbu != final.dbu:
        sys.exit(f"MASKS FAIL: database units {start.dbu} and {final.dbu} differ")
    keys = {}
    for layout, side in ((start, 0), (final, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.setdefault((info.layer, info.datatype), [None, None])[side] = index

    store = db.DeepShapeStore()
    differ = []
    for key in sorted(keys):
        layer, datatype = key
        if layer in NOT_MASKS or datatype != 0:
            continue
        regions = []
        for index, layout, top in ((keys[key][0], start, start_top), (keys[key][1], final, final_top)):
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = (regions[0] ^ regions[1]).merged()
        name = names.get(key, f"{layer}/{datatype}").replace(" drawing", "")
        kind = "base" if layer in BASE else "metal" if layer in METAL else "other"
        name = f"{name} ({layer}/{datatype}, {kind})"
        if difference.is_empty():
            print(f"MASKS {name}: same")
            continue
        box = difference.bbox()
        area = difference.area() * final.dbu * final.dbu
        print(f"MASKS {name}: differs in {difference.count()} shapes, {area:.3f} um2, "
              f"within ({box.left * final.dbu:.3f}, {box.bottom * final.dbu:.3f}) to "
              f"({box.right * final.dbu:.3f}, {box.top * final.dbu:.3f})")
        if layer == 19:
            for polygon in list(difference.each())[:arguments.places]:
                part = polygon.bbox()
                print(f"MASKS M1 differs at ({part.left * final.dbu:.3f}, {part.bottom * final.dbu:.3f}) to "
                      f"({part.right * final.dbu:.3f}, {part.top * final.dbu:.3f})")
        differ.append(key)

    changed = [names.get(key, f"{key[0]}/{key[1]}").replace(" drawing", "") for key in differ]
    base = [key for key in differ if key[0] in BASE]
    print(f"MASKS changed: {', '.join(changed) if changed else 'none'}")
    print(f"MASKS M1: {'differs' if (19, 0) in differ else 'unchanged'}")
    if base:
        print(f"MASKS FAIL: base layers differ: {', '.join(names.get(key, str(key)) for key in base)}")
        return 1
    print("MASKS PASS: no base layer differs")
    return 0


def abstract(arguments):
    committed = open(arguments.committed).read().splitlines()
    built = open(arguments.built).read().splitlines()
    if not built:
        print(f"ABSTRACT FAIL: {arguments.built} is empty")
        return 1
    for number, (left, right) in enumerate(zip(committed, built), start=1):
        if left != right:
            print(f"ABSTRACT line {number}: '{left.strip()}' in {arguments.committed}, '{right.strip()}' in {arguments.built}")
            print(f"ABSTRACT FAIL: {arguments.built} differs from {arguments.committed}")
            return 1
    if len(committed) != len(built):
        print(f"ABSTRACT FAIL: {len(built)} lines in {arguments.built}, {len(committed)} in {arguments.committed}")
        return 1
    print(f"ABSTRACT PASS: {arguments.built} equals {arguments.committed} ({len(built)} lines)")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    mask_command = commands.add_parser("masks")
    mask_command.add_argument("start")
    mask_command.add_argument("final")
    mask_command.add_argument("--layer-names", required=True)
    mask_command.add_argument("--places", type=int, default=10)
    abstract_command = commands.add_parser("abstract")
    abstract_command.add_argument("committed")
    abstract_command.add_argument("built")
    arguments = parser.parse_args()
    return masks(arguments) if arguments.command == "masks" else abstract(arguments)


if __name__ == "__main__":
    sys.exit(main())
