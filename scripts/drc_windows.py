# DRC window coverage
#
# python3 scripts/drc_windows.py RUN_DIR [RUN_DIR ...]
# Counts the DRC windows of one or more sign-off runs, each run's drc/window*.gds clip being
# one window, and how many distinct windows the runs cover together. A clip keeps whole
# shapes that cross its edge, so a window is told apart by the median over its layers of
# each layer's lower left corner, to the nearest micron.

import glob
import os
import sys

import klayout.db as db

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
        corners = []
        for layer in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(layer))
            if region.count() < 100:
                continue
            box = region.bbox().to_dtype(layout.dbu)
            corners.append((box.left, box.bottom))
        if not corners:
            sys.exit(f"drc_windows: {clip} has no layer with 100 shapes or more")
        lefts = sorted(corner[0] for corner in corners)
        bottoms = sorted(corner[1] for corner in corners)
        boxes.add((round(lefts[len(lefts) // 2]), round(bottoms[len(bottoms) // 2])))
    seen[run] = boxes
    print(f"drc_windows: {run}: {len(clips)} clips, {len(boxes)} distinct windows")

union = set().union(*seen.values())
print(f"drc_windows: {len(union)} distinct windows over {len(seen)} runs")
