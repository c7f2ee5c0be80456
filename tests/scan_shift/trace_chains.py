#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced for the shift bench"""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<attribute>\(\*.*?\*\))"
    r"|(?P<directive>`[^\n]*)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[()\[\]{},;:.=#~])",
    re.S,
)

DIRECTIONS = ("input", "output", "inout")
NET_KINDS = ("wire", "reg", "logic", "tri", "supply0", "supply1", "wand", "wor")

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


def tokenize(text, source):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{source}:{line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind in ("space", "comment", "attribute", "directive"):
            continue
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        if kind == "number":
            value = re.sub(r"\s+", "", value)
        tokens.append((kind, value))
    return tokens


def number_bits(text):
    # Most significant bit first
    if "'" not in text:
        value = int(text)
        return [f"1'b{bit}" for bit in format(value, "032b")]
    width, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4, "d": 0}[base]
    if per_digit == 0:
        bits = format(int(digits), "b")
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * per_digit
            else:
                bits += format(int(digit, 16), f"0{per_digit}b")
    size = int(width) if width else max(len(bits), 32)
    bits = bits[-size:].rjust(size, "0")
    return [f"1'b{bit}" for bit in bits]


def is_constant(bit):
    return bit.startswith("1'b")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.loads = {}
        self.alias_loads = {}

    def bits(self, name):
        bounds = self.ranges.get(name)
        if bounds is None:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bit_direction(self):
        result = {}
        for port in self.ports:
            for bit in self.bits(port):
                result[bit] = self.directions[port]
        return result


class Instance:
    def __init__(self, cell, name, connections):
        self.cell = cell
        self.name = name
        self.connections = connections


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("unexpected end of the netlist")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} near token {self.index}")
        self.index += 1
        return value

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def parse_range(self):
        self.take("[")
        high = self.take()
        self.take(":")
        low = self.take()
        self.take("]")
        return int(high), int(low)

    def parse_expression(self, module):
        value = self.peek()
        if value == "{":
            self.take("{")
            if self.tokens[self.index][0] == "number" and self.peek(1) == "{":
                count = int(self.take())
                self.take("{")
                inner = self.parse_expression(module)
                while self.peek() == ",":
                    self.take(",")
                    inner += self.parse_expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.parse_expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.parse_expression(module)
            self.take("}")
            return bits
        if value == "~":
            raise NetlistError(f"module {module.name}: an inverted expression in a connection is not read")
        kind = self.tokens[self.index][0]
        name = self.take()
        if kind == "number":
            return number_bits(name)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def parse_declaration(self, module, direction):
        bounds = None
        while self.peek() in NET_KINDS or self.peek() == "signed":
            self.take()
        if self.peek() == "[":
            bounds = self.parse_range()
        names = [self.take()]
        while self.peek() == ",":
            self.take(",")
            if self.peek() in DIRECTIONS:
                break
            names.append(self.take())
        for name in names:
            if bounds is not None:
                module.ranges[name] = bounds
            if direction is not None:
                module.directions[name] = direction
                if name not in module.ports:
                    module.ports.append(name)
        return names

    def parse_module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in DIRECTIONS:
                    direction = self.take()
                    self.parse_declaration(module, direction)
                else:
                    module.ports.append(self.take())
                    if self.peek() == ",":
                        self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            value = self.peek()
            if value in DIRECTIONS:
                direction = self.take()
                self.parse_declaration(module, direction)
                self.take(";")
            elif value in NET_KINDS:
                self.take()
                self.parse_declaration(module, None)
                if self.peek() == "=":
                    raise NetlistError(f"module {module.name}: a net declaration with a value is not read")
                self.take(";")
            elif value == "assign":
                self.take("assign")
                while True:
                    left = self.parse_expression(module)
                    self.take("=")
                    right = self.parse_expression(module)
                    if len(right) < len(left):
                        right = ["1'b0"] * (len(left) - len(right)) + right
                    module.assigns.extend(zip(left, right[len(right) - len(left):]))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif value in ("parameter", "localparam", "defparam"):
                while self.take() != ";":
                    pass
            else:
                module.instances.append(self.parse_instance(module))
        self.take("endmodule")
        return module

    def parse_instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.peek() != ".":
                raise NetlistError(f"module {module.name}: instance {name} connects by position, which is not read")
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.parse_expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return Instance(cell, name, connections)


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        parser = Parser(tokenize(text, path))
        while parser.peek() is not None:
            if parser.peek() != "module":
                raise NetlistError(f"{path}: expected a module, found {parser.peek()!r}")
            module = parser.parse_module()
            if module.name in modules:
                raise NetlistError(f"{path}: module {module.name} is defined twice")
            modules[module.name] = module
    return modules


def cell_role(cell):
    base = CELL_SUFFIX.sub("", cell)
    if base.startswith("SDFH"):
        return "scan_flop"
    if base.startswith("SDFL"):
        return "falling_scan_flop"
    if base.startswith("DLL"):
        return "lockup_latch"
    if base.startswith("BUF") or base.startswith("HB"):
        return "buffer"
    if base.startswith("INV"):
        return "inverter"
    if base.startswith("AND2"):
        return "and"
    if base.startswith("NAND2"):
        return "nand"
    return "other"


class Design:
    def __init__(self, modules, top, scan_in, scan_out, scan_enable):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlist")
        self.modules = modules
        self.top = top
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.scan_enable = scan_enable
        self.port_directions = {}
        self.enable_nets = {}
        self.instances = {}
        for module in modules.values():
            self.index(module)
            self.instances[module.name] = {instance.name: instance for instance in module.instances}

    def child_port_bits(self, instance, pin):
        child = self.modules[instance.cell]
        if pin not in child.directions:
            raise NetlistError(f"instance {instance.name} of {child.name} connects a pin {pin} that it lacks")
        bits = child.bits(pin)
        connected = instance.connections[pin]
        if len(connected) > len(bits):
            connected = connected[len(connected) - len(bits):]
        return list(zip(connected, bits[len(bits) - len(connected):]))

    def index(self, module):
        for position, instance in enumerate(module.instances):
            if instance.cell in self.modules:
                for pin in instance.connections:
                    for outer, inner in self.child_port_bits(instance, pin):
                        module.loads.setdefault(outer, []).append((position, pin, inner))
            else:
                for pin, bits in instance.connections.items():
                    for bit in bits:
                        module.loads.setdefault(bit, []).append((position, pin, None))
        for left, right in module.assigns:
            module.alias_loads.setdefault(right, []).append(left)
        self.port_directions[module.name] = module.port_bit_direction()

    def output_of(self, module, instance, pin):
        bits = instance.connections.get(pin, [])
        if len(bits) != 1 or is_constant(bits[0]):
            return None
        return bits[0]

    def enables(self, module):
        # Scan enable and its copies through buffers and inverter pairs; only
        # the copies of its own polarity
        if module.name in self.enable_nets:
            return self.enable_nets[module.name]
        seen = set()
        pending = [(bit, 0) for bit in module.bits(self.scan_enable)] if self.scan_enable in module.directions else []
        while pending:
            net, parity = pending.pop()
            if (net, parity) in seen:
                continue
            seen.add((net, parity))
            pending.extend((alias, parity) for alias in module.alias_loads.get(net, []))
            for position, pin, _ in module.loads.get(net, []):
                instance = module.instances[position]
                role = cell_role(instance.cell)
                if instance.cell not in self.modules and role in ("buffer", "inverter") and pin == "A":
                    output = self.output_of(module, instance, "Y")
                    if output:
                        pending.append((output, parity ^ (role == "inverter")))
        found = {net for net, parity in seen if parity == 0}
        self.enable_nets[module.name] = found
        return found

    def continuations(self, path, net, inverted, visited):
        # Each as (kind, path, flop or port bit, parity)
        key = (tuple(path), net)
        if key in visited:
            return []
        visited.add(key)
        module = self.modules[path[-1][0]]
        found = []
        for position, pin, inner in module.loads.get(net, []):
            instance = module.instances[position]
            if instance.cell in self.modules:
                if self.port_directions[instance.cell].get(inner) == "input":
                    found += self.continuations(path + [(instance.cell, instance.name)], inner, inverted, visited)
                continue
            role = cell_role(instance.cell)
            if role in ("scan_flop", "falling_scan_flop") and pin == "SI":
                found.append(("flop", path, instance, inverted))
            elif role in ("buffer", "inverter") and pin == "A":
                output = self.output_of(module, instance, "Y")
                if output:
                    found += self.continuations(path, output, inverted ^ (role == "inverter"), visited)
            elif role == "lockup_latch" and pin == "D":
                # Open while its clock is low, so it adds no shift cycle
                output = self.output_of(module, instance, "Q")
                if output:
                    found += self.continuations(path, output, inverted, visited)
            elif role in ("and", "nand") and pin in ("A", "B"):
                other = instance.connections.get("B" if pin == "A" else "A", [])
                output = self.output_of(module, instance, "Y")
                if output and len(other) == 1 and other[0] in self.enables(module):
                    found += self.continuations(path, output, inverted ^ (role == "nand"), visited)
        for alias in module.alias_loads.get(net, []):
            found += self.continuations(path, alias, inverted, visited)
        if self.port_directions[module.name].get(net) == "output":
            if len(path) == 1:
                if net.startswith(self.scan_out + "[") or net == self.scan_out:
                    found.append(("end", path, net, inverted))
            else:
                instance = self.instances[path[-2][0]][path[-1][1]]
                for pin in instance.connections:
                    for outer, inner in self.child_port_bits(instance, pin):
                        if inner == net and not is_constant(outer):
                            found += self.continuations(path[:-1], outer, inverted, visited)
        return found

    def scan_flops(self, module_name, prefix):
        module = self.modules[module_name]
        flops = []
        for instance in module.instances:
            if instance.cell in self.modules:
                flops += self.scan_flops(instance.cell, prefix + instance.name + "/")
            elif cell_role(instance.cell) in ("scan_flop", "falling_scan_flop"):
                flops.append(prefix + instance.name)
        return flops

    def trace(self, chain_bit, limit):
        path = [(self.top, "")]
        net = chain_bit
        inverted = False
        flops = []
        seen = set()
        while True:
            found = self.continuations(path, net, inverted, set())
            where = "/".join(name for _, name in path[1:]) or self.top
            if not found:
                raise NetlistError(f"chain from {chain_bit} stops at net {net} in {where} after {len(flops)} flops")
            if len(found) > 1:
                places = ", ".join(
                    item[2] if item[0] == "end" else "/".join([name for _, name in item[1][1:]] + [item[2].name])
                    for item in found
                )
                raise NetlistError(f"chain from {chain_bit} forks at net {net} in {where}: {places}")
            kind, path, target, inverted = found[0]
            if kind == "end":
                return flops, target, inverted
            flop_name = "/".join([name for _, name in path[1:]] + [target.name])
            if cell_role(target.cell) == "falling_scan_flop":
                raise NetlistError(f"chain from {chain_bit} passes the falling-edge scan flop {flop_name}")
            if flop_name in seen or len(flops) > limit:
                raise NetlistError(f"chain from {chain_bit} loops at {flop_name}")
            seen.add(flop_name)
            flops.append(flop_name)
            module = self.modules[path[-1][0]]
            net = self.output_of(module, target, "QN")
            if net is None:
                raise NetlistError(f"chain from {chain_bit} ends at {flop_name}, whose output is open")
            inverted = not inverted


def write_wrapper(design, clocks, held_high, inputs, outputs, path):
    module = design.modules[design.top]
    lines = [
        "// Generated by tests/scan_shift/trace_chains.py: the shift bench's view of " + design.top,
        "module scan_dut (",
        "  input  logic clk,",
        "  input  logic scan_en,",
        f"  input  logic [{len(inputs) - 1}:0] scan_in,",
        f"  output logic [{len(outputs) - 1}:0] scan_out",
        ");",
        "",
        f"  {design.top} u_netlist (",
    ]
    connections = []
    for port in module.ports:
        bits = module.bits(port)
        direction = module.directions[port]
        if port == design.scan_in:
            value = "{" + ", ".join(f"scan_in[{inputs.index(bit)}]" for bit in bits) + "}"
        elif port == design.scan_out:
            value = "{" + ", ".join(f"scan_out[{outputs.index(bit)}]" for bit in bits) + "}"
        elif port == design.scan_enable:
            value = "scan_en"
        elif direction == "output":
            value = ""
        elif port in clocks:
            value = "clk"
        elif port in held_high:
            value = f"{len(bits)}'b" + "1" * len(bits)
        else:
            value = f"{len(bits)}'b0"
        connections.append(f"    .{port} ({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def bit_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--clock", action="append", default=[], help="input driven by the shift clock")
    parser.add_argument("--hold-high", action="append", default=[], help="input held high, such as a reset")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    arguments = parser.parse_args()

    try:
        modules = read_netlists(arguments.netlists)
        design = Design(modules, arguments.top, arguments.scan_in, arguments.scan_out, arguments.scan_enable)
        top = modules[arguments.top]
        for port in (arguments.scan_in, arguments.scan_out, arguments.scan_enable):
            if port not in top.directions:
                raise NetlistError(f"module {arguments.top} has no port {port}")
        for port in arguments.clock + arguments.hold_high:
            if port not in top.directions:
                raise NetlistError(f"module {arguments.top} has no port {port}")
        inputs = sorted(top.bits(arguments.scan_in), key=bit_index)
        outputs = sorted(top.bits(arguments.scan_out), key=bit_index)
        if len(inputs) != len(outputs):
            raise NetlistError(f"{arguments.scan_in} and {arguments.scan_out} differ in width")
        all_flops = design.scan_flops(arguments.top, "")
        lengths = []
        parities = []
        report = []
        chained = set()
        for chain, (start, end) in enumerate(zip(inputs, outputs)):
            flops, reached, inverted = design.trace(start, len(all_flops))
            if reached != end:
                raise NetlistError(f"chain from {start} arrives at {reached}, not {end}")
            if not flops:
                raise NetlistError(f"chain from {start} holds no flop")
            lengths.append(len(flops))
            parities.append(int(inverted))
            chained.update(flops)
            report.append(f"chain {chain}: {len(flops)} flops, {'inverting' if inverted else 'not inverting'}")
            report += [f"  {flop}" for flop in flops]
        unchained = [flop for flop in all_flops if flop not in chained]
        if unchained:
            listed = ", ".join(unchained[:10])
            raise NetlistError(f"{len(unchained)} of {len(all_flops)} scan flops are on no chain: {listed}")
    except NetlistError as error:
        print(f"trace_chains: {error}", file=sys.stderr)
        return 1

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "chains.txt").write_text("\n".join(report) + "\n")
    (out / "scan_chains_pkg.sv").write_text(
        "\n".join(
            [
                f"// Generated by tests/scan_shift/trace_chains.py: the scan chains of {arguments.top}",
                "package scan_chains_pkg;",
                "",
                f"  localparam int CHAINS = {len(lengths)};",
                f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};",
                f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(str(parity) for parity in parities)}}};",
                "",
                "endpackage",
                "",
            ]
        )
    )
    write_wrapper(design, arguments.clock, arguments.hold_high, inputs, outputs, out / "scan_dut.sv")
    for chain, (length, parity) in enumerate(zip(lengths, parities)):
        print(f"chain {chain}: {length} flops, {'inverting' if parity else 'not inverting'}")
    print(f"{len(all_flops)} scan flops, all on a chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
