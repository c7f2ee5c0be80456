#!/usr/bin/env python3
"""Checks in a netlist that each memory is clocked through its own clock gate."""

import argparse
import fnmatch
import re
import sys

OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "rd_out"}
STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "endmodule", "assign", "reg"}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text.split(";")
    instances = {}
    drivers = {}
    aliases = {}
    for statement in body:
        words = statement.split()
        if not words or words[0] in KEYWORDS or words[0].startswith("`"):
            match = ASSIGN.match(statement)
            if match:
                aliases[clean(match.group(1))] = clean(match.group(2))
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise SystemExit(f"check_memory_gates: unparsed statement: {statement.strip()[:120]}")
        master, name = clean(match.group(1)), clean(match.group(2))
        pins = {}
        for pin, net in PIN.findall(match.group(3)):
            if net.strip().startswith("{"):
                continue
            pins[pin] = clean(net)
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers.setdefault(net, []).append((name, pin))
    return instances, drivers, aliases


def resolve(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def trace(net, instances, drivers, aliases, through):
    """Follows a net back through the cells that match `through`; returns (driver or None, cells passed)."""
    passed = []
    for _ in range(64):
        net = resolve(net, aliases)
        found = drivers.get(net, [])
        if len(found) > 1:
            raise SystemExit(f"check_memory_gates: net {net} has {len(found)} drivers")
        if not found:
            return None, net, passed
        name, _ = found[0]
        master, pins = instances[name]
        if any(fnmatch.fnmatch(master, p) for p in through) and "A" in pins:
            passed.append(name)
            net = pins["A"]
            continue
        return name, net, passed
    raise SystemExit(f"check_memory_gates: a loop of buffers behind {net}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--memory", default="fakeram*")
    parser.add_argument("--gate", default="ICG*")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--test-enable-port", default="scan_en")
    parser.add_argument("--memory-suffix", default=".u_macro")
    parser.add_argument("--gate-suffix", default=".u_gate.u_cell")
    args = parser.parse_args()

    instances, drivers, aliases = read_netlist(args.netlist)
    buffers = ["BUF*"]
    data_buffers = ["BUF*", "HB*"]
    memories = sorted(n for n, (m, _) in instances.items() if fnmatch.fnmatch(m, args.memory))
    if not memories:
        print(f"check_memory_gates: no memory {args.memory} in {args.netlist}")
        return 1
    faults = []
    print(f"{'memory':58} {'gate':16} {'enable from':40}")
    for memory in memories:
        master, pins = instances[memory]
        for pin in ("clk", "ce_in"):
            if pin not in pins:
                faults.append(f"{memory}: pin {pin} unconnected")
        if "clk" not in pins or "ce_in" not in pins:
            continue
        expected = memory[: -len(args.memory_suffix)] + args.gate_suffix if memory.endswith(args.memory_suffix) else None
        gate, _, passed = trace(pins["clk"], instances, drivers, aliases, buffers)
        if gate is None or not fnmatch.fnmatch(instances[gate][0], args.gate):
            faults.append(f"{memory}: clk is not driven through a clock gate (reached {gate or 'a port'})")
            continue
        if expected is not None and gate != expected:
            faults.append(f"{memory}: clk is driven through {gate}, not its own gate {expected}")
            continue
        gate_master, gate_pins = instances[gate]
        # The gate's clock comes from the port through buffers alone
        source, net, _ = trace(gate_pins.get("CLK", ""), instances, drivers, aliases, buffers)
        if source is not None or net != args.clock_port:
            faults.append(f"{memory}: gate {gate} is clocked from {source or net}, not from {args.clock_port} through buffers")
        # Its test enable is scan_en, through buffers and pairs of inverters
        source, net, passed_enable = trace(gate_pins.get("SE", ""), instances, drivers, aliases, ["BUF*", "INV*"])
        inversions = sum(1 for name in passed_enable if instances[name][0].startswith("INV"))
        if source is not None or net != args.test_enable_port or inversions % 2:
            faults.append(f"{memory}: gate {gate} test enable comes from {source or net}"
                          f" through {inversions} inverters, not from {args.test_enable_port}")
        # Its enable is the macro's own ce_in
        enable, enable_net, _ = trace(gate_pins.get("ENA", ""), instances, drivers, aliases, data_buffers)
        access, access_net, _ = trace(pins["ce_in"], instances, drivers, aliases, data_buffers)
        if enable is None or (enable, enable_net) != (access, access_net):
            faults.append(f"{memory}: gate {gate} enable comes from {enable or enable_net}, ce_in from {access or access_net}")
        print(f"{memory:58} {gate_master:16} {str(enable):40} {len(passed)} buffers between")
    for fault in faults:
        print("FAIL", fault)
    if faults:
        print(f"check_memory_gates: {len(faults)} faults in {len(memories)} memories")
        return 1
    print(f"check_memory_gates: {len(memories)} memories, each clocked through its own gate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
