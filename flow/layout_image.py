# Renders a placed DEF with the kit's LEF views into a small PNG: cells as
# outlines, macros by their M4 obstruction, supply straps on M7 and pins on M5.
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef", "fakeregfile_128x64.lef", "fakeram7_128x64.lef"]
styles = {"M4": 0x505050, "M7": 0xd04040, "M5.PIN": 0x20a020, "OUTLINE": 0x6a8fd8}

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in lefs]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)

# Only the drawn layers are kept, and the layout is flattened so that no
# cell frame or label is drawn.
for index in layout.layer_indexes():
    if layout.get_info(index).name not in styles:
        layout.delete_layer(index)
top = layout.top_cell()
top.shapes(layout.find_layer(pya.LayerInfo("OUTLINE"))).clear()
layout.flatten(top.cell_index(), -1, True)
for index in layout.layer_indexes():
    shapes = top.shapes(index)
    for text in list(shapes.each(pya.Shapes.STexts)):
        shapes.erase(text)

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for name in styles:
    index = layout.find_layer(pya.LayerInfo(name))
    if index is None:
        continue
    info = layout.get_info(index)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = styles[name]
    node.frame_color = styles[name]
    node.dither_pattern = 0 if name != "M7" else 1
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 1200, 800)
