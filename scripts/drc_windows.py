# DRC window coverage
#
# python3 scripts/drc_windows.py RUN_DIR [RUN_DIR ...]
# Counts the DRC windows of one or more sign-off runs, each run's drc/window*.gds clip being
# one window, and how many distinct windows the runs cover together. A clip keeps whole
# wires that cross its edge, but every via in it lies on the window, so a window is told
# apart by the box around its vias (GDS layers 21 to 85 of the kit's via stack), or around
# all its shapes where it has no via, to the nearest micron.

import glob
import os
import sys

import klayout.db as db

VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85}
BOUNDARY_LAYER = 235

if len(sys.argv) < 2:
    sys.exit("drc_windows: give one or more sign-off run folders")

seen = {}
for run in sys.argv[1:]:
    clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not clips:
        sys.exit(f"drc_windows: no window clips in {run}/drc")
    boxes = set()
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        top = layout.top_cell()
        vias = db.Region()
        for layer in layout.layer_indexes():
            if layout.get_info(layer).layer in VIA_LAYERS:
                vias += db.Region(top.begin_shapes_rec(layer))
        if vias.is_empty():
            # A window at the notch edge can hold a few cells and no via
            for layer in layout.layer_indexes():
                if layout.get_info(layer).layer != BOUNDARY_LAYER:
                    vias += db.Region(top.begin_shapes_rec(layer))
        if vias.is_empty():
            sys.exit(f"drc_windows: {clip} holds no shape")
        box = vias.bbox().to_dtype(layout.dbu)
        boxes.add((round(box.left), round(box.bottom), round(box.right), round(box.top)))
    seen[run] = boxes
    print(f"drc_windows: {run}: {len(clips)} clips, {len(boxes)} distinct windows")

union = set().union(*seen.values())
print(f"drc_windows: {len(union)} distinct windows over {len(seen)} runs")
