#!/usr/bin/env python3
import argparse
import random
import re
import sys

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class NetlistError(Exception):
    pass


def clean(name):
    return name.strip().lstrip("\\").strip()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name: (direction, width)
        self.instances = []      # (master, name, {pin bit: net})
        self.aliases = {}
        self.widths = {}

    def find(self, net):
        while self.aliases.get(net, net) != net:
            net = self.aliases[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.aliases[first] = second

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            if not expression.endswith("}"):
                raise NetlistError(f"{self.name}: unparsed concatenation {expression[:60]}")
            bits = []
            for part in split_top(expression[1:-1]):
                bits.extend(self.bits(part))
            return bits
        if re.match(r"^\d+'", expression):
            constant = re.match(r"^(\d+)'([bdh])([0-9a-fA-F]+)$", expression)
            if not constant:
                raise NetlistError(f"{self.name}: unparsed constant {expression}")
            width, base, value = constant.groups()
            number = int(value, {"b": 2, "d": 10, "h": 16}[base])
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = clean(expression)
        if ":" in name:
            raise NetlistError(f"{self.name}: part select {name} is not read")
        width = self.widths.get(name)
        if width and width > 1 and not expression.startswith("\\"):
            return [f"{name}[{bit}]" for bit in reversed(range(width))]
        return [name]


def split_top(text):
    parts, depth, start = [], 0, 0
    for position, character in enumerate(text):
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(text[start:position])
            start = position + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def read_netlist(path, modules):
    with open(path) as stream:
        text = re.sub(r"//[^\n]*", "", stream.read())
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            if module is None:
                raise NetlistError(f"{path}: endmodule without a module")
            modules[module.name] = module
            module = None
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        head = re.match(r"^module\s+(\S+?)\s*\(", statement)
        if head:
            module = Module(clean(head.group(1)))
            continue
        if module is None:
            raise NetlistError(f"{path}: statement outside a module: {statement[:60]}")
        declaration = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
        if declaration:
            kind, high, low, names = declaration.groups()
            width = abs(int(high) - int(low)) + 1 if high else 1
            for name in names.split(","):
                name = clean(name)
                if high:
                    module.widths[name] = width
                if kind != "wire":
                    module.ports[name] = (kind, width)
            continue
        assignment = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assignment:
            left, right = (module.bits(side) for side in assignment.groups())
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign of unequal widths: {statement[:60]}")
            for first, second in zip(left, right):
                module.join(first, second)
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise NetlistError(f"{path}: unparsed statement: {statement[:80]}")
        master, name, body = instance.groups()
        pins = {}
        connections = re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", body)
        if len(connections) != len(re.findall(r"(?:^|,)\s*\.\w+\s*\(", body)):
            raise NetlistError(f"{path}: unparsed connections of {clean(name)}")
        for pin, expression in connections:
            bits = module.bits(expression)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        module.instances.append((clean(master), clean(name), pins))
    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no endmodule")


class Level:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks     # master name: {chain: (length, inversions)}
        self.loads = {}
        self.outputs = {}
        for index, (master, name, pins) in enumerate(module.instances):
            for pin, net in pins.items():
                self.loads.setdefault(module.find(net), []).append((index, pin))
        for port, (direction, width) in module.ports.items():
            if direction == "output":
                for bit in range(width):
                    net = f"{port}[{bit}]" if width > 1 else port
                    self.outputs.setdefault(module.find(net), []).append(net)

    def net(self, index, pin):
        net = self.module.instances[index][2].get(pin)
        return self.module.find(net) if net else None

    # Every next stop after a net: SI pins, block scan_in pins and scan_out ports, through buffers and inverters.
    def stops(self, net, inverted, depth=0):
        if depth > 32:
            raise NetlistError(f"buffers loop at net {net}")
        found = [("port", port, inverted) for port in self.outputs.get(net, []) if port.startswith("scan_out")]
        for index, pin in self.loads.get(net, []):
            master = self.module.instances[index][0]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", index, inverted))
            elif master in self.blocks and pin.startswith("scan_in["):
                found.append(("block", (index, int(BIT.match(pin).group(2))), inverted))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                output = self.net(index, "Y")
                if output:
                    found.extend(self.stops(output, inverted ^ bool(INVERTER.match(master)), depth + 1))
        return found

    # A chain runs from its scan_in port through SI to QN of each scan flop, and through the chain of the same
    # index in each block, to its scan_out port. Every SDFH inverts, since it has QN only.
    def trace(self, chain):
        start = f"scan_in[{chain}]"
        if start not in self.module.ports and "scan_in" not in self.module.ports:
            raise NetlistError(f"{self.module.name} has no port {start}")
        net = self.module.find(start)
        length = 0
        inversions = 0
        flops = []
        passes = []
        while True:
            stops = self.stops(net, False)
            if len(stops) != 1:
                raise NetlistError(f"chain {chain}: {len(stops)} next stops after {length} flops, at net {net}")
            kind, item, inverted = stops[0]
            inversions += inverted
            if kind == "port":
                if item != f"scan_out[{chain}]":
                    raise NetlistError(f"chain {chain} ends on {item}")
                return length, inversions, flops, passes
            if kind == "flop":
                flops.append(item)
                length += 1
                inversions += 1
                net = self.net(item, "QN")
                if net is None:
                    raise NetlistError(f"chain {chain}: QN of {self.module.instances[item][1]} is open")
            else:
                index, block_chain = item
                master, name = self.module.instances[index][:2]
                if block_chain != chain:
                    raise NetlistError(f"chain {chain} enters chain {block_chain} of {name}")
                block_length, block_inversions = self.blocks[master][chain]
                passes.append(index)
                length += block_length
                inversions += block_inversions
                net = self.net(index, f"scan_out[{chain}]")
                if net is None:
                    raise NetlistError(f"chain {chain}: scan_out[{chain}] of {name} is open")

    def trace_all(self, count):
        chains = {}
        seen_flops = {}
        seen_passes = {}
        for chain in range(count):
            length, inversions, flops, passes = self.trace(chain)
            for flop in flops:
                if flop in seen_flops:
                    raise NetlistError(f"{self.module.instances[flop][1]} is on chains {seen_flops[flop]} and {chain}")
                seen_flops[flop] = chain
            for index in passes:
                seen_passes.setdefault(index, []).append(chain)
            chains[chain] = (length, inversions)
        scan_flops = [index for index, (master, _, _) in enumerate(self.module.instances) if SCAN_FLOP.match(master)]
        missed = [self.module.instances[index][1] for index in scan_flops if index not in seen_flops]
        if missed:
            raise NetlistError(f"{len(missed)} scan flops are on no chain, such as {missed[0]}")
        for index, (master, name, _) in enumerate(self.module.instances):
            if master in self.blocks:
                wanted = sorted(self.blocks[master])
                got = sorted(seen_passes.get(index, []))
                if got != [chain for chain in wanted if chain < count]:
                    raise NetlistError(f"{name} is passed by chains {got}, not {wanted}")
        return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME=NETLIST:CHAINS")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--physical", required=True, help="empty modules for the pinless cells")
    parser.add_argument("--vectors", required=True)
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()

    try:
        modules = {}
        blocks = {}
        for block in arguments.block:
            name, rest = block.split("=", 1)
            path, count = rest.rsplit(":", 1)
            read_netlist(path, modules)
            if name not in modules:
                raise NetlistError(f"{path} has no module {name}")
            blocks[name] = Level(modules[name], {}).trace_all(int(count))
            for chain, (length, inversions) in blocks[name].items():
                print(f"{name} chain {chain}: {length} flops, {inversions} inversions")
        read_netlist(arguments.netlist, modules)
        if arguments.top not in modules:
            raise NetlistError(f"{arguments.netlist} has no module {arguments.top}")
        chains = Level(modules[arguments.top], blocks).trace_all(arguments.chains)
    except (NetlistError, OSError, ValueError) as error:
        print(f"FAIL scan shift {arguments.top}: {error}")
        return 1
    for chain, (length, inversions) in chains.items():
        print(f"{arguments.top} chain {chain}: {length} flops, {inversions} inversions")

    # CELLS WITHOUT PINS
    known = set()
    for path in arguments.models:
        with open(path) as stream:
            known.update(re.findall(r"^\s*(?:module\s+|`ASAP7_CLOCK_GATE\()(\w+)", stream.read(), re.M))
    pinless = {}
    for module in modules.values():
        for master, _, pins in module.instances:
            pinless[master] = pinless.get(master, True) and not pins
    with open(arguments.physical, "w") as stream:
        stream.write("// Written by flow/checks/scan_chains.py: empty models of the cells that have no pins.\n")
        for master in sorted(name for name, empty in pinless.items() if empty and name not in known):
            stream.write(f"module {master};\nendmodule\n")

    # VECTORS
    # Each chain gets a walking 1, then a random sequence longer than itself. From cycle L on, the output of a
    # chain of L flops is its input of L cycles before, inverted when the chain has an odd count of inversions.
    # Line t holds {mask, expected output, input} for the chains, 5 bits each.
    generator = random.Random(arguments.seed)
    inputs = {}
    for chain, (length, _) in chains.items():
        walking = [1] + [0] * (length + 7)
        inputs[chain] = walking + [generator.randint(0, 1) for _ in range(length + 64)]
    cycles = max(length + len(inputs[chain]) for chain, (length, _) in chains.items()) + 2
    with open(arguments.vectors, "w") as stream:
        for cycle in range(cycles):
            word = 0
            for chain, (length, inversions) in chains.items():
                stimulus = inputs[chain]
                word |= (stimulus[cycle] if cycle < len(stimulus) else 0) << chain
                if cycle >= length:
                    source = cycle - length
                    value = (stimulus[source] if source < len(stimulus) else 0) ^ (inversions & 1)
                    word |= value << (5 + chain) | 1 << (10 + chain)
            stream.write(f"{word:04x}\n")
    print(f"vectors: {cycles} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
