# Layout merge into GDS

import os
import sys

import klayout.db as db

# Take the files from KLayout's -rd options
platform = globals()["platform"]
def_file = globals()["def"]
gds_file = globals()["gds"]

# Take layer map and reader options from the kit's technology
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# Read the cells' and the SRAM's abstracts, and take the cells' layouts from the kit's GDS.
# The SRAM has no layout, so it keeps its abstract's outline and pins.
lef = os.path.join(platform, "lef")
lefdef.lef_files = [os.path.join(lef, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")
] + [os.path.join(lef, "fakeram_256x128.lef")]
lefdef.macro_layout_files = [
    os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")
]
lefdef.read_lef_with_def = False

print(f"Reading {def_file}")
layout = db.Layout()
layout.read(def_file, options)

top = layout.top_cell()
empty = [
    layout.cell(index).name
    for index in top.each_child_cell()
    if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("fakeram")
]
if empty:
    print(f"Cells without a layout: {' '.join(sorted(empty))}")
    sys.exit(1)

layout.write(gds_file)
print(f"Wrote {gds_file} with top cell {top.name}")
