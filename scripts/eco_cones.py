#!/usr/bin/env python3
"""Functional ECO patch from a new synthesis onto a routed netlist.

Both netlists are simulated on the same random stimulus, with every register's stored value, every input
port and every partition output as a variable. A register whose next state differs between them, or that
only the new netlist has, is changed. The fan-in cone of each changed register is taken from the new
netlist, and every net of it whose values equal those of a net of the routed netlist is taken from there
instead, so that only the logic that really differs is added. New registers take clocked spare flops.
"""

import argparse
import fnmatch
import gzip
import math
import re
import sys
from collections import defaultdict

import numpy

# STIMULUS
# Blocks of patterns with the ones drawn at different rates, so that wide conjunctions such as an address
# decode are true in some patterns and wide disjunctions false in some.
PATTERN_BLOCK = 512
BIASES = [0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97, 0.01, 0.99]
WIDTH = PATTERN_BLOCK * len(BIASES)

# Widest support of a base net that may stand for a new one.
SUPPORT_MAX = 6

# Rough delays at SS for the choice among base nets of one value.
STAGE_PS = 50.0
WIRE_PS_PER_UM = 0.4
ONES = (1 << WIDTH) - 1


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


# LIBERTY
def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    return len(text)


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as stream:
            text = stream.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            body = text[match.end() - 1:block_end(text, match.end() - 1) + 1]
            cell = {"inputs": [], "outputs": {}, "ff": None, "gate": "clock_gating_integrated_cell" in body}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end() - 1:block_end(body, pin.end() - 1) + 1]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
            if ff:
                next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", ff.group(3))
                cell["ff"] = (ff.group(1), ff.group(2), next_state.group(1))
            cells.setdefault(match.group(1), cell)
    return cells


TOKEN = re.compile(r"\s*(\w+|[!*+^()'&|])")


def compile_function(text):
    """Liberty function to a Python expression over the dictionary v."""
    tokens = [token for token in TOKEN.findall(text) if token.strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(ONES ^ {primary_postfix()})"
        if token == "(":
            value = expression()
            if take() != ")":
                raise ValueError(text)
            return value
        if token in ("1", "0"):
            return "ONES" if token == "1" else "0"
        return f"v['{token}']"

    def primary_postfix():
        value = primary()
        while peek() == "'":
            take()
            value = f"(ONES ^ {value})"
        return value

    def product():
        value = primary_postfix()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary_postfix()})"
        return value

    def xor():
        value = product()
        while peek() == "^":
            take()
            value = f"({value} ^ {product()})"
        return value

    def expression():
        value = xor()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {xor()})"
        return value

    result = expression()
    if position != len(tokens):
        raise ValueError(text)
    return result


COMPILED = {}


def cached(function):
    if function not in COMPILED:
        COMPILED[function] = compile(compile_function(function), function, "eval")
    return COMPILED[function]


# NETLIST
def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"{path}: no module")
    body = module.group(3)
    ports = {"input": [], "output": []}
    widths = {}
    instances = {}
    statements = body.split(";")
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|wire|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if declaration:
            names = [name.strip().lstrip("\\") for name in declaration.group(5).split(",") if name.strip()]
            for name in names:
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    widths[name] = (high, low)
                    bits = [f"{name}[{index}]" for index in range(high, low - 1, -1)]
                else:
                    bits = [name]
                if declaration.group(1) in ports:
                    ports[declaration.group(1)].extend(bits)
            continue
        if statement.startswith("assign"):
            fail(f"{path}: assign statements are not read: {statement[:80]}")
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            fail(f"{path}: unread statement: {statement[:80]}")
        master, name, connections = instance.group(1), instance.group(2).lstrip("\\"), instance.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(", connections):
            start = pin.end()
            depth = 1
            index = start
            while depth:
                if connections[index] == "(":
                    depth += 1
                elif connections[index] == ")":
                    depth -= 1
                index += 1
            pins[pin.group(1)] = expand(connections[start:index - 1], widths)
        instances[name] = (master, pins)
    return ports, instances


REFERENCE = re.compile(r"\\\S+|1'b[01]|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?")


def expand(expression, widths):
    """Bits of a connection, most significant first; constants as '1'b0' and '1'b1'."""
    expression = expression.strip()
    if not expression:
        return []
    bits = []
    for token in REFERENCE.findall(expression):
        if token.startswith("\\"):
            bits.append(token[1:])
        elif token.startswith("1'b"):
            bits.append(token)
        else:
            token = re.sub(r"\s+", "", token)
            if "[" not in token and token in widths:
                high, low = widths[token]
                bits.extend(f"{token}[{index}]" for index in range(high, low - 1, -1))
            else:
                bits.append(token)
    return bits


# SIMULATION
class Design:
    def __init__(self, name, ports, instances, library, partitions, stimulus, held):
        self.name = name
        self.ports = ports
        self.instances = instances
        self.library = library
        self.partitions = partitions
        self.stimulus = stimulus
        self.held = held
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        self.gates = {}
        self.values = {}
        self.levels = {}
        self.supports = {}
        self.connect()
        self.simulate()

    def variable(self, key):
        if key not in self.stimulus:
            self.stimulus.add(key)
        return self.stimulus.value(key)

    def connect(self):
        for name, (master, pins) in self.instances.items():
            if master in self.partitions:
                directions = self.partitions[master]
                for pin, bits in pins.items():
                    for position, net in enumerate(bits):
                        key = f"{pin}[{len(bits) - 1 - position}]" if len(bits) > 1 else pin
                        if directions.get(pin) == "output":
                            self.driver[net] = (name, key)
                            self.values[net] = self.variable(f"{name}/{key}")
                            self.supports[net] = frozenset([f"{name}/{key}"])
                        else:
                            self.loads[net].append((name, key))
                continue
            cell = self.library.get(master)
            if cell is None:
                if pins:
                    fail(f"{self.name}: no Liberty cell {master} for {name}")
                continue
            for pin, bits in pins.items():
                if not bits:
                    continue
                net = bits[0]
                if pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if cell["ff"]:
                self.registers[name] = (master, pins)
            elif cell["gate"]:
                for pin, bits in pins.items():
                    if pin in cell["outputs"] and bits:
                        self.values[bits[0]] = self.variable(f"{name}/clock")
            else:
                self.gates[name] = (master, pins)
        for port in self.ports["input"]:
            self.driver[port] = ("", port)
            self.values[port] = 0 if port in self.held else self.variable(port)
            self.supports[port] = frozenset() if port in self.held else frozenset([port])

    def register_outputs(self, name):
        master, pins = self.registers[name]
        cell = self.library[master]
        state_name, complement_name, next_state = cell["ff"]
        stored = self.variable(name)
        values = {pin: 0 for pin in cell["inputs"]}
        values["D"] = stored
        state = eval(cached(next_state), {"ONES": ONES}, {"v": values})
        values = {state_name: state, complement_name: ONES ^ state}
        outputs = {}
        for pin, function in cell["outputs"].items():
            if function and pin in pins and pins[pin]:
                outputs[pins[pin][0]] = eval(cached(function), {"ONES": ONES}, {"v": values})
        return outputs

    def simulate(self):
        for name in self.registers:
            outputs = self.register_outputs(name)
            self.values.update(outputs)
            for net in outputs:
                self.supports[net] = frozenset([name])
        compiled = {}
        pending = {}
        waiting = defaultdict(list)
        for name, (master, pins) in self.gates.items():
            cell = self.library[master]
            inputs = [bits[0] for pin, bits in pins.items() if pin in cell["inputs"] and bits]
            missing = [net for net in inputs if net not in self.values and not net.startswith("1'b")]
            pending[name] = len(set(missing))
            for net in set(missing):
                waiting[net].append(name)
        ready = [name for name, count in pending.items() if count == 0]
        while ready:
            name = ready.pop()
            master, pins = self.gates[name]
            cell = self.library[master]
            values = {}
            level = 0
            support = frozenset()
            for pin in cell["inputs"]:
                bits = pins.get(pin, [])
                net = bits[0] if bits else "1'b0"
                values[pin] = ONES if net == "1'b1" else 0 if net == "1'b0" else self.values[net]
                level = max(level, self.levels.get(net, 0))
                if support is not None and net not in ("1'b0", "1'b1"):
                    inputs = self.supports.get(net)
                    support = None if inputs is None or len(support | inputs) > SUPPORT_MAX else support | inputs
            for pin, function in cell["outputs"].items():
                bits = pins.get(pin, [])
                if not bits:
                    continue
                if function is None:
                    value = ONES if master.startswith("TIEHI") else 0 if master.startswith("TIELO") else None
                    if value is None:
                        fail(f"{self.name}: {master} output {pin} has no function")
                else:
                    key = (master, pin)
                    if key not in compiled:
                        compiled[key] = compile(compile_function(function), key[0], "eval")
                    value = eval(compiled[key], {"ONES": ONES}, {"v": values})
                net = bits[0]
                if net in self.values:
                    continue
                self.values[net] = value
                self.levels[net] = level + 1
                self.supports[net] = support
                for load in waiting.pop(net, []):
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
        stuck = [name for name, count in pending.items() if count > 0]
        if stuck:
            fail(f"{self.name}: {len(stuck)} gates never evaluated (a loop or an undriven net), e.g. {stuck[:3]}")

    def value(self, net):
        if net == "1'b1":
            return ONES
        if net == "1'b0" or net is None:
            return 0
        if net not in self.values:
            fail(f"{self.name}: net {net} has no driver")
        return self.values[net]

    def pin_net(self, instance, pin):
        bits = self.instances[instance][1].get(pin, [])
        return bits[0] if bits else None


class Stimulus:
    def __init__(self, seed):
        self.random = numpy.random.default_rng(seed)
        self.table = {}

    def add(self, key):
        rows = [self.random.random(PATTERN_BLOCK) < bias for bias in BIASES]
        bits = numpy.packbits(numpy.concatenate(rows))
        self.table[key] = int.from_bytes(bits.tobytes(), "big")

    def __contains__(self, key):
        return key in self.table

    def value(self, key):
        return self.table[key]


# PLACES
def read_places(path):
    places = {}
    dbu = 1000
    with open(path) as stream:
        inside = False
        statement = ""
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += line
            if ";" not in line:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)) / dbu, int(match.group(4)) / dbu)
            statement = ""
    return places


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# PARTITION PINS
def read_partition_pins(paths):
    partitions = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            directions = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", macro.group(2), re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                base = re.sub(r"\[\d+\]$", "", pin.group(1))
                directions[base] = direction.group(1).lower() if direction else "input"
            partitions[macro.group(1)] = directions
    return partitions


# PATCH
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed netlist of the base revision")
    parser.add_argument("--base-def", required=True, help="its DEF, for the places of its cells")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--partition-lef", nargs="+", required=True)
    parser.add_argument("--held", nargs="*", default=[], help="input ports held at 0 (test controls)")
    parser.add_argument("--ignore", nargs="*", default=[],
                        help="sinks left out: scan outputs and partition scan inputs, which only the base has")
    parser.add_argument("--spares", default=r"spare_dff\w*", help="pattern of clocked spare flops")
    parser.add_argument("--spare-tie", default="spare_tie_low", help="net that ties the spares' inputs")
    parser.add_argument("--leaf", nargs="*", default=[],
                        help="PATTERN[=BESIDE]: new registers that join the clock leaf of a reader, or of the register BESIDE")
    parser.add_argument("--leaf-master", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    partitions = read_partition_pins(arguments.partition_lef)
    stimulus = Stimulus(arguments.seed)
    held = set(arguments.held)
    base_ports, base_instances = read_netlist(arguments.base)
    new_ports, new_instances = read_netlist(arguments.new)
    if any(set(base_ports[kind]) != set(new_ports[kind]) for kind in base_ports):
        fail("the two netlists have different ports")
    base = Design("base", base_ports, base_instances, library, partitions, stimulus, held)
    new = Design("new", new_ports, new_instances, library, partitions, stimulus, held)
    places = read_places(arguments.base_def)
    report = []

    # CHANGED SINKS
    # A sink is a register's data pin, a partition input bit or an output port. Clock gate enables count
    # as sinks too, by instance name.
    changed = []
    new_registers = []
    for name in sorted(new.registers):
        new_value = new.value(new.pin_net(name, "D"))
        if name not in base.registers:
            new_registers.append(name)
            changed.append(("register", name, new.pin_net(name, "D")))
            continue
        if base.value(base.pin_net(name, "D")) != new_value:
            changed.append(("register", name, new.pin_net(name, "D")))
    removed = sorted(set(base.registers) - set(new.registers) - {name for name in base.registers if re.fullmatch(arguments.spares, name)})
    if removed:
        fail(f"registers of the base netlist missing from the new one: {removed[:5]}")
    for port in new_ports["output"]:
        if base.value(port) != new.value(port):
            changed.append(("port", port, port))
    for name, (master, pins) in new_instances.items():
        if master in partitions:
            base_pins = base_instances[name][1]
            for pin, bits in pins.items():
                if partitions[master].get(pin) == "output":
                    continue
                for position, net in enumerate(bits):
                    base_net = base_pins.get(pin, [None] * len(bits))[position]
                    if base.value(base_net) != new.value(net):
                        key = f"{pin}[{len(bits) - 1 - position}]" if len(bits) > 1 else pin
                        changed.append(("partition", f"{name}/{key}", net))
        elif library.get(master, {}).get("gate"):
            for pin in ("ENA", "SE"):
                net = new.pin_net(name, pin)
                if name in base_instances and base.value(base.pin_net(name, pin)) != new.value(net):
                    changed.append(("gate", f"{name}/{pin}", net))
    changed = [sink for sink in changed
               if not any(fnmatch.fnmatchcase(sink[1], pattern) for pattern in arguments.ignore)]
    if any(kind in ("port", "partition", "gate") for kind, _, _ in changed):
        fail("the change reaches ports, partition pins or clock gates, which this patch does not handle: "
             + ", ".join(name for kind, name, _ in changed if kind != "register"))

    # NETS OF THE BASE BY VALUE
    # A base net stands for a new one only if both depend on the same variables, at most SUPPORT_MAX of
    # them, and agree on every pattern, which then tries nearly every case of those variables. A wider new
    # net can agree with a narrower base net on every pattern and still differ where a wide decode is true:
    # the pause register's next state matched the reset net so, until the first sign-off of revision A1
    # found it. Such logic is copied from the synthesis.
    by_value = defaultdict(list)
    for net, value in base.values.items():
        if value in (0, ONES) or net not in base.driver or base.supports.get(net) is None:
            continue
        by_value[value].append(net)

    # TAPS OF THE BASE CONES
    # For each changed register of the base, each base net in its fan-in cone with the fewest gates between
    # it and the register's data pin. Of the base nets that carry a value, the patch of that register's
    # cone takes one of these first, the nearest the register, so that it taps the signal where the base
    # logic it replaces tapped it. The earliest copy lies further up the base's own path: on revisions A1
    # and B1 it was the host read port's ready net, 64 um long on the port's critical path, whose new load
    # and new route cost that path 10 to 30 ps. A new register's cone takes such a tap of another cone (below).
    def base_cone(name):
        depths = {}
        frontier = [base.pin_net(name, "D")]
        depth = 0
        while frontier:
            following = []
            for net in frontier:
                if net in depths:
                    continue
                depths[net] = depth
                driver, _ = base.driver.get(net, (None, None))
                if driver in base.gates:
                    master, pins = base.gates[driver]
                    following.extend(bits[0] for input_pin, bits in pins.items()
                                     if input_pin not in library[master]["outputs"] and bits)
            frontier = following
            depth += 1
        return depths

    cones = {name: base_cone(name) for kind, name, _ in changed if kind == "register" and name in base.registers}
    context = {"name": None, "cone": {}}
    taps = {"cone": 0, "shared": 0, "earliest": 0}
    # A new register's cone first takes a copy that a changed register's cone carries, the nearest that
    # register's data pin, so that both tap a signal at one net. On revision A1 run 47, the new rdreq_held
    # took the earliest copy of the ready term, the output of a NOR2x1 three buffers ahead of the copy that
    # the changed rdreq_valid took; its second tap slowed that NOR2x1 and the base's rdreq_ready path.
    shared_depth = {}
    for depths in cones.values():
        for net, depth in depths.items():
            shared_depth[net] = min(depth, shared_depth.get(net, depth))

    # SPARE FLOPS
    # A free spare flop has its data pin on the tie net, or on a buffer tree of it: the top's repair buffers
    # the tie net for its many loads (load_slew43935 and load_slew43941 on revision A of run 48).
    def tie_root(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            driver, _ = base.driver.get(net, (None, None))
            if driver not in base.gates:
                break
            master, pins = base.gates[driver]
            inputs = [bits[0] for pin, bits in pins.items() if pin not in library[master]["outputs"] and bits]
            if not re.match(r"BUF", master) or len(inputs) != 1:
                break
            net = inputs[0]
        return net

    spares = sorted(name for name, (master, pins) in base_instances.items()
                    if re.fullmatch(arguments.spares, name) and pins.get("D")
                    and tie_root(pins["D"][0]) == arguments.spare_tie)
    if len(spares) < len(new_registers):
        fail(f"{len(new_registers)} new registers, {len(spares)} free spare flops")

    lines = []
    cells = {}
    nets = {}
    counter = {"cell": 0, "net": 0}

    def anchor(instance):
        return places.get(instance)

    # Of the base nets that carry a value, the one that should arrive first where the patch needs it: a
    # stage of logic counts as STAGE_PS and a micron of wire from its driver as WIRE_PS_PER_UM. A reset or
    # enable reaches its far loads through long buffer chains, and the nearest copy is often the latest.
    def pick(candidates, near):
        def cost(net):
            driver = base.driver[net][0]
            if driver == "":
                return math.inf
            wire = distance(places[driver], near) if near is not None and driver in places else 0.0
            return base.levels.get(net, 0) * STAGE_PS + wire * WIRE_PS_PER_UM
        cone_depth = context["cone"]
        in_cone = [net for net in candidates if net in cone_depth and base.driver[net][0] != ""]
        if in_cone:
            taps["cone"] += 1
            nearest = min(cone_depth[net] for net in in_cone)
            return min((net for net in in_cone if cone_depth[net] == nearest), key=cost)
        in_shared = [net for net in candidates if net in shared_depth and base.driver[net][0] != ""]
        if context["name"] is None and in_shared:
            taps["shared"] += 1
            nearest = min(shared_depth[net] for net in in_shared)
            return min((net for net in in_shared if shared_depth[net] == nearest), key=cost)
        taps["earliest"] += 1
        return min(candidates, key=cost)

    spare_of = {}

    def build(net, near):
        """A net of the base that carries what the new netlist's net carries, made if need be."""
        key = (context["name"], net)
        if key in nets:
            return nets[key]
        value = new.value(net)
        if net in ("1'b0", "1'b1"):
            fail("constant connection in a changed cone")
        driver, pin = new.driver.get(net, (None, None))
        if driver is None:
            fail(f"new net {net} has no driver")
        support = new.supports.get(net)
        matches = [candidate for candidate in by_value.get(value, []) if base.supports.get(candidate) == support]
        if value not in (0, ONES) and support is not None and matches and driver not in new_registers:
            nets[key] = pick(matches, near)
            return nets[key]
        if driver == "":
            nets[key] = net
            return net
        if driver in new_registers:
            nets[key] = cells[driver][1][pin] if driver in cells else f"{spare_of[driver]}/{pin}"
            return nets[key]
        complement = ONES ^ value
        inverse = [candidate for candidate in by_value.get(complement, []) if base.supports.get(candidate) == support]
        if value not in (0, ONES) and support is not None and inverse:
            source = pick(inverse, near)
            counter["cell"] += 1
            counter["net"] += 1
            cell = f"{arguments.prefix}_{counter['cell']}"
            output = f"{arguments.prefix}_net_{counter['net']}"
            cells[cell] = (arguments.inverter, {"A": source, "Y": output})
            nets[key] = output
            return output
        master, pins = new.gates[driver]
        counter["cell"] += 1
        counter["net"] += 1
        cell = f"{arguments.prefix}_{counter['cell']}"
        output = f"{arguments.prefix}_net_{counter['net']}"
        nets[key] = output
        connections = {}
        for input_pin, bits in pins.items():
            if input_pin in library[master]["outputs"]:
                continue
            if not bits:
                continue
            source = bits[0]
            if source in ("1'b0", "1'b1"):
                fail(f"{driver}: constant input {input_pin}")
            connections[input_pin] = build(source, near)
        connections[pin] = output
        for other, bits in pins.items():
            if other in library[master]["outputs"] and other != pin and bits:
                fail(f"{driver}: a cell with two used outputs in a changed cone")
        cells[cell] = (master, connections)
        return output

    # New registers take the free spare flop nearest to the registers whose cones read them.
    readers = defaultdict(list)
    for kind, name, net in changed:
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver, _ = new.driver.get(current, (None, None))
            if driver in new_registers:
                readers[driver].append(name)
            elif driver in new.gates:
                master, pins = new.gates[driver]
                stack.extend(bits[0] for input_pin, bits in pins.items()
                             if input_pin not in library[master]["outputs"] and bits)
    # A new register on a path that cannot take the wire to the spare region joins instead the clock leaf
    # and the scan chain of its nearest reader: it is placed beside that register, after it in the chain.
    leaves = {}
    for name in new_registers:
        choices = [item.partition("=") for item in arguments.leaf]
        choices = [(pattern, beside) for pattern, _, beside in choices if re.fullmatch(pattern, name)]
        if not choices:
            continue
        beside = choices[0][1]
        if beside:
            points = sorted(register for register in base.registers if re.fullmatch(beside, register))
        else:
            points = [reader for reader in readers[name] if reader in base.registers and reader in places]
        if not points:
            fail(f"{name}: no register of the base to stand beside")
        center = (sum(places[reader][0] for reader in points) / len(points),
                  sum(places[reader][1] for reader in points) / len(points))
        neighbour = min(points, key=lambda reader: distance(places[reader], center))
        scan_input = base.pin_net(neighbour, "SI")
        if scan_input is None:
            fail(f"{name}: {neighbour} has no scan input")
        leaves[name] = neighbour
        counter["net"] += 1
        spare_of[name] = name
        cells[name] = (arguments.leaf_master, {"CLK": base.pin_net(neighbour, "CLK"), "SE": base.pin_net(neighbour, "SE"),
                                               "SI": scan_input, "QN": f"{arguments.prefix}_net_{counter['net']}"})
        report.append(f"register {name}: new {arguments.leaf_master} beside {neighbour} at "
                      f"{places[neighbour][0]:.1f} {places[neighbour][1]:.1f}, on its clock net "
                      f"{base.pin_net(neighbour, 'CLK')}, ahead of it in its scan chain")

    free = list(spares)
    for name in new_registers:
        if name in leaves:
            continue
        points = [places[reader] for reader in readers[name] if reader in places]
        if not points:
            points = [places[reader] for other in new_registers for reader in readers[other] if reader in places]
        center = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        spare = min(free, key=lambda spare: distance(places[spare], center))
        free.remove(spare)
        spare_of[name] = spare
        report.append(f"register {name}: spare flop {spare} at {places[spare][0]:.1f} {places[spare][1]:.1f}, "
                      f"its readers' center {center[0]:.1f} {center[1]:.1f}")

    for kind, name, net in changed:
        target = spare_of.get(name, name)
        near = anchor(leaves[name]) if name in leaves else anchor(target)
        context["name"] = name if name in cones else None
        context["cone"] = cones.get(name, {})
        source = build(net, near)
        if name in leaves:
            cells[name][1]["D"] = source
        else:
            lines.append(("sink", target, "D", source))
    for name in new_registers:
        if name in leaves:
            lines.append(("place", name, leaves[name]))
            lines.append(("sink", leaves[name], "SI", cells[name][1]["QN"]))
            lines.append(("join", name))
        else:
            lines.append(("rename", spare_of[name], name))

    # PATCH FILE
    with open(arguments.out, "w") as stream:
        for cell, (master, connections) in cells.items():
            stream.write(f"cell {cell} {master}\n")
            for pin, net in connections.items():
                stream.write(f"connect {cell} {pin} {net}\n")
        for kind, *fields in lines:
            stream.write(" ".join([kind, *fields]) + "\n")

    masters = defaultdict(int)
    for master, _ in cells.values():
        masters[master] += 1
    report.insert(0, f"registers changed {len(changed) - len(new_registers)}, new {len(new_registers)}, "
                     f"cells added {len(cells)}, patterns {WIDTH}")
    report.append(f"base nets taken: {taps['cone']} from a changed register's base cone, {taps['shared']} from another "
                  f"changed register's cone, {taps['earliest']} the earliest copy")
    for kind, name, _ in changed:
        report.append(f"changed {kind} {name}{' (new)' if name in new_registers else ''}")
    for master, count in sorted(masters.items()):
        report.append(f"added {count} {master}")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
