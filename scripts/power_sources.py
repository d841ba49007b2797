#!/usr/bin/env python3
"""Power source points under the bump openings."""

import argparse
import re
import sys

sys.dont_write_bytecode = True
from check_floorplan import inside, read_outline  # noqa: E402


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units, corners = read_outline(text)
    section = re.search(r"^\s*SPECIALNETS\s+\d+\s*;(.*?)^\s*END\s+SPECIALNETS", text, re.M | re.S).group(1)
    straps = {}
    for statement in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        net = head.group(1)
        for layer, width, points in re.findall(
                r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*){2})",
                statement):
            (ax, ay), (bx, by) = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)", points)
            bx = ax if bx == "*" else bx
            by = ay if by == "*" else by
            if ax == bx:
                straps.setdefault((net, layer), []).append(
                    (int(ax) / units, int(width) / units, min(int(ay), int(by)) / units, max(int(ay), int(by)) / units))
    return corners, straps


def main():
    parser = argparse.ArgumentParser(description="Source points on the top straps under each bump opening")
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail, um")
    parser.add_argument("--opening", type=float, default=16.0, help="pad opening, um")
    parser.add_argument("--step", type=float, default=4.0, help="spacing of the points along a strap, um")
    parser.add_argument("--origin", type=float, nargs=2, metavar=("X", "Y"),
                        help="centre of one power bump, um; default: the lattice centred on the outline")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--volts", type=float, default=0.7, help="supply for the --vsrc files")
    parser.add_argument("--vsrc", help="also write PREFIX.NET.vsrc for the open-source drop analysis")
    parser.add_argument("-o", "--output", help="TOML lines to this file instead of the screen")
    args = parser.parse_args()

    print(f"power_sources: reading {args.def_file}", file=sys.stderr)
    try:
        corners, straps = read_def(args.def_file)
    except (OSError, AttributeError) as error:
        print(f"power_sources: FAIL: cannot read {args.def_file}: {error}", file=sys.stderr)
        return 1

    # Centre the power lattice on the outline's bounding box unless told where it lies, and put the
    # ground lattice half a pitch off it both ways
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    half = args.opening / 2
    if args.origin:
        origin = args.origin
    else:
        origin = [low + half + ((high - low - args.opening) % args.pitch) / 2
                  for low, high in ((min(xs), max(xs)), (min(ys), max(ys)))]
    along = [args.step * (k + 0.5) - half for k in range(int(args.opening / args.step))]
    lines = []
    failed = False
    for net, shift in ((args.power, 0.0), (args.ground, args.pitch / 2)):
        found = straps.get((net, args.layer), [])
        if not found:
            print(f"power_sources: FAIL: no {args.layer} straps on {net}", file=sys.stderr)
            return 1
        points = []
        bumps = 0
        y = min(ys) + (origin[1] + shift - min(ys)) % args.pitch
        while y + half <= max(ys):
            x = min(xs) + (origin[0] + shift - min(xs)) % args.pitch
            while x + half <= max(xs):
                if all(inside(corners, x + dx, y + dy) for dx in (-half, half) for dy in (-half, half)):
                    bumps += 1
                    under = [(strap[0], y + dy) for strap in found for dy in along
                             if abs(strap[0] - x) <= half and strap[2] <= y + dy <= strap[3]]
                    if not under:
                        print(f"power_sources: no {net} strap under the opening at {x:.1f} {y:.1f}", file=sys.stderr)
                        failed = True
                    points.extend(under)
                x += args.pitch
            y += args.pitch
        print(f"power_sources: {net}: {bumps} bumps, {len(points)} points", file=sys.stderr)
        lines.append(f"sources.{net} = [")
        lines.extend(f'    ["{args.layer}", {px:.3f}, {py:.3f}],' for px, py in points)
        lines.append("]")
        if args.vsrc:
            size = min(strap[1] for strap in found)
            volts = args.volts if net == args.power else 0.0
            with open(f"{args.vsrc}.{net}.vsrc", "w") as stream:
                for px, py in points:
                    stream.write(f"{px:.3f}, {py:.3f}, {size:.3f}, {volts}\n")

    header = [f"# Under [power]: points on the {args.layer} straps below each {args.opening:g} um bump opening,",
              f"# {args.pitch:g} um apart for each rail, power bumps centred at {origin[0]:.3f} {origin[1]:.3f} and",
              f"# ground bumps half a pitch off in x and y. Written by scripts/power_sources.py from the DEF."]
    text = "\n".join(header + lines) + "\n"
    if args.output:
        with open(args.output, "w") as stream:
            stream.write(text)
    else:
        sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
