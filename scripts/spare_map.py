# Spare map
#
# klayout -zz -rd def=LAYOUT.def -rd table=spare_cells.txt -rd png=OUT.png [-rd report=CONGESTION.rpt]
#     -r scripts/spare_map.py
# Draws the die, the SRAMs, the sliced registers' sites and every spare cell at its place in the
# DEF, groups with flops in red and groups without in blue, and the gcells that a global route
# congestion report lists.

import re
import sys

import pya

paths = {key: globals().get(key) for key in ("def", "table", "png", "report")}
if not all(paths[key] for key in ("def", "table", "png")):
    sys.exit("spare_map: give def, table and png")

MACRO_SIZE = (16720, 84000)

# Read the die and the placed cells
text = open(paths["def"]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text).group(1))]
components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
places = {}
for name, master, x, y in re.findall(
        r"- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \)", components):
    places[name.replace("\\", "")] = (master, int(x), int(y))

# Read the spare table, grouping the cells
groups = {}
for line in open(paths["table"]):
    if line.startswith("#") or not line.strip():
        continue
    instance, group, cell = line.split()[:3]
    groups.setdefault(group, []).append((instance, cell))
with_flops = {group for group, cells in groups.items() if any(cell.startswith("SDFH") for _, cell in cells)}
print(f"spare_map: {len(groups)} groups, {len(with_flops)} with flops")

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("spares")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
full_layer = layout.layer(3, 0)
logic_layer = layout.layer(4, 0)
gcell_layer = layout.layer(5, 0)
points = [pya.Point(die[i], die[i + 1]) for i in range(0, len(die), 2)]
top.shapes(die_layer).insert(pya.Path(points + points[:1], units // 2))
for master, x, y in places.values():
    if master == "fakeram_256x128":
        top.shapes(macro_layer).insert(pya.Box(x, y, x + MACRO_SIZE[0] * units // 1000, y + MACRO_SIZE[1] * units // 1000))

# Mark each group by the box around its cells, widened so that it shows at the picture's scale
margin = units
missing = 0
for group, cells in groups.items():
    found = [places[instance] for instance, _ in cells if instance in places]
    missing += len(cells) - len(found)
    if not found:
        continue
    xs = [x for _, x, _ in found]
    ys = [y for _, _, y in found]
    box = pya.Box(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)
    top.shapes(full_layer if group in with_flops else logic_layer).insert(box)
if missing:
    print(f"spare_map: {missing} spare cells of the table are not in the DEF")

# Mark the congested gcells, if a report is given
if paths["report"]:
    count = 0
    for x0, y0, x1, y1 in re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(paths["report"]).read()):
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1)).enlarged(1.5, 1.5)
        top.shapes(gcell_layer).insert(box.to_itype(layout.dbu))
        count += 1
    print(f"spare_map: {count} congested gcells")

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for layer_index, colour in ((die_layer, "#000000"), (macro_layer, "#a0a0a0"), (full_layer, "#d02020"),
                            (logic_layer, "#2060d0"), (gcell_layer, "#20a020")):
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer_index
    properties.source_cellview = index
    properties.frame_color = int(colour[1:], 16)
    properties.fill_color = int(colour[1:], 16)
    properties.dither_pattern = 1 if layer_index == macro_layer else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(paths["png"], 1600, 820)
print(f"spare_map: wrote {paths['png']}")
