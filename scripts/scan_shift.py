#!/usr/bin/env python3
import json
import os
import re
import shutil
import subprocess
import sys
import time

CHAINS = 16
HEAD = 192  # random bits at the start of every chain's pattern
SEED = 1301
THREADS = 4

failures = []


def fail(message):
    print(f"scan_shift: FAIL {message}")
    failures.append(message)


def run(command, log, seconds):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {seconds} s, see {log}")
            sys.exit(1)
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
        sys.exit(1)


# INPUTS AND TOOLS
odb = os.environ.get("SCAN_ODB", "build/flow/4_gpl.odb")
out = os.environ.get("SCAN_DIR", "build/scan-shift/" + os.path.basename(odb).removesuffix(".odb"))
kit = os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms/asap7/verilog")
bench = "tests/scan_shift/scan_shift_tb.sv"
design = "design.json"
for path in (odb, kit, bench, design):
    if not os.path.exists(path):
        fail(f"input {path} is missing")
openroad = os.environ.get("OPENROAD", "openroad")
for tool in (openroad, "iverilog", "vvp", "sed"):
    if shutil.which(tool) is None:
        fail(f"tool {tool} is not on the PATH")
if failures:
    sys.exit(1)
os.makedirs(out, exist_ok=True)
started = time.time()

# NETLIST
netlist = os.path.join(out, "hekla_aob.v")
# A net that carries a port's name but is not on that port is written as the port itself, so the netlist
# would join the two.
with open(os.path.join(out, "write_netlist.tcl"), "w") as script:
    script.write(f"""read_db {odb}
write_verilog {netlist}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {{
  set net [$block findNet [$bterm getName]]
  if {{$net ne "NULL" && $net ne [$bterm getNet]}} {{ puts "clash [$bterm getName]" }}
}}
""")
run([openroad, "-no_init", "-exit", "-threads", str(THREADS), os.path.join(out, "write_netlist.tcl")],
    os.path.join(out, "write_netlist.log"), 600)
for line in open(os.path.join(out, "write_netlist.log")):
    if line.startswith("clash "):
        fail(f"net {line.split()[1]} is not on the port of that name, so the written netlist joins the two")
netlist_seconds = time.time() - started

# CELL AND SRAM MODELS
# The kit models only the RVT flavour. The LVT and SLVT cells have the same function, so each file is copied
# with the flavour suffix renamed.
cell_dir = os.path.join(kit, "stdcell")
cell_files = sorted(os.path.join(cell_dir, name) for name in os.listdir(cell_dir)
                    if re.match(r"asap7sc7p5t_\w+_RVT_\w+\.v$", name))
cell_files.append(os.path.join(cell_dir, "empty.v"))
models = list(cell_files)
for flavour in ("L", "SL"):
    for source in cell_files:
        name = os.path.basename(source)
        copy = os.path.join(out, name.replace("_RVT_", f"_{flavour}VT_") if "_RVT_" in name else f"{flavour}VT_{name}")
        with open(copy, "w") as target:
            subprocess.run(["sed", rf"s/_ASAP7_75t_R\b/_ASAP7_75t_{flavour}/g", source], stdout=target, check=True)
        models.append(copy)

# The kit ships two of the SRAMs as empty stubs, and our own models stand in for them. The specify blocks of
# the kit's SRAM models do not parse in Icarus, so their copies go without them.
for macro in json.load(open(design))["macros"]:
    own = f"rtl/models/{macro}.sv"
    shipped = os.path.join(kit, f"{macro}.v")
    if os.path.exists(own):
        models.append(own)
    elif os.path.exists(shipped):
        copy = os.path.join(out, f"{macro}.v")
        with open(copy, "w") as target:
            subprocess.run(["sed", r"/^\s*specify/,/^\s*endspecify/d", shipped], stdout=target, check=True)
        models.append(copy)
    else:
        fail(f"no simulation model for {macro}")
        sys.exit(1)

# CHAINS IN THE NETLIST
# Every scan flop whose SI is reached from scan_in through buffers, inverters and earlier flops is counted on
# the chain, including a flop left hanging off the chain, so that a bypassed flop shows as a shorter shift.
text = open(netlist).read()


def net_name(written):
    return written.strip().lstrip("\\").strip()


alias = {}
for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M):
    alias[net_name(left)] = net_name(right)


def canonical(name):
    while name in alias:
        name = alias[name]
    return name


loads = {}
scan_flops = 0
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^)]*?)\s*\)")
for master, name, body in instance.findall(text):
    if master == "module":
        continue
    pins = {pin_name: canonical(net_name(net)) for pin_name, net in pin.findall(body)}
    if master.startswith("SDFH"):
        scan_flops += 1
        source, sink, inverting = "SI", "QN", 1
    elif re.match(r"(BUF|HB|INV|CKINV)", master):
        source, sink, inverting = "A", "Y", int("INV" in master)
    else:
        continue
    if pins.get(source) and pins.get(sink):
        loads.setdefault(pins[source], []).append((name, master.startswith("SDFH"), pins[sink], inverting))

members = []
structure = []
for chain in range(CHAINS):
    end = canonical(f"scan_out[{chain}]")
    pending = [(canonical(f"scan_in[{chain}]"), 0, 0)]
    seen = set()
    flops = set()
    reached = None
    while pending:
        net, depth, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == end:
            reached = (depth, parity)
        for name, is_flop, sink, inverting in loads.get(net, []):
            if is_flop:
                flops.add(name)
            pending.append((sink, depth + is_flop, parity ^ inverting))
    members.append(flops)
    structure.append(reached)
    if reached is None:
        fail(f"chain {chain} does not reach scan_out[{chain}] in the netlist")
counted = sum(len(flops) for flops in members)
distinct = len(set().union(*members))
if counted != scan_flops or distinct != scan_flops:
    fail(f"{counted} flops counted on the chains, {distinct} of them distinct, "
         f"but the netlist has {scan_flops} SDFH instances")
longest = max(len(flops) for flops in members)
if longest == 0:
    fail("no scan flop on any chain")
    sys.exit(1)

# SIMULATION
compile_started = time.time()
simulation = os.path.join(out, "scan_shift.vvp")
run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", simulation, bench, netlist] + models,
    os.path.join(out, "compile.log"), 900)
shift_started = time.time()
cycles = longest + HEAD
trace = os.path.join(out, "trace.txt")
run(["vvp", "-n", simulation, f"+cycles={cycles}", f"+head={HEAD}", f"+seed={SEED}", f"+trace={trace}"],
    os.path.join(out, "simulation.log"), 900)
finished = time.time()

# LATENCY AND INVERSION
lines = [line.split() for line in open(trace)]
if len(lines) != cycles or any(len(line) != 2 or len(line[0]) != CHAINS or len(line[1]) != CHAINS for line in lines):
    fail(f"trace {trace} has {len(lines)} lines, {cycles} expected, or a malformed line")
    sys.exit(1)
lengths = []
for chain in range(CHAINS):
    column = CHAINS - 1 - chain
    shifted_in = "".join(line[0][column] for line in lines)
    shifted_out = "".join(line[1][column] for line in lines)
    inverted_in = shifted_in.translate(str.maketrans("01", "10"))
    expected = len(members[chain])

    unknown = re.search(r"[^01]", shifted_out[expected:])
    if unknown:
        fail(f"chain {chain} scan_out is {unknown.group()} at cycle {expected + unknown.start()}, "
             f"after a flush of {expected} cycles")
        continue

    latency = None
    for delay in range(cycles - HEAD + 1):
        if shifted_out[delay:] == shifted_in[:cycles - delay]:
            latency, inversion = delay, 0
        elif shifted_out[delay:] == inverted_in[:cycles - delay]:
            latency, inversion = delay, 1
        if latency is not None:
            break
    if latency is None:
        fail(f"chain {chain} scan_out matches the shifted pattern at no latency")
        continue
    if latency != expected:
        fail(f"chain {chain} length {latency}, but {expected} scan flops are on it in the netlist")
        continue
    if structure[chain] is not None and structure[chain][1] != inversion:
        fail(f"chain {chain} inversion {inversion}, but {structure[chain][1]} from the netlist path")
        continue
    lengths.append(latency)
    print(f"scan_shift: chain {chain} length {latency} ok, {'inverting' if inversion else 'not inverting'}")

times = (f"netlist {netlist_seconds:.0f} s, compile {shift_started - compile_started:.0f} s, "
         f"shift {finished - shift_started:.0f} s, total {finished - started:.0f} s")
if failures:
    print(f"scan_shift: FAIL {len(failures)} faults in {odb}; {times}")
    sys.exit(1)
print(f"scan_shift: PASS {CHAINS} chains, {sum(lengths)} of {scan_flops} scan flops, lengths {min(lengths)} to "
      f"{max(lengths)}, {cycles} shift cycles; {times}")
