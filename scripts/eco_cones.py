#!/usr/bin/env python3
"""Functional ECO plan from two synthesized netlists.

Reads the netlist of the frozen RTL and the netlist of the patched RTL, both flat and
from the same synthesis script, and writes a Tcl data file for the layout ECO: the
cells of the patched netlist's fan-in cones of the changed and the new registers,
their nets, where each cone meets registers and ports that the layout already has,
and the scan twin of each new register. Registers are matched by name, which
synthesis keeps; gate and net names are not matched.
"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;")


def plain(name):
    """Name without Verilog escaping."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Cells as name -> (master, {pin: net}) and the port names, bits expanded."""
    cells = {}
    ports = {}
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            match = PORT.match(line)
            if match:
                direction, width, name = match.groups()
                if width:
                    high, low = (int(value) for value in re.findall(r"\d+", width))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = direction
                else:
                    ports[name] = direction
                continue
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "wire", "input", "output"):
                    current = plain(match.group(2))
                    cells[current] = (match.group(1), {})
                elif line.strip().startswith("assign"):
                    sys.exit(f"eco_cones: {path}:{number}: assign statements are not handled")
                continue
            if line.strip() == ");":
                current = None
                continue
            match = CONNECTION.match(line)
            if not match:
                sys.exit(f"eco_cones: {path}:{number}: connection not understood: {line.strip()}")
            pin, net = match.groups()
            net = net.strip()
            if net.startswith("{") and net.endswith("}"):
                # A bus pin: its bits from the most significant down
                bits = [plain(item) for item in net[1:-1].split(",")]
                for offset, bit in enumerate(bits):
                    cells[current][1][f"{pin}[{len(bits) - 1 - offset}]"] = bit
                continue
            net = plain(net)
            if not net or "'" in net or "{" in net:
                sys.exit(f"eco_cones: {path}:{number}: constant on {current}/{pin} is not handled")
            cells[current][1][pin] = net
    return cells, ports


def read_pin_directions(lef_paths):
    """Output pins of each master from the cell LEFs."""
    outputs = {}
    sequential = set()
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].upper().startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                    sequential.add(macro)
    return outputs, sequential


def matches(name, pattern):
    """Match a name against a pattern whose only wildcard is *."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def is_register(master):
    return master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL")) or master.startswith("fakeram")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs, for pin directions")
    parser.add_argument("--changed", required=True, help="file of name patterns of registers whose next state changes")
    parser.add_argument("--out", required=True, help="Tcl data file to write")
    options = parser.parse_args()

    frozen, _ = read_netlist(options.frozen)
    patched, ports = read_netlist(options.patched)
    outputs, blocks = read_pin_directions(options.lef)
    print(f"eco_cones: frozen netlist {len(frozen)} cells, patched netlist {len(patched)} cells")

    # Registers: changed ones by pattern, new ones by name
    patterns = [line.split("#")[0].strip() for line in Path(options.changed).read_text().splitlines()]
    patterns = [pattern for pattern in patterns if pattern]
    frozen_registers = {name for name, (master, _) in frozen.items() if is_register(master)}
    patched_registers = {name for name, (master, _) in patched.items() if is_register(master)}
    missing = sorted(frozen_registers - patched_registers)
    if missing:
        sys.exit(f"eco_cones: the patch removes {len(missing)} registers, e.g. {missing[0]}; not handled")
    new_registers = sorted(patched_registers - frozen_registers)
    changed = sorted(name for name in frozen_registers
                     if any(matches(name, pattern) for pattern in patterns))
    for pattern in patterns:
        if not any(matches(name, pattern) for name in frozen_registers):
            sys.exit(f"eco_cones: changed-register pattern {pattern} matches no register")
    for name in new_registers:
        if not patched[name][0].startswith("DFFHQN"):
            sys.exit(f"eco_cones: new register {name} is a {patched[name][0]}, which has no scan twin here")
    print(f"eco_cones: {len(changed)} changed registers, {len(new_registers)} new registers")

    # Drivers of the patched netlist's nets
    drivers = {}
    for name, (master, pins) in patched.items():
        if master not in outputs:
            sys.exit(f"eco_cones: no LEF for {master}")
        for pin, net in pins.items():
            if pin in outputs[master]:
                drivers[net] = (name, pin)

    # Collect the fan-in cones of the D pins up to registers, macros and ports
    cone = set()
    boundary = {}
    pending = [patched[name][1]["D"] for name in changed + new_registers]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            if ports[net] != "input":
                sys.exit(f"eco_cones: cone net {net} is an output port")
            boundary[net] = ("port", net)
            continue
        if net not in drivers:
            sys.exit(f"eco_cones: net {net} has no driver")
        cell, pin = drivers[net]
        master = patched[cell][0]
        if is_register(master) or master in blocks:
            if cell not in new_registers:
                boundary[net] = ("pin", cell, pin)
            continue
        cone.add(cell)
        for input_pin, input_net in patched[cell][1].items():
            if input_pin not in outputs[master]:
                pending.append(input_net)

    # Number the nets that the ECO creates: every cone net and the new registers' outputs
    keys = {}
    for net, entry in boundary.items():
        keys[net] = "port:" + entry[1] if entry[0] == "port" else f"pin:{entry[1]}/{entry[2]}"
    created = 0
    for name in sorted(cone) + new_registers:
        master, pins = patched[name]
        for pin, net in sorted(pins.items()):
            if pin in outputs[master] and net not in keys:
                keys[net] = f"new:{created}"
                created += 1

    # New registers take the clock of a register of their own scope on the same clock net
    siblings = {}
    for name in new_registers:
        scope = name.rsplit(".", 1)[0] if "." in name else ""
        clock = patched[name][1]["CLK"]
        candidates = sorted(other for other in frozen_registers
                            if other.rsplit(".", 1)[0] == scope and patched[other][0].startswith("DFF")
                            and patched[other][1].get("CLK") == clock)
        if not candidates:
            sys.exit(f"eco_cones: no register of scope {scope} shares the clock of {name}")
        siblings[name] = candidates[0]

    # Write the plan
    def tcl(text):
        return "{" + text + "}"

    with open(options.out, "w") as out:
        out.write("# Functional ECO plan written by scripts/eco_cones.py, do not edit\n")
        out.write(f"# frozen {options.frozen}\n# patched {options.patched}\n")
        out.write("set eco_cells {\n")
        for index, name in enumerate(sorted(cone)):
            master, pins = patched[name]
            connections = " ".join(f"{pin} {tcl(keys[net])}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{index} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for name in new_registers:
            master, pins = patched[name]
            twin = re.sub(r"^DFFHQNx(\d+)", r"SDFHx\1", master)
            out.write(f"  {{{tcl(name)} {twin} {tcl(keys[pins['D']])} {tcl(keys[pins['QN']])} {tcl(siblings[name])}}}\n")
        out.write("}\n")
        out.write("set eco_changed {\n")
        for name in changed:
            out.write(f"  {{{tcl(name)} {tcl(keys[patched[name][1]['D']])}}}\n")
        out.write("}\n")
        out.write(f"set eco_net_count {created}\n")
    print(f"eco_cones: {len(cone)} cone cells, {created} new nets, {len(boundary)} boundary nets; plan in {options.out}")


if __name__ == "__main__":
    main()
