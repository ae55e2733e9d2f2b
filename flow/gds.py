import os
import re
import sys
import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN"]
macro = os.environ["MACRO_MASTER"]

# LAYER MAP
# The platform's technology file gives the layer map. Its LEF paths count from the DEF's folder, which would lose
# every via without an error, so the LEFs are named here by their full paths.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/{macro}.lef",
]

# DEF
layout = db.Layout()
layout.read(os.environ["GDS_DEF"], options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
for vt in ("L", "SL", "R"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

# STREAM
# The RAM has no layout in the kit, so it stays an empty cell that sign-off takes as a black box.
output = db.Layout()
output.dbu = layout.dbu
top = output.create_cell(design)
top.copy_tree(layout.cell(design))
empty = [cell.name for cell in output.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
missing = [name for name in empty if not re.fullmatch(macro, name)]
if missing:
    sys.exit(f"cells without layout: {' '.join(sorted(missing))}")
output.write(os.environ["GDS_FILE"])
print(f"wrote {os.environ['GDS_FILE']}, {len(empty)} empty cells ({macro})")
