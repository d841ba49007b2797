#!/usr/bin/env python3
"""Place each overflowing gcell of a global-route congestion report against the M9 strap columns.

Every M9 supply strap has an M2 to M9 stack under it at each rail of its net, so the gcell
column under a strap has fewer horizontal tracks. This report lists, for each gcell of the
congestion report, the nearest strap (net and centre, read from the DEF's special nets) and the
offset of the gcell's centre from it, and says how many gcells lie within the window given by
--west and --east around a strap centre, against the share of the core's width that the windows
cover (what chance alone would give).

  python3 scripts/overflow_columns.py build/stencil_array_r12/reports/5_route_congestion_repaired.rpt \\
      build/stencil_array_r12/7_final.def

It fails when the DEF holds no vertical M9 stripe, or when a violation of the report has no
bounding box that it can read.
"""
import argparse
import re
import sys


def strap_centres(def_path):
    """Centres (um) of the vertical M9 stripes of each special net, and the die's width (um)."""
    units = None
    die_width = None
    centres = {}
    net = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                xs = [int(v) for v in re.findall(r"\(\s*(-?\d+)\s+-?\d+\s*\)", line)]
                die_width = max(xs) - min(xs)
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                shape = re.search(r"(?:ROUTED|NEW)\s+M9\s+(\d+)\b.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)",
                                  line)
                if shape and net:
                    x = int(shape.group(2))
                    x2 = shape.group(4)
                    if x2 == "*" or int(x2) == x:
                        centres.setdefault(net, set()).add(x)
    if units is None or die_width is None:
        sys.exit(f"overflow_columns: no UNITS or DIEAREA line in {def_path}")
    if not centres:
        sys.exit(f"overflow_columns: no vertical M9 stripe in the special nets of {def_path}")
    return ({name: sorted(v / units for v in xs) for name, xs in centres.items()}, die_width / units)


def overflow_gcells(report_path):
    """(x0, y0, x1, y1, comment) of each violation of a congestion report."""
    with open(report_path) as handle:
        text = handle.read()
    blocks = text.split("violation type:")[1:]
    cells = []
    for block in blocks:
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", block)
        comment = re.search(r"comment:\s*(.*)", block)
        if not box:
            sys.exit(f"overflow_columns: a violation of {report_path} has no bounding box: {block.strip()[:120]}")
        cells.append((*map(float, box.groups()), comment.group(1).strip() if comment else ""))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="congestion report of the global router")
    parser.add_argument("def_file", help="DEF holding the M9 supply straps")
    parser.add_argument("--west", type=float, default=0.9, help="window west of a strap centre, um")
    parser.add_argument("--east", type=float, default=0.3, help="window east of a strap centre, um")
    args = parser.parse_args()

    centres, die_width = strap_centres(args.def_file)
    columns = sorted((x, name) for name, xs in centres.items() for x in xs)
    cells = overflow_gcells(args.report)
    inside = 0
    for x0, y0, x1, y1, comment in cells:
        middle = (x0 + x1) / 2
        x, name = min(columns, key=lambda column: abs(column[0] - middle))
        offset = middle - x
        near = -args.west <= offset <= args.east
        inside += near
        print(f"gcell x {x0:.2f}-{x1:.2f} y {y0:.2f}-{y1:.2f}  {comment}  nearest strap {name} {x:.2f} um, "
              f"offset {offset:+.2f} um{'  (in window)' if near else ''}")
    # Share of the width that the windows cover, overlaps counted once
    covered = 0.0
    reach = 0.0
    for x, _ in columns:
        low, high = max(x - args.west, reach), x + args.east
        if high > low:
            covered += high - low
        reach = max(reach, high)
    print(f"{inside} of {len(cells)} gcells within {args.west} um west and {args.east} um east of a strap centre; "
          f"the windows cover {100 * covered / die_width:.1f} % of the width ({len(columns)} straps)")


if __name__ == "__main__":
    main()
