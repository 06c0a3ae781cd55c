#!/usr/bin/env python3
import argparse
import json
import re
import sys


# NETLIST

SPARE = re.compile(r"^spare_\d+_")
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|([\[\](){},;:.=#])")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            return tokens
        match = TOKEN.match(text, position)
        if match is None:
            raise ValueError(f"cannot read the netlist near '{text[position:position + 40]}'")
        escaped, word, constant, number, mark = match.groups()
        if escaped is not None:
            tokens.append(("name", escaped))
        elif word is not None:
            tokens.append(("name", word))
        elif constant is not None:
            tokens.append(("constant", constant))
        elif number is not None:
            tokens.append(("number", number))
        else:
            tokens.append(("mark", mark))
        position = match.end()


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None or (value is not None and token[1] != value):
            raise ValueError(f"netlist: expected '{value}', found '{token[1]}'")
        self.position += 1
        return token[1]

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "constant":
            self.take()
            width, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
            number = int(digits[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            parser = Parser(tokenize(handle.read()))
        while parser.peek()[0] is not None:
            parser.take("module")
            module = Module(parser.take())
            parser.take("(")
            while parser.peek()[1] != ")":
                module.ports.append(parser.take())
                if parser.peek()[1] == ",":
                    parser.take(",")
            parser.take(")")
            parser.take(";")
            instances = []
            while parser.peek()[1] != "endmodule":
                keyword = parser.take()
                if keyword in ("input", "output", "inout", "wire"):
                    width = parser.range() if parser.peek()[1] == "[" else None
                    while True:
                        name = parser.take()
                        if width is not None:
                            module.ranges[name] = width
                        if keyword != "wire":
                            module.directions[name] = keyword
                        if parser.take() == ";":
                            break
                elif keyword == "assign":
                    left = parser.expression(module)
                    parser.take("=")
                    right = parser.expression(module)
                    parser.take(";")
                    if len(left) != len(right):
                        raise ValueError(f"{module.name}: assign of unequal widths")
                    module.aliases.update(zip(left, right))
                else:
                    name = parser.take()
                    parser.take("(")
                    pins = []
                    while parser.peek()[1] != ")":
                        parser.take(".")
                        pin = parser.take()
                        parser.take("(")
                        bits = [] if parser.peek()[1] == ")" else parser.expression(module)
                        parser.take(")")
                        pins.append((pin, bits))
                        if parser.peek()[1] == ",":
                            parser.take(",")
                    parser.take(")")
                    parser.take(";")
                    instances.append((keyword, name, pins))
            parser.take("endmodule")
            module.instances = instances
            modules[module.name] = module
    return modules


# CONNECTIVITY

class Level:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.connections = {}
        self.drivers = {}
        self.flop_counts = {}
        for module in modules.values():
            self.index(module)

    def pin_bits(self, kind, pin, bits):
        if kind in self.modules:
            names = self.modules[kind].bits(pin)
            if len(names) != len(bits):
                raise ValueError(f"{kind}: pin {pin} connects {len(bits)} bits to {len(names)}")
            return names
        if kind in self.cells and len(bits) != 1:
            raise ValueError(f"{kind}: pin {pin} connects {len(bits)} bits")
        if len(bits) == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]

    def direction(self, kind, pin):
        if kind in self.modules:
            return self.modules[kind].directions[pin]
        if kind in self.cells:
            return self.cells[kind]["pins"][pin]
        return None

    def index(self, module):
        connections = {}
        drivers = {}
        for kind, name, pins in module.instances:
            table = {}
            for pin, bits in pins:
                for pin_bit, net in zip(self.pin_bits(kind, pin, bits), bits):
                    table[pin_bit] = net
                    if self.direction(kind, pin) == "output":
                        drivers[net] = (kind, name, pin_bit)
            connections[name] = table
        self.connections[module.name] = connections
        self.drivers[module.name] = drivers

    def free_spares(self, module_name, path=""):
        """Spare flops whose clock a tie cell holds, by their full names."""
        found = []
        for kind, name, _ in self.modules[module_name].instances:
            if kind in self.modules:
                found.extend(self.free_spares(kind, f"{path}{name}/"))
            elif self.cells.get(kind, {}).get("kind") == "flop" and SPARE.match(name):
                clock = self.connections[module_name][name].get("CLK")
                driver = self.drivers[module_name].get(clock)
                if driver is not None and driver[0].startswith("TIE"):
                    found.append(path + name)
        return found

    def flops(self, module_name):
        if module_name not in self.flop_counts:
            count = 0
            for kind, _, _ in self.modules[module_name].instances:
                if kind in self.modules:
                    count += self.flops(kind)
                elif self.cells.get(kind, {}).get("kind") == "flop":
                    count += 1
            self.flop_counts[module_name] = count
        return self.flop_counts[module_name]

    def trace(self, module_name, net, path):
        """Follow a chain back from a net to an input port of the module."""
        module = self.modules[module_name]
        flops = []
        latches = 0
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise ValueError(f"{path}{net}: the chain loops")
            seen.add(net)
            if net in module.aliases:
                net = module.aliases[net]
                continue
            port = net.split("[")[0]
            if module.directions.get(port) == "input":
                return flops, latches, inversions, net
            if net not in self.drivers[module_name]:
                raise ValueError(f"{path}{net}: no driver")
            kind, name, pin = self.drivers[module_name][net]
            if kind in self.modules:
                inner = self.trace(kind, pin, f"{path}{name}/")
                flops.extend(inner[0])
                latches += inner[1]
                inversions += inner[2]
                net = self.connections[module_name][name].get(inner[3])
                if net is None:
                    raise ValueError(f"{path}{name}: {inner[3]} is open")
                continue
            shift = self.cells.get(kind, {}).get("shift", {}).get(pin)
            if shift is None:
                raise ValueError(f"{path}{name}: the chain passes through {kind} pin {pin}, which does not shift")
            if shift["through"] == "ff":
                flops.append(path + name)
            elif shift["through"] == "latch":
                latches += 1
            inversions += int(shift["inverting"])
            net = self.connections[module_name][name].get(shift["input"])
            if net is None:
                raise ValueError(f"{path}{name}: {shift['input']} is open")


# OUTPUTS

def write_wrapper(path, module, clocks):
    width = len(module.bits("scan_in"))
    lines = [
        "module scan_dut (",
        "  input  logic clock,",
        "  input  logic scan_enable,",
        f"  input  logic [{width - 1}:0] scan_in,",
        f"  output logic [{width - 1}:0] scan_out",
        ");",
        "",
        f"  {module.name} u_level (",
    ]
    connections = []
    for port in module.ports:
        if port in clocks:
            connections.append(f"    .{port} (clock)")
        elif port == "scan_en":
            connections.append(f"    .{port} (scan_enable)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f"    .{port} ({port})")
        elif module.directions[port] == "input":
            connections.append(f"    .{port} ('0)")
        else:
            connections.append(f"    .{port} ()")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Trace a level's scan chains and write its scan-shift bench inputs.")
    parser.add_argument("--cells", required=True, help="cell summary from the cell model generator")
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then its partitions'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", nargs="+", default=["clk", "pclk"])
    parser.add_argument("--header", required=True)
    parser.add_argument("--wrapper", required=True)
    arguments = parser.parse_args()

    with open(arguments.cells) as handle:
        cells = json.load(handle)
    try:
        modules = read_netlists(arguments.netlist)
        if arguments.top not in modules:
            raise ValueError(f"no module {arguments.top} in the netlists")
        level = Level(modules, cells)
        top = modules[arguments.top]
        missing = sorted({kind for module in modules.values() for kind, _, _ in module.instances
                          if kind not in modules and kind not in cells})
        outputs = top.bits("scan_out")
        chains = []
        for k in range(len(outputs)):
            flops, latches, inversions, start = level.trace(top.name, f"scan_out[{k}]", "")
            chains.append((k, flops, latches, inversions, start))
    except (ValueError, KeyError) as error:
        sys.exit(f"scan chains: {error}")

    failed = False
    every_flop = [flop for chain in chains for flop in chain[1]]
    for k, flops, latches, inversions, start in chains:
        polarity = "inverting" if inversions % 2 else "non-inverting"
        print(f"scan chain {k}: {start} to scan_out[{k}], {len(flops)} flops, {latches} lockup latches, {polarity}")
        if start != f"scan_in[{k}]":
            print(f"scan chains: chain {k} starts at {start}")
            failed = True
    # Spare flops with a tied clock lie on no chain, and every other flop on one.
    spares = set(level.free_spares(top.name))
    total = level.flops(top.name) - len(spares)
    print(f"scan chains: {len(chains)} chains hold {len(every_flop)} flops of the {total} in the netlist, "
          f"besides {len(spares)} spare flops")
    if len(set(every_flop)) != len(every_flop):
        print("scan chains: a flop lies on more than one chain")
        failed = True
    if spares & set(every_flop):
        print("scan chains: a spare flop with a tied clock lies on a chain")
        failed = True
    if len(set(every_flop) - spares) != total:
        print("scan chains: the chains miss flops of the netlist")
        failed = True
    if missing:
        print("scan chains: modules left to their simulation models: " + " ".join(missing))

    with open(arguments.header, "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(c[1])) for c in chains) + "};\n")
        handle.write("localparam bit INVERTING [CHAINS] = '{" + ", ".join(str(c[3] % 2) for c in chains) + "};\n")
    write_wrapper(arguments.wrapper, top, arguments.clock)
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
