import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--layer-map", required=True)
parser.add_argument("--top", default="lfnst")
args = parser.parse_args()
TOP = args.top

failures = 0


def fail(message):
    global failures
    failures += 1
    print(f"FAIL {message}")


def verdict():
    if failures:
        print(f"VIEWS FILES FAIL ({failures})")
        sys.exit(1)
    print("VIEWS FILES PASS")
    sys.exit(0)


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")
        verdict()


# LEF PINS
# Name, direction, use and each shape as (layer, x0, y0, x1, y1) in um
lef_text = read(args.lef)
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef_text, re.M)
lef_pins = {}
for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", lef_text, re.M | re.S):
    name, body = match.groups()
    direction = re.search(r"DIRECTION\s+(\w+)", body)
    use = re.search(r"USE\s+(\w+)", body)
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, *(float(word) for word in words[1:5])))
    lef_pins[name] = {
        "direction": direction.group(1).lower() if direction else None,
        "use": use.group(1) if use else "SIGNAL",
        "shapes": shapes,
    }
if not size or not lef_pins:
    fail(f"{args.lef} has no SIZE or no PIN")
    verdict()
signals = {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] in ("SIGNAL", "CLOCK")}
supplies = sorted(name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND"))
print(f"NOTE the LEF has {len(signals)} signal pins and the supply pins {', '.join(supplies)}")


def compare_pins(view, found):
    missing = sorted(set(signals) - set(found))
    extra = sorted(set(found) - set(signals) - set(supplies))
    turned = sorted(name for name in set(signals) & set(found) if found[name] != signals[name])
    for name in missing[:5]:
        fail(f"{view} lacks the LEF's signal pin {name}")
    for name in extra[:5]:
        fail(f"{view} has pin {name}, which the LEF does not")
    for name in turned[:5]:
        fail(f"{view} has {name} as {found[name]}, the LEF as {signals[name]}")
    if len(missing) + len(extra) + len(turned) > 15:
        print(f"NOTE {len(missing)} missing, {len(extra)} extra and {len(turned)} turned pins in {view}, first five of each shown")
    if not (missing or extra or turned):
        print(f"PASS {view} has the LEF's {len(signals)} signal pins with their directions")


# LIBERTY PINS
# write_timing_model gives every bit of a bus a pin group of its own, whose
# first attribute is its direction.
for path in args.liberty:
    text = read(path)
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if not cell or cell.group(1) != TOP:
        fail(f"{path} has no cell {TOP}")
        continue
    found = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+?)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;", text):
        found[match.group(1)] = match.group(2)
    compare_pins(path, found)

# NETLIST PINS
text = read(args.netlist)
module = re.search(r"^module\s+" + TOP + r"\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
found = {}
if not module:
    fail(f"{args.netlist} has no module {TOP}")
else:
    declarations = re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(2), re.M)
    for direction, high, low, names in (match.groups() for match in declarations):
        for name in (word.strip() for word in names.split(",")):
            if high is None:
                found[name] = direction
                continue
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                found[f"{name}[{bit}]"] = direction
    compare_pins(args.netlist, found)

# GDS
# The top cell must span the die of the routed DEF, and every LEF pin needs
# a text of its name on the label layer of its metal, inside one of its
# shapes.
with open(args.def_file) as file:
    head = "".join(line for _, line in zip(range(200), file))
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", head, re.M)
area = re.search(r"^DIEAREA(.*?);", head, re.M)
die = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1)) if area else []
if len(die) != 2 or not units:
    fail(f"{args.def_file} has no DIEAREA of two points or no UNITS")
    verdict()
scale = float(units.group(1))
die_box = [int(value) / scale for point in die for value in point]

layer_map = {}
for name, number, datatype in re.findall(r"'(\w+)\.LABEL : (\d+)/(\d+)'", read(args.layer_map)):
    layer_map[name] = (int(number), int(datatype))

layout = db.Layout()
layout.read(args.gds)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != TOP:
    fail(f"{args.gds} has the top cells {[cell.name for cell in tops]}, not {TOP} alone")
    verdict()
top = tops[0]
box = top.dbbox()
gds_box = [box.left, box.bottom, box.right, box.top]
if any(abs(a - b) > 1e-6 for a, b in zip(gds_box, die_box)):
    fail(f"GDS top cell spans {gds_box} um, the die {die_box} um")
else:
    print(f"PASS GDS top cell {TOP} spans the die, {die_box[2] - die_box[0]:.3f} x {die_box[3] - die_box[1]:.3f} um")

labels = {}
for (number, datatype) in set(layer_map.values()):
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            point = shape.text.trans.disp
            labels.setdefault(shape.text.string, []).append((number, datatype, point.x * layout.dbu, point.y * layout.dbu))

unlabelled = []
for name, pin in sorted(lef_pins.items()):
    placed = False
    for layer, x0, y0, x1, y1 in pin["shapes"]:
        if layer not in layer_map:
            continue
        for number, datatype, x, y in labels.get(name, []):
            if (number, datatype) == layer_map[layer] and x0 - 1e-6 <= x <= x1 + 1e-6 and y0 - 1e-6 <= y <= y1 + 1e-6:
                placed = True
    if not placed:
        unlabelled.append(name)
for name in unlabelled[:10]:
    fail(f"LEF pin {name} has no label on its layer inside its shapes in the GDS")
if not unlabelled:
    print(f"PASS every one of the {len(lef_pins)} LEF pins has a label on its layer inside its shape in the GDS")

verdict()
