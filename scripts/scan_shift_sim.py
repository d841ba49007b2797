#!/usr/bin/env python3
"""Scan shift simulation of the netlist through every chain."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIMULATOR = ROOT / "tools" / "four_state_sim.sh"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
CELL_MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
SRAM_MODEL = ROOT / "tb/models/fakeram_256x128.v"
BENCH = ROOT / "scripts/scan_shift_sim.sv"
PERIOD_NS = 10.0
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=]+?)\s*=\s*(\\\S+\s|[^;]+?)\s*;", re.M)


def plain(name):
    return name.replace("\\", "").strip()


def read_chains(path):
    """Chains in shift order, as the stitch step lists them."""
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split()
        if words[0] == "chain":
            if len(words) != 5 or not words[1].isdigit() or not words[4].isdigit():
                sys.exit(f"scan_shift_sim: {path}:{number}: chain line not understood")
            current = int(words[1])
            if words[2] != f"scan_in[{current}]" or words[3] != f"scan_out[{current}]":
                sys.exit(f"scan_shift_sim: {path}:{number}: chain {current} is not on its own ports")
            chains[current] = {"count": int(words[4]), "flops": []}
        elif current is None or len(words) != 1 or not line[0].isspace():
            sys.exit(f"scan_shift_sim: {path}:{number}: line not understood")
        else:
            chains[current]["flops"].append(plain(words[0]))
    if sorted(chains) != list(range(len(chains))) or not chains:
        sys.exit(f"scan_shift_sim: {path}: chains are not numbered 0 to N-1")
    for index, chain in chains.items():
        if chain["count"] != len(chain["flops"]):
            sys.exit(f"scan_shift_sim: chain {index} states {chain['count']} flops and lists {len(chain['flops'])}")
    return [chains[index]["flops"] for index in sorted(chains)]


def chain_delay(masters):
    """Cycles from driving scan_in to sampling the bit at scan_out, in the bench's timing."""
    # Inputs change and outputs are sampled 1 ns after the falling edge, the rising edge is mid-cycle
    time = 1.0
    for master in masters:
        edge = PERIOD_NS / 2.0 if master.startswith("SDFH") else 0.0
        time = (int((time - edge) // PERIOD_NS) + 1) * PERIOD_NS + edge
    return int((time - 1.0) // PERIOD_NS) + 1


def cell_headers():
    """Port order and directions of every RVT cell model, by the cell's base name."""
    headers = {}
    for file in CELL_MODEL_FILES:
        text = (CELL_MODELS / file).read_text()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)^endmodule", text, re.M | re.S):
            ports = [port.strip() for port in match.group(2).split(",") if port.strip()]
            declarations = re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M)
            headers[match.group(1)] = (ports, declarations)
    return headers


def base_name(master):
    found = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", master)
    return found.group(1) if found else master


def output_pins(master, headers):
    if master == "fakeram_256x128":
        return {"rd_out"}
    ports, declarations = headers.get(base_name(master), ([], []))
    return {name.strip() for direction, names in declarations if direction == "output" for name in names.split(",")}


def flavour_wrappers(masters, headers, path):
    """Modules for LVT and SLVT cells that instantiate the RVT model of the same function."""
    lines = ["// LVT and SLVT cells on the RVT models of the same function, written by scan_shift_sim.py"]
    missing = []
    for master in sorted(masters):
        found = re.fullmatch(r"(\w+)_ASAP7_75t_(L|SL)", master)
        if not found:
            continue
        # Fill has no pins in the netlist and no function
        if found.group(1) in ("FILLER", "FILLERxp5") and found.group(1) not in headers:
            lines.append(f"module {master} ();")
            lines.append("endmodule")
            continue
        if found.group(1) not in headers:
            missing.append(master)
            continue
        ports, declarations = headers[found.group(1)]
        lines.append(f"module {master} ({', '.join(ports)});")
        lines += [f"  {direction} {names.strip()};" for direction, names in declarations]
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"  {found.group(1)}_ASAP7_75t_R u_cell ({connections});")
        lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return missing


def read_netlist(text):
    """Instances with their pins, and the assignments between nets."""
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "assign"):
            continue
        instances[plain(name)] = (master, {pin: plain(net) for pin, net in PIN.findall(body)})
    aliases = {plain(left): plain(right) for left, right in ASSIGN.findall(text)}
    return instances, aliases


def trace_links(chains, instances, aliases, headers):
    """Follow each chain link back through buffers and inverters; return the inversions per chain and faults."""
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin in output_pins(master, headers):
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
    faults = []
    inversions = []

    def source_of(net):
        inverted = 0
        for _ in range(64):
            while net in aliases:
                net = aliases[net]
            if net not in drivers:
                return net, inverted
            name, pin = drivers[net]
            cell = base_name(instances[name][0])
            if re.match(r"(BUF|HB)", cell):
                net = instances[name][1].get("A", "")
            elif re.match(r"(INV|CKINV)", cell):
                net = instances[name][1].get("A", "")
                inverted += 1
            else:
                return f"{name}.{pin}", inverted
        return "a loop", inverted

    for index, chain in enumerate(chains):
        total = 0
        previous = f"scan_in[{index}]"
        for name in chain:
            if name not in instances or "SI" not in instances[name][1]:
                faults.append(f"chain {index}: {name} has no scan input in the netlist")
                break
            found, inverted = source_of(instances[name][1]["SI"])
            if found != previous:
                faults.append(f"chain {index}: {name} takes SI from {found}, not from {previous}")
            total += inverted + 1
            previous = f"{name}.QN"
        found, inverted = source_of(f"scan_out[{index}]")
        if found != previous:
            faults.append(f"chain {index}: scan_out[{index}] is driven from {found}, not from {previous}")
        inversions.append((total + inverted) % 2)
    return inversions, faults


def cut_chain(text, instance):
    """Tie one flop's scan input low, which breaks its chain there."""
    pattern = re.compile(r"(^\s*SDF\w+\s+\\?" + re.escape(instance) + r"\s*\((?:(?!\);).)*?\.SI\()([^()]*)(\))",
                         re.M | re.S)
    changed, count = pattern.subn(lambda match: match.group(1) + "1'b0" + match.group(3), text, count=1)
    if count != 1:
        sys.exit(f"scan_shift_sim: cannot find the scan input of {instance} to cut")
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/stencil_array/views/stencil_array.v")
    parser.add_argument("--chains", default="build/stencil_array/scan_chains.txt")
    parser.add_argument("--work", default="build/bench/scan")
    parser.add_argument("--cut", type=int, metavar="CHAIN",
                        help="cut this chain in its middle first, to see the check fail")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--models-only", action="store_true",
                        help="only write the cell models that the netlist needs, for other simulations")
    options = parser.parse_args()

    os.chdir(ROOT)
    if subprocess.run([str(SIMULATOR), "--check"]).returncode != 0:
        sys.exit("scan_shift_sim: the four-state simulator is not available")
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist_path = Path(options.netlist)
    chains_path = Path(options.chains)
    for path in (netlist_path, SRAM_MODEL, BENCH, *(CELL_MODELS / file for file in CELL_MODEL_FILES)):
        if not path.is_file():
            sys.exit(f"scan_shift_sim: {path} not found")

    # Write the cell models that the kit lacks
    text = netlist_path.read_text()
    instances, aliases = read_netlist(text)
    headers = cell_headers()
    masters = {name: master for name, (master, pins) in instances.items()}
    wrappers = work / "flavour_cells.v"
    missing = flavour_wrappers(set(masters.values()), headers, wrappers)
    if missing:
        sys.exit(f"scan_shift_sim: no cell model for {', '.join(missing)}")
    if options.models_only:
        print(f"scan_shift_sim: cell models in {wrappers}")
        print(" ".join(str(CELL_MODELS / file) for file in CELL_MODEL_FILES))
        return
    if not chains_path.is_file():
        sys.exit(f"scan_shift_sim: {chains_path} not found")

    # Read the chains and the netlist's instances
    print(f"scan_shift_sim: reading {chains_path} and {netlist_path}")
    chains = read_chains(chains_path)
    scan_flops = {name for name, master in masters.items() if master.startswith("SDF")}
    on_chains = [name for chain in chains for name in chain]
    problems = []
    if len(set(on_chains)) != len(on_chains):
        problems.append(f"{len(on_chains) - len(set(on_chains))} flops stand on two chains or twice on one")
    if absent := [name for name in on_chains if name not in scan_flops]:
        problems.append(f"{len(absent)} chain entries are no scan flop of the netlist, such as {absent[0]}")
    if unchained := sorted(scan_flops - set(on_chains)):
        problems.append(f"{len(unchained)} scan flops are on no chain, such as {unchained[0]}")
    if others := sorted({master for master in masters.values() if re.match(r"DFF|DHL|DLL", master)}):
        problems.append(f"flops or latches outside scan remain: {', '.join(others)}")
    lengths = [len(chain) for chain in chains]
    print(f"scan_shift_sim: {len(instances)} instances, {len(chains)} chains of {min(lengths)} to {max(lengths)} "
          f"flops, {len(on_chains)} in all")

    # Cut one chain where asked
    if options.cut is not None:
        if not 0 <= options.cut < len(chains):
            sys.exit(f"scan_shift_sim: no chain {options.cut}")
        victim = chains[options.cut][len(chains[options.cut]) // 2]
        print(f"scan_shift_sim: cutting chain {options.cut} at {victim}")
        text = cut_chain(text, victim)
        netlist_path = work / "cut_netlist.v"
        netlist_path.write_text(text)
        instances, aliases = read_netlist(text)

    # Check that the netlist links the flops in the listed order
    inversions, faults = trace_links(chains, instances, aliases, headers)
    for index, chain in enumerate(chains):
        if inversions[index] != len(chain) % 2:
            faults.append(f"chain {index} inverts {'an odd' if inversions[index] else 'an even'} number of times, "
                          "not once for each flop as the chain file states")
    problems += faults[:10]
    if len(faults) > 10:
        problems.append(f"{len(faults) - 10} more link faults")
    for problem in problems:
        print(f"scan_shift_sim: {problem}")

    # Write the chain table
    delays = [chain_delay([masters.get(name, "SDFH") for name in chain]) for chain in chains]
    checked_bits = max(lengths) + 64
    cycles = max(delays) + checked_bits
    header = [
        "// Chains of " + str(netlist_path) + ", written by scan_shift_sim.py from " + str(chains_path),
        f"localparam int CHAINS = {len(chains)};",
        f"localparam real PERIOD_NS = {PERIOD_NS};",
        f"localparam int CHECKED_BITS = {checked_bits};",
        f"localparam int CYCLES = {cycles};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
        "localparam int CHAIN_DELAY [CHAINS] = '{" + ", ".join(map(str, delays)) + "};",
        # Every flop passes QN to the next SI, so a chain inverts once for each flop
        "localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(str(length % 2) for length in lengths) + "};",
    ]
    (work / "scan_chains.svh").write_text("\n".join(header) + "\n")

    # Shift through every chain in four states
    command = [str(SIMULATOR), "--netlist", "--threads", str(options.threads),
               "--top", "scan_shift_tb",
               f"-I{work}", *(str(CELL_MODELS / file) for file in CELL_MODEL_FILES), str(wrappers),
               str(SRAM_MODEL), str(netlist_path), str(BENCH)]
    print("scan_shift_sim: " + " ".join(command))
    log_path = work / ("scan_shift_cut.log" if options.cut is not None else "scan_shift.log")
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = []
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(("scan shift", "chain ", "MISMATCH", "SCAN ")):
                print(line, end="")
        status = process.wait()

    # Judge the run
    results = [line for line in lines if re.match(r"chain \d+: ", line)]
    failed = [line for line in results if not line.endswith(" 0 mismatches")]
    verdict = lines[-1] if lines else ""
    for line in lines:
        if line.startswith("SCAN "):
            verdict = line
    passed = (status == 0 and verdict == "SCAN PASS" and len(results) == len(chains) and not failed
              and not problems)
    if not results:
        print("\n".join(lines[-10:]))
    print(f"scan_shift_sim: log in {log_path}")
    print("scan_shift_sim: the chain file and the netlist " + ("disagree" if problems else "agree"))
    passed_count = len(results) - len(failed) + (0 if problems else 1)
    print(f"{passed_count} passed, {len(chains) + 1 - passed_count} failed")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
