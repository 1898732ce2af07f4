import os
import odb
import klayout.db as kdb
import klayout.lay as lay

database_file = os.path.join(os.environ.get("FLOW_DIR", "build/flow"), "final.odb")
if not os.path.isfile(database_file):
    raise SystemExit(f"no routed database {database_file}")
database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
die = block.getDieArea()

# UNITS
# Instance path prefix, legend name and colour of each unit, in legend order
units = [
    ("parser/", "packet parser", 0xe6194b),
    ("coef_buffer/", "coefficient buffer", 0xf032e6),
    ("core/kernel_store/", "kernel store", 0x9a6324),
    ("core/fwd_array/", "forward array", 0x4363d8),
    ("core/quant/", "quantizer", 0x3cb44b),
    ("core/rate_table_registers/", "rate table", 0xffe119),
    ("core/inv_array/", "inverse array", 0xf58231),
    ("core/distortion/", "distortion", 0x911eb4),
    ("core/cost/", "cost", 0x42d4f4),
    ("core/sequencer/", "sequencer", 0x469990),
    ("result_buffer/", "result buffer", 0x000075),
    ("formatter/", "output formatter", 0x808000),
]
grey = len(units)
units.append((None, "clock and other", 0xa9a9a9))

store_names = {
    "store_a": "kernel store A",
    "store_b": "kernel store B",
    "copy_a": "coefficient\nbuffer A",
    "copy_b": "coefficient\nbuffer B",
    "low_half": "result\nbuffer A",
    "high_half": "result\nbuffer B",
}

# STANDARD CELLS
macros = []
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
    elif master.isCore() and not master.isFiller() and master.getType() != "CORE_WELLTAP":
        cells.append(inst)

unit_of = {}
for inst in cells:
    name = inst.getName().replace("\\", "")
    for index, (prefix, _, _) in enumerate(units[:grey]):
        if name.startswith(prefix):
            unit_of[inst.getId()] = index
            break

# Clock tree, hold, repair and port buffers carry no unit in their names.
# Each takes the unit that most of its sinks belong to, and one that drives
# only ports takes the unit of its driver. Cells with clock nets alone on
# their pins stay grey.
free_cells = [inst for inst in cells if inst.getId() not in unit_of]
for inst in free_cells:
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() is not None]
    if all(net.getSigType() in ("CLOCK", "POWER", "GROUND") for net in nets):
        unit_of[inst.getId()] = grey
free_cells = [inst for inst in free_cells if inst.getId() not in unit_of]


def neighbours(inst, downstream):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("CLOCK", "POWER", "GROUND"):
            continue
        if downstream and iterm.isOutputSignal():
            yield from (other.getInst() for other in net.getITerms() if other.isInputSignal())
        if not downstream and iterm.isInputSignal():
            yield from (other.getInst() for other in net.getITerms() if other.isOutputSignal())


def spread(downstream):
    changed = True
    while changed:
        changed = False
        for inst in free_cells:
            if inst.getId() in unit_of:
                continue
            votes = [0] * grey
            for other in neighbours(inst, downstream):
                unit = unit_of.get(other.getId())
                if unit is not None and unit != grey:
                    votes[unit] += 1
            if max(votes) > 0:
                unit_of[inst.getId()] = votes.index(max(votes))
                changed = True


spread(True)
by_sinks = sum(1 for inst in free_cells if inst.getId() in unit_of)
spread(False)
by_driver = sum(1 for inst in free_cells if inst.getId() in unit_of) - by_sinks
unassigned = [inst for inst in free_cells if inst.getId() not in unit_of]
for inst in unassigned:
    unit_of[inst.getId()] = grey

counts = [0] * len(units)
for unit in unit_of.values():
    counts[unit] += 1
empty = [name for (_, name, _), count in zip(units, counts) if count == 0]
if empty:
    raise SystemExit(f"no cells found for {', '.join(empty)}")

# PICTURE
micron = block.getDbUnitsPerMicron()
layout = kdb.Layout()
layout.dbu = 1.0 / micron
top = layout.create_cell("lfnst")
unit_layers = [layout.layer(index + 1, 0) for index in range(len(units))]
macro_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)
outline_layer = layout.layer(102, 0)

for inst in cells:
    box = inst.getBBox()
    top.shapes(unit_layers[unit_of[inst.getId()]]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
top.shapes(outline_layer).insert(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))

# MACROS
font = kdb.TextGenerator.default_generator()


def text_region(text, size):
    region = kdb.Region()
    for row, line in enumerate(text.split("\n")):
        glyphs = font.text(line, layout.dbu, size)
        region += glyphs.moved(kdb.Vector(-glyphs.bbox().center().x, -round(row * 1.3 * size * micron)))
    return region.moved(kdb.Vector(0, -region.bbox().center().y))


# Each store name is sized to fit its macro and reads along the long side
for inst in macros:
    box = inst.getBBox()
    outline = kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    top.shapes(macro_layer).insert(outline)

    text = store_names[inst.getName().split("/")[-1]]
    extent = text_region(text, 1.0).bbox()
    long_side = max(outline.width(), outline.height())
    short_side = min(outline.width(), outline.height())
    size = min(5.0, 0.85 * long_side / extent.width(), 0.8 * short_side / extent.height())
    region = text_region(text, size)
    if outline.height() > outline.width():
        region.transform(kdb.Trans.R90)
    top.shapes(text_layer).insert(region.moved(outline.center() - kdb.Point()))

# SPARE CELLS IN USE
# SPARES_USED names a file of the spare cells that a metal-only change took
# into use. Each is marked by a square frame 4 um wide.
marker_layer = layout.layer(103, 0)
legend = [(layer, name) for layer, (_, name, _) in zip(unit_layers, units)]
if os.environ.get("SPARES_USED"):
    used = [line.strip() for line in open(os.environ["SPARES_USED"]) if line.strip()]
    for name in used:
        inst = block.findInst(name)
        if inst is None:
            raise SystemExit(f"spare cell {name} is not in {database_file}")
        center = inst.getBBox()
        x = (center.xMin() + center.xMax()) // 2
        y = (center.yMin() + center.yMax()) // 2
        outer = kdb.Region(kdb.Box(x - 2 * micron, y - 2 * micron, x + 2 * micron, y + 2 * micron))
        inner = kdb.Region(kdb.Box(x - round(1.4 * micron), y - round(1.4 * micron), x + round(1.4 * micron), y + round(1.4 * micron)))
        top.shapes(marker_layer).insert(outer - inner)
    legend.append((marker_layer, "spare cells used"))

# LEGEND
legend_x = die.xMax() + 6 * micron
for index, (layer, name) in enumerate(legend):
    y = die.yMax() - round((index * 10 + 5) * micron)
    swatch = kdb.Box(legend_x, y - 2 * micron, legend_x + 6 * micron, y + 2 * micron)
    top.shapes(layer).insert(swatch)
    glyphs = font.text(name, layout.dbu, 5.0)
    top.shapes(text_layer).insert(glyphs.moved(kdb.Vector(legend_x + 9 * micron, y - glyphs.bbox().center().y)))

# DRAWING
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
styles = [(layer, color, 0) for layer, (_, _, color) in zip(unit_layers, units)]
styles += [(macro_layer, 0x000000, 1), (outline_layer, 0x000000, 1), (text_layer, 0x000000, 0), (marker_layer, 0x000000, 0)]
for layer, color, pattern in styles:
    info = layout.get_info(layer)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    node.width = 2 if layer == macro_layer else 1
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()

frame = top.dbbox().enlarged(3.0, 3.0)
width = 1000
height = round(width * frame.height() / frame.width())
view.save_image_with_options(os.environ["IMAGE"], width, height, 0, 1, 0, frame, False)

print(f"{len(cells)} cells, {len(macros)} macros, {by_sinks} cells given the unit of their sinks, "
      f"{by_driver} of their driver, {len(unassigned)} left grey")
for (_, name, _), count in zip(units, counts):
    print(f"{name:20} {count:7}")
