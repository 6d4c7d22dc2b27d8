"""Gate-level netlists, cell functions and bit-parallel simulation for the functional ECO."""
import glob
import gzip
import os
import random
import re

# LIBERTY


def read_liberty(paths):
    """Pin directions and output functions of every cell in the given files."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            cell = {"pins": {}, "functions": {}, "kind": "comb"}
            if re.search(r"\b(ff|latch)\s*\(", body):
                cell["kind"] = "seq"
            if "clock_gating_integrated_cell" in body:
                cell["kind"] = "icg"
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                cell["pins"][pin.group(1)] = direction.group(1) if direction else "input"
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if function and cell["pins"][pin.group(1)] == "output":
                    cell["functions"][pin.group(1)] = function.group(1)
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = block_at(body, bus.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                width = re.search(r"bus_type\s*:\s*\"?(\w+)", bus_body)
                cell.setdefault("buses", {})[bus.group(1)] = direction.group(1) if direction else "input"
            cells.setdefault(name, cell)
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    return text[start:]


def kit_liberty(flow_home, corner="SS"):
    lib_dir = os.path.join(flow_home, "platforms/asap7/lib/NLDM")
    paths = []
    for vt in ("LVT", "RVT", "SLVT"):
        paths += glob.glob(f"{lib_dir}/asap7sc7p5t_AO_{vt}_{corner}_nldm_*.lib.gz")
        paths += glob.glob(f"{lib_dir}/asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_*.lib.gz")
        paths += glob.glob(f"{lib_dir}/asap7sc7p5t_OA_{vt}_{corner}_nldm_*.lib.gz")
        paths += glob.glob(f"{lib_dir}/asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_*.lib.gz")
        paths.append(f"{lib_dir}/asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib")
    for sram in ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64", "fakeram7_64x256"):
        paths.append(f"{lib_dir}/{sram}.lib")
    return read_liberty(paths)


# Liberty expressions into Python, with every operand a bit vector
def compile_function(expression, mask_name="mask"):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()&|']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_not()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            return f"({mask_name} ^ {parse_not()})"
        operand = parse_atom()
        while peek() == "'":
            take()
            operand = f"({mask_name} ^ {operand})"
        return operand

    def parse_atom():
        token = take()
        if token == "(":
            inner = parse_or()
            take()
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return mask_name
        return f"v['{token}']"

    return parse_or()


# VERILOG NETLISTS


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


class Netlist:
    def __init__(self, path, cells):
        self.library = cells
        self.inputs = []
        self.outputs = []
        self.instances = {}   # name -> [master, {pin: net}]
        self.alias = {}
        self.read(path)
        self.index()

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*?)\bendmodule", text, re.S)
        body = module.group(1)
        statements = split_statements(body)
        for statement in statements:
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout"):
                rest = words[1]
                bits = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
                if bits:
                    high, low, names = int(bits.group(1)), int(bits.group(2)), bits.group(3)
                    for name in names.split(","):
                        name = normal(name)
                        for bit in range(min(high, low), max(high, low) + 1):
                            (self.inputs if keyword == "input" else self.outputs).append(f"{name}[{bit}]")
                else:
                    for name in rest.split(","):
                        (self.inputs if keyword == "input" else self.outputs).append(normal(name))
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.alias[normal(left)] = constant(normal(right))
            else:
                match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    raise ValueError(f"unparsed statement: {statement[:120]}")
                master, name, pins = match.group(1), normal(match.group(2)), match.group(3)
                connections = {}
                for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", pins):
                    value = pin.group(2).strip()
                    if value.startswith("{"):
                        parts = [normal(part) for part in value.strip("{}").split(",")]
                        for index, part in enumerate(parts):
                            connections[f"{pin.group(1)}[{len(parts) - 1 - index}]"] = constant(part)
                    elif value:
                        connections[pin.group(1)] = constant(normal(value))
                if connections or master in self.library:
                    self.instances[name] = [master, connections]

    def canonical(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def index(self):
        self.driver = {}
        self.loads = {}
        for port in self.inputs:
            self.driver[port] = ("", port)
        for name, (master, pins) in self.instances.items():
            cell = self.library.get(master)
            if cell is None and not pins:
                continue
            if cell is None:
                raise KeyError(f"cell {master} of {name} is not in the libraries")
            for pin, net in list(pins.items()):
                net = self.canonical(net)
                pins[pin] = net
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.output_nets = {port: self.canonical(port) for port in self.outputs}
        for port, net in self.output_nets.items():
            self.loads.setdefault(net, []).append(("", port))

    def direction(self, master, pin):
        cell = self.library[master]
        if pin in cell["pins"]:
            return cell["pins"][pin]
        bus = pin.split("[")[0]
        if bus in cell.get("buses", {}):
            return cell["buses"][bus]
        return "input"

    def kind(self, master):
        cell = self.library[master]
        if master.startswith("fakeram"):
            return "macro"
        return cell["kind"]


def constant(net):
    if re.fullmatch(r"1'[bh]0", net):
        return "<0>"
    if re.fullmatch(r"1'[bh]1", net):
        return "<1>"
    return net


def split_statements(body):
    statements = []
    current = []
    depth = 0
    for part in re.split(r"(\\\S+\s|;|\(|\))", body):
        if part is None or part == "":
            continue
        if part == "(":
            depth += 1
        elif part == ")":
            depth -= 1
        if part == ";" and depth == 0:
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(part)
    return statements


# SIMULATION


def register_name(instance):
    return re.sub(r"\$_\w+_$", "", instance)


class Simulator:
    """Evaluates every net of a netlist for random values of its inputs, register states and macro outputs.
    Register outputs are keyed by register name, so that two netlists can share them."""

    def __init__(self, netlist, width, seed):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.code = {}
        for master in {master for master, _ in netlist.instances.values()}:
            cell = netlist.library[master]
            self.code[master] = {pin: compile(compile_function(function), master, "eval")
                                 for pin, function in cell["functions"].items()}

    def free(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(self.width)

    def run(self, extra=None):
        netlist = self.netlist
        values = {"<0>": 0, "<1>": self.mask}
        for port in netlist.inputs:
            values[port] = 0 if port == "scan_en" else self.free("port:" + port)
        pending = []
        for name, (master, pins) in netlist.instances.items():
            kind = netlist.kind(master)
            if kind == "seq":
                state = self.free("reg:" + register_name(name)) if not extra or name not in extra else extra[name]
                for pin, net in pins.items():
                    if netlist.direction(master, pin) == "output":
                        values[net] = state if pin in ("Q",) else self.mask ^ state
            elif kind in ("macro", "icg"):
                for pin, net in pins.items():
                    if netlist.direction(master, pin) == "output":
                        values[net] = self.free(f"macro:{name}/{pin}")
            else:
                pending.append(name)
        self.values = values
        order = self.order(pending)
        mask = self.mask
        for name in order:
            master, pins = netlist.instances[name]
            v = {pin: values.get(net, 0) for pin, net in pins.items()}
            v["mask"] = mask
            for pin, code in self.code[master].items():
                if pin in pins:
                    values[pins[pin]] = eval(code, {"v": v, "mask": mask}) & mask
        return values

    def order(self, pending):
        netlist = self.netlist
        known = set(self.values)
        done = set()
        order = []
        pending_set = set(pending)
        for start in pending:
            if start in done:
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in done:
                    continue
                if expanded:
                    done.add(name)
                    order.append(name)
                    continue
                stack.append((name, True))
                master, pins = netlist.instances[name]
                for pin, net in pins.items():
                    if netlist.direction(master, pin) == "output" or net in known:
                        continue
                    driver = netlist.driver.get(net)
                    if driver and driver[0] in pending_set and driver[0] not in done:
                        stack.append((driver[0], False))
        return order
