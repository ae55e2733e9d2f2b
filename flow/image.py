import os
import re
import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
options = db.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/{os.environ['MACRO_MASTER']}.lef",
]
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False

view = lay.LayoutView()
index = view.load_layout(os.environ["IMAGE_DEF"], options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# OUTLINES
# The kit's cells and the RAM have no drawn view here, so each instance's box is drawn from the SIZE in its LEF.
sizes = {}
for lef in options.lefdef_config.lef_files:
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read(), re.S):
        sizes[name] = db.Box(0, 0, round(float(width) / layout.dbu), round(float(height) / layout.dbu))
cells = layout.layer(db.LayerInfo(100, 0, "CELLS"))
rams = layout.layer(db.LayerInfo(101, 0, "RAMS"))
for instance in top.each_inst():
    name = instance.cell.name
    if name in sizes:
        layer = rams if name == os.environ["MACRO_MASTER"] else cells
        top.shapes(layer).insert(sizes[name].transformed(instance.trans))

# LAYERS
view.clear_layers()
for source, color, dither in (("100/0", 0xa0a0a0, 1), ("32/0", 0x2e8b57, 0), ("101/0", 0x1f4e9c, 0)):
    properties = lay.LayerProperties()
    properties.source = source
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_FILE"], 1200, 800)
