#!/usr/bin/env python3
"""Spare cell check."""

import argparse
import re
import sys
from collections import Counter

ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S",
          "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}
TURNED = {"W", "E", "FW", "FE"}

FLAVOR = "_ASAP7_75t_L"
FLOP = "SDFHx1"
FULL_GROUP = Counter({FLOP: 2, "NAND2xp33": 2, "NOR2xp33": 2, "INVx1": 2,
                      "AND2x2": 1, "OR2x2": 1, "XOR2xp5": 1, "AOI22xp33": 1,
                      "OAI22xp33": 1, "BUFx4": 1, "TIELOx1": 1, "TIEHIx1": 1})
FLOPLESS_GROUP = FULL_GROUP - Counter({FLOP: 2})

GATE_INPUTS = {"NAND2xp33": ("A", "B"), "NOR2xp33": ("A", "B"), "AND2x2": ("A", "B"),
               "OR2x2": ("A", "B"), "XOR2xp5": ("A", "B"), "INVx1": ("A",), "BUFx4": ("A",),
               "AOI22xp33": ("A1", "A2", "B1", "B2"), "OAI22xp33": ("A1", "A2", "B1", "B2")}
FLOP_INPUTS = ("CLK", "D", "SE", "SI")
TIE_OUTPUT = {"TIELOx1": "L", "TIEHIx1": "H"}

REGISTER = re.compile(r"(SDF|DFF|ICG)")
BUFFER = re.compile(r"(BUF|HB)")
SCAN_OUT = re.compile(r"scan_out(\[\d+\])?$")

COMPONENT_HEAD = re.compile(r"\s*-\s+(\S+)\s+(\S+)")
COMPONENT_PLACE = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
NET_HEAD = re.compile(r"\s*-\s+(\S+)")
NET_PIN = re.compile(r"\s*\(\s*(\S+)\s+(\S+)(?:\s+\+\s*SYNTHESIZED)?\s*\)")


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def kind_of(master):
    return master[:-len(FLAVOR)] if master.endswith(FLAVOR) else master


def input_pins(kind):
    return FLOP_INPUTS if kind == FLOP else GATE_INPUTS.get(kind, ())


def tie_inputs(kind):
    return ("D",) if kind == FLOP else GATE_INPUTS.get(kind, ())


# Inputs
def read_table(path):
    print(f"check_spares: reading spare table {path}")
    units = None
    spares = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#"):
                found = re.search(r"\((\d+) per um\)", line)
                if found:
                    units = int(found.group(1))
                continue
            if not line.strip():
                continue
            fields = line.split()
            if (len(fields) != 6 or fields[5] not in ORIENT
                    or not re.fullmatch(r"-?\d+", fields[3]) or not re.fullmatch(r"-?\d+", fields[4])):
                raise InputError(f"{path}:{number}: unreadable line: {line.strip()}")
            name = unescape(fields[0])
            if name in spares:
                raise InputError(f"{path}:{number}: {name} listed twice")
            spares[name] = {"group": fields[1], "master": fields[2], "x": int(fields[3]),
                            "y": int(fields[4]), "orient": ORIENT[fields[5]]}
    if units is None:
        raise InputError(f"{path}: no units in the header")
    if not spares:
        raise InputError(f"{path}: no spare cells")
    return units, spares


def read_in_use(path):
    print(f"check_spares: reading spares in use {path}")
    names = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 1:
                raise InputError(f"{path}:{number}: unreadable line: {line.strip()}")
            names.append(unescape(fields[0]))
    return names


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        print(f"check_spares: reading LEF {path}")
        with open(path) as stream:
            text = stream.read()
        found = 0
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
                found += 1
        if not found:
            raise InputError(f"{path}: no macro sizes")
    return sizes


def section(text, keyword, path):
    head = re.search(rf"^\s*{keyword}\s+(\d+)\s*;", text, re.M)
    if not head:
        raise InputError(f"{path}: no {keyword} section")
    end = text.find(f"END {keyword}", head.end())
    if end < 0:
        raise InputError(f"{path}: {keyword} section has no end")
    return int(head.group(1)), text[head.end():end]


def read_def(path):
    print(f"check_spares: reading DEF {path}")
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")

    # Components
    declared, body = section(text, "COMPONENTS", path)
    components = {}
    for statement in body.split(";"):
        if not statement.strip():
            continue
        head = COMPONENT_HEAD.match(statement)
        if not head:
            raise InputError(f"{path}: unreadable component: {statement.strip()[:80]}")
        place = COMPONENT_PLACE.search(statement)
        components[unescape(head.group(1))] = {
            "master": head.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None}
    if len(components) != declared:
        raise InputError(f"{path}: {len(components)} components read, {declared} declared")

    # Nets, with ports as pins of instance None
    declared, body = section(text, "NETS", path)
    net_pins = {}
    pin_net = {}
    for statement in body.split(";"):
        if not statement.strip():
            continue
        head = NET_HEAD.match(statement)
        if not head:
            raise InputError(f"{path}: unreadable net: {statement.strip()[:80]}")
        net = unescape(head.group(1))
        pins = []
        position = head.end()
        while True:
            found = NET_PIN.match(statement, position)
            if not found:
                break
            position = found.end()
            instance, pin = unescape(found.group(1)), unescape(found.group(2))
            if instance == "*":
                continue
            pins.append((None if instance == "PIN" else instance, pin))
        net_pins[net] = pins
        for pin in pins:
            pin_net[pin] = net
    if len(net_pins) != declared:
        raise InputError(f"{path}: {len(net_pins)} nets read, {declared} declared")
    return int(units.group(1)), components, net_pins, pin_net


def pin_text(pin):
    instance, name = pin
    return f"port {name}" if instance is None else f"{instance} {name}"


class SpareCheck:
    def __init__(self, spares, table_units, components, net_pins, pin_net, def_units, sizes, in_use):
        self.spares = spares
        self.scale = def_units / table_units
        self.components = components
        self.net_pins = net_pins
        self.pin_net = pin_net
        self.units = def_units
        self.sizes = sizes
        self.in_use = set(in_use)
        self.in_use_names = in_use
        self.faults = []
        self.groups = {}
        for name, spare in spares.items():
            self.groups.setdefault(spare["group"], []).append(name)

    def fault(self, rule, instance, detail):
        self.faults.append((rule, f"{rule}: {instance}: {detail}"))

    def centre(self, name):
        component = self.components[name]
        master = component["master"]
        if master not in self.sizes:
            raise InputError(f"no LEF size for {master} ({name})")
        width, height = self.sizes[master]
        if component["orient"] in TURNED:
            width, height = height, width
        return (component["x"] + width * self.units / 2, component["y"] + height * self.units / 2)

    def others(self, pin):
        net = self.pin_net.get(pin)
        if net is None:
            return None, []
        return net, [other for other in self.net_pins[net] if other != pin]

    # Site, orientation, master and status of every spare
    def check_sites(self):
        for name, spare in self.spares.items():
            component = self.components.get(name)
            if component is None:
                self.fault("missing", name, "not in the DEF")
                continue
            if component["master"] != spare["master"]:
                self.fault("master", name, f"{component['master']}, table {spare['master']}")
            if component["x"] is None:
                self.fault("moved", name, "not placed")
                continue
            want = (round(spare["x"] * self.scale), round(spare["y"] * self.scale))
            if (component["x"], component["y"]) != want:
                self.fault("moved", name, f"at {component['x']} {component['y']}, table {want[0]} {want[1]}")
            if component["orient"] != spare["orient"]:
                self.fault("orientation", name, f"{component['orient']}, table {spare['orient']}")
            if component["status"] != "FIXED":
                self.fault("not fixed", name, component["status"])

    # Names in the list in use
    def check_in_use(self):
        for name in self.in_use_names:
            if name not in self.spares:
                self.fault("unknown spare in use", name, "not in the spare table")

    # Distance from every register and clock gate to the nearest group cell
    def check_reach(self, reach):
        limit = reach * self.units
        buckets = {}
        cells = []
        for name in self.spares:
            component = self.components.get(name)
            if component is None or component["x"] is None:
                continue
            x, y = self.centre(name)
            cells.append((x, y))
            buckets.setdefault((int(x // limit), int(y // limit)), []).append((x, y))

        worst = (None, -1.0)
        registers = 0
        for name, component in self.components.items():
            if not REGISTER.match(component["master"]):
                continue
            registers += 1
            if component["x"] is None:
                self.fault("unplaced register", name, component["master"])
                continue
            x, y = self.centre(name)

            # Search the neighbouring buckets, which hold every cell within reach, then all cells
            column, row = int(x // limit), int(y // limit)
            near = [cell for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                    for cell in buckets.get((column + dx, row + dy), [])]
            distance = min((abs(x - cx) + abs(y - cy) for cx, cy in near), default=float("inf"))
            if distance > limit:
                distance = min((abs(x - cx) + abs(y - cy) for cx, cy in cells), default=float("inf"))
                where = f"{distance / self.units:.2f} um to the nearest group cell" if cells else "no group cell placed"
                self.fault("beyond reach", name, f"{where}, reach {reach:g} um")
            if distance > worst[1]:
                worst = (name, distance)
        if not registers:
            self.fault("no registers", "DEF", "no register or clock gate found")
        return registers, worst

    # Composition and presence of each group that holds an unused spare
    def check_groups(self):
        for group, names in sorted(self.groups.items()):
            if all(name in self.in_use for name in names):
                continue
            kinds = Counter(kind_of(self.spares[name]["master"]) for name in names)
            if kinds != FULL_GROUP and kinds != FLOPLESS_GROUP:
                expected = FULL_GROUP if kinds[FLOP] else FLOPLESS_GROUP
                missing = ", ".join(f"{kind} x{count}" for kind, count in sorted((expected - kinds).items()))
                extra = ", ".join(f"{kind} x{count}" for kind, count in sorted((kinds - expected).items()))
                self.fault("group composition", group, f"missing {missing or 'none'}, extra {extra or 'none'}")
            for name in names:
                if name not in self.components:
                    self.fault("incomplete group", group, f"{name} not in the DEF")

    # Ties, outputs and chain links of the unused spares
    def check_unused(self):
        for group, names in sorted(self.groups.items()):
            tie_nets = set()
            for name in names:
                kind = kind_of(self.spares[name]["master"])
                if kind in TIE_OUTPUT and name in self.components:
                    net = self.pin_net.get((name, TIE_OUTPUT[kind]))
                    if net is not None:
                        tie_nets.add(net)

            for name in names:
                if name in self.in_use or name not in self.components:
                    continue
                kind = kind_of(self.spares[name]["master"])
                for pin in tie_inputs(kind):
                    net = self.pin_net.get((name, pin))
                    if net not in tie_nets:
                        where = "no net" if net is None else f"net {net}"
                        self.fault("untied input", f"{name} {pin}", f"{where}, not a tie of group {group}")
                if kind in GATE_INPUTS:
                    net, loads = self.others((name, "Y"))
                    if loads:
                        self.fault("loaded output", f"{name} Y",
                                   f"net {net} reaches {', '.join(pin_text(pin) for pin in loads)}")
                elif kind in TIE_OUTPUT:
                    self.check_tie(group, name, TIE_OUTPUT[kind])
                elif kind == FLOP:
                    for pin in ("CLK", "SE", "SI"):
                        if not self.others((name, pin))[1]:
                            self.fault("unconnected", f"{name} {pin}", "no net or an empty net")
                    self.check_chain_link(name)

    def check_tie(self, group, name, output):
        net, loads = self.others((name, output))
        for instance, pin in loads:
            spare = self.spares.get(instance) if instance is not None else None
            if spare is not None and spare["group"] == group:
                kind = kind_of(spare["master"])
                allowed = input_pins(kind) if instance in self.in_use else tie_inputs(kind)
                if pin in allowed:
                    continue
            self.fault("tie load", f"{name} {output}", f"net {net} reaches {pin_text((instance, pin))}")

    # Follow QN through buffers to its terminal loads, which must be one scan input or scan_out port
    def check_chain_link(self, name):
        terminals = []
        seen = set()
        pending = [(name, "QN")]
        while pending:
            driver = pending.pop()
            net, loads = self.others(driver)
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in loads:
                component = self.components.get(instance) if instance is not None else None
                if component is not None and pin == "A" and BUFFER.match(component["master"]):
                    pending.append((instance, "Y"))
                else:
                    terminals.append((instance, pin))
        if len(terminals) != 1:
            found = ", ".join(pin_text(pin) for pin in terminals) or "nothing"
            self.fault("chain link", f"{name} QN", f"{len(terminals)} terminal loads ({found}), expected 1")
            return
        instance, pin = terminals[0]
        if instance is None:
            if not SCAN_OUT.match(pin):
                self.fault("chain link", f"{name} QN", f"ends at port {pin}, not a scan_out port")
            return
        component = self.components.get(instance)
        if pin != "SI" or instance == name or component is None or not component["master"].startswith("SDF"):
            self.fault("chain link", f"{name} QN", f"ends at {instance} {pin}, not the SI of another scan flop")


def main():
    parser = argparse.ArgumentParser(description="Spare cell check on a routed DEF")
    parser.add_argument("table")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--in-use", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, default=20.0)
    arguments = parser.parse_args()

    # Stop with exit 2 on any input that cannot be read, a cell size that a centre needs included
    try:
        table_units, spares = read_table(arguments.table)
        sizes = read_lef_sizes(arguments.lef)
        def_units, components, net_pins, pin_net = read_def(arguments.def_file)
        in_use = read_in_use(arguments.in_use)
        check = SpareCheck(spares, table_units, components, net_pins, pin_net, def_units, sizes, in_use)
        print(f"check_spares: checking {len(spares)} spares in {len(check.groups)} groups, "
              f"{len(in_use)} in use")
        check.check_sites()
        check.check_in_use()
        registers, (worst_name, worst_distance) = check.check_reach(arguments.reach)
        check.check_groups()
        check.check_unused()
    except (OSError, InputError) as error:
        print(f"check_spares: unreadable input: {error}")
        print("check_spares: FAIL")
        return 2

    # Summary
    compositions = [Counter(kind_of(spares[name]["master"]) for name in names) for names in check.groups.values()]
    full = sum(kinds == FULL_GROUP for kinds in compositions)
    flopless = sum(kinds == FLOPLESS_GROUP for kinds in compositions)
    flops = sum(kind_of(spare["master"]) == FLOP for spare in spares.values())
    print(f"check_spares: groups {len(check.groups)} ({full} full, {flopless} without flops, "
          f"{len(check.groups) - full - flopless} other)")
    print(f"check_spares: cells {len(spares)}, spare flops {flops}, spares in use {len(set(in_use))}")
    if worst_name is not None:
        worst = f"{worst_distance / def_units:.2f} um" if worst_distance != float("inf") else "unbounded"
        print(f"check_spares: worst register distance {worst} ({worst_name}) "
              f"over {registers} registers and clock gates, reach {arguments.reach:g} um")
    else:
        print(f"check_spares: worst register distance not measured, {registers} registers and none placed")

    if not check.faults:
        print("check_spares: PASS")
        return 0
    for _, text in check.faults:
        print(f"check_spares: {text}")
    counts = Counter(rule for rule, _ in check.faults)
    print("check_spares: faults " + ", ".join(f"{rule} {count}" for rule, count in counts.items()))
    print("check_spares: FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
