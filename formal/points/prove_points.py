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


# Names an RTL register bit after the flop that drives it, which is the register of the source.
def register_name(design, bit):
    driver = design.driver.get(bit, "")
    if driver.startswith("$driver$") and design.module["cells"][driver]["type"] in FLOPS:
        q = design.module["cells"][driver]["connections"]["Q"]
        base = driver[len("$driver$"):]
        return base if len(q) == 1 else f"{base}[{q.index(bit)}]"
    keys = [key for key in design.aliases.get(bit, []) if public(key)]
    return keys[0] if keys else str(bit)


# PAIRING
class Pairing:
    def __init__(self, gold, gate, points):
        self.gold_by_key = {}
        for q in gold.flop_d:
            for key in gold.aliases.get(q, []):
                if public(key):
                    self.gold_by_key.setdefault(key, set()).add(q)
        self.gate_by_key = {}
        for q in gate.flop_d:
            name = gate_flop_name(gate, q)
            if name:
                self.gate_by_key.setdefault(name, set()).add(q)

        self.targets = []
        for gate_name, gold_name in points:
            gate_q = self.gate_by_key.get(gate_name, set())
            gold_q = self.gold_by_key.get(gold_name, set())
            if len(gate_q) != 1 or len(gold_q) != 1:
                sys.exit(f"prove-points: FAIL, {gate_name} matches {len(gate_q)} netlist flops and {gold_name} "
                         f"{len(gold_q)} RTL flops")
            self.targets.append((gate_name, gold_name, next(iter(gold_q)), next(iter(gate_q))))
        self.gold_cells, self.gold_leaves = gold.cone([gold.flop_d[t[2]] for t in self.targets])
        self.gate_cells, self.gate_leaves = gate.cone([gate.flop_d[t[3]] for t in self.targets])

        self.twins = {}
        for bit in sorted(self.gate_leaves):
            if bit in gate.flop_d:
                name = gate_flop_name(gate, bit)
                twins = self.gold_by_key.get(name, set()) if name else set()
                if len(twins) == 1:
                    self.twins[bit] = (name, next(iter(twins)))

        # RTL registers read by the RTL cones that have no netlist flop under any of their names
        self.lacking = [bit for bit in sorted(self.gold_leaves) if bit in gold.flop_d and
                        not any(key in self.gate_by_key for key in gold.aliases.get(bit, []) if public(key))]


# LEMMAS
# Synthesis keeps one flop of registers with equal next-state functions (opt_merge) and ties a register that cannot
# leave its reset value to that constant (opt_dff). The RTL register then has no netlist twin, and a free value for it
# lets the RTL cone read states that no run reaches. Such a register is tied in the miter only after a proof here:
# either its next-state function equals that of a paired register for free values of both, so the two are equal after
# the first clock edge, or it holds a constant from the reset on by induction over one cycle.
def check_module(gold, roots, ties, compares, path):
    cells, leaves = gold.cone(roots)
    module_cells = {f"gold.{name}": gold.module["cells"][name] for name in cells}
    ports = {}
    for bit in sorted(leaves):
        if bit in ties:
            module_cells[f"tie.{bit}"] = cell("$_BUF_", {"A": [ties[bit]], "Y": [bit]})
        else:
            ports[f"leaf_{bit}"] = {"direction": "input", "bits": [bit]}
    last = max(list(gold.aliases) + [1]) * 2 + 10
    for index, (left, right) in enumerate(compares):
        module_cells[f"compare.{index}"] = cell("$_XOR_", {"A": [left], "B": [right], "Y": [last + index]})
        ports[f"differ_{index}"] = {"direction": "output", "bits": [last + index]}
    with open(path, "w") as handle:
        json.dump({"modules": {"lemma": {"attributes": {}, "ports": ports, "cells": module_cells, "netnames": {}}}},
                  handle)


def find_lemmas(gold, pairing, reset, build):
    # A lemma must hold for every value of the x bits in its cone, so they become free inputs here.
    def lemma(*arguments):
        result, log = prove_zero(*arguments, undefined="anyseq")
        return {"differs": "fails"}.get(result, result), log

    ties, assumptions = {}, []
    candidates = sorted({twin for _, twin in pairing.twins.values()})
    count = 0
    for x in pairing.lacking:
        x_name = register_name(gold, x)
        x_next = gold.flop_d[x]
        _, x_leaves = gold.cone([x_next])

        # same next-state function as a paired register
        for y in candidates:
            _, y_leaves = gold.cone([gold.flop_d[y]])
            if y == x or y_leaves - {y} != x_leaves - {x}:
                continue
            count += 1
            module = os.path.join(build, f"lemma_{count}.json")
            check_module(gold, [x_next, gold.flop_d[y]], {}, [(x_next, gold.flop_d[y])], module)
            result, log = lemma(module, "lemma", "differ_0", build, f"lemma_{count}")
            print(f"prove-points: lemma {count}, {x_name} has the next-state function of {register_name(gold, y)} "
                  f"for free values of both: {result}, log {log}")
            if result == "proved":
                ties[x] = y
                print(f"prove-points: {x_name} reads {register_name(gold, y)} in the miter, equal after the first "
                      f"clock edge")
                break
        if x in ties:
            continue

        # constant from reset
        for value in "01":
            count += 1
            base_ties = {reset[0]: reset[1]} if reset and reset[0] in x_leaves else {}
            module = os.path.join(build, f"lemma_{count}_base.json")
            check_module(gold, [x_next], base_ties, [(x_next, value)], module)
            base, base_log = lemma(module, "lemma", "differ_0", build, f"lemma_{count}_base")
            module = os.path.join(build, f"lemma_{count}_step.json")
            check_module(gold, [x_next], {x: value}, [(x_next, value)], module)
            step, step_log = lemma(module, "lemma", "differ_0", build, f"lemma_{count}_step")
            start = f"a clock edge with {reset[2]} at {reset[1]}" if base_ties else "the first clock edge"
            print(f"prove-points: lemma {count}, {x_name} is {value} after {start}: base {base}, log {base_log}; "
                  f"step from {value} {step}, log {step_log}")
            if base == "proved" and step == "proved":
                ties[x] = value
                if base_ties and not assumptions:
                    assumptions.append(f"{reset[2]} was {reset[1]} at a clock edge before the compared state")
                print(f"prove-points: {x_name} is {value} in the miter")
                break
        if x not in ties:
            print(f"prove-points: {x_name} has no netlist flop and no proved lemma, so it stays a free input")
    for assumption in assumptions:
        print(f"prove-points: assumption, {assumption}")
    return ties


# MITER
# Paired registers share one free input. The gate flop keeps the inverted output IQN of the Liberty ff group, so the
# gate side reads the inverse of the shared bit and its next state is the inverse of the RTL's.
def build_miter(gold, gate, pairing, ties, out, leaves_out):
    gold_inputs = {key: bit for bit, key in gold.inputs.items()}
    last = [max(list(gold.aliases) + list(gate.aliases) + [1]) * 2 + 10]

    def fresh():
        last[0] += 1
        return last[0]

    gate_map, inputs, cells, unpaired = {}, {}, {}, []
    for bit in sorted(pairing.gold_leaves):
        if bit in ties:
            cells[f"tie.{register_name(gold, bit)}"] = cell("$_BUF_", {"A": [ties[bit]], "Y": [bit]})
            continue
        keys = [k for k in gold.aliases.get(bit, []) if public(k)]
        inputs[f"gold_{keys[0] if keys else bit}"] = bit
    for bit in sorted(pairing.gate_leaves):
        gate_map[bit] = fresh()
        if bit in gate.inputs and gate.inputs[bit] in gold_inputs:
            gate_map[bit] = gold_inputs[gate.inputs[bit]]
            inputs.setdefault(f"gold_{gate.inputs[bit]}", gate_map[bit])
            continue
        if bit in pairing.twins:
            name, twin = pairing.twins[bit]
            inputs.setdefault(f"gold_{name}", twin)
            cells[f"pair.{name}"] = cell("$_NOT_", {"A": [twin], "Y": [gate_map[bit]]})
        else:
            name = gate_flop_name(gate, bit) if bit in gate.flop_d else None
            label = name or (gate.aliases.get(bit) or [str(bit)])[0]
            inputs[f"gate_{label}"] = gate_map[bit]
            unpaired.append(label)
    for source in ties.values():
        if isinstance(source, int) and source not in inputs.values():
            inputs[f"gold_{register_name(gold, source)}"] = source

    def remap(bit):
        if not isinstance(bit, int):
            return bit
        if bit not in gate_map:
            gate_map[bit] = fresh()
        return gate_map[bit]

    for name in pairing.gold_cells:
        cells[f"gold.{name}"] = gold.module["cells"][name]
    for name in pairing.gate_cells:
        original = gate.module["cells"][name]
        cells[f"gate.{name}"] = dict(original, connections={
            port: [remap(b) for b in bits] for port, bits in original["connections"].items()})
    ports = {}
    for name, bit in inputs.items():
        port = re.sub(r"[^A-Za-z0-9_.\[\]]", "_", name)
        ports[port if port not in ports else f"{port}_{bit}"] = {"direction": "input", "bits": [bit]}
    for index, (gate_name, _, gold_q, gate_q) in enumerate(pairing.targets):
        differ = fresh()
        cells[f"compare.{gate_name}"] = cell("$_XNOR_", {"A": [gold.flop_d[gold_q]],
                                                         "B": [remap(gate.flop_d[gate_q])], "Y": [differ]})
        ports[f"differ_{index}"] = {"direction": "output", "bits": [differ]}
        ports[f"gold_next_{index}"] = {"direction": "output", "bits": [gold.flop_d[gold_q]]}
    with open(out, "w") as handle:
        json.dump({"modules": {"cone_miter": {"attributes": {}, "ports": ports, "cells": cells, "netnames": {}}}},
                  handle)
    with open(leaves_out, "w") as handle:
        handle.write(f"rtl cells {len(pairing.gold_cells)}, netlist cells {len(pairing.gate_cells)}, "
                     f"rtl leaves {len(pairing.gold_leaves)}, netlist leaves {len(pairing.gate_leaves)}\n")
        for name in unpaired:
            handle.write(f"netlist leaf without an RTL register: {name}\n")
        for bit in pairing.lacking:
            source = ties.get(bit)
            if source is None:
                tie = "free"
            elif isinstance(source, int):
                tie = f"reads {register_name(gold, source)}"
            else:
                tie = f"tied to {source}"
            handle.write(f"rtl leaf without a netlist flop: {register_name(gold, bit)}, {tie}\n")
    return unpaired


# PROOF
# Each point is proved on its own. An unpaired netlist leaf, or an RTL leaf without a netlist flop or a proved lemma, is
# a free input, which can only make a proof fail. The x bits of the RTL cones read as 0, as Yosys's sat reads them.
# ABC's iprove takes the proof, because its SAT sweeping finds the many equal signals inside the two cones. Plain sat
# needed 20 minutes for window_q[3].passed once its lemmas were in. When ABC finds a difference, sat shows one.
def prove_zero(module, top, output, build, label, show="", undefined="zero"):
    aig = os.path.join(build, f"{label}.aig")
    script = os.path.join(build, f"{label}.ys")
    log = os.path.join(build, f"{label}.log")
    if os.path.exists(aig):
        os.remove(aig)
    with open(script, "w") as handle:
        handle.write(f"read_json {module}\nhierarchy -top {top}\ndelete -port o:* o:{output} %d\nopt_clean\n"
                     f"setundef -{undefined}\ntechmap\naigmap\nopt_clean\nwrite_aiger {aig}\n")
    subprocess.run(["yosys", "-q", "-l", log, "-s", script], stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if not os.path.isfile(aig):
        return "undecided", log
    with open(log, "a") as handle:
        subprocess.run(["yosys-abc", "-c", f"read_aiger {aig}; strash; print_stats; iprove -v"], stdout=handle,
                       stderr=subprocess.STDOUT)
    verdict = open(log).read().strip().splitlines()[-1:]
    if verdict and verdict[0].startswith("UNSATISFIABLE"):
        return "proved", log
    if not verdict or not verdict[0].startswith("SATISFIABLE"):
        return "undecided", log

    model = os.path.join(build, f"{label}_model.log")
    script = os.path.join(build, f"{label}_model.ys")
    with open(script, "w") as handle:
        handle.write(f"read_json {module}\nhierarchy -top {top}\nopt_clean\n"
                     f"sat -timeout 600 -show-inputs {show} -prove {output} 0\n")
    subprocess.run(["yosys", "-l", model, "-s", script], stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if os.path.isfile(model) and "SAT proof finished - model found: FAIL!" in open(model).read():
        return "differs", model
    return "undecided", log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--spoil", help="netlist flop whose D driver is inverted in a copy of the netlist")
    parser.add_argument("--reset", help="RTL reset net and its active value, net=0 or net=1, for constant lemmas")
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
    gold, gate = Design(gold_json), Design(gate_json)
    reset = None
    if arguments.reset:
        net, _, value = arguments.reset.partition("=")
        bits = [bit for bit, keys in gold.aliases.items() if net in keys]
        if len(bits) != 1 or value not in ("0", "1"):
            sys.exit(f"prove-points: FAIL, reset {arguments.reset} does not name one RTL net and a value")
        reset = (bits[0], value, net)
    pairing = Pairing(gold, gate, points)
    if pairing.lacking:
        print(f"prove-points: {len(pairing.lacking)} RTL leaves have no netlist flop: " +
              ", ".join(register_name(gold, bit) for bit in pairing.lacking))
    ties = find_lemmas(gold, pairing, reset, arguments.build)

    miter = os.path.join(arguments.build, "miter.json")
    unpaired = build_miter(gold, gate, pairing, ties, miter, os.path.join(arguments.build, "leaves.txt"))
    if unpaired:
        print(f"prove-points: {len(unpaired)} netlist leaves have no RTL register (see {arguments.build}/leaves.txt)")

    failed = 0
    for index, (gate_name, gold_name) in enumerate(points):
        result, log = prove_zero(miter, "cone_miter", f"differ_{index}", arguments.build, f"point_{index}",
                                 f"-show gold_next_{index}")
        failed += result != "proved"
        print(f"prove-points: {gate_name} (RTL {gold_name}) {result}, log {log}")
    print(f"prove-points: {len(points) - failed} of {len(points)} next-state functions proved equal in "
          f"{time.time() - start:.0f} s")
    sys.exit(1 if failed else 0)


main()
