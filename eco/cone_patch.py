#!/usr/bin/env python3
"""Derive the functional patch that turns a routed database's netlist into a new synthesized netlist."""
import argparse
import json
import os
import pickle
import random
import re
import shutil
import subprocess
import sys
import tempfile
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, Simulator, compile_function, kit_liberty, register_name  # noqa: E402

# (joined draws, AND or OR, width): 1/2, 1/4, 3/4, 1/16 and 15/16, then runs in which every bus leans to 0 or
# to 1 as a whole, which reach decodes of several buses at once (an address read with its strobe)
BIASES = [(1, "and", 2048), (2, "and", 512), (2, "or", 512), (4, "and", 512), (4, "or", 512)]
BUS_RUNS = [(4, "bus", 128)] * 64
CLOCK_PINS = {"CLK", "SE", "SI", "GCLK"}
RENAMED = {}  # unnamed registers of the new netlist -> their partners in the old


# SIMULATION WITH SEVERAL BIASES
# Address decodes and wide enables are rarely exercised by fair coins, so the signatures join runs whose free
# values lean towards 0 and towards 1.
class Signatures:
    def __init__(self, netlist, keys, force=None, runs=BIASES):
        self.netlist = netlist
        self.keys = keys
        self.force = force or {}
        self.values = {}
        offset = 0
        for index, (draws, join, width) in enumerate(runs):
            simulator = BiasedSimulator(netlist, width, index, (draws, join), keys, self.force)
            run = simulator.run()
            for net, value in run.items():
                self.values[net] = self.values.get(net, 0) | (value << offset)
            offset += width
        self.width = offset
        self.mask = (1 << offset) - 1

    def __getitem__(self, net):
        return self.values[net]

    def get(self, net):
        return self.values.get(net)


class BiasedSimulator(Simulator):
    def __init__(self, netlist, width, seed, bias, keys, force):
        super().__init__(netlist, width, seed)
        self.bias = bias
        self.keys = keys
        self.force = force

    def free(self, key):
        if key.startswith("reg:"):
            key = "reg:" + self.keys.get(key[4:], key[4:])
            if key[4:] in self.force:
                return self.force[key[4:]]
        generator = random.Random(f"{self.seed}:{key}")
        draws, join = self.bias
        if join == "bus":
            group = re.sub(r"\[\d+\]$", "", key.split("/")[0])
            join = "and" if random.Random(f"{self.seed}:lean:{group}").getrandbits(1) else "or"
        value = generator.getrandbits(self.width)
        for _ in range(draws - 1):
            value = value & generator.getrandbits(self.width) if join == "and" else value | generator.getrandbits(self.width)
        return value


# PATCH
class Patch:
    def __init__(self, old, new, prefix):
        self.old = old
        self.new = new
        self.prefix = prefix
        self.cells = {}        # name -> [master, {pin: net}]
        self.mapped = {}       # new net -> patched net
        self.reconnect = []    # (old instance, pin, patched net)
        self.serial = 0

    def fresh(self, kind):
        self.serial += 1
        return f"{self.prefix}_{kind}_{self.serial}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the new revision")
    parser.add_argument("--old", required=True, help="netlist written from the routed database")
    parser.add_argument("--out", required=True, help="patch in JSON")
    parser.add_argument("--tcl", help="the patch as commands for flow/eco_b0.tcl")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--cache", help="pickled cell library, made when missing")
    parser.add_argument("--prefix", default="b0_eco")
    parser.add_argument("--copy-limit", type=int, default=24,
                        help="largest cone copied for one changed register; larger ones are patched by rewiring loads")
    args = parser.parse_args()
    started = time.time()

    if args.cache and os.path.exists(args.cache):
        library = pickle.load(open(args.cache, "rb"))
    else:
        library = kit_liberty(args.flow_home)
        if args.cache:
            pickle.dump(library, open(args.cache, "wb"))
    new = Netlist(args.new, library)
    old = Netlist(args.old, library)
    print(f"cone_patch: new netlist {len(new.instances)} cells, old {len(old.instances)} cells")

    # REGISTERS
    def state_cells(netlist):
        return {name for name, (master, _) in netlist.instances.items() if netlist.kind(master) in ("seq", "icg", "macro")}

    new_state = state_cells(new)
    old_state = state_cells(old)
    keys = {}
    unnamed_new = sorted(name for name in new_state - old_state if re.fullmatch(r"_\d+_", name))
    unnamed_old = sorted(name for name in old_state - new_state if re.fullmatch(r"_\d+_", name))
    added = sorted(new_state - old_state - set(unnamed_new))
    lost = sorted(old_state - new_state - set(unnamed_old))
    if lost:
        sys.exit(f"cone_patch: registers of the old netlist missing from the new one: {lost[:10]}")

    # Unnamed registers are paired by the signature of their D input
    if unnamed_new:
        first_new = Signatures(new, keys)
        first_old = Signatures(old, keys)
        by_input = {first_old[old.instances[name][1]["D"]]: name for name in unnamed_old}
        for name in unnamed_new:
            partner = by_input.get(first_new[new.instances[name][1]["D"]])
            if partner is None:
                sys.exit(f"cone_patch: unnamed register {name} has no partner in the old netlist")
            keys[register_name(name)] = register_name(partner)
            RENAMED[name] = partner
            print(f"cone_patch: unnamed register {name} pairs with {partner}")
    print(f"cone_patch: {len(added)} new registers: {' '.join(added)}")

    new_sig = Signatures(new, keys, runs=BIASES + BUS_RUNS)
    old_sig = Signatures(old, keys, runs=BIASES + BUS_RUNS)
    quiet_sig = Signatures(new, keys, {register_name(name): 0 for name in added}, runs=BIASES + BUS_RUNS)
    trial_sig = Signatures(new, keys)
    mask = new_sig.mask

    # OLD NETS BY SIGNATURE
    # Nets of the clock tree, the scan chains and constants are left out, so that patch logic never hangs on them
    clock_nets = set()
    for name, (master, pins) in old.instances.items():
        if old.kind(master) in ("seq", "icg", "macro"):
            for pin in ("CLK", "GCLK", "SE"):
                if pin in pins:
                    clock_nets.add(pins[pin])
    depth = {}

    def buffer_depth(net):
        steps = 0
        while steps < 50:
            driver = old.driver.get(net)
            if not driver or not driver[0]:
                break
            master = old.instances[driver[0]][0]
            if not re.match(r"(BUF|HB)", master):
                break
            net = old.instances[driver[0]][1]["A"]
            steps += 1
        return steps

    table = {}
    for net, value in old_sig.values.items():
        if net in clock_nets or net.startswith("<") or value in (0, mask):
            continue
        driver = old.driver.get(net)
        if driver is None:
            continue
        if driver[0] and old.kind(old.instances[driver[0]][0]) == "icg":
            continue
        rank = (buffer_depth(net), len(old.loads.get(net, [])))
        table.setdefault(value, []).append((rank, net))
    for value in table:
        table[value].sort()

    def old_net_for(value):
        entry = table.get(value)
        return entry[0][1] if entry else None

    # A signature match is only a likely one, so every match that the patch uses is proved with a SAT
    # check of the two cones over the shared registers, ports and macro outputs
    prover = Prover(new, old, keys)

    def proved_net_for(net, inverted=False):
        value = new_sig[net] ^ (mask if inverted else 0)
        for _, candidate in table.get(value, []):
            if prover.equal(net, candidate, inverted):
                return candidate
        return None

    # CHANGED POINTS
    points = []
    for name in sorted((new_state & old_state) | set(RENAMED)):
        new_master, new_pins = new.instances[name]
        old_master, old_pins = old.instances[RENAMED.get(name, name)]
        for pin, net in new_pins.items():
            if pin in CLOCK_PINS or new.direction(new_master, pin) == "output":
                continue
            if pin not in old_pins:
                sys.exit(f"cone_patch: pin {name}/{pin} is missing in the old netlist")
            if new_sig[net] != old_sig[old_pins[pin]]:
                points.append((name, pin))
    for port in new.outputs:
        if port.startswith("scan_out"):
            continue
        if new_sig[new.output_nets[port]] != old_sig[old.output_nets[port]]:
            points.append(("", port))
    print(f"cone_patch: {len(points)} changed inputs of registers, macros and ports")

    patch = Patch(old, new, args.prefix)
    new_flop_nets = {}
    for name in added:
        master, pins = new.instances[name]
        for pin, net in pins.items():
            if new.direction(master, pin) == "output":
                new_flop_nets[net] = (name, pin)

    # CONE COST
    cost_memo = {}

    def cost(net, stack=()):
        if net in cost_memo:
            return cost_memo[net]
        if net.startswith("<") or net in new_flop_nets or old_net_for(new_sig[net]) is not None:
            result = 0
        elif old_net_for(mask ^ new_sig[net]) is not None:
            result = 1
        else:
            driver = new.driver.get(net)
            if driver is None or not driver[0] or new.kind(new.instances[driver[0]][0]) != "comb" or net in stack:
                result = 10 ** 6
            else:
                master, pins = new.instances[driver[0]]
                result = 1 + sum(cost(input_net, stack + (net,)) for pin, input_net in pins.items()
                                 if new.direction(master, pin) != "output")
                if old_net_for(mask ^ new_sig[net]) is not None:
                    result = min(result, 1)
        cost_memo[net] = min(result, 10 ** 6)
        return cost_memo[net]

    # CONE COPY
    def build(net):
        if net in patch.mapped:
            return patch.mapped[net]
        if net.startswith("<"):
            patched = tie(net)
        elif net in new_flop_nets:
            patched = f"{new_flop_nets[net][0]}/{new_flop_nets[net][1]}"
            patched = flop_net(*new_flop_nets[net])
        elif old_net_for(new_sig[net]) is not None and proved_net_for(net) is not None:
            patched = proved_net_for(net)
        else:
            driver = new.driver[net]
            master, pins = new.instances[driver[0]]
            inputs = [input_net for pin, input_net in pins.items() if new.direction(master, pin) != "output"]
            copy_cost = 1 + sum(cost(input_net) for input_net in inputs)
            complement = proved_net_for(net, True) if old_net_for(mask ^ new_sig[net]) is not None else None
            if complement is not None and copy_cost > 1:
                patched = patch.fresh("net")
                patch.cells[patch.fresh("inv")] = ["INVx1_ASAP7_75t_L", {"A": complement, "Y": patched}]
            else:
                connections = {}
                for pin, input_net in pins.items():
                    if new.direction(master, pin) == "output":
                        continue
                    connections[pin] = build(input_net)
                patched = patch.fresh("net")
                output_pin = driver[1]
                connections[output_pin] = patched
                for pin, output_net in pins.items():
                    if new.direction(master, pin) == "output" and pin != output_pin:
                        sys.exit(f"cone_patch: {driver[0]} has a second output")
                patch.cells[patch.fresh("cell")] = [master, connections]
        patch.mapped[net] = patched
        return patched

    tie_nets = {}

    def tie(net):
        if net not in tie_nets:
            value = net == "<1>"
            tie_nets[net] = patch.fresh("net")
            master, pin = ("TIEHIx1_ASAP7_75t_L", "H") if value else ("TIELOx1_ASAP7_75t_L", "L")
            patch.cells[patch.fresh("tie")] = [master, {pin: tie_nets[net]}]
        return tie_nets[net]

    flop_nets = {}

    def flop_net(name, pin):
        key = (name, pin)
        if key not in flop_nets:
            flop_nets[key] = f"{register_name(name)}_{pin.lower()}"
        return flop_nets[key]

    # NEW REGISTERS
    # Each becomes the scan flop of the database with its functional pins; the flow adds clock, SE and SI
    flops = {}
    for name in added:
        master, pins = new.instances[name]
        if not master.startswith("DFFHQN"):
            sys.exit(f"cone_patch: new register {name} is a {master}, not a plain flop")
        flops[name] = {"D": build(pins["D"]), "QN": flop_net(name, "QN")}

    # CHANGED REGISTERS, COPIED OR REWIRED
    rewire_points = []
    for name, pin in points:
        net = new.output_nets[pin] if not name else new.instances[name][1][pin]
        if cost(net) <= args.copy_limit:
            patched = build(net)
            patch.reconnect.append((name, pin, patched))
            print(f"cone_patch: copy {name or 'port'}/{pin}, cone of {cost(net)} cells")
        else:
            rewire_points.append((name, pin, net))
            print(f"cone_patch: rewire {name or 'port'}/{pin}, cone of {cost(net)} cells")
    print(f"cone_patch: {len(rewire_points)} changed inputs left for rewiring")

    # REWIRING
    # A new net that reads like an old net while the new registers are 0 is that net modified by the new logic
    # (the pass enable against ooo_enable). The loads of the old net are moved to the new one, one at a time, and
    # a move stays when it mends changed points without breaking others.
    if rewire_points:
        cone = set()
        pending = [net for _, _, net in rewire_points]
        while pending:
            net = pending.pop()
            if net in cone:
                continue
            cone.add(net)
            driver = new.driver.get(net)
            if driver and driver[0] and new.kind(new.instances[driver[0]][0]) == "comb":
                master, pins = new.instances[driver[0]]
                pending += [input_net for pin, input_net in pins.items() if new.direction(master, pin) != "output"]
        modified = []
        for net in cone:
            if old_net_for(new_sig[net]) is not None or old_net_for(mask ^ new_sig[net]) is not None:
                continue
            quiet = quiet_sig[net]
            for polarity, value in ((0, quiet), (1, mask ^ quiet)):
                if old_net_for(value) is not None and cost(net) <= args.copy_limit:
                    modified.append((cost(net), net, polarity, value))
        modified.sort()
        print(f"cone_patch: {len(modified)} modified nets in the cones: " +
              ", ".join(f"{net} (cone {size})" for size, net, _, _ in modified[:6]))
        if not modified:
            sys.exit("cone_patch: no modified net to rewire")
        size, net, polarity, value = modified[0]
        old_nets = [candidate for candidate, signature in old_sig.values.items()
                    if signature == value and candidate not in clock_nets]
        patched = build(net)
        if polarity:
            inverted = patch.fresh("net")
            patch.cells[patch.fresh("inv")] = ["INVx1_ASAP7_75t_L", {"A": patched, "Y": inverted}]
            patched = inverted
        loads = []
        for old_net in old_nets:
            for load in old.loads.get(old_net, []):
                if not load[0]:
                    continue
                master = old.instances[load[0]][0]
                if re.match(r"(BUF|HB)", master) and old.instances[load[0]][1]["Y"] in old_nets:
                    continue
                loads.append((load[0], load[1], old_net))
        print(f"cone_patch: rewiring {net} onto {len(loads)} loads of {len(old_nets)} old nets {' '.join(old_nets)}")
        base = mismatches(old, new, trial_sig, patch, keys, flops, points_only=[p[:2] for p in rewire_points], runs=BIASES)
        for instance, pin, old_net in loads:
            trial = list(patch.reconnect) + [(instance, pin, patched)]
            result = mismatches(old, new, trial_sig, patch, keys, flops, reconnect=trial,
                                points_only=[p[:2] for p in rewire_points], runs=BIASES)
            if result < base:
                patch.reconnect.append((instance, pin, patched))
                base = result
                print(f"cone_patch: moved {instance}/{pin} from {old_net}, {result} points left")
            if base == 0:
                break

    # CHECK OF THE PATCHED NETLIST
    remaining = mismatches(old, new, new_sig, patch, keys, flops, report=True)
    summary = {
        "new_registers": {name: pins for name, pins in flops.items()},
        "cells": patch.cells,
        "reconnect": patch.reconnect,
        "changed_points": [list(point) for point in points],
        "mismatches": remaining,
    }
    dead = sweep(old, patch, flops)
    summary["removed"] = dead
    json.dump(summary, open(args.out, "w"), indent=1)
    if args.tcl:
        write_tcl(args.tcl, summary)
    print(f"cone_patch: {prover.count} signature matches checked by SAT")
    print(f"cone_patch: {len(flops)} flops and {len(patch.cells)} gates added, {len(patch.reconnect)} pins reconnected,"
          f" {len(dead)} dead gates swept, {remaining} points differ after the patch ({time.time() - started:.0f} s)")
    if remaining:
        sys.exit(1)


class Prover:
    """Proves two nets equal, each in its own netlist, with Yosys' SAT solver on the cones down to registers,
    ports and macro outputs."""

    def __init__(self, new, old, keys):
        self.netlists = {"n": new, "o": old}
        self.keys = keys
        self.cache = {}
        self.count = 0

    def leaf(self, side, net):
        netlist = self.netlists[side]
        if net in ("<0>", "<1>"):
            return None
        driver = netlist.driver.get(net)
        if driver is None:
            return "undriven"
        if not driver[0]:
            return "port_" + net
        master = netlist.instances[driver[0]][0]
        kind = netlist.kind(master)
        if kind == "seq":
            name = register_name(driver[0])
            name = self.keys.get(name, name)
            return ("regn_" if driver[1] == "QN" else "reg_") + name
        if kind in ("macro", "icg"):
            return f"macro_{driver[0]}/{driver[1]}"
        return None

    def cone(self, side, net, lines, inputs, seen):
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            name = self.wire(side, net)
            if net == "<0>" or net == "<1>":
                lines.append(f"assign {name} = 1'b{net[1]};")
                continue
            leaf = self.leaf(side, net)
            if leaf is not None:
                if leaf == "undriven":
                    lines.append(f"assign {name} = 1'b0;")
                else:
                    inputs.add(leaf)
                    lines.append(f"assign {name} = {self.port(leaf)};")
                continue
            netlist = self.netlists[side]
            instance, pin = netlist.driver[net]
            master, pins = netlist.instances[instance]
            expression = compile_function(netlist.library[master]["functions"][pin])
            expression = re.sub(r"v\['(\w+)'\]", lambda m: self.wire(side, pins.get(m.group(1), "<0>")), expression)
            expression = expression.replace("mask ^ ", "~").replace("mask", "1'b1")
            lines.append(f"assign {name} = {expression};")
            stack += [input_net for input_pin, input_net in pins.items() if netlist.direction(master, input_pin) != "output"]

    def wire(self, side, net):
        if net in ("<0>", "<1>"):
            return f"const{net[1]}"
        return "w_" + side + "_" + re.sub(r"\W", "_", net) + f"_{abs(hash(net)) % 100000}"

    def port(self, leaf):
        if leaf.startswith("regn_"):
            return "~" + self.port("reg_" + leaf[5:])
        return "i_" + re.sub(r"\W", "_", leaf) + f"_{abs(hash(leaf)) % 100000}"

    def equal(self, new_net, old_net, inverted=False):
        key = (new_net, old_net, inverted)
        if key in self.cache:
            return self.cache[key]
        lines = ["wire const0 = 1'b0;", "wire const1 = 1'b1;"]
        inputs = set()
        seen = set()
        self.cone("n", new_net, lines, inputs, seen)
        seen = set()
        self.cone("o", old_net, lines, inputs, seen)
        ports = sorted({self.port(leaf if not leaf.startswith("regn_") else "reg_" + leaf[5:]) for leaf in inputs})
        wires = sorted({line.split()[1] for line in lines if line.startswith("assign")})
        difference = f"{self.wire('n', new_net)} ^ {'~' if inverted else ''}{self.wire('o', old_net)}"
        text = ["module miter(" + ", ".join(ports + ["differ"]) + ");"]
        text += [f"  input {port};" for port in ports]
        text.append("  output differ;")
        text += [f"  wire {wire};" for wire in wires]
        text += ["  " + line for line in lines if not line.startswith("wire")]
        text.append(f"  assign differ = {difference};")
        text.append("endmodule")
        folder = tempfile.mkdtemp(prefix="cone_patch_")
        path = os.path.join(folder, "miter.v")
        with open(path, "w") as handle:
            handle.write("\n".join(text) + "\n")
        result = subprocess.run(["yosys", "-q", "-p", f"read_verilog {path}; sat -prove differ 0 -verify miter"],
                                capture_output=True, text=True)
        proved = result.returncode == 0
        shutil.rmtree(folder)
        self.cache[key] = proved
        self.count += 1
        if not proved:
            print(f"cone_patch: {new_net} and {'~' if inverted else ''}{old_net} have one signature but differ")
        return proved


def write_tcl(path, summary):
    def quote(name):
        return "{" + name + "}"

    with open(path, "w") as handle:
        handle.write("# Written by eco/cone_patch.py\n")
        handle.write("# NEW REGISTERS\n")
        for name, pins in summary["new_registers"].items():
            handle.write(f"eco_flop {quote(name)} {quote(pins['D'])} {quote(pins['QN'])}\n")
        handle.write("\n# NEW GATES\n")
        for name, (master, pins) in summary["cells"].items():
            connections = " ".join(f"{pin} {quote(net)}" for pin, net in pins.items())
            handle.write(f"eco_cell {name} {master} {{{connections}}}\n")
        handle.write("\n# CHANGED LOADS\n")
        for instance, pin, net in summary["reconnect"]:
            handle.write(f"eco_reconnect {quote(instance)} {pin} {quote(net)}\n")
        handle.write("\n# DEAD GATES\n")
        for instance in summary["removed"]:
            handle.write(f"eco_remove {quote(instance)}\n")


def patched_netlist(old, patch, flops, reconnect):
    """A copy of the old netlist with the patch applied, for simulation."""
    copy = Netlist.__new__(Netlist)
    copy.library = old.library
    copy.inputs = old.inputs
    copy.outputs = old.outputs
    copy.alias = dict(old.alias)
    copy.instances = {name: [master, dict(pins)] for name, (master, pins) in old.instances.items()}
    for name, (master, pins) in patch.cells.items():
        copy.instances[name] = [master, dict(pins)]
    for name, pins in flops.items():
        copy.instances[name] = ["DFFHQNx1_ASAP7_75t_L", {"D": pins["D"], "QN": pins["QN"], "CLK": "clk"}]
    for instance, pin, net in reconnect:
        if instance:
            copy.instances[instance][1][pin] = net
        else:
            copy.alias[pin] = net
    copy.index()
    return copy


def mismatches(old, new, new_sig, patch, keys, flops, reconnect=None, points_only=None, report=False,
               runs=BIASES + BUS_RUNS):
    patched = patched_netlist(old, patch, flops, patch.reconnect if reconnect is None else reconnect)
    sig = Signatures(patched, keys, runs=runs)
    count = 0
    names = points_only
    if names is None:
        names = []
        for name, (master, pins) in new.instances.items():
            if new.kind(master) not in ("seq", "icg", "macro"):
                continue
            for pin in pins:
                if pin not in CLOCK_PINS and new.direction(master, pin) != "output":
                    names.append((name, pin))
        names += [("", port) for port in new.outputs if not port.startswith("scan_out")]
    for name, pin in names:
        if name:
            new_net = new.instances[name][1][pin]
            old_net = patched.instances[RENAMED.get(name, name)][1].get(pin)
        else:
            new_net = new.output_nets[pin]
            old_net = patched.output_nets[pin]
        if old_net is None or new_sig[new_net] != sig.get(old_net):
            count += 1
            if report:
                print(f"cone_patch: still differs: {name or 'port'}/{pin}")
    return count


def sweep(old, patch, flops):
    """Old gates left without loads by the reconnections, removed back towards the registers."""
    patched = patched_netlist(old, patch, flops, patch.reconnect)
    pending = []
    for instance, pin, net in patch.reconnect:
        pending.append(old.instances[instance][1][pin] if instance else old.output_nets[pin])
    dead = []
    while pending:
        net = pending.pop()
        if patched.loads.get(net) or net.startswith("<"):
            continue
        driver = patched.driver.get(net)
        if not driver or not driver[0] or driver[0] in dead:
            continue
        master, pins = patched.instances[driver[0]]
        if patched.kind(master) != "comb" or master.startswith("TIE"):
            continue
        if any(patched.loads.get(output) for pin, output in pins.items() if patched.direction(master, pin) == "output"):
            continue
        dead.append(driver[0])
        for pin, input_net in pins.items():
            if patched.direction(master, pin) != "output":
                patched.loads[input_net] = [load for load in patched.loads.get(input_net, []) if load[0] != driver[0]]
                pending.append(input_net)
    return dead


if __name__ == "__main__":
    main()
