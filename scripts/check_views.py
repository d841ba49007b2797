#!/usr/bin/env python3
# Hand-off view checks

import argparse
import concurrent.futures
import json
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "stencil_array"
CORNERS = {"slow": "ss", "fast": "ff"}

# Ports whose paths are compared one by one; every other port is compared by its slack
NAMED_PORTS = ["s0_axis_tdata[0]", "s0_axis_tvalid", "s1_axis_tuser[0]", "rst_n",
               "m0_axis_tdata[0]", "m0_axis_tvalid", "m1_axis_tlast", "m1_axis_tdata[11]"]

# The constraints written for the hand-off must time the block as the project constraints do.
# Both count port budgets from a register nearest the mean clock arrival. Where OpenROAD picks
# another register than the router's timer did, the comparison moves each port's slack by the
# difference of the two registers' arrivals; what is left is the timers' reading of one
# register's arrival, a few tenths of a picosecond.
CONSTRAINT_TOLERANCE_PS = 1.0

# Modes whose constraints OpenROAD cannot judge. With scan_en held at 1 it passes no clock edge
# through the clock gates, so in shift mode it finds the mean arrival among the ungated registers
# alone and picks another reference register than the sign-off timer. Their differences are
# reported, not failed.
UNJUDGED_MODES = {"shift": "OpenROAD passes no clock edge through a clock gate whose test enable is held at 1"}

# A timing model whose port slack lies further than this from the flat block's reading, either
# way, fails: 5 ps is under 1% of the period and under the smallest hold margin of the block.
MODEL_TOLERANCE_PS = 5.0

# Outline features finer than this are taken as touching
EPSILON = 1e-4


def say(message):
    print(f"check_views: {message}", flush=True)


def environment(threads):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    results = ROOT / "build" / DESIGN
    env = dict(os.environ)
    env.setdefault("DESIGN_NAME", DESIGN)
    env.setdefault("PLATFORM_DIR", f"{flow_home}/platforms/asap7")
    env.setdefault("RESULTS_DIR", str(results))
    env.setdefault("REPORTS_DIR", str(results / "reports"))
    env.setdefault("FLOW_DIR", str(ROOT / "flow"))
    env["THREADS"] = str(threads)
    return env


def run_openroad(script, env, log, threads):
    command = ["openroad", "-threads", str(threads), "-no_splash", "-no_init", "-exit", str(script)]
    with open(log, "w") as stream:
        result = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT)
    text = Path(log).read_text(errors="replace")
    if result.returncode != 0 or re.search(r"^\[ERROR|^Error:", text, re.M):
        tail = "\n".join(text.splitlines()[-15:])
        raise RuntimeError(f"openroad failed on {script.name} (log {log}):\n{tail}")
    return text


# Outline

def def_outline(def_path):
    units = None
    with open(def_path, errors="replace") as stream:
        for line in stream:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.lstrip().startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                break
        else:
            raise RuntimeError(f"{def_path} has no DIEAREA")
    if units is None:
        raise RuntimeError(f"{def_path} has no UNITS line ahead of DIEAREA")
    points = [(numbers[i] / units, numbers[i + 1] / units) for i in range(0, len(numbers), 2)]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return points


def bands(points):
    """Rectangles inside and outside a rectilinear outline, one band between each two corner heights."""
    xs = [x for x, _ in points]
    box = (min(xs), min(y for _, y in points), max(xs), max(y for _, y in points))
    heights = sorted({y for _, y in points})
    inside, outside = [], []
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2
        crossings = []
        for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
            if x0 == x1 and min(y0, y1) < middle < max(y0, y1):
                crossings.append(x0)
        crossings.sort()
        edges = [box[0]] + crossings + [box[2]]
        for index, (left, right) in enumerate(zip(edges, edges[1:])):
            if right - left > EPSILON:
                (inside if index % 2 else outside).append((left, low, right, high))
    return box, inside, outside


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > EPSILON and height > EPSILON else 0.0


def covered_area(rects, region):
    """Area of the union of rects inside region, on a grid of their edges."""
    clipped = [(max(r[0], region[0]), max(r[1], region[1]), min(r[2], region[2]), min(r[3], region[3]))
               for r in rects if overlap(r, region) > 0]
    xs = sorted({value for r in clipped for value in (r[0], r[2])})
    ys = sorted({value for r in clipped for value in (r[1], r[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            centre = ((x0 + x1) / 2, (y0 + y1) / 2)
            if any(r[0] <= centre[0] <= r[2] and r[1] <= centre[1] <= r[3] for r in clipped):
                area += (x1 - x0) * (y1 - y0)
    return area


# Pin plan

def pin_layers():
    text = (ROOT / "flow" / "settings.tcl").read_text()
    horizontal = re.search(r"set pin_layer_horizontal (\S+)", text).group(1)
    vertical = re.search(r"set pin_layer_vertical (\S+)", text).group(1)
    return horizontal, vertical


def vertical_track(x):
    return 0.012 + round((x - 0.012) / 0.048) * 0.048


def planned(name, box, notch_y):
    """Edge, layer and span of a pin as flow/pins.tcl places it."""
    horizontal, vertical = pin_layers()
    width = box[2]
    middle = width / 2
    bit = re.match(r"scan_(in|out)\[(\d+)\]$", name)
    if name == "core_clk":
        x = vertical_track(middle)
        return "south", vertical, (x - 0.048, x + 0.048)
    if bit:
        offset = -0.48 if bit.group(1) == "in" else 0.48
        x = vertical_track(width * (int(bit.group(2)) + 0.5) / 12 + offset)
        return "south", vertical, (x - 0.048, x + 0.048)
    if name in ("rst_n", "scan_en"):
        return "south", vertical, (middle - 20, middle + 20)
    if re.match(r"s[01]_axis_", name):
        return "west", horizontal, (box[1], box[3])
    if re.match(r"m[01]_axis_", name):
        return "east", horizontal, (box[1] + 2.0, notch_y - 2.0)
    return None


def edge_of(rect, box, notches):
    """The outline edge that a pin shape touches, with its position along that edge."""
    x0, y0, x1, y1 = rect
    for notch in notches:
        if abs(x1 - notch[0]) < EPSILON and notch[1] - EPSILON <= y0 and y1 <= notch[3] + EPSILON:
            return "notch", (y0 + y1) / 2
        if abs(y1 - notch[1]) < EPSILON and notch[0] - EPSILON <= x0 and x1 <= notch[2] + EPSILON:
            return "notch", (x0 + x1) / 2
    if abs(x0 - box[0]) < EPSILON:
        return "west", (y0 + y1) / 2
    if abs(y0 - box[1]) < EPSILON:
        return "south", (x0 + x1) / 2
    if abs(x1 - box[2]) < EPSILON:
        return "east", (y0 + y1) / 2
    if abs(y1 - box[3]) < EPSILON:
        return "north", (x0 + x1) / 2
    return "none", None


def netlist_ports(netlist):
    with open(netlist, errors="replace") as stream:
        head = stream.read(400000)
    start = head.index(f"module {DESIGN} ")
    body = head[start:head.index(");", start) + 20000]
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", body, re.M):
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            for index in range(min(high, low), max(high, low) + 1):
                ports.append((f"{name}[{index}]", direction))
        else:
            ports.append((name, direction))
    if not ports:
        raise RuntimeError(f"no ports of {DESIGN} found in {netlist}")
    return ports


def read_dump(path):
    macro, pins, blockages = None, {}, []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[0] == "macro":
            macro = {"name": fields[1], "type": fields[2], "width": float(fields[3]), "height": float(fields[4])}
        elif fields[0] == "pin":
            pin = pins.setdefault(fields[1], {"use": fields[2], "direction": fields[3], "shapes": []})
            pin["shapes"].append((fields[4], tuple(float(value) for value in fields[5:9])))
        elif fields[0] == "obs":
            blockages.append((fields[1], tuple(float(value) for value in fields[2:6])))
    return macro, pins, blockages


def check_lef(lef, def_path, netlist, work, env, label="views"):
    """Read the abstract back and hold it to the outline and the pin plan; returns (faults, figures)."""
    work.mkdir(parents=True, exist_ok=True)
    dump = work / f"{label}.lef.txt"
    run_env = dict(env, CHECK_LEF=str(lef), CHECK_OUT=str(dump))
    run_openroad(ROOT / "scripts" / "views_lef_dump.tcl", run_env, work / f"{label}.lef.log", 1)
    macro, pins, blockages = read_dump(dump)

    points = def_outline(def_path)
    box, inside, notches = bands(points)
    notch_y = min(n[1] for n in notches) if notches else box[3]
    faults = []

    # Size and class
    if macro["type"] != "BLOCK":
        faults.append(f"macro class {macro['type']}, not BLOCK")
    if abs(macro["width"] - (box[2] - box[0])) > EPSILON or abs(macro["height"] - (box[3] - box[1])) > EPSILON:
        faults.append(f"size {macro['width']} x {macro['height']} differs from the DEF's box {box}")

    # Nothing inside the notch
    for layer, rect in blockages:
        for notch in notches:
            if overlap(rect, notch) > 0:
                faults.append(f"blockage on {layer} {rect} reaches {overlap(rect, notch):.4f} um2 into the notch {notch}")
    for name, pin in pins.items():
        for layer, rect in pin["shapes"]:
            for notch in notches:
                if overlap(rect, notch) > 0:
                    faults.append(f"pin {name} on {layer} {rect} lies in the notch {notch}")

    # Every routing layer blocked over the whole L
    l_area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in inside)
    coverage = {}
    for layer in [f"M{index}" for index in range(1, 10)]:
        rects = [rect for name, rect in blockages if name == layer]
        coverage[layer] = sum(covered_area(rects, piece) for piece in inside) / l_area
        if coverage[layer] < 1 - 1e-6:
            faults.append(f"blockage on {layer} covers {100 * coverage[layer]:.2f} % of the L")

    # Ports and pins agree
    ports = dict(netlist_ports(netlist))
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signal_pins)):
        faults.append(f"port {name} has no pin in the abstract")
    for name in sorted(set(signal_pins) - set(ports)):
        faults.append(f"pin {name} is no port of the netlist")

    # Each pin on its planned edge, layer and span
    table = []
    for name in sorted(signal_pins):
        pin = signal_pins[name]
        plan = planned(name, box, notch_y)
        if plan is None:
            faults.append(f"pin {name} has no place in the pin plan")
            continue
        edge, layer, (low, high) = plan
        if len(pin["shapes"]) != 1:
            faults.append(f"pin {name} has {len(pin['shapes'])} shapes, not one")
        for shape_layer, rect in pin["shapes"]:
            found, position = edge_of(rect, box, notches)
            if found == "none":
                faults.append(f"pin {name} {rect} touches no edge of the outline, planned {edge}")
            elif found != edge:
                faults.append(f"pin {name} {rect} lies on the {found} edge, planned {edge}")
            elif not low - EPSILON <= position <= high + EPSILON:
                faults.append(f"pin {name} at {position:.3f} um along the {edge} edge, planned {low:.3f} to {high:.3f}")
            if shape_layer != layer:
                faults.append(f"pin {name} on {shape_layer}, planned {layer}")
            table.append({"pin": name, "direction": ports.get(name, pin["direction"]).lower(), "edge": found,
                          "layer": shape_layer, "position": position, "rect": rect})

    # Supply pins on M9 alone, inside the L
    supplies = {}
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if layers != ["M9"]:
            faults.append(f"supply pin {name} has shapes on {layers}, planned M9 alone")
        centres = sorted({round((rect[0] + rect[2]) / 2, 3) for _, rect in pin["shapes"]})
        pitch = min((b - a for a, b in zip(centres, centres[1:])), default=0.0)
        widths = sorted({round(rect[2] - rect[0], 3) for _, rect in pin["shapes"]})
        supplies[name] = {"straps": len(pin["shapes"]), "pitch": pitch, "widths": widths,
                          "first": centres[0] if centres else None, "last": centres[-1] if centres else None}
    for name in ("VDD", "VSS"):
        if name not in supplies:
            faults.append(f"supply pin {name} missing")

    figures = {"box": box, "outline": points, "inside": inside, "notches": notches, "pins": table,
               "supplies": supplies, "coverage": coverage, "blockages": len(blockages),
               "signal_pins": len(signal_pins)}
    return faults, figures


def check_gds(gds, points):
    """Shapes of the merged layout inside the notch by layer, and the same query on a probe box inside the L."""
    import klayout.db as kdb
    box, inside, notches = bands(points)
    layout = kdb.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    scale = 1 / layout.dbu

    def shapes_in(rect):
        query = kdb.Box(*(round(value * scale) for value in rect))
        interior = kdb.Region(query.enlarged(-1, -1))
        found = {}
        for index in layout.layer_indexes():
            region = kdb.Region(top.begin_shapes_rec_overlapping(index, query)) & interior
            if not region.is_empty():
                info = layout.get_info(index)
                found[f"{info.layer}/{info.datatype}"] = region.area() / scale / scale
        return found

    found = {}
    for notch in notches:
        found.update(shapes_in(notch))
    probe = shapes_in((box[0] + 10, box[1] + 10, box[0] + 20, box[1] + 20))

    # Count the SRAM placements and the shapes of the SRAM's own cell
    macros = {}
    for cell in layout.each_cell():
        if cell.name.startswith("fakeram"):
            shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
            placements = sum(1 for instance in top.each_inst() if instance.cell.name == cell.name)
            macros[cell.name] = {"shapes": shapes, "placements": placements}
    return {"found": found, "probe_layers": len(probe), "top": top.name, "macros": macros}


def mutate_lef(lef, target, figures, kind):
    """A copy of the abstract with one fault put in, for the checker's own test."""
    text = Path(lef).read_text()
    notch = figures["notches"][0]
    if kind == "pin_in_notch":
        name = "m0_axis_tvalid"
        block = re.search(r"(  PIN m0_axis_tvalid\n.*?RECT\s+)([^;]+)(;)", text, re.S)
        x = (notch[0] + notch[2]) / 2
        y = (notch[1] + notch[3]) / 2
        text = text[:block.start(2)] + f"{x:.3f} {y:.3f} {x + 0.084:.3f} {y + 0.024:.3f} " + text[block.end(2):]
        expect = f"pin {name} on M4"
    elif kind == "blockage_in_notch":
        block = re.search(r"(    LAYER M5 ;\n\s+RECT\s+)([^;]+)(;)", text[text.index("  OBS"):])
        start = text.index("  OBS") + block.start(2)
        end = text.index("  OBS") + block.end(2)
        x0, y0, x1, y1 = (float(value) for value in text[start:end].split())
        text = text[:start] + f"{x0:g} {y0:g} {x1:g} {y1 + 5:g} " + text[end:]
        expect = "blockage on M5"
    elif kind == "pin_wrong_layer":
        block = re.search(r"(  PIN s0_axis_tvalid\n.*?LAYER )(M4)( ;)", text, re.S)
        text = text[:block.start(2)] + "M5" + text[block.end(2):]
        expect = "pin s0_axis_tvalid on M5, planned M4"
    elif kind == "pin_on_notch_edge":
        block = re.search(r"(  PIN m1_axis_tlast\n.*?RECT\s+)([^;]+)(;)", text, re.S)
        x = notch[0] - 0.084
        text = text[:block.start(2)] + f"{x:.3f} {notch[1] + 10:.3f} {notch[0]:.3f} {notch[1] + 10.024:.3f} " + text[block.end(2):]
        expect = "lies on the notch edge, planned east"
    else:
        raise ValueError(kind)
    Path(target).write_text(text)
    return expect


# Timing

def write_wrapper(netlist, target):
    ports = netlist_ports(netlist)
    names, declarations = [], []
    seen = set()
    for name, direction in ports:
        base = name.split("[")[0]
        if base in seen:
            continue
        seen.add(base)
        bits = [int(n.split("[")[1][:-1]) for n, _ in ports if n.split("[")[0] == base and "[" in n]
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        names.append(base)
        declarations.append(f"  {direction} {width}{base};")
    lines = [f"module {DESIGN}_wrapper ({', '.join(names)});"] + declarations
    lines.append(f"  {DESIGN} u_block ({', '.join(f'.{n}({n})' for n in names)});")
    lines.append("endmodule")
    Path(target).write_text("// Wrapper for timing the block's model, written by scripts/check_views.py\n"
                            + "\n".join(lines) + "\n")


def timing_session(job, env, work, threads):
    name, view, corner, sdc, extra = job
    out = work / f"{name}.tsv"
    run_env = dict(env, THREADS=str(threads), CHECK_VIEW=view, CHECK_CORNER=corner, CHECK_SDC=str(sdc), CHECK_OUT=str(out),
                   CHECK_PORTS=" ".join("{" + port + "}" for port in NAMED_PORTS), **extra)
    say(f"timing {name}: {view} at {corner} with {Path(sdc).name}")
    text = run_openroad(ROOT / "scripts" / "views_timing.tcl", run_env, work / f"{name}.log", threads)
    rows = {}
    for line in out.read_text().splitlines()[1:]:
        port, direction, side, slack, arrival = line.split("\t")
        rows[(port, side)] = {"direction": direction, "slack": number(slack), "arrival": number(arrival)}
    if not rows:
        raise RuntimeError(f"timing {name}: no ports reported")
    latency = re.findall(r"^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency", text, re.M)
    return name, {"rows": rows, "latency": latency}


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    # Unconstrained ports read as a huge slack
    return value if math.isfinite(value) and abs(value) < 1e20 else None


def model_latency(lib):
    """The clock tree delays that a model carries, at the smallest clock transition of its table."""
    text = Path(lib).read_text()
    latency = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        block = re.search(kind + r";.*?cell_rise\([^)]*\)\s*\{\s*values\(\"([^\"]+)\"", text, re.S)
        fall = re.search(kind + r";.*?cell_fall\([^)]*\)\s*\{\s*values\(\"([^\"]+)\"", text, re.S)
        if not block or not fall:
            raise RuntimeError(f"{lib} has no {kind} table")
        latency[kind] = (float(block.group(1).split(",")[0]), float(fall.group(1).split(",")[0]))
    return latency


def handoff_reference(sdc):
    """The register clock pin that the hand-off constraints count their port delays from."""
    match = re.search(r"register nearest the tree's mean \((\S+/CLK)\)", Path(sdc).read_text())
    if not match:
        raise RuntimeError(f"{sdc} names no reference register in its header")
    return match.group(1)


def reference_shift(path, direction, side):
    """How much the hand-off constraints should move a port's slack, given the two references.

    Both constraint files count each port delay from the clock arrival at a register nearest
    the mean arrival, late for -max and early for -min. Where the two timers pick different
    registers, an input's setup slack moves by minus the late difference and its hold slack by
    the early difference; an output's by the late difference and minus the early one."""
    rows = {}
    for line in Path(path).read_text().splitlines():
        which, pin, early, late = line.split("\t")
        rows[which] = (pin, float(early), float(late))
    early = rows["views"][1] - rows["project"][1]
    late = rows["views"][2] - rows["project"][2]
    if direction == "input":
        return -late if side == "max" else early
    return late if side == "max" else -early


def check_timing(views, work, env, threads, func_sdc):
    work.mkdir(parents=True, exist_ok=True)
    wrapper = work / f"{DESIGN}_wrapper.v"
    write_wrapper(views / f"{DESIGN}.v", wrapper)
    flat = {"CHECK_NETLIST": str(views / f"{DESIGN}.v"), "CHECK_SPEF": str(views / f"{DESIGN}.spef")}
    jobs = []
    for corner, tag in CORNERS.items():
        for mode in ("func", "shift"):
            reference = handoff_reference(views / f"{DESIGN}.{mode}.{tag}.sdc")
            project_sdc = func_sdc if mode == "func" else ROOT / "constraints" / f"{DESIGN}.{mode}.sdc"
            jobs.append((f"flat_{mode}_{tag}_project", "flat", corner, project_sdc,
                         dict(flat, CHECK_REFERENCE=reference)))
            jobs.append((f"flat_{mode}_{tag}_views", "flat", corner, views / f"{DESIGN}.{mode}.{tag}.sdc", flat))
        model = {"CHECK_LEF": str(views / f"{DESIGN}.lef"), "CHECK_MODEL": str(views / f"{DESIGN}_{tag}.lib"),
                 "CHECK_WRAPPER": str(wrapper)}
        jobs.append((f"model_func_{tag}", "model", corner, views / f"{DESIGN}.func.{tag}.sdc", model))

    # Run two sessions at a time, each on half of the threads
    sessions = {}
    each = max(1, threads // 2)
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for name, result in pool.map(lambda job: timing_session(job, env, work, each), jobs):
            sessions[name] = result

    faults, comparisons = [], []
    for corner, tag in CORNERS.items():
        for mode in ("func", "shift"):
            project = sessions[f"flat_{mode}_{tag}_project"]["rows"]
            written = sessions[f"flat_{mode}_{tag}_views"]["rows"]
            reference = work / f"flat_{mode}_{tag}_project.tsv.reference"
            if not reference.is_file():
                raise RuntimeError(f"{reference} not written")
            pins = [line.split("\t")[:2] for line in reference.read_text().splitlines()]
            if pins[0][1] != pins[1][1] and mode not in UNJUDGED_MODES:
                say(f"constraints {mode} {tag}: OpenROAD counts the project's budgets from {pins[0][1]}, "
                    f"the hand-off constraints from {pins[1][1]}; the comparison allows for the difference")
            worst = 0.0
            for key, row in project.items():
                other = written.get(key)
                if other is None or (row["slack"] is None) != (other["slack"] is None):
                    faults.append(f"{mode} {tag}: {key[0]} {key[1]} timed under one constraint file only")
                    continue
                if row["slack"] is None:
                    continue
                # scan_en is held by case analysis in functional mode and counts from no register
                shift = 0.0
                if mode not in UNJUDGED_MODES and key[0] != "scan_en":
                    shift = reference_shift(reference, row["direction"], key[1])
                difference = other["slack"] - row["slack"] - shift
                worst = max(worst, abs(difference))
                if abs(difference) > CONSTRAINT_TOLERANCE_PS and mode not in UNJUDGED_MODES:
                    faults.append(f"{mode} {tag}: {key[0]} {key[1]} slack {other['slack']:.2f} ps with the hand-off "
                                  f"constraints, {row['slack']:.2f} ps with the project's")
            comparisons.append({"what": "constraints", "mode": mode, "corner": tag, "worst": worst,
                                "judged": mode not in UNJUDGED_MODES})

        project = sessions[f"flat_func_{tag}_project"]["rows"]
        model = sessions[f"model_func_{tag}"]["rows"]
        worst = {"max": (0.0, None), "min": (0.0, None)}
        for key, row in project.items():
            port, side = key
            if not re.match(r"(s[01]|m[01])_axis_|rst_n", port) or row["slack"] is None:
                continue
            other = model.get(key)
            if other is None or other["slack"] is None:
                faults.append(f"func {tag}: {port} {side} untimed through the model")
                continue
            difference = other["slack"] - row["slack"]
            if abs(difference) > abs(worst[side][0]):
                worst[side] = (difference, port)
            if abs(difference) > MODEL_TOLERANCE_PS:
                faults.append(f"func {tag}: {port} {'setup' if side == 'max' else 'hold'} slack {other['slack']:.2f} ps "
                              f"through the model, {row['slack']:.2f} ps flat")
        ports = []
        for port in NAMED_PORTS:
            entry = {"port": port}
            for side in ("max", "min"):
                entry[side] = {label: sessions[name]["rows"].get((port, side))
                               for label, name in (("project", f"flat_func_{tag}_project"),
                                                   ("views", f"flat_func_{tag}_views"),
                                                   ("model", f"model_func_{tag}"))}
            ports.append(entry)
        comparisons.append({"what": "model", "corner": tag, "worst": worst, "ports": ports,
                            "latency": model_latency(views / f"{DESIGN}_{tag}.lib"),
                            "flat_latency": sessions[f"flat_func_{tag}_project"]["latency"]})
    return faults, comparisons


# Reports

def compress(names):
    """Bus bits as ranges: m0_axis_tdata[15:0]."""
    groups = {}
    for name in names:
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        groups.setdefault(base, []).append(bit)
    parts = []
    for base, bits in groups.items():
        if bits == [None]:
            parts.append(base)
            continue
        bits.sort()
        runs, start = [], bits[0]
        for previous, bit in zip(bits, bits[1:] + [None]):
            if bit != previous + 1:
                runs.append((start, previous))
                start = bit
        parts.extend(f"{base}[{high}:{low}]" if high != low else f"{base}[{low}]" for low, high in reversed(runs))
    return parts


def bit_order(pins):
    """How a bus's bits follow each other along the edge."""
    bits = sorted((int(re.search(r"\[(\d+)\]$", p["pin"]).group(1)), p["position"]) for p in pins if "[" in p["pin"])
    if len(bits) < 2:
        return ""
    steps = [b[1] - a[1] for a, b in zip(bits, bits[1:])]
    pitch = f"{abs(steps[0]):.3f} um apart" if max(steps) - min(steps) < 1e-3 else "uneven"
    if all(step > 0 for step in steps):
        return f"bit 0 first, {pitch}"
    if all(step < 0 for step in steps):
        return f"bit 0 last, {pitch}"
    return "mixed"


def pin_table(figures, run):
    rows = {}
    for pin in figures["pins"]:
        base = re.sub(r"\[\d+\]$", "", pin["pin"])
        key = (pin["edge"], pin["layer"], base)
        rows.setdefault(key, []).append(pin)
    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    lines = [f".. Generated by scripts/check_views.py from the abstract of run {run}; rerun it to refresh.",
             "",
             ".. list-table:: Pins by edge and layer",
             "   :header-rows: 1",
             "",
             "   * - Edge",
             "     - Layer",
             "     - Pins",
             "     - Direction",
             "     - Position along the edge (um)",
             "     - Bit order"]
    for key in sorted(rows, key=lambda k: (order.get(k[0], 9), min(p["position"] for p in rows[k]))):
        pins = rows[key]
        names = compress(sorted((p["pin"] for p in pins), key=lambda n: (re.sub(r"\[\d+\]$", "", n),
                                int(re.search(r"\[(\d+)\]$", n).group(1)) if "[" in n else 0)))
        low = min(p["position"] for p in pins)
        high = max(p["position"] for p in pins)
        where = f"{low:.3f}" if abs(high - low) < EPSILON else f"{low:.3f} to {high:.3f}"
        lines += [f"   * - {key[0]}", f"     - {key[1]}", f"     - ``{', '.join(names)}``",
                  f"     - {pins[0]['direction']}", f"     - {where}", f"     - {bit_order(pins)}".rstrip()]
    return "\n".join(lines)


def replace_between(path, begin, end, text):
    content = Path(path).read_text()
    if begin not in content or end not in content:
        raise RuntimeError(f"{path} lacks the markers '{begin}' and '{end}'")
    head, rest = content.split(begin, 1)
    _, tail = rest.split(end, 1)
    Path(path).write_text(head + begin + "\n\n" + text + "\n\n" + end + tail)


def slack_text(row):
    return "n/a" if row is None or row["slack"] is None else f"{row['slack']:+.1f}"


def arrival_text(row):
    return "n/a" if row is None or row["arrival"] is None else f"{row['arrival']:.1f}"


def record(results, run):
    lef = results["lef"]
    figures = lef["figures"]
    box = figures["box"]
    notch = figures["notches"][0] if figures["notches"] else None
    lines = [f".. Generated by scripts/check_views.py from the views of run {run}; rerun it to refresh.", ""]

    lines += ["Abstract read back", "~~~~~~~~~~~~~~~~~~", ""]
    lines.append(f"The abstract was read by OpenROAD on the kit's technology LEF and held to the outline of the final DEF, "
                 f"a {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um box"
                 + (f" with the notch from x {notch[0]:.3f} to {notch[2]:.3f} um and y {notch[1]:.3f} to {notch[3]:.3f} um."
                    if notch else "."))
    lines.append("")
    lines += [".. code-block:: text", ""]
    lines.append(f"   signal pins {figures['signal_pins']}, blockage rectangles {figures['blockages']}")
    lines.append("   blockage cover of the L: " + ", ".join(f"{k} {100 * v:.1f}%" for k, v in figures["coverage"].items()))
    for name, supply in figures["supplies"].items():
        lines.append(f"   {name}: {supply['straps']} M9 straps, {'/'.join(str(w) for w in supply['widths'])} um wide, "
                     f"{supply['pitch']:.3f} um apart, x {supply['first']} to {supply['last']}")
    lines.append(f"   faults: {len(lef['faults'])}")
    for fault in lef["faults"]:
        lines.append(f"   FAULT {fault}")
    gds = results.get("gds")
    if gds:
        lines.append(f"   merged GDS, top cell {gds['top']}: "
                     + ("no shape inside the notch" if not gds["found"] else
                        "shapes inside the notch on " + ", ".join(f"{k} ({v:.3f} um2)" for k, v in gds["found"].items()))
                     + f"; a 10 um probe box inside the L holds shapes on {gds['probe_layers']} layers")
        for name, macro in gds["macros"].items():
            lines.append(f"   merged GDS, SRAM cell {name}: {macro['placements']} placements, {macro['shapes']} shapes of its own"
                         + ("" if gds["kit_sram_layouts"] else " (the kit has no layout for it)"))
    lines.append("")

    selftest = results.get("selftest")
    if selftest:
        lines += ["Checker on bad abstracts", "~~~~~~~~~~~~~~~~~~~~~~~~", ""]
        lines += [".. list-table::", "   :header-rows: 1", "", "   * - Fault put in", "     - Checker's first fault line", "     - Caught"]
        for case in selftest:
            lines += [f"   * - {case['kind'].replace('_', ' ')}", f"     - ``{case['first']}``", f"     - {'yes' if case['caught'] else 'NO'}"]
        lines.append("")

    timing = results.get("timing")
    if timing:
        lines += ["Constraints and models against the flat block", "~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~", ""]
        lines.append("Each column comes from its own OpenROAD session with one corner loaded. Project is the flat "
                     "routed netlist with the delivered SPEF and constraints/stencil_array.func.sdc. Views is the same "
                     "block with the delivered constraints of that corner, and model the wrapper around the timing "
                     "model with the delivered constraints. Clock to output is the latest (setup row) or earliest "
                     "(hold row) arrival at the output port from the clock edge at the core_clk pin, with the "
                     "constraints' 10 fF load.")
        lines.append("")
        for comparison in timing["comparisons"]:
            if comparison["what"] != "model":
                continue
            tag = comparison["corner"]
            latency = comparison["latency"]
            lines += [f".. list-table:: Functional mode at {tag.upper()}, slack and clock to output in ps", "   :header-rows: 1", "",
                      "   * - Port", "     - Check", "     - Project", "     - Views", "     - Model",
                      "     - Model minus project", "     - Clock to output, project", "     - Clock to output, model"]
            for entry in comparison["ports"]:
                for side, check in (("max", "setup"), ("min", "hold")):
                    rows = entry[side]
                    if rows["project"] is None or rows["project"]["slack"] is None:
                        continue
                    difference = "n/a"
                    if rows["model"] and rows["model"]["slack"] is not None:
                        difference = f"{rows['model']['slack'] - rows['project']['slack']:+.1f}"
                    lines += [f"   * - {entry['port']}", f"     - {check}", f"     - {slack_text(rows['project'])}",
                              f"     - {slack_text(rows['views'])}", f"     - {slack_text(rows['model'])}",
                              f"     - {difference}"]
                    if rows["project"]["direction"] == "output":
                        lines += [f"     - {arrival_text(rows['project'])}", f"     - {arrival_text(rows['model'])}"]
                    else:
                        lines += ["     -", "     -"]
            lines.append("")
            worst = comparison["worst"]
            lines.append(f"Over every stream port and rst_n at {tag.upper()}, the model's setup slack differs from the flat "
                         f"block's by at most {worst['max'][0]:+.1f} ps ({worst['max'][1]}) and its hold slack by at most "
                         f"{worst['min'][0]:+.1f} ps ({worst['min'][1]}). The model carries a clock tree delay of "
                         f"{latency['min_clock_tree_path'][0]:.1f} ps (min) to {latency['max_clock_tree_path'][0]:.1f} ps "
                         f"(max) for a rising clock with no transition at the core_clk pin.")
            lines.append("")
        lines += [".. code-block:: text", ""]
        for comparison in timing["comparisons"]:
            if comparison["what"] == "constraints":
                note = "" if comparison["judged"] else ", not judged"
                lines.append(f"   {comparison['mode']:5} {comparison['corner']}: delivered against project constraints, "
                             f"largest slack difference over all ports {comparison['worst']:.2f} ps{note}")
        lines.append(f"   faults: {len(timing['faults'])}")
        for fault in timing["faults"]:
            lines.append(f"   FAULT {fault}")
        lines.append("")
    return "\n".join(lines)


# Commands

def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the routed block.")
    parser.add_argument("command", choices=["lef", "selftest", "timing", "all"])
    parser.add_argument("--views", type=Path, default=ROOT / "build" / DESIGN / "views")
    parser.add_argument("--def", dest="def_path", type=Path, default=ROOT / "build" / DESIGN / "7_final.def")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / DESIGN / "views_check")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--run", default=None, help="run name for the generated text")
    parser.add_argument("--record", type=Path, help="run record whose generated section is renewed")
    parser.add_argument("--integration", type=Path, help="integration notes whose pin table is renewed")
    parser.add_argument("--func-sdc", type=Path, default=ROOT / "constraints" / f"{DESIGN}.func.sdc",
                        help="the project's functional-mode constraints that the block was built with")
    options = parser.parse_args()

    for tool in ("openroad",):
        if shutil.which(tool) is None:
            say(f"FAIL: {tool} is not on the PATH")
            return 1
    for path in [options.views / f"{DESIGN}.lef", options.views / f"{DESIGN}.v", options.def_path]:
        if not path.exists():
            say(f"FAIL: {path} is missing")
            return 1

    env = environment(options.threads)
    options.work.mkdir(parents=True, exist_ok=True)
    results_file = options.work / "results.json"
    results = json.loads(results_file.read_text()) if results_file.exists() and options.command != "all" else {}
    failed = False

    if options.command in ("lef", "all"):
        say(f"reading back {options.views / (DESIGN + '.lef')}")
        faults, figures = check_lef(options.views / f"{DESIGN}.lef", options.def_path, options.views / f"{DESIGN}.v",
                                    options.work, env)
        for fault in faults:
            say(f"FAULT {fault}")
        say(f"abstract: {figures['signal_pins']} signal pins, {len(faults)} faults")
        gds_path = options.views / f"{DESIGN}.gds"
        if gds_path.exists():
            say(f"reading {gds_path} for shapes inside the notch")
            gds = check_gds(gds_path, figures["outline"])
            results["gds"] = gds
            for layer, area in gds["found"].items():
                faults.append(f"merged GDS has {area:.4f} um2 on layer {layer} inside the notch")
            if not gds["probe_layers"]:
                faults.append("merged GDS shows no shape in a 10 um probe box inside the L, so its notch query proves nothing")
            # The kit ships the SRAM as an abstract only, so its cell can only be empty where the kit has no layout
            kit_layouts = sorted(Path(env["PLATFORM_DIR"], "gds").glob("fakeram*"))
            gds["kit_sram_layouts"] = [path.name for path in kit_layouts]
            if not gds["macros"]:
                faults.append("merged GDS has no SRAM cell")
            for name, macro in gds["macros"].items():
                if macro["shapes"] == 0 and kit_layouts:
                    faults.append(f"merged GDS cell {name} is empty although the kit has {gds['kit_sram_layouts']}")
            say(f"merged GDS: {len(gds['found'])} layers inside the notch, {gds['probe_layers']} in the probe box, "
                f"SRAM cells {gds['macros']}")
        else:
            faults.append(f"{gds_path} is missing")
        results["lef"] = {"faults": faults, "figures": figures}
        failed |= bool(faults)

    if options.command in ("selftest", "all"):
        say("putting faults into copies of the abstract")
        clean_faults, figures = check_lef(options.views / f"{DESIGN}.lef", options.def_path,
                                          options.views / f"{DESIGN}.v", options.work / "selftest", env, "clean")
        cases = []
        for kind in ("pin_in_notch", "blockage_in_notch", "pin_on_notch_edge", "pin_wrong_layer"):
            target = options.work / "selftest" / f"{kind}.lef"
            expect = mutate_lef(options.views / f"{DESIGN}.lef", target, figures, kind)
            faults, _ = check_lef(target, options.def_path, options.views / f"{DESIGN}.v",
                                  options.work / "selftest", env, kind)
            caught = any(expect in fault for fault in faults)
            cases.append({"kind": kind, "caught": caught, "faults": faults,
                          "first": faults[0] if faults else "no fault found"})
            say(f"self-test {kind}: {'caught' if caught else 'MISSED'} ({faults[0] if faults else 'no fault'})")
            failed |= not caught
        if clean_faults:
            say("self-test: the clean abstract has faults, so the self-test proves nothing")
            failed = True
        results["selftest"] = cases

    if options.command in ("timing", "all"):
        for path in [options.views / f"{DESIGN}.spef"] + [options.views / f"{DESIGN}_{tag}.lib" for tag in CORNERS.values()]:
            if not path.exists():
                say(f"FAIL: {path} is missing")
                return 1
        faults, comparisons = check_timing(options.views, options.work, env, options.threads, options.func_sdc)
        for fault in faults:
            say(f"FAULT {fault}")
        for comparison in comparisons:
            if comparison["what"] == "model":
                worst = comparison["worst"]
                say(f"model {comparison['corner']}: setup slack off by up to {worst['max'][0]:+.1f} ps, "
                    f"hold by up to {worst['min'][0]:+.1f} ps")
            else:
                note = "" if comparison["judged"] else f" (not judged: {UNJUDGED_MODES[comparison['mode']]})"
                say(f"constraints {comparison['mode']} {comparison['corner']}: up to {comparison['worst']:.2f} ps{note}")
        results["timing"] = {"faults": faults, "comparisons": comparisons}
        failed |= bool(faults)

    results_file.write_text(json.dumps(results, indent=1, default=str))
    run = options.run or "of this build"
    if options.record and "lef" in results:
        replace_between(options.record, ".. begin generated check", ".. end generated check", record(results, run))
        say(f"renewed the generated section of {options.record}")
    if options.integration and "lef" in results:
        replace_between(options.integration, ".. begin generated pin table", ".. end generated pin table",
                        pin_table(results["lef"]["figures"], run))
        say(f"renewed the pin table of {options.integration}")
    say("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
