import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.=:#]")
SCAN_FLOP = re.compile(r"^SDF[HL]")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
CLOCK_GATE = re.compile(r"^ICG")
RESET_PORTS = ("rst_n", "hresetn")
CLOCK_PORTS = ("clk", "hclk")


class TraceError(Exception):
    pass


# NETLIST READING
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.range:
            return [name]
        msb, lsb = self.range[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_width(self, name):
        return len(self.bits(name))


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(strip_comments(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise TraceError(f"netlist: expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(name_of(self.take()))
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.ports.append(name_of(token))
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, name_of(token))

    def declaration(self, module, kind):
        bounds = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = name_of(self.take())
            if bounds:
                module.range[name] = bounds
            if kind != "wire":
                module.direction[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            raise TraceError(f"netlist: parameters on {cell} are not read")
        name = name_of(self.take())
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = name_of(self.take())
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    # Returns the bits of an expression, most significant first; constants become const0 or const1.
    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        token = self.take()
        if "'" in token:
            width, value = token.split("'")
            value = value[1:].replace("_", "")
            number = int(value.replace("x", "0").replace("z", "0"), {"b": 2, "h": 16, "d": 10, "o": 8}[token.split("'")[1][0].lower()])
            return [f"const{(number >> index) & 1}" for index in reversed(range(int(width)))]
        name = name_of(token)
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        msb = int(self.take())
        if self.peek() == ":":
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{name}[{msb}]"]


def output_pins(paths):
    outputs = {}
    header = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.M | re.S)
    declaration = re.compile(r"\boutput\b\s*(?:reg\b|wire\b)?\s*(?:\[[^\]]*\])?\s*(\w+(?:\s*,\s*(?!input\b|output\b)\w+)*)")
    for path in paths:
        with open(path) as source:
            text = strip_comments(source.read())
        for match in header.finditer(text):
            pins = set()
            for names in declaration.findall(match.group(2)):
                pins.update(name.strip() for name in names.split(","))
            outputs[match.group(1)] = pins
    return outputs


# CONNECTIVITY
class Level:
    def __init__(self, module, modules, outputs):
        self.module = module
        self.modules = modules
        self.parent = {}
        for left, right in module.assigns:
            if len(left) != len(right):
                raise TraceError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            for a, b in zip(left, right):
                self.union(a, b)
        self.ports = {}
        for port in module.ports:
            for bit in module.bits(port):
                self.ports.setdefault(self.root(bit), []).append(bit)
        self.loads = {}
        self.driver = {}
        self.cells = {}
        for cell, name, pins in module.instances:
            self.cells[name] = (cell, pins)
            if cell in modules:
                directions = modules[cell].direction
                is_output = lambda pin: directions.get(pin) == "output"
            elif cell in outputs:
                is_output = lambda pin, cell=cell: pin in outputs[cell]
            else:
                raise TraceError(f"{module.name}: no model of cell {cell} ({name})")
            for pin, bits in pins.items():
                width = len(bits)
                if cell in modules and modules[cell].port_width(pin) != width:
                    raise TraceError(f"{module.name}: {name}.{pin} has {width} bits, {cell} has "
                                     f"{modules[cell].port_width(pin)}")
                for position, bit in enumerate(bits):
                    pin_bit = f"{pin}[{width - 1 - position}]" if pin in modules.get(cell, Module("")).range else pin
                    net = self.root(bit)
                    if is_output(pin):
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))

    def root(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def union(self, a, b):
        a, b = self.root(a), self.root(b)
        if a != b:
            self.parent[a] = b

    def pin_net(self, name, pin):
        cell, pins = self.cells[name]
        bits = pins.get(pin, [])
        if len(bits) != 1:
            return None
        return self.root(bits[0])

    def partition_pin_net(self, name, port, index):
        cell, pins = self.cells[name]
        bits = pins.get(port, [])
        width = self.modules[cell].port_width(port)
        if len(bits) != width:
            return None
        return self.root(bits[width - 1 - index])

    # Follows a net back through buffers, inverters and clock gates to an input port. Returns the port bit
    # and the number of inversions on the way.
    def source(self, net, through_clock_gates=False):
        inversions = 0
        for _ in range(10000):
            for bit in self.ports.get(net, []):
                if self.module.direction.get(bit.split("[")[0]) == "input":
                    return bit, inversions
            if net.startswith("const"):
                return net, inversions
            if net not in self.driver:
                return None, inversions
            name, pin = self.driver[net]
            cell = self.cells[name][0]
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += 1 if INVERTER.match(cell) else 0
                net = self.pin_net(name, "A")
            elif through_clock_gates and CLOCK_GATE.match(cell):
                net = self.pin_net(name, "CLK")
            else:
                return f"{name}.{pin}", inversions
        raise TraceError(f"{self.module.name}: loop behind net {net}")

    # Finds every scan input a net reaches through buffers and inverters: scan flop SI pins, partition
    # scan inputs and the level's scan outputs, each with its inversion count.
    def scan_loads(self, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in self.ports.get(net, []):
                if bit.startswith("scan_out["):
                    found.append(("port", int(bit[9:-1]), inversions))
            for name, pin in self.loads.get(net, []):
                cell = self.cells[name][0]
                if pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    output = self.pin_net(name, "Y")
                    if output is not None:
                        pending.append((output, inversions + (1 if INVERTER.match(cell) else 0)))
                elif pin == "SI" and SCAN_FLOP.match(cell):
                    found.append(("flop", name, inversions))
                elif cell in self.modules and pin.startswith("scan_in["):
                    found.append(("partition", (name, int(pin[8:-1])), inversions))
        return found


# TRACING
def trace_level(name, modules, outputs, traced):
    module = modules[name]
    level = Level(module, modules, outputs)
    errors = []
    chains = []
    on_chain = set()

    # Scan flops, clock gates and partitions take scan_en through buffers or an even number of inverters
    for instance, (cell, pins) in level.cells.items():
        if SCAN_FLOP.match(cell) or CLOCK_GATE.match(cell) or cell in modules:
            pin = "scan_en" if cell in modules else "SE"
            enable = level.pin_net(instance, pin)
            source, inversions = level.source(enable) if enable else (None, 0)
            if source != "scan_en" or inversions % 2:
                errors.append(f"{module.name}: {instance}.{pin} comes from {source} with {inversions} inversions, "
                              "not scan_en")

    for partition in {cell for cell, pins in level.cells.values() if cell in modules}:
        if partition not in traced:
            traced[partition] = trace_level(partition, modules, outputs, traced)

    width = module.port_width("scan_in")
    for index in range(width):
        net = level.root(f"scan_in[{index}]")
        length = 0
        inversions = 0
        clocks = set()
        flops = []
        while True:
            loads = level.scan_loads(net)
            if len(loads) != 1:
                described = ", ".join(f"{kind} {target}" for kind, target, _ in loads) or "nothing"
                errors.append(f"{module.name}: chain {index}: net {net} after {length} flops reaches {described}")
                break
            kind, target, hops = loads[0]
            inversions += hops
            if kind == "port":
                if target != index:
                    errors.append(f"{module.name}: chain {index} ends at scan_out[{target}]")
                chains.append({"index": index, "length": length, "inverted": inversions % 2, "clocks": clocks,
                               "flops": flops})
                break
            if kind == "flop":
                if target in on_chain:
                    errors.append(f"{module.name}: chain {index} meets flop {target} a second time")
                    break
                on_chain.add(target)
                length += 1
                flops.append((target, inversions % 2))
                inversions += 1
                clock, clock_inversions = level.source(level.pin_net(target, "CLK"), through_clock_gates=True)
                clocks.add(clock)
                net = level.pin_net(target, "QN")
            else:
                instance, bit = target
                cell = level.cells[instance][0]
                inner = traced[cell]
                if inner["errors"]:
                    errors.append(f"{module.name}: chain {index} runs through {instance}, whose chains are broken")
                    break
                chain = inner["chains"][bit]
                length += chain["length"]
                flops += [(f"{instance}/{flop}", (inversions + polarity) % 2) for flop, polarity in chain["flops"]]
                inversions += chain["inverted"]
                for clock in chain["clocks"]:
                    clock_net = level.pin_net(instance, clock)
                    clocks.add(level.source(clock_net, through_clock_gates=True)[0] if clock_net else None)
                net = level.partition_pin_net(instance, "scan_out", bit)
            if net is None:
                errors.append(f"{module.name}: chain {index}: an open output after {length} flops")
                break
        if len(chains) and chains[-1]["index"] == index and len(clocks) != 1:
            errors.append(f"{module.name}: chain {index} is clocked by {sorted(map(str, clocks))}")

    # Every flop is a scan flop on exactly one chain
    scan_flops = [instance for instance, (cell, pins) in level.cells.items() if SCAN_FLOP.match(cell)]
    plain_flops = [instance for instance, (cell, pins) in level.cells.items() if PLAIN_FLOP.match(cell)]
    off_chain = [instance for instance in scan_flops if instance not in on_chain]
    if off_chain:
        errors.append(f"{module.name}: {len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    if plain_flops:
        errors.append(f"{module.name}: {len(plain_flops)} flops without scan, first {plain_flops[0]}")
    return {"module": module, "chains": chains, "errors": errors, "scan_flops": len(scan_flops)}


# SIMULATION FILES
def write_chain_table(path, chains, shifts_beyond):
    count = len(chains)
    longest = max(chain["length"] for chain in chains)
    with open(path, "w") as out:
        out.write(f"localparam int CHAINS = {count};\n")
        out.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};\n")
        out.write("localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(c["inverted"]) for c in chains) + "};\n")
        out.write(f"localparam int SHIFTS = {longest + shifts_beyond};\n")


# CHAIN MAP
# The polarity of a flop is 1 where it holds the complement of the bit shifted in at scan_in.
def write_chain_map(path, top, netlists, chains):
    with open(path, "w") as out:
        out.write(f"# {top} scan chains traced from {' '.join(netlists)}\n")
        out.write("# flops in order from scan_in, polarity 1 where the flop holds the complement of scan_in\n")
        for chain in chains:
            index = chain["index"]
            out.write(f"\nchain {index} scan_in[{index}] scan_out[{index}] length {chain['length']} "
                      f"inverted {chain['inverted']} clock {'/'.join(sorted(map(str, chain['clocks'])))}\n")
            for position, (flop, polarity) in enumerate(chain["flops"]):
                out.write(f"{position} {flop} {polarity}\n")


def write_instance(path, module):
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        if port in CLOCK_PORTS or port in ("scan_en", "scan_in", "scan_out", "test_mode"):
            value = port
        elif port in RESET_PORTS:
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port} ({value})")
    with open(path, "w") as out:
        out.write(f"  {module.name} dut (\n" + ",\n".join(connections) + "\n  );\n")


# BROKEN COPY
# Reconnects the scan input of one flop in the middle of a chain to the scan input net of the flop before
# it, so that the chain skips one flop.
def break_chain(netlist, top, modules, outputs, index, out_path):
    level = Level(modules[top], modules, outputs)
    net = level.root(f"scan_in[{index}]")
    flops = []
    while True:
        loads = level.scan_loads(net)
        if len(loads) != 1 or loads[0][0] != "flop":
            break
        flops.append(loads[0][1])
        net = level.pin_net(flops[-1], "QN")
    if len(flops) < 3:
        raise TraceError(f"{top}: chain {index} has {len(flops)} flops, too few to break")
    victim = flops[len(flops) // 2]
    with open(netlist) as source:
        text = source.read()
    before = level.cells[flops[len(flops) // 2 - 1]][1]["SI"][0]
    plain = re.fullmatch(r"[A-Za-z_]\w*", victim)
    instance = re.search(r"\s" + (re.escape(victim) if plain else re.escape("\\" + victim) + r"\s") + r"\s*\(", text)
    if instance is None:
        raise TraceError(f"{netlist}: instance {victim} not found")
    start = instance.start()
    end = text.index(";", start)
    net = before if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", before) else "\\" + before + " "
    changed = re.sub(r"\.SI\([^)]*\)", lambda match: f".SI({net})", text[start:end])
    with open(out_path, "w") as out:
        out.write(text[:start] + changed + text[end:])
    print(f"scan_chains: {out_path}: chain {index} skips flop {flops[len(flops) // 2 - 1]} "
          f"({victim}.SI now on {before})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", action="append", required=True)
    parser.add_argument("--out")
    parser.add_argument("--table")
    parser.add_argument("--instance")
    parser.add_argument("--map")
    parser.add_argument("--shifts-beyond", type=int, default=64)
    parser.add_argument("--break-chain", type=int)
    parser.add_argument("--broken")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlist:
        with open(path) as source:
            modules.update(Parser(source.read()).modules())
    outputs = output_pins(arguments.models)
    if arguments.top not in modules:
        sys.exit(f"scan_chains: no module {arguments.top} in {' '.join(arguments.netlist)}")

    if arguments.break_chain is not None:
        break_chain(arguments.netlist[0], arguments.top, modules, outputs, arguments.break_chain, arguments.broken)
        return

    traced = {}
    result = trace_level(arguments.top, modules, outputs, traced)
    lines = []
    for name, inner in traced.items():
        lines.append(f"partition {name}: {inner['scan_flops']} scan flops, chains "
                     + " ".join(str(c["length"]) for c in inner["chains"]))
    for chain in result["chains"]:
        lines.append(f"chain {chain['index']} length {chain['length']} inverted {chain['inverted']} "
                     f"clock {'/'.join(sorted(map(str, chain['clocks'])))}")
    lines.append(f"{arguments.top}: {result['scan_flops']} scan flops of its own, "
                 f"{sum(c['length'] for c in result['chains'])} on {len(result['chains'])} chains")
    errors = result["errors"] + [error for inner in traced.values() for error in inner["errors"]]
    lines += [f"error: {error}" for error in errors]
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(report)
    if errors:
        sys.exit(1)
    if arguments.table:
        write_chain_table(arguments.table, result["chains"], arguments.shifts_beyond)
    if arguments.instance:
        write_instance(arguments.instance, result["module"])
    if arguments.map:
        write_chain_map(arguments.map, arguments.top, arguments.netlist, result["chains"])


if __name__ == "__main__":
    try:
        main()
    except TraceError as error:
        sys.exit(f"scan_chains: {error}")
