# ECO map
#
# klayout -zz -rd start=START.def -rd final=FINAL.def -rd added=eco_added_cells.txt
#     -rd removed=eco_removed_cells.txt -rd png=OUT.png -r scripts/eco_map.py
# Draws the die and the SRAMs, the cells that the ECO removed at their old places and the cells
# that it added at their new ones. Fill is left out.

import re
import sys

import pya

paths = {key: globals().get(key) for key in ("start", "final", "added", "removed", "png")}
if not all(paths.values()):
    sys.exit("eco_map: give start, final, added, removed and png")

MACRO_SIZE = (16720, 84000)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text).group(1))]
    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for name, master, x, y in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \)", components):
        places[name.replace("\\", "")] = (master, int(x), int(y))
    return units, die, places


def names(path):
    return [line.split()[0].replace("\\", "") for line in open(path) if line.strip()]


units, die, final_places = read_def(paths["final"])
_, _, start_places = read_def(paths["start"])
added = [name for name in names(paths["added"]) if not name.startswith("ECO_FILLER")]
removed = names(paths["removed"])
print(f"eco_map: {len(added)} cells added, {len(removed)} removed")

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("eco")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
removed_layer = layout.layer(3, 0)
added_layer = layout.layer(4, 0)
points = [pya.Point(die[i], die[i + 1]) for i in range(0, len(die), 2)]
top.shapes(die_layer).insert(pya.Path(points + points[:1], units // 2))
for master, x, y in final_places.values():
    if master == "fakeram_256x128":
        top.shapes(macro_layer).insert(pya.Box(x, y, x + MACRO_SIZE[0] * units // 1000, y + MACRO_SIZE[1] * units // 1000))
mark = units // 2
for name in removed:
    if name in start_places:
        _, x, y = start_places[name]
        top.shapes(removed_layer).insert(pya.Box(x, y, x + mark, y + mark))
for name in added:
    if name in final_places:
        _, x, y = final_places[name]
        top.shapes(added_layer).insert(pya.Box(x, y, x + mark, y + mark))

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for layer_index, colour in ((die_layer, "#000000"), (macro_layer, "#a0a0a0"), (removed_layer, "#2060d0"),
                            (added_layer, "#d02020")):
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer_index
    properties.source_cellview = index
    properties.frame_color = int(colour[1:], 16)
    properties.fill_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if layer_index != macro_layer else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(paths["png"], 1600, 820)
print(f"eco_map: wrote {paths['png']}")
