#!/usr/bin/env python3
"""Traces every scan chain of a gate-level netlist from scan_out back to scan_in."""

import argparse
import re
import sys

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S",
    re.S,
)
DIRECTION = re.compile(
    r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?"
    r"([A-Za-z_][A-Za-z0-9_$]*)"
)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


def tokens_of(text):
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        token = match.group()
        if not token.startswith("//") and not token.startswith("/*"):
            yield token, line


def constant_bits(token):
    width, base, digits = re.fullmatch(r"(\d+)'[sS]?([bBhHdDoO])(.+)", token).groups()
    number = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[base.lower()])
    return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]


class Parser:
    """Structural Verilog as OpenROAD and Yosys write it: ports, wires, assigns and instances."""

    def __init__(self, text, path):
        self.path = path
        self.tokens, self.lines = zip(*tokens_of(text)) if text.strip() else ((), ())
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of netlist")
        if expected is not None and token != expected:
            line = self.lines[self.position]
            raise NetlistError(f"{self.path}:{line}: cannot parse, expected '{expected}' and found '{token}'")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def modules(self):
        modules = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.name())
        self.take("(")
        while self.peek() != ")":
            self.take()
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif keyword == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def declaration(self, module):
        kind = self.take()
        bits = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bits = (msb, lsb)
        while True:
            name = self.name()
            if bits is not None:
                module.ranges[name] = bits
            if kind != "wire":
                module.ports[name] = kind
            if self.take() == ";":
                break

    def bus_bits(self, module, name):
        if name not in module.ranges:
            return [name]
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        if "'" in token:
            return constant_bits(self.take())
        name = self.name()
        if self.peek() != "[":
            return self.bus_bits(module, name)
        self.take("[")
        first = int(self.take())
        if self.peek() == ":":
            self.take()
            last = int(self.take())
            self.take("]")
            step = -1 if first >= last else 1
            return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        self.take("]")
        return [f"{name}[{first}]"]

    def instance(self, module):
        cell = self.name()
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)


def model_ports(paths):
    """Port directions and ranges of the cell and macro models."""
    ports = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            name, declarations = body
            entry = ports.setdefault(name, {})
            for direction, msb, lsb, port in DIRECTION.findall(declarations):
                entry[port] = (direction, (int(msb), int(lsb)) if msb else None)
    return ports


def pin_bits(pin, width, bits):
    if bits is None:
        if width == 1:
            return [pin]
        return [f"{pin}[{bit}]" for bit in range(width - 1, -1, -1)]
    msb, lsb = bits
    step = -1 if msb >= lsb else 1
    return [f"{pin}[{bit}]" for bit in range(msb, lsb + step, step)]


def kind_of(cell):
    if cell.startswith("SDFH"):
        return "scan_flop"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith(("INV", "CKINV")):
        return "inverter"
    if cell.startswith("DLL"):
        return "lockup"
    if cell.startswith("ICG"):
        return "clock_gate"
    if cell.startswith(("DFF", "SDFL", "DHL", "ASYNC")):
        return "other_sequential"
    return "other"


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inversions = 0
        self.lockups = 0
        self.branch_changes = 0
        self.domain_changes = 0
        self.misclocked = []
        self.last_flop = None
        self.first_flop = None
        self.own_flops = []
        self.error = None


class Level:
    """One module with its connectivity: who drives each net and what each pin sees."""

    def __init__(self, module, modules, models):
        self.module = module
        self.modules = modules
        self.models = models
        self.drivers = {}
        self.loads = {}
        self.connections = {}
        self.clock_sources = {}
        for port, direction in module.ports.items():
            for bit in self.port_bits(port):
                if direction == "input":
                    self.drivers.setdefault(bit, []).append(("port", port, bit))
        for left, right in module.assigns:
            self.drivers.setdefault(left, []).append(("assign", right, left))
            self.loads.setdefault(right, []).append(("assign", left, left))
        for name, (cell, pins) in module.instances.items():
            connection = {}
            for pin, nets in pins.items():
                direction, bits = self.pin_of(cell, pin)
                for pin_bit, net in zip(pin_bits(pin, len(nets), bits), nets):
                    connection[pin_bit] = net
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((name, cell, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((name, cell, pin_bit))
            self.connections[name] = connection

    def port_bits(self, port):
        if port not in self.module.ranges:
            return [port]
        return pin_bits(port, 0, self.module.ranges[port])

    def pin_of(self, cell, pin):
        if cell in self.modules:
            submodule = self.modules[cell]
            if pin not in submodule.ports:
                raise NetlistError(f"{cell} has no port {pin}")
            return submodule.ports[pin], submodule.ranges.get(pin)
        if cell not in self.models or pin not in self.models[cell]:
            raise NetlistError(f"no model gives the direction of {cell}.{pin}")
        return self.models[cell][pin]


def driver_of(level, net):
    drivers = level.drivers.get(net, [])
    if net.startswith("1'b"):
        raise NetlistError(f"tied to {net}")
    if len(drivers) != 1:
        raise NetlistError(f"net {net} has {len(drivers)} drivers")
    return drivers[0]


def clock_source(level, instance, cache):
    """Clock gate and clock port that drive a flop's CLK through the tree's buffers and inverters."""
    if instance in cache:
        return cache[instance]
    net = level.connections[instance].get("CLK")
    gate = None
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        drivers = level.drivers.get(net, [])
        if len(drivers) != 1:
            break
        source, cell, pin = drivers[0]
        if source == "port":
            cache[instance] = (gate or net, net)
            return cache[instance]
        if source == "assign":
            net = cell
        elif kind_of(cell) in ("buffer", "inverter"):
            net = level.connections[source]["A"]
        elif kind_of(cell) == "clock_gate":
            gate = gate or source
            net = level.connections[source]["CLK"]
        else:
            break
    cache[instance] = (gate or net, None)
    return cache[instance]


def trace(level, index, subchains):
    """Walks from scan_out[index] back to scan_in[index], counting flops and inversions."""
    chain = Chain(index)
    net = f"scan_out[{index}]"
    seen = set()
    following = None
    lockup = None
    try:
        while True:
            if net in seen:
                raise NetlistError(f"loop at net {net}")
            seen.add(net)
            source, what, pin = driver_of(level, net)
            if source == "port":
                if pin != f"scan_in[{index}]":
                    raise NetlistError(f"reaches input port {pin}")
                if lockup is not None:
                    raise NetlistError(f"lockup latch {lockup[0]} is launched from {pin}")
                return chain
            if source == "assign":
                net = what
                continue
            instance, cell = source, what
            connection = level.connections[instance]
            kind = kind_of(cell)
            if kind == "scan_flop" and pin == "QN":
                gate, root = clock_source(level, instance, level.clock_sources)
                if following is not None:
                    chain.branch_changes += gate != following[0]
                    chain.domain_changes += root != following[1]
                following = (gate, root)
                # A lockup latch must open on the launching flop's clock
                if lockup is not None and lockup[1] != root:
                    chain.misclocked.append(f"{lockup[0]} on {lockup[1]} after {instance} on {root}")
                lockup = None
                chain.length += 1
                chain.inversions += 1
                chain.own_flops.append(instance)
                chain.last_flop = chain.last_flop or instance
                chain.first_flop = instance
                net = connection["SI"]
            elif kind == "buffer":
                net = connection["A"]
            elif kind == "inverter":
                chain.inversions += 1
                net = connection["A"]
            elif kind == "lockup" and pin == "Q":
                if lockup is not None:
                    raise NetlistError(f"lockup latch {instance} drives lockup latch {lockup[0]}")
                chain.lockups += 1
                following = None
                lockup = (instance, clock_source(level, instance, level.clock_sources)[1])
                net = connection["D"]
            elif cell in subchains and re.fullmatch(r"scan_out\[\d+\]", pin):
                inner = subchains[cell][int(pin[9:-1])]
                if inner.error:
                    raise NetlistError(f"runs through {instance}, whose chain {inner.index} is broken")
                chain.length += inner.length
                chain.inversions += inner.inversions
                chain.lockups += inner.lockups
                chain.branch_changes += inner.branch_changes
                chain.domain_changes += inner.domain_changes
                chain.misclocked += inner.misclocked
                if lockup is not None:
                    raise NetlistError(f"lockup latch {lockup[0]} is launched from partition {instance}")
                chain.last_flop = chain.last_flop or f"{instance}/{inner.last_flop}"
                chain.first_flop = f"{instance}/{inner.first_flop}"
                following = None
                net = connection[f"scan_in[{inner.index}]"]
            else:
                raise NetlistError(f"reaches {cell} {instance}.{pin}")
    except NetlistError as error:
        chain.error = f"{error} (after {chain.length} flops)"
        return chain


def enable_source(level, net):
    """Port that drives a net through buffers alone, or what stops the walk."""
    seen = set()
    while net not in seen:
        seen.add(net)
        if net.startswith("1'b"):
            return f"tied to {net}"
        drivers = level.drivers.get(net, [])
        if len(drivers) != 1:
            return f"net {net} with {len(drivers)} drivers"
        source, cell, pin = drivers[0]
        if source == "port":
            return pin
        if source == "assign":
            net = cell
        elif kind_of(cell) == "buffer":
            net = level.connections[source]["A"]
        else:
            return f"{cell} {source}.{pin}"
    return f"a loop at net {net}"


def first_stages(level, async_inputs):
    """Flops whose D sees an asynchronous input through buffers and inverters alone."""
    stages = set()
    for port in async_inputs:
        if port not in level.module.ports:
            raise NetlistError(f"{level.module.name} has no port {port}")
        nets = [port]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, cell, pin in level.loads.get(net, []):
                if instance == "assign":
                    nets.append(cell)
                elif kind_of(cell) in ("buffer", "inverter") and pin == "A":
                    nets.append(level.connections[instance]["Y"])
                elif kind_of(cell) in ("scan_flop", "other_sequential") and pin == "D":
                    stages.add(instance)
    return stages


def trace_level(name, modules, models, cache):
    if name in cache:
        return cache[name]
    module = modules[name]
    level = Level(module, modules, models)
    subchains = {}
    for cell, _ in module.instances.values():
        if cell in modules and cell not in subchains:
            subchains[cell] = trace_level(cell, modules, models, cache)[1]
    outputs = module.ranges.get("scan_out")
    inputs = module.ranges.get("scan_in")
    if outputs is None or outputs != inputs:
        raise NetlistError(f"{name}: scan_in and scan_out are missing or differ in width")
    count = abs(outputs[0] - outputs[1]) + 1
    chains = [trace(level, index, subchains) for index in range(count)]
    cache[name] = (level, chains)
    return level, chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module whose chains are traced")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", action="append", default=[], help="cell and macro models")
    parser.add_argument("--async-inputs", default="", help="ports that feed synchronizers")
    parser.add_argument("--chains", required=True, help="index, length and inversions for the bench")
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        with open(path) as handle:
            modules.update(Parser(handle.read(), path).modules())
    if args.top not in modules:
        print(f"SCAN TRACE FAIL: no module {args.top} in {' '.join(args.netlist)}")
        return 1
    models = model_ports(args.models)

    failures = []
    level, chains = trace_level(args.top, modules, models, {})
    print(f"{args.top}: {len(chains)} chains")
    print(f"{'chain':>5} {'length':>7} {'inversions':>10} {'parity':>6} {'lockups':>7} {'gate changes':>12} "
          f"{'clock changes':>13}  last flop")
    for chain in chains:
        if chain.error:
            print(f"{chain.index:>5}  cannot be traced: {chain.error}")
            failures.append(f"chain {chain.index} cannot be traced")
            continue
        parity = "odd" if chain.inversions % 2 else "even"
        print(f"{chain.index:>5} {chain.length:>7} {chain.inversions:>10} {parity:>6} {chain.lockups:>7} "
              f"{chain.branch_changes:>12} {chain.domain_changes:>13}  {chain.last_flop}")
    lengths = [chain.length for chain in chains if not chain.error]
    if lengths:
        print(f"{len(lengths)} chains traced, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain, "
              f"{sum(chain.lockups for chain in chains)} lockup latches")
    print("gate changes: neighbours in a chain on different clock gates (or a gate and the free clock) "
          "with no lockup latch between")
    print("clock changes: the same between different clock ports")
    for chain in chains:
        if chain.error:
            continue
        if chain.domain_changes:
            failures.append(f"chain {chain.index} changes clock port {chain.domain_changes} times "
                            "with no lockup latch between")
        for latch in chain.misclocked:
            failures.append(f"chain {chain.index}: lockup latch {latch}, not on the launching clock")

    # Every scan flop of this level on exactly one chain
    own = [name for name, (cell, _) in level.module.instances.items() if kind_of(cell) == "scan_flop"]
    other = [name for name, (cell, _) in level.module.instances.items() if kind_of(cell) == "other_sequential"]
    placed = {}
    for chain in chains:
        for flop in chain.own_flops:
            placed.setdefault(flop, []).append(chain.index)
    missing = [flop for flop in own if flop not in placed]
    shared = [flop for flop, indices in placed.items() if len(indices) > 1]
    print(f"scan flops of {args.top}: {len(own)}, on chains: {len(placed)}, on none: {len(missing)}")
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, for example {missing[0]}")
    if shared:
        failures.append(f"{len(shared)} scan flops on more than one chain")
    if other:
        failures.append(f"{len(other)} flops or latches without scan, for example {other[0]}")

    # Scan enable of every scan flop, clock gate and partition
    enables = {"scan_flop": "SE", "clock_gate": "SE"}
    stray = []
    checked = 0
    for name, (cell, _) in level.module.instances.items():
        pin = "scan_en" if cell in modules else enables.get(kind_of(cell))
        if pin is None:
            continue
        checked += 1
        source = enable_source(level, level.connections[name].get(pin, "unconnected"))
        if source != "scan_en":
            stray.append(f"{name}.{pin} from {source}")
    print(f"scan enables from scan_en: {checked - len(stray)} of {checked} (scan flops, clock gates, partitions)")
    for enable in stray[:10]:
        print(f"  not from scan_en: {enable}")
    if stray:
        failures.append(f"{len(stray)} scan or test enables not driven by scan_en")

    # Chain ends on a synchronizer's first stage are reported, and do not stop the shift
    async_inputs = args.async_inputs.split()
    if async_inputs:
        stages = first_stages(level, async_inputs)
        print(f"synchronizer first stages (D from {' '.join(async_inputs)}): {' '.join(sorted(stages)) or 'none'}")
        if not stages:
            failures.append("no synchronizer first stage found, so the chain ends cannot be checked")
        ends = [chain for chain in chains if chain.last_flop in stages]
        unknown = [str(chain.index) for chain in chains if chain.last_flop is None]
        for chain in ends:
            print(f"SYNC END FAIL: chain {chain.index} ends on synchronizer first stage {chain.last_flop}")
        if unknown:
            print(f"SYNC END FAIL: chains {' '.join(unknown)} have no traced end, so their ends are unchecked")
        if stages and not ends and not unknown:
            print("SYNC END PASS: no chain ends on a synchronizer first stage")
    else:
        print(f"{args.top} has no asynchronous input, so no synchronizer")

    with open(args.chains, "w") as handle:
        for chain in chains:
            length = -1 if chain.error else chain.length
            handle.write(f"{chain.index} {length} {chain.inversions}\n")

    for failure in failures:
        print(f"SCAN TRACE FAIL: {failure}")
    if not failures:
        print("SCAN TRACE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NetlistError as error:
        print(f"SCAN TRACE FAIL: {error}")
        sys.exit(1)
