#!/usr/bin/env python3
# Spare check planted cases

import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
DEFAULT_CHECK = os.path.join(HERE, "..", "..", "scripts", "check_spares.py")

UNITS = 1000
ROW = 270
FLAVOR = "_ASAP7_75t_L"
RULES = ("missing", "master", "moved", "orientation", "not fixed", "unknown spare in use", "unplaced register",
         "beyond reach", "no registers", "group composition", "incomplete group", "untied input",
         "loaded output", "tie load", "unconnected", "chain link")
FAULT_LINE = re.compile(rf"check_spares: ({'|'.join(RULES)}): ")

# Cell widths in um from the ASAP7 libraries, all one row high
WIDTHS = {"SDFHx1": 1.35, "NAND2xp33": 0.216, "NOR2xp33": 0.216, "INVx1": 0.162, "AND2x2": 0.324,
          "OR2x2": 0.324, "XOR2xp5": 0.486, "AOI22xp33": 0.324, "OAI22xp33": 0.324, "BUFx4": 0.378,
          "TIELOx1": 0.162, "TIEHIx1": 0.162, "HB1xp67": 0.216, "BUFx2": 0.27, "ICGx2": 1.026,
          "NAND2x1": 0.324}
SL_CELLS = ("BUFx2", "HB1xp67")

# Group members in row order: name suffix, cell, inputs and the tie that holds them
GROUP = [("sdfh0", "SDFHx1", ("D",), "lo"), ("sdfh1", "SDFHx1", ("D",), "lo"),
         ("nand0", "NAND2xp33", ("A", "B"), "hi"), ("nand1", "NAND2xp33", ("A", "B"), "hi"),
         ("nor0", "NOR2xp33", ("A", "B"), "lo"), ("nor1", "NOR2xp33", ("A", "B"), "lo"),
         ("inv0", "INVx1", ("A",), "lo"), ("inv1", "INVx1", ("A",), "lo"),
         ("and0", "AND2x2", ("A", "B"), "hi"), ("or0", "OR2x2", ("A", "B"), "lo"),
         ("xor0", "XOR2xp5", ("A", "B"), "lo"), ("aoi0", "AOI22xp33", ("A1", "A2", "B1", "B2"), "lo"),
         ("oai0", "OAI22xp33", ("A1", "A2", "B1", "B2"), "hi"), ("buf0", "BUFx4", ("A",), "lo"),
         ("tielo", "TIELOx1", (), None), ("tiehi", "TIEHIx1", (), None)]
DEF_ORIENT = {"R0": "N", "MX": "FS"}


def master(cell):
    return cell + ("_ASAP7_75t_SL" if cell in SL_CELLS else FLAVOR)


def width_dbu(cell):
    return round(WIDTHS[cell] * UNITS)


class Design:
    """Components, nets and spare table of one synthetic routed block."""

    def __init__(self):
        self.components = {}
        self.nets = {}
        self.spares = []
        self.ports = ["clk", "scan_en", "data_in", "data_out", "scan_in[0]", "scan_in[1]", "scan_in[2]",
                      "scan_out[0]", "scan_out[1]", "scan_out[2]"]

    def place(self, name, cell, x, y, orient="N", status="FIXED"):
        self.components[name] = {"master": master(cell), "x": x, "y": y, "orient": orient, "status": status}

    def connect(self, net, *pins):
        self.nets.setdefault(net, []).extend(pins)

    def disconnect(self, pin):
        for pins in self.nets.values():
            if pin in pins:
                pins.remove(pin)

    def move(self, pin, net):
        self.disconnect(pin)
        self.connect(net, pin)

    def remove(self, name):
        del self.components[name]
        for pins in self.nets.values():
            pins[:] = [pin for pin in pins if pin[0] != name]

    def add_group(self, group, x, y, odb_orient, flops=True):
        for suffix, cell, inputs, tie in GROUP:
            if cell == "SDFHx1" and not flops:
                continue
            name = f"spare_{group}_{suffix}"
            self.place(name, cell, x, y, DEF_ORIENT[odb_orient])
            self.spares.append([name, group, master(cell), x, y, odb_orient])
            for pin in inputs:
                self.connect(f"spare_{group}_{tie}", (name, pin))
            x += width_dbu(cell)
        self.connect(f"spare_{group}_lo", (f"spare_{group}_tielo", "L"))
        self.connect(f"spare_{group}_hi", (f"spare_{group}_tiehi", "H"))
        self.connect(f"spare_{group}_nand0_y", (f"spare_{group}_nand0", "Y"))

    def write_def(self, path):
        def escaped(name):
            return name.replace("[", "\\[").replace("]", "\\]")

        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_case ;",
                 f"UNITS DISTANCE MICRONS {UNITS} ;", "DIEAREA ( 0 0 ) ( 90000 32400 ) ;",
                 "ROW ROW_0 asap7sc7p5t 0 0 N DO 1666 BY 1 STEP 54 0 ;",
                 f"COMPONENTS {len(self.components)} ;"]
        for name, part in self.components.items():
            source = " + SOURCE NETLIST" if name.startswith("u_") else " + SOURCE USER"
            lines.append(f"    - {escaped(name)} {part['master']}{source} + {part['status']} "
                         f"( {part['x']} {part['y']} ) {part['orient']} ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.ports)} ;")
        for number, port in enumerate(self.ports):
            lines.append(f"    - {port} + NET {port} + DIRECTION INPUT + USE SIGNAL")
            lines.append(f"      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( {1000 + 540 * number} 0 ) N ;")
        lines += ["END PINS", "SPECIALNETS 2 ;", "    - VDD ( * VDD ) + USE POWER ;",
                  "    - VSS ( * VSS ) + USE GROUND ;", "END SPECIALNETS", f"NETS {len(self.nets)} ;"]

        # Write two pins a line and a routed tail, as the router does
        for net, pins in self.nets.items():
            texts = [f"( PIN {pin} )" if instance is None else f"( {escaped(instance)} {pin} )"
                     for instance, pin in pins]
            lines.append(f"    - {escaped(net)} " + " ".join(texts[:2]))
            for start in range(2, len(texts), 2):
                lines.append("      " + " ".join(texts[start:start + 2]))
            lines.append("      + USE SIGNAL")
            lines.append("      + ROUTED M2 ( 1000 2000 ) ( 1200 * )")
            lines.append("      NEW M3 ( 1200 2000 ) ( * 2300 ) VIA23 ;")
        lines += ["END NETS", "END DESIGN", ""]
        with open(path, "w") as stream:
            stream.write("\n".join(lines))

    def write_table(self, path):
        with open(path, "w") as stream:
            stream.write("# Spare cells written by spares/flow/spare_cells.tcl: "
                         "instance group cell x y orient, in DBU (1000 per um)\n")
            for fields in self.spares:
                stream.write(" ".join(str(field) for field in fields) + "\n")

    # Expected distances, by brute force over every group cell
    def centre(self, name):
        part = self.components[name]
        cell = part["master"].rsplit("_ASAP7", 1)[0]
        return part["x"] + width_dbu(cell) / 2, part["y"] + ROW / 2

    def nearest(self, name):
        x, y = self.centre(name)
        cells = [self.centre(fields[0]) for fields in self.spares if fields[0] in self.components]
        return min(abs(x - cx) + abs(y - cy) for cx, cy in cells) / UNITS

    def worst_distance(self):
        registers = [name for name, part in self.components.items()
                     if part["master"].startswith(("SDF", "DFF", "ICG"))]
        return max(((name, self.nearest(name)) for name in registers), key=lambda pair: pair[1])


def build_design():
    design = Design()
    design.add_group("g000", 10000, 10 * ROW, "R0")
    design.add_group("g001", 40000, 11 * ROW, "MX")
    design.add_group("g002", 25000, 50 * ROW, "R0", flops=False)

    # Functional registers, a clock gate and a little logic
    design.place("u_core.state_q[0]", "SDFHx1", 20000, 20 * ROW)
    design.place("u_core.count_q[3]", "SDFHx1", 33000, 30 * ROW)
    design.place("u_core.mode_q[1]", "SDFHx1", 30000, 60 * ROW)
    design.place("u_core.u_gate", "ICGx2", 45000, 40 * ROW)
    design.place("u_core.next0", "NAND2x1", 22000, 20 * ROW)
    design.place("u_core.next1", "NAND2x1", 26000, 21 * ROW)
    design.place("clkbuf_0", "BUFx4", 24000, 22 * ROW)
    design.place("hold_0", "HB1xp67", 18000, 10 * ROW)
    design.place("hold_1", "HB1xp67", 48000, 11 * ROW)
    design.place("output_0", "BUFx2", 36000, 1 * ROW)
    design.place("output_1", "BUFx2", 60000, 21 * ROW)
    design.place("output_2", "BUFx2", 50000, 1 * ROW)

    # Clock, clock gate and scan enable
    design.connect("clk", (None, "clk"), ("clkbuf_0", "A"))
    design.connect("clk_leaf", ("clkbuf_0", "Y"), ("u_core.u_gate", "CLK"), ("u_core.state_q[0]", "CLK"),
                   ("u_core.count_q[3]", "CLK"), ("spare_g000_sdfh0", "CLK"), ("spare_g000_sdfh1", "CLK"),
                   ("spare_g001_sdfh0", "CLK"), ("spare_g001_sdfh1", "CLK"))
    design.connect("u_core.gclk", ("u_core.u_gate", "GCLK"), ("u_core.mode_q[1]", "CLK"))
    design.connect("scan_en", (None, "scan_en"), ("u_core.u_gate", "SE"), ("u_core.state_q[0]", "SE"),
                   ("u_core.count_q[3]", "SE"), ("u_core.mode_q[1]", "SE"), ("spare_g000_sdfh0", "SE"),
                   ("spare_g000_sdfh1", "SE"), ("spare_g001_sdfh0", "SE"), ("spare_g001_sdfh1", "SE"))

    # Functional paths
    design.connect("data_in", (None, "data_in"), ("u_core.next0", "B"), ("u_core.next1", "B"))
    design.connect("u_core.enable", ("u_core.mode_q[1]", "QN"), ("u_core.u_gate", "ENA"),
                   ("u_core.next1", "A"))
    design.connect("u_core.next_count", ("u_core.next0", "Y"), ("u_core.count_q[3]", "D"))
    design.connect("u_core.next_state", ("u_core.next1", "Y"), ("u_core.state_q[0]", "D"),
                   ("u_core.mode_q[1]", "D"), ("output_1", "A"))
    design.connect("data_out", ("output_1", "Y"), (None, "data_out"))

    # Chain 0: a hold buffer between the spare flops, then into functional scan inputs
    design.connect("scan_in[0]", (None, "scan_in[0]"), ("spare_g000_sdfh0", "SI"))
    design.connect("spare_g000_sdfh0_qn", ("spare_g000_sdfh0", "QN"), ("hold_0", "A"))
    design.connect("hold_0_y", ("hold_0", "Y"), ("spare_g000_sdfh1", "SI"))
    design.connect("spare_g000_sdfh1_qn", ("spare_g000_sdfh1", "QN"), ("u_core.state_q[0]", "SI"))
    design.connect("u_core.state_n[0]", ("u_core.state_q[0]", "QN"), ("u_core.next0", "A"),
                   ("u_core.count_q[3]", "SI"))
    design.connect("u_core.count_n[3]", ("u_core.count_q[3]", "QN"), ("output_0", "A"))
    design.connect("scan_out[0]", ("output_0", "Y"), (None, "scan_out[0]"))

    # Chain 1: a spare flop straight to its port
    design.connect("scan_in[1]", (None, "scan_in[1]"), ("u_core.mode_q[1]", "SI"))
    design.connect("u_core.mode_n[1]", ("u_core.mode_q[1]", "QN"), ("spare_g001_sdfh0", "SI"))
    design.connect("scan_out[1]", ("spare_g001_sdfh0", "QN"), (None, "scan_out[1]"))

    # Chain 2: a spare flop through a hold buffer and the output buffer
    design.connect("scan_in[2]", (None, "scan_in[2]"), ("spare_g001_sdfh1", "SI"))
    design.connect("spare_g001_sdfh1_qn", ("spare_g001_sdfh1", "QN"), ("hold_1", "A"))
    design.connect("hold_1_y", ("hold_1", "Y"), ("output_2", "A"))
    design.connect("scan_out[2]", ("output_2", "Y"), (None, "scan_out[2]"))
    return design


def write_lefs(folder):
    cells = sorted(WIDTHS)
    paths = []
    for index, part in enumerate((cells[:len(cells) // 2], cells[len(cells) // 2:])):
        path = os.path.join(folder, f"cells_{index}.lef")
        with open(path, "w") as stream:
            for cell in part:
                name = master(cell)
                stream.write(f"MACRO {name}\n  CLASS CORE ;\n  SIZE {WIDTHS[cell]} BY 0.27 ;\nEND {name}\n\n")
        paths.append(path)
    return paths


# Planted changes
def take_nand_into_use(design):
    design.move(("spare_g000_nand0", "A"), "u_core.state_n[0]")
    design.move(("spare_g000_nand0", "B"), "data_in")
    design.move(("u_core.next1", "B"), "spare_g000_nand0_y")


def move_spare(design):
    design.components["spare_g001_xor0"]["x"] += 54


def turn_spare(design):
    design.components["spare_g000_inv1"]["orient"] = "FS"


def release_spare(design):
    design.components["spare_g002_oai0"]["status"] = "PLACED"


def swap_master(design):
    design.components["spare_g000_nand1"]["master"] = "NAND2x1_ASAP7_75t_L"


def untie_input(design):
    design.move(("spare_g000_nand0", "B"), "u_core.next_state")


def tie_to_other_group(design):
    design.move(("spare_g002_nor0", "A"), "spare_g000_lo")


def load_output(design):
    design.move(("u_core.next1", "B"), "spare_g001_and0_y")
    design.connect("spare_g001_and0_y", ("spare_g001_and0", "Y"))


def tie_functional_input(design):
    design.move(("u_core.next0", "B"), "spare_g001_hi")


def remove_spare(design):
    design.remove("spare_g002_xor0")


def move_register_away(design):
    design.components["u_core.count_q[3]"].update(x=80000, y=30000)


def buffer_chain_link(design):
    design.place("hold_2", "HB1xp67", 46000, 12 * ROW)
    design.nets["spare_g001_sdfh0_qn"] = [("spare_g001_sdfh0", "QN"), ("hold_2", "A")]
    design.nets["scan_out[1]"] = [("hold_2", "Y"), (None, "scan_out[1]")]


def load_chain_link(design):
    design.move(("u_core.next0", "B"), "spare_g000_sdfh1_qn")


def load_behind_hold_buffer(design):
    design.move(("u_core.next0", "B"), "hold_0_y")


def chain_link_to_data(design):
    design.move(("u_core.next0", "B"), "scan_out[1]")
    design.disconnect((None, "scan_out[1]"))


def chain_link_to_data_port(design):
    design.nets["scan_out[1]"] = [("spare_g001_sdfh0", "QN")]
    design.move((None, "data_out"), "scan_out[1]")


def open_chain_link(design):
    design.disconnect(("hold_1", "A"))


def tie_scan_enable(design):
    design.move(("spare_g000_sdfh1", "SE"), "spare_g000_lo")


def unclock_spare_flop(design):
    design.disconnect(("spare_g001_sdfh1", "CLK"))


def add_table_cell(design):
    design.place("spare_g002_nand2", "NAND2xp33", 28672, 50 * ROW)
    design.spares.append(["spare_g002_nand2", "g002", master("NAND2xp33"), 28672, 50 * ROW, "R0"])
    design.connect("spare_g002_hi", ("spare_g002_nand2", "A"), ("spare_g002_nand2", "B"))


def unsized_register(design):
    design.components["u_core.mode_q[1]"]["master"] = "SDFHx9_ASAP7_75t_L"


def corrupt_table(lines):
    return lines[:3] + ["spare_g000_nand9 g000 NAND2xp33_ASAP7_75t_L 1x 2700 R0\n"] + lines[3:]


def drop_units(lines):
    return ["# Spare cells: instance group cell x y orient\n"] + lines[1:]


def header_only(lines):
    return lines[:1]


def beyond_reach_text(design):
    distance = design.nearest("u_core.count_q[3]")
    return f"beyond reach: u_core.count_q[3]: {distance:.2f} um to the nearest group cell, reach 20 um"


def worst_text(design):
    register, distance = design.worst_distance()
    return f"worst register distance {distance:.2f} um ({register})"


# Each case: name, design change, table change, list in use, expected exit code, expected texts,
# where a text can be worked out from the planted design
CASES = [
    ("clean", None, None, [], 0,
     ["check_spares: PASS", "groups 3 (2 full, 1 without flops, 0 other)",
      "cells 46, spare flops 4, spares in use 0", "over 8 registers and clock gates", worst_text]),
    ("moved spare", move_spare, None, [], 1, ["moved: spare_g001_xor0: at 44590 2970, table 44536 2970"]),
    ("changed orientation", turn_spare, None, [], 1, ["orientation: spare_g000_inv1: FS, table N"]),
    ("spare not fixed", release_spare, None, [], 1, ["not fixed: spare_g002_oai0: PLACED"]),
    ("changed master", swap_master, None, [], 1,
     ["master: spare_g000_nand1: NAND2x1_ASAP7_75t_L, table NAND2xp33_ASAP7_75t_L"]),
    ("untied input", untie_input, None, [], 1,
     ["untied input: spare_g000_nand0 B: net u_core.next_state, not a tie of group g000"]),
    ("input on another group's tie", tie_to_other_group, None, [], 1,
     ["untied input: spare_g002_nor0 A: net spare_g000_lo, not a tie of group g002",
      "tie load: spare_g000_tielo L: net spare_g000_lo reaches spare_g002_nor0 A"]),
    ("loaded output", load_output, None, [], 1,
     ["loaded output: spare_g001_and0 Y: net spare_g001_and0_y reaches u_core.next1 B"]),
    ("tie driving a functional input", tie_functional_input, None, [], 1,
     ["tie load: spare_g001_tiehi H: net spare_g001_hi reaches u_core.next0 B"]),
    ("removed cell", remove_spare, None, [], 1,
     ["missing: spare_g002_xor0: not in the DEF", "incomplete group: g002: spare_g002_xor0 not in the DEF"]),
    ("register beyond reach", move_register_away, None, [], 1, [beyond_reach_text]),
    ("used spare listed", take_nand_into_use, None, ["spare_g000_nand0"], 0,
     ["check_spares: PASS", "spares in use 1"]),
    ("used spare not listed", take_nand_into_use, None, [], 1,
     ["untied input: spare_g000_nand0 A: net u_core.state_n[0]", "untied input: spare_g000_nand0 B: net data_in",
      "loaded output: spare_g000_nand0 Y: net spare_g000_nand0_y reaches u_core.next1 B"]),
    ("unknown name in use", None, None, ["spare_g000_nand0", "spare_g009_nand0"], 1,
     ["unknown spare in use: spare_g009_nand0: not in the spare table"]),
    ("chain link through an added buffer", buffer_chain_link, None, [], 0, ["check_spares: PASS"]),
    ("flop QN with two loads", load_chain_link, None, [], 1,
     ["chain link: spare_g000_sdfh1 QN: 2 terminal loads (u_core.state_q[0] SI, u_core.next0 B)"]),
    ("second load behind a hold buffer", load_behind_hold_buffer, None, [], 1,
     ["chain link: spare_g000_sdfh0 QN: 2 terminal loads (spare_g000_sdfh1 SI, u_core.next0 B)"]),
    ("chain link to a data input", chain_link_to_data, None, [], 1,
     ["chain link: spare_g001_sdfh0 QN: ends at u_core.next0 B, not the SI of another scan flop"]),
    ("chain link to a data port", chain_link_to_data_port, None, [], 1,
     ["chain link: spare_g001_sdfh0 QN: ends at port data_out, not a scan_out port"]),
    ("open chain link", open_chain_link, None, [], 1,
     ["chain link: spare_g001_sdfh1 QN: 0 terminal loads (nothing), expected 1"]),
    ("unclocked spare flop", unclock_spare_flop, None, [], 1,
     ["unconnected: spare_g001_sdfh1 CLK: no net or an empty net"]),
    ("spare flop scan enable on a tie", tie_scan_enable, None, [], 1,
     ["tie load: spare_g000_tielo L: net spare_g000_lo reaches spare_g000_sdfh1 SE"]),
    ("group of 15 gates", add_table_cell, None, [], 1,
     ["group composition: g002: missing none, extra NAND2xp33 x1"]),
    ("unreadable table line", None, corrupt_table, [], 2,
     ["unreadable input", "unreadable line: spare_g000_nand9", "check_spares: FAIL"]),
    ("table without units", None, drop_units, [], 2, ["no units in the header"]),
    ("empty table", None, header_only, [], 2, ["no spare cells"]),
    ("register master without a size", unsized_register, None, [], 2, ["no LEF size for SDFHx9_ASAP7_75t_L"]),
    ("missing list in use", None, None, None, 2, ["unreadable input"]),
]


def run_check(check, folder, design, table_change=None, in_use=(), extra=()):
    table = os.path.join(folder, "spare_cells.txt")
    routed = os.path.join(folder, "routed.def")
    in_use_file = os.path.join(folder, "in_use.txt")
    design.write_def(routed)
    design.write_table(table)
    if table_change:
        with open(table) as stream:
            lines = table_change(stream.readlines())
        with open(table, "w") as stream:
            stream.write("".join(lines))
    if in_use is None:
        if os.path.exists(in_use_file):
            os.remove(in_use_file)
    else:
        with open(in_use_file, "w") as stream:
            stream.write("# Spares in use\n\n" + "".join(f"{name}\n" for name in in_use))
    command = [sys.executable, check, table, routed, "--in-use", in_use_file]
    for lef in write_lefs(folder):
        command += ["--lef", lef]
    result = subprocess.run(command + list(extra), capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def main():
    check = os.path.abspath(sys.argv[1] if len(sys.argv) > 1 else DEFAULT_CHECK)
    print(f"test_check_spares: checking {check}")
    passed = failed = 0

    def judge(name, code, output, want_code, texts):
        nonlocal passed, failed
        misses = [f"exit {code}, expected {want_code}"] if code != want_code else []
        misses += [f"no '{text}'" for text in texts if text not in output]

        # Every fault reported must be one of those planted
        faults = [line for line in output.splitlines() if FAULT_LINE.match(line)]
        misses += [f"unexpected '{line}'" for line in faults if not any(text in line for text in texts)]
        if misses:
            failed += 1
            print(f"test_check_spares: {name}: MISS: {'; '.join(misses)}")
            print("".join(f"    | {line}\n" for line in output.splitlines()[-15:]), end="")
        else:
            passed += 1
            print(f"test_check_spares: {name}: ok (exit {code})")

    with tempfile.TemporaryDirectory() as folder:
        for name, change, table_change, in_use, want_code, texts in CASES:
            design = build_design()
            if change:
                change(design)
            code, output = run_check(check, folder, design, table_change, in_use)
            judge(name, code, output, want_code, [text(design) if callable(text) else text for text in texts])

        # Set the reach just either side of the worst distance
        design = build_design()
        register, distance = design.worst_distance()
        code, output = run_check(check, folder, design, extra=["--reach", f"{distance - 0.01:.2f}"])
        judge("reach just below the worst distance", code, output, 1, [f"beyond reach: {register}:"])
        code, output = run_check(check, folder, design, extra=["--reach", f"{distance + 0.01:.2f}"])
        judge("reach just above the worst distance", code, output, 0, ["check_spares: PASS"])

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
