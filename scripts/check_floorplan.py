#!/usr/bin/env python3
"""Floorplan and scan target check."""

import argparse
import glob
import os
import re
import sys

SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
SUPPLY_STRAP_LAYERS = {"M1", "M2", "M8", "M9"}
MACRO_ORIENTS = {"N", "FN"}
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP")


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"CLASS\s+BLOCK", body):
                blocks.add(name)
    return sizes, blocks


def section(text, name):
    found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}", text, re.M | re.S)
    if not found:
        raise ValueError(f"no {name} section")
    return [part for part in found.group(1).split(";") if part.strip()]


def read_outline(text):
    """DEF units and the die's corners in um, a box given as four corners."""
    units = int(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M).group(1))
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S).group(1)
    corners = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    if len(corners) == 2:
        (x0, y0), (x1, y1) = corners
        corners = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return units, corners


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units, corners = read_outline(text)

    components = {}
    for part in section(text, "COMPONENTS"):
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", part)
        spot = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", part)
        components[head.group(1)] = (head.group(2), (int(spot.group(2)) / units, int(spot.group(3)) / units,
                                                     spot.group(4), spot.group(1)) if spot else None)

    pins = {}
    for part in section(text, "PINS"):
        head = re.match(r"\s*-\s+(\S+)", part)
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", part):
            continue
        spot = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", part)
        layers = set(re.findall(r"\+\s*LAYER\s+(\w+)", part))
        pins[head.group(1)] = ((int(spot.group(2)) / units, int(spot.group(3)) / units) if spot else None, layers)

    nets = {}
    wire_layers = {}
    for part in section(text, "NETS"):
        head = re.match(r"\s*-\s+(\S+)", part)
        name = head.group(1)
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part.split("+")[0][head.end():])
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", part):
            wire_layers.setdefault(layer, 0)
            wire_layers[layer] += 1

    straps = {}
    for layer, width, x0, y0, x1, y1 in re.findall(
            r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+(?:STRIPE|FOLLOWPIN|RING)\s+"
            r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*([-\d*]+)\s+([-\d*]+)\s*\)",
            ";".join(section(text, "SPECIALNETS"))):
        if int(width) > 0:
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            straps.setdefault(layer, []).append(tuple(int(value) / units for value in (x0, y0, x1, y1)))
    return corners, components, pins, nets, wire_layers, straps


def polygon_area(corners):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]))) / 2


def inside(corners, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


class Check:
    def __init__(self, listed=()):
        self.misses = 0
        self.listed = set(listed)
        self.listed_misses = 0

    def result(self, name, passed, detail):
        # A listed miss must still miss, so that it leaves the list once it is mended
        if name in self.listed:
            if passed:
                print(f"check_floorplan: MISS {name}: {detail}; it is listed as a miss but passes")
                self.misses += 1
            else:
                print(f"check_floorplan: MISS (listed) {name}: {detail}")
                self.listed_misses += 1
            return
        print(f"check_floorplan: {'pass' if passed else 'MISS'} {name}: {detail}")
        if not passed:
            self.misses += 1


BUFFERS = ("BUF", "HB")


def trace_chains(components, pins, nets, chains):
    """Follow each chain from scan_in through SI and QN pins, and any buffers, to scan_out."""
    on_pin = {}
    port_net = {}
    for net, members in nets.items():
        for inst, pin in members:
            if inst == "PIN":
                port_net[pin] = net
            else:
                on_pin[(inst, pin)] = net

    def master(inst):
        return components[inst][0] if inst in components else ""

    def reach(net, end):
        """Scan inputs and the chain's end behind a net, through buffers and inverter pairs alone."""
        flops, found_end, queue, seen = [], False, [(net, 0)], set()
        while queue:
            current, inverted = queue.pop()
            if current is None or (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            found_end |= current == end and not inverted
            for inst, pin in nets[current]:
                if pin == "SI" and master(inst).startswith("SDF"):
                    flops.append(inst if not inverted else f"{inst} (inverted)")
                elif pin == "A" and master(inst).startswith(BUFFERS):
                    queue.append((on_pin.get((inst, "Y")), inverted))
                elif pin == "A" and master(inst).startswith("INV"):
                    queue.append((on_pin.get((inst, "Y")), 1 - inverted))
        return flops, found_end

    lengths = {}
    seen = set()
    faults = []
    for chain in range(chains):
        net = port_net.get(f"scan_in[{chain}]")
        end = port_net.get(f"scan_out[{chain}]")
        count = 0
        reached = False
        while net is not None:
            flops, reached = reach(net, end)
            if reached and not flops:
                break
            if len(flops) != 1 or reached:
                faults.append(f"chain {chain} forks or stops at net {net}")
                break
            if flops[0] in seen:
                faults.append(f"chain {chain} meets {flops[0]} twice")
                break
            seen.add(flops[0])
            count += 1
            net = on_pin.get((flops[0], "QN"))
        if not reached:
            faults.append(f"chain {chain} does not reach scan_out[{chain}]")
        lengths[chain] = count
    flops = {name for name, (cell, _) in components.items() if cell.startswith("SDF")}
    return lengths, flops - seen, faults


def scan_enable_loads(components, nets):
    """Pins reached from scan_en through buffers and inverter pairs, with the levels of the tree."""
    drives = {}
    for net, members in nets.items():
        for inst, pin in members:
            if pin == "Y":
                drives[inst] = net
    start = [net for net, members in nets.items() if ("PIN", "scan_en") in members]
    reached = set()
    queue = [(net, 0) for net in start]
    levels = 0
    while queue:
        levels += 1
        following = []
        for net, inverted in queue:
            for inst, pin in nets[net]:
                cell = components.get(inst, ("",))[0]
                if inst == "PIN":
                    continue
                if not inverted:
                    reached.add((inst, pin))
                if pin == "A" and inst in drives and cell.startswith(BUFFERS + ("INV",)):
                    following.append((drives[inst], inverted ^ cell.startswith("INV")))
        queue = following
    return reached, levels - 1


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", help="LEF files; default the kit's")
    parser.add_argument("--settings", action="append", default=[], help="flow settings that set the routing layers")
    parser.add_argument("--utilization", type=float, default=62.0, help="starting utilization over the L, %%")
    parser.add_argument("--growth", type=float, default=0.0,
                        help="points that later steps may add to the utilization (0 at the floorplan)")
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("--halo", type=float, default=1.0, help="macro keep-out, um")
    parser.add_argument("--chains", type=int, default=12)
    parser.add_argument("--slvt", type=float, default=28.0, help="largest SLVT share of cells, %%")
    parser.add_argument("--listed-miss", action="append", default=[], metavar="CHECK",
                        help="a check that is known to miss: reported, not counted, and counted if it passes")
    args = parser.parse_args()

    lefs = args.lef or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                     "platforms/asap7/lef/*.lef")))
    print(f"check_floorplan: reading {len(lefs)} LEF files and {args.def_file}")
    try:
        sizes, blocks = read_lef_sizes(lefs)
        corners, components, pins, nets, wire_layers, straps = read_def(args.def_file)
    except (OSError, ValueError, AttributeError) as error:
        print(f"check_floorplan: FAIL: {error}")
        return 1
    check = Check(args.listed_miss)

    # Outline and utilization over the L
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    area = polygon_area(corners)
    notch = len(corners) == 6
    check.result("outline", notch and abs(width / height - 2.0) < 0.05,
                 f"{len(corners)} corners, {width:.2f} x {height:.2f} um box, {area:.0f} um2")
    unknown = sorted({cell for cell, _ in components.values() if cell not in sizes})
    if unknown:
        check.result("cells known", False, f"no LEF size for {', '.join(unknown[:5])}")
    cell_area = sum(sizes[cell][0] * sizes[cell][1] for cell, _ in components.values()
                    if cell in sizes and not cell.startswith(NOT_LOGIC))
    utilization = 100.0 * cell_area / area
    low = args.utilization - args.tolerance
    high = args.utilization + args.tolerance + args.growth
    check.result("utilization", low <= utilization <= high,
                 f"{utilization:.1f}% of the L (cells and macros {cell_area:.0f} um2), allowed {low:.0f} to {high:.0f}%")

    # Notch edges, from the L's six corners
    if notch:
        inner = [(x, y) for x, y in corners if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
        notch_x, notch_y = inner[0] if inner else (max(xs), max(ys))
    else:
        notch_x, notch_y = max(xs), max(ys)

    # Placement inside the L, clear of the notch and the macro keep-outs
    macros = []
    outside = []
    for name, (cell, place) in components.items():
        if place is None:
            outside.append(name)
            continue
        w, h = sizes.get(cell, (0.0, 0.0))
        x, y, orient = place[:3]
        if orient in ("W", "E", "FW", "FE"):
            w, h = h, w
        box = (x, y, x + w, y + h)
        if cell in blocks:
            macros.append((name, cell, box, orient, place[3]))
        middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if not inside(corners, *middle):
            outside.append(name)
    check.result("placed inside the L", not outside,
                 f"{len(outside)} instances unplaced or outside" + (f", such as {outside[0]}" if outside else ""))
    orients = [name for name, _, _, orient, _ in macros if orient not in MACRO_ORIENTS]
    check.result("macro orientation", bool(macros) and not orients,
                 f"{len(macros)} macros, {len(orients)} not R0 or MY" + (f", such as {orients[0]}" if orients else ""))
    loose = [name for name, _, _, _, status in macros if status != "FIXED"]
    check.result("macros fixed", not loose, f"{len(loose)} macros not fixed")
    intruders = []
    for name, (cell, place) in components.items():
        if place is None or cell in blocks or cell.startswith(NOT_LOGIC):
            continue
        w, h = sizes.get(cell, (0.0, 0.0))
        x, y = place[0], place[1]
        for _, _, (mx0, my0, mx1, my1), _, _ in macros:
            if x < mx1 + args.halo and mx0 - args.halo < x + w and y < my1 + args.halo and my0 - args.halo < y + h:
                intruders.append(name)
                break
    check.result("macro keep-outs", not intruders,
                 f"{len(intruders)} cells within {args.halo} um of a macro" + (f", such as {intruders[0]}" if intruders else ""))

    # Pin sides
    def side(x, y):
        if abs(x - min(xs)) < 0.5:
            return "west"
        if abs(y - min(ys)) < 0.5:
            return "south"
        if abs(x - max(xs)) < 0.5 and y < notch_y:
            return "east"
        if notch and (abs(x - notch_x) < 0.5 and y > notch_y or abs(y - notch_y) < 0.5 and x > notch_x):
            return "notch"
        return "north"
    wanted = [(r"s[01]_axis_", "west"), (r"m[01]_axis_", "east"), (r"(core_clk|rst_n|scan_)", "south")]
    wrong = []
    for name, (spot, layers) in pins.items():
        rule = next((where for pattern, where in wanted if re.match(pattern, name)), None)
        found = side(*spot) if spot else "unplaced"
        if rule is None or found != rule:
            wrong.append(f"{name} on {found}")
    check.result("pin sides", bool(pins) and not wrong,
                 f"{len(pins)} pins, {len(wrong)} misplaced" + (f", such as {wrong[0]}" if wrong else ""))
    clock = pins.get("core_clk", (None, None))[0]
    centre = (min(xs) + max(xs)) / 2
    check.result("clock pin", clock is not None and abs(clock[0] - centre) <= 0.05 * width,
                 f"core_clk at x {clock[0]:.1f}, south edge middle {centre:.1f}" if clock else "core_clk unplaced")

    # Routing layers
    pin_layers = set().union(*(layers for _, layers in pins.values())) if pins else set()
    bad_wires = sorted(set(wire_layers) - SIGNAL_LAYERS)
    # Supply straps below M8 other than the rails may only join SRAM pins, inside an SRAM
    def over_macro(x0, y0, x1, y1):
        return any(mx0 <= min(x0, x1) and max(x0, x1) <= mx1 and my0 <= min(y0, y1) and max(y0, y1) <= my1
                   for _, _, (mx0, my0, mx1, my1), _, _ in macros)
    bad_straps = sorted(layer for layer, wires in straps.items() if layer not in SUPPLY_STRAP_LAYERS
                        and not all(over_macro(*wire) for wire in wires))
    check.result("signal layers", not bad_wires and pin_layers <= SIGNAL_LAYERS,
                 f"wires on {', '.join(sorted(wire_layers)) or 'no layer yet'}, pins on {', '.join(sorted(pin_layers))}")
    check.result("supply layers", {"M8", "M9"} <= set(straps) and not bad_straps,
                 f"mesh and rails on {', '.join(sorted(set(straps) & SUPPLY_STRAP_LAYERS))}, "
                 f"SRAM straps on {', '.join(sorted(set(straps) - SUPPLY_STRAP_LAYERS)) or 'none'}"
                 + (f", straps outside an SRAM on {', '.join(bad_straps)}" if bad_straps else ""))
    for path in args.settings:
        try:
            with open(path) as stream:
                settings = stream.read()
        except OSError as error:
            check.result("settings", False, str(error))
            continue
        tops = [top for line in settings.splitlines() if re.search(r"layer", line, re.I) and not line.lstrip().startswith("#")
                for top in re.findall(r"M\d+-(M\d+)", line)]
        tops += re.findall(r"MAX_ROUTING_LAYER\D+(M\d+)", settings)
        check.result(f"routing layers in {path}", bool(tops) and all(int(t[1:]) <= 7 for t in tops),
                     f"top layers {', '.join(tops) or 'not found'}")

    # Scan chains and scan enable
    lengths, left_out, faults = trace_chains(components, pins, nets, args.chains)
    for fault in faults[:5]:
        print(f"check_floorplan: {fault}")
    spread = max(lengths.values()) - min(lengths.values()) if lengths else 0
    check.result("scan chains", not faults and len(lengths) == args.chains and spread <= 1 and not left_out,
                 f"{len(lengths)} chains of {min(lengths.values(), default=0)} to {max(lengths.values(), default=0)} "
                 f"flops, {len(left_out)} scan flops outside them")
    reached, levels = scan_enable_loads(components, nets)
    enables = [(name, "SE") for name, (cell, _) in components.items() if cell.startswith(("SDF", "ICG"))]
    missing = [name for name, pin in enables if (name, pin) not in reached]
    check.result("scan enable", bool(enables) and not missing,
                 f"{len(enables) - len(missing)} of {len(enables)} SE pins under scan_en, {levels} buffer levels")

    # Threshold flavor share
    logic = [cell for cell, _ in components.values() if cell not in blocks and not cell.startswith(NOT_LOGIC)]
    slvt = sum(1 for cell in logic if cell.endswith("_SL"))
    share = 100.0 * slvt / max(1, len(logic))
    check.result("SLVT share", share <= args.slvt, f"{share:.1f}% of {len(logic)} cells, limit {args.slvt:.0f}%")

    print(f"check_floorplan: FIGURE utilization_pct {utilization:.1f}")
    print(f"check_floorplan: FIGURE slvt_share_pct {share:.1f}")
    listed = f" and {check.listed_misses} listed" if check.listed else ""
    print(f"check_floorplan: {'FAIL' if check.misses else 'PASS'} with {check.misses} misses{listed}")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
