# Congestion map
#
# klayout -zz -rd def=LAYOUT.def -rd report=CONGESTION.rpt -rd png=OUT.png -r scripts/congestion_map.py
# Draws the die, the SRAMs and every gcell edge that the global router's congestion report lists
# as over its derated capacity, coloured by how far over it is.

import re
import sys

import pya

def_path = globals().get("def")
report_path = globals().get("report")
png_path = globals().get("png")
if not (def_path and report_path and png_path):
    sys.exit("congestion_map: give def, report and png")

# Read the die and the macros from the DEF
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text).group(1))]
die_points = [pya.Point(die[i], die[i + 1]) for i in range(0, len(die), 2)]
if len(die_points) == 2:
    low, high = die_points
    die_points = [low, pya.Point(high.x, low.y), high, pya.Point(low.x, high.y)]
components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
macro_sizes = {"fakeram_256x128": (16720, 84000)}
macros = []
for name, master, x, y, orient in re.findall(
        r"- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", components):
    if master in macro_sizes:
        width, height = macro_sizes[master]
        scale = units / 1000
        macros.append(pya.Box(int(x), int(y), int(x) + int(width * scale), int(y) + int(height * scale)))
print(f"congestion_map: die with {len(die_points)} corners, {len(macros)} macros")

# Read the overflowing gcell edges
entries = re.findall(
    r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+)\s+"
    r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(report_path).read(), re.S)
print(f"congestion_map: {len(entries)} overflowing gcell edges")

# Build the picture as a layout
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("congestion")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
over_layers = {level: layout.layer(10 + level, 0) for level in (1, 2, 3)}
top.shapes(die_layer).insert(pya.Path(die_points + die_points[:1], units // 2))
for box in macros:
    top.shapes(macro_layer).insert(box)
for kind, capacity, usage, over, x0, y0, x1, y1 in entries:
    level = min(3, int(over))
    box = pya.Box(*(int(round(float(v) * units)) for v in (x0, y0, x1, y1)))
    top.shapes(over_layers[level]).insert(box.enlarged(units // 4, units // 4))

view = pya.LayoutView()
view.load_layout_object = None
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
styles = [(die_layer, "#000000", "#000000"), (macro_layer, "#606060", "#c8c8c8")]
styles += [(over_layers[1], "#e0a000", "#f0c040"), (over_layers[2], "#e06000", "#f08030"),
           (over_layers[3], "#c00000", "#e00000")]
for layer_index, frame, fill in styles:
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer_index
    properties.source_cellview = index
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = 0
    properties.width = 2 if layer_index == die_layer else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1600, 820)
print(f"congestion_map: wrote {png_path}")
