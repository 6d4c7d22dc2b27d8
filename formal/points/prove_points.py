import argparse
import gzip
import json
import os
import re
import subprocess
import sys
import time

FLOPS = {"$dff", "$_DFF_P_"}
RTL_ORDER = ["aob_pkg", "aob_reset_sync", "aob_clock_gate", "aob_sram_256x128", "aob_sram_256x64", "aob_sram_128x64",
             "aob_sram_64x256", "aob_cfg", "aob_range_table", "aob_order_check", "aob_atomic_queue", "aob_ingress",
             "aob_data_buffer", "aob_header_store", "aob_drain", "hekla_aob"]
INVERSE = {"OAI": "OA", "OA": "OAI", "AOI": "AO", "AO": "AOI", "NAND": "AND", "AND": "NAND", "NOR": "OR", "OR": "NOR",
           "INV": "BUF", "BUF": "INV", "XOR": "XNOR", "XNOR": "XOR"}


# ELABORATION
# The RTL is elaborated as synthesis reads it. Memories become registers, and every flop becomes a plain $dff with its
# enable and reset in the D logic, so the next-state function of a register is the cone behind one D bit.
def gold_script(rtl, macros, out):
    files = " ".join(os.path.join(rtl, name + ".sv") for name in RTL_ORDER)
    return f"""read_verilog -lib {macros}
read_slang --top hekla_aob -D SYNTHESIS --ignore-assertions {files}
hierarchy -top hekla_aob
proc
flatten
memory -nomap
memory_map
opt_clean
async2sync
dffunmap
delete t:$scopeinfo t:ICG*
opt_clean
write_json {out}
"""


# Cell functions come from the Liberty files of the synthesis libraries. The clock gates and SRAM macros stay black
# boxes, so no cone runs through them.
def gate_script(netlist, macros, out):
    files = liberty_files()
    lines = [f"read_verilog -lib {macros}", f"read_liberty -nooverwrite -ignore_miss_func {files[0]}"]
    lines += [f"read_liberty -nooverwrite {path}" for path in files[1:]]
    lines += [f"read_verilog {netlist}", "hierarchy -check -top hekla_aob", "flatten", "delete t:$scopeinfo t:ICG*",
              "async2sync", "opt_clean", f"write_json {out}"]
    return "\n".join(lines) + "\n"


def liberty_files():
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    files = [f"{lib_dir}/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"]
    for vt in ("LVT", "RVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            files += sorted(f"{lib_dir}/{name}" for name in os.listdir(lib_dir)
                            if name.startswith(f"asap7sc7p5t_{group}_{vt}_SS_nldm_") and name.endswith(".lib.gz"))
    return files


def run_yosys(script, path, log):
    with open(path, "w") as handle:
        handle.write(script)
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", path], stdout=subprocess.DEVNULL,
                            stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"prove-points: FAIL, yosys stopped on {path} (log {log})")


# NETLIST SPOILING
def spoil(netlist, flop, out):
    text = open(netlist).read()
    match = re.search(r"\n\s*DFF\w+\s+" + re.escape("\\" + flop) + r"\$\w+\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"prove-points: no flop {flop} in {netlist}")
    net = re.search(r"\.D\(([^()]*)\)", match.group(1)).group(1).strip()
    driver = re.search(r"\n(\s*)(\w+?)(x\w+_ASAP7_75t_[LRS]\w*)(\s+\S+\s*\((?:(?!\);).)*?\.Y\(" + re.escape(net) +
                       r"\)\s*\);)", text, re.S)
    if not driver or re.sub(r"\d+$", "", driver.group(2)) not in INVERSE:
        sys.exit(f"prove-points: no invertible driver for {flop}")
    base = re.sub(r"\d+$", "", driver.group(2))
    inverse = INVERSE[base] + driver.group(2)[len(base):]
    suffix = "_ASAP7_75t_" + driver.group(3).split("_ASAP7_75t_")[1]
    choices = sorted(name for name in library_cells() if name.startswith(inverse + "x") and name.endswith(suffix))
    if not choices:
        sys.exit(f"prove-points: no {inverse} cell in the libraries")
    with open(out, "w") as handle:
        handle.write(text[:driver.start()] + "\n" + driver.group(1) + choices[0] + driver.group(4) +
                     text[driver.end():])
    print(f"prove-points: spoiled copy drives {flop} through {choices[0]} instead of "
          f"{driver.group(2)}{driver.group(3)}")


def library_cells():
    names = set()
    for path in liberty_files():
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            names.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)", handle.read(), re.M))
    return names


# CONES
def bit_key(name, width, offset, upto, index):
    if width == 1:
        return name
    position = (width - 1 - index if upto else index) + offset
    return f"{name}[{position}]"


def public(name):
    return not name.startswith("$")


class Design:
    def __init__(self, path):
        with open(path) as handle:
            self.module = json.load(handle)["modules"]["hekla_aob"]
        self.driver = {}
        self.flop_d = {}
        for name, cell in self.module["cells"].items():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output" or (cell["type"] in FLOPS and port == "Q"):
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = name
            if cell["type"] in FLOPS:
                for q, d in zip(cell["connections"]["Q"], cell["connections"]["D"]):
                    self.flop_d[q] = d
        self.inputs = {}
        for name, port in self.module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.inputs[bit] = bit_key(name, len(port["bits"]), 0, False, index)
        self.aliases = {}
        for name, net in self.module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    key = bit_key(name, len(net["bits"]), net.get("offset", 0), bool(net.get("upto", 0)), index)
                    self.aliases.setdefault(bit, []).append(key)

    # Walks back from the D bits through combinational cells and stops at flops, ports and black boxes.
    def cone(self, roots):
        cells, leaves, seen = set(), set(), set()
        stack = [bit for bit in roots if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.flop_d or bit in self.inputs or bit not in self.driver:
                leaves.add(bit)
                continue
            name = self.driver[bit]
            cell = self.module["cells"][name]
            if not cell["type"].startswith("$"):
                leaves.add(bit)
                continue
            if name not in cells:
                cells.add(name)
                for port, bits in cell["connections"].items():
                    if cell["port_directions"][port] == "input":
                        stack.extend(b for b in bits if isinstance(b, int))
        return cells, leaves


# Netlist flops are named after the net they drove in synthesis, with the flop kind appended.
def gate_flop_name(design, bit):
    for alias in design.aliases.get(bit, []):
        if alias.endswith(".IQN"):
            return re.sub(r"\$_[A-Z0-9_]+_$", "", alias[:-len(".IQN")])
    return None


def cell(kind, connections):
    directions = {port: ("output" if port == "Y" else "input") for port in connections}
    return {"type": kind, "parameters": {}, "attributes": {}, "port_directions": directions,
            "connections": connections}


# MITER
# Paired registers share one free input. The gate flop keeps the inverted output IQN of the Liberty ff group, so the
# gate side reads the inverse of the shared bit and its next state is the inverse of the RTL's.
def build_miter(gold, gate, points, out, leaves_out):
    gold_by_key = {}
    for q in gold.flop_d:
        for key in gold.aliases.get(q, []):
            if public(key):
                gold_by_key.setdefault(key, set()).add(q)
    gate_by_key = {}
    for q in gate.flop_d:
        name = gate_flop_name(gate, q)
        if name:
            gate_by_key.setdefault(name, set()).add(q)
    gold_inputs = {key: bit for bit, key in gold.inputs.items()}

    targets = []
    for gate_name, gold_name in points:
        gate_q = gate_by_key.get(gate_name, set())
        gold_q = gold_by_key.get(gold_name, set())
        if len(gate_q) != 1 or len(gold_q) != 1:
            sys.exit(f"prove-points: FAIL, {gate_name} matches {len(gate_q)} netlist flops and {gold_name} "
                     f"{len(gold_q)} RTL flops")
        targets.append((gate_name, gold_name, next(iter(gold_q)), next(iter(gate_q))))

    gold_cells, gold_leaves = gold.cone([gold.flop_d[t[2]] for t in targets])
    gate_cells, gate_leaves = gate.cone([gate.flop_d[t[3]] for t in targets])

    last = [max(list(gold.aliases) + list(gate.aliases) + [1]) * 2 + 10]

    def fresh():
        last[0] += 1
        return last[0]

    gate_map, inputs, cells, unpaired = {}, {}, {}, []
    for bit in sorted(gold_leaves):
        keys = [k for k in gold.aliases.get(bit, []) if public(k)]
        inputs[f"gold_{keys[0] if keys else bit}"] = bit
    for bit in sorted(gate_leaves):
        gate_map[bit] = fresh()
        if bit in gate.inputs and gate.inputs[bit] in gold_inputs:
            gate_map[bit] = gold_inputs[gate.inputs[bit]]
            inputs.setdefault(f"gold_{gate.inputs[bit]}", gate_map[bit])
            continue
        name = gate_flop_name(gate, bit) if bit in gate.flop_d else None
        twins = gold_by_key.get(name, set()) if name else set()
        if len(twins) == 1:
            twin = next(iter(twins))
            inputs.setdefault(f"gold_{name}", twin)
            cells[f"pair.{name}"] = cell("$_NOT_", {"A": [twin], "Y": [gate_map[bit]]})
        else:
            label = name or (gate.aliases.get(bit) or [str(bit)])[0]
            inputs[f"gate_{label}"] = gate_map[bit]
            unpaired.append(label)

    def remap(bit):
        if not isinstance(bit, int):
            return bit
        if bit not in gate_map:
            gate_map[bit] = fresh()
        return gate_map[bit]

    for name in gold_cells:
        cells[f"gold.{name}"] = gold.module["cells"][name]
    for name in gate_cells:
        original = gate.module["cells"][name]
        cells[f"gate.{name}"] = dict(original, connections={
            port: [remap(b) for b in bits] for port, bits in original["connections"].items()})
    ports = {}
    for name, bit in inputs.items():
        port = re.sub(r"[^A-Za-z0-9_.\[\]]", "_", name)
        ports[port if port not in ports else f"{port}_{bit}"] = {"direction": "input", "bits": [bit]}
    for index, (gate_name, _, gold_q, gate_q) in enumerate(targets):
        same = fresh()
        cells[f"compare.{gate_name}"] = cell("$_XOR_", {"A": [gold.flop_d[gold_q]], "B": [remap(gate.flop_d[gate_q])],
                                                        "Y": [same]})
        ports[f"same_{index}"] = {"direction": "output", "bits": [same]}
        ports[f"gold_next_{index}"] = {"direction": "output", "bits": [gold.flop_d[gold_q]]}
    with open(out, "w") as handle:
        json.dump({"modules": {"cone_miter": {"attributes": {}, "ports": ports, "cells": cells, "netnames": {}}}},
                  handle)
    with open(leaves_out, "w") as handle:
        handle.write(f"rtl cells {len(gold_cells)}, netlist cells {len(gate_cells)}, rtl leaves {len(gold_leaves)}, "
                     f"netlist leaves {len(gate_leaves)}\n")
        for name in unpaired:
            handle.write(f"netlist leaf without an RTL register: {name}\n")
    return unpaired


# PROOF
# Each point is proved on its own. An unpaired netlist leaf is a free input, which can only make a proof fail.
def prove(miter, index, build):
    script = os.path.join(build, f"point_{index}.ys")
    log = os.path.join(build, f"point_{index}.log")
    with open(script, "w") as handle:
        handle.write(f"read_json {miter}\nhierarchy -top cone_miter\nopt_clean\n"
                     f"sat -show-inputs -show gold_next_{index} -prove same_{index} 1\n")
    subprocess.run(["yosys", "-l", log, "-s", script], stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    text = open(log).read()
    if "SAT proof finished - no model found: SUCCESS!" in text:
        return "proved"
    if "SAT proof finished - model found: FAIL!" in text:
        return "differs"
    return "undecided"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--spoil", help="netlist flop whose D driver is inverted in a copy of the netlist")
    parser.add_argument("points", nargs="+", help="netlist_flop=rtl_register")
    arguments = parser.parse_args()
    start = time.time()
    os.makedirs(arguments.build, exist_ok=True)
    for path in (arguments.netlist, arguments.macros, os.path.join(arguments.rtl, "hekla_aob.sv")):
        if not os.path.isfile(path):
            sys.exit(f"prove-points: FAIL, {path} is missing")

    netlist = arguments.netlist
    if arguments.spoil:
        netlist = os.path.join(arguments.build, "spoiled.v")
        spoil(arguments.netlist, arguments.spoil, netlist)

    gold_json = os.path.join(arguments.build, "rtl.json")
    gate_json = os.path.join(arguments.build, "netlist.json")
    run_yosys(gold_script(arguments.rtl, arguments.macros, gold_json), os.path.join(arguments.build, "rtl.ys"),
              os.path.join(arguments.build, "rtl.log"))
    run_yosys(gate_script(netlist, arguments.macros, gate_json), os.path.join(arguments.build, "netlist.ys"),
              os.path.join(arguments.build, "netlist.log"))

    points = [tuple(point.split("=", 1)) for point in arguments.points]
    miter = os.path.join(arguments.build, "miter.json")
    unpaired = build_miter(Design(gold_json), Design(gate_json), points, miter,
                           os.path.join(arguments.build, "leaves.txt"))
    if unpaired:
        print(f"prove-points: {len(unpaired)} netlist leaves have no RTL register (see {arguments.build}/leaves.txt)")

    failed = 0
    for index, (gate_name, gold_name) in enumerate(points):
        result = prove(miter, index, arguments.build)
        failed += result != "proved"
        print(f"prove-points: {gate_name} (RTL {gold_name}) {result}, log {arguments.build}/point_{index}.log")
    print(f"prove-points: {len(points) - failed} of {len(points)} next-state functions proved equal in "
          f"{time.time() - start:.0f} s")
    sys.exit(1 if failed else 0)


main()
