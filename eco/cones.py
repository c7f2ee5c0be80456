#!/usr/bin/env python3
"""Functional ECO: the fan-in cones of the changed registers and outputs.

Reads the netlist of the patched RTL and the routed netlist that the ECO
starts from, and writes the router's commands that copy each changed
endpoint's cone into the database: a cone ends at register outputs, input
ports and slice pins, which exist in both netlists under the same names.
Gates and nets of the copy get new names. The new registers are made as
their scan twins, and their scan, clock and placement are left to the ECO
script. The commands and a table of the cones are generated files.
"""

import argparse
import gzip
import re
import sys
from collections import OrderedDict

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
SCAN_TWIN = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_directions(lef_files):
    """Output pins of each cell, from its LEF."""
    outputs = {}
    for path in lef_files:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    if words[1] == "OUTPUT":
                        outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


def read_netlist(path):
    """Instances (name: master, pins) and port directions of a flat netlist."""
    text = open(path).read()
    body = text[text.index(";") + 1:]
    ports = {}
    for kind, rest in re.findall(r"^\s*(input|output|inout)\s+(.*?);", body, re.M):
        for name in rest.split(","):
            name = name.strip()
            width = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", name)
            if width:
                high, low, base = int(width.group(1)), int(width.group(2)), width.group(3)
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{base}[{bit}]"] = kind
            else:
                ports[name] = kind
    instances = OrderedDict()
    for master, name, connections in INSTANCE.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if not net:
                continue
            if "'b" in net:
                sys.exit(f"cones: {clean(name)}.{pin} is tied to a constant, which the ECO does not copy")
            pins[pin] = clean(net)
        instances[clean(name)] = (master, pins)
    if "assign" in re.findall(r"^\s*(assign)\b", body, re.M):
        sys.exit(f"cones: {path} has assign statements, which the ECO does not copy")
    return instances, ports


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="routed netlist that the ECO starts from")
    parser.add_argument("--endpoints", required=True, help="changed registers and outputs")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for pin directions")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    new, new_ports = read_netlist(args.netlist)
    old, old_ports = read_netlist(args.start)

    def outs(master):
        if master not in outputs:
            sys.exit(f"cones: no LEF gives the pins of {master}")
        return outputs[master]

    # Driver of each net of the new netlist
    driver = {}
    for name, (master, pins) in new.items():
        if master == "bimini_slice":
            continue
        for pin, net in pins.items():
            if pin in outs(master):
                driver[net] = (name, pin)

    # Old registers by their RTL name, which both netlists keep
    def register_key(name):
        return name.split("$")[0]

    old_registers = {register_key(n): n for n, (m, _) in old.items() if is_register(m)}
    new_registers = {register_key(n): n for n, (m, _) in new.items() if is_register(m)}
    for key, name in new_registers.items():
        if new[name][0].startswith("DFFASRHQN"):
            continue
    slices_new = {n for n, (m, _) in new.items() if m == "bimini_slice"}

    # Endpoints: "register NAME" or "port NAME", with # comments
    endpoints = []
    for line in open(args.endpoints):
        line = line.split("#")[0].strip()
        if not line:
            continue
        kind, name = line.split()
        if kind == "register":
            if name not in new_registers:
                sys.exit(f"cones: register {name} is not in {args.netlist}")
            endpoints.append(("register", name))
        elif kind == "port":
            if new_ports.get(name) != "output":
                sys.exit(f"cones: {name} is not an output of {args.netlist}")
            endpoints.append(("port", name))
        else:
            sys.exit(f"cones: unknown endpoint kind {kind}")

    added_registers = [key for kind, key in endpoints if kind == "register" and key not in old_registers]
    for key in new_registers:
        if key not in old_registers and key not in added_registers:
            sys.exit(f"cones: new register {key} is not listed as an endpoint")

    # The D input of a register that the ECO leaves alone computes the same
    # function in both netlists, so a cone may also end there.
    endpoint_registers = {key for kind, key in endpoints if kind == "register"}
    unchanged_d = {}
    for key, name in new_registers.items():
        if key not in endpoint_registers and key in old_registers:
            unchanged_d.setdefault(new[name][1]["D"], old_registers[key])

    # Walk each cone back to its leaves
    copied = OrderedDict()  # new gate name: copy name
    leaves = OrderedDict()  # new net: (kind, old instance or port, pin)
    cone_of = OrderedDict()
    for kind, key in endpoints:
        if kind == "register":
            start_net = new[new_registers[key]][1]["D"]
        else:
            start_net = key
        gates = []
        stack = [start_net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in new_ports and new_ports[net] == "input":
                leaves[net] = ("port", net, None)
                continue
            if net in unchanged_d and net != start_net:
                leaves[net] = ("register", unchanged_d[net], "D")
                continue
            if net not in driver:
                sys.exit(f"cones: net {net} has no driver in {args.netlist}")
            gate, pin = driver[net]
            master, pins = new[gate]
            if is_register(master):
                reg = register_key(gate)
                if reg in added_registers:
                    leaves[net] = ("added", reg, pin)
                elif reg in old_registers:
                    leaves[net] = ("register", old_registers[reg], pin)
                else:
                    sys.exit(f"cones: register {reg} of the cone of {key} is not in {args.start}")
                continue
            if gate in slices_new:
                leaves[net] = ("register", gate, pin)
                continue
            if gate not in copied:
                copied[gate] = f"{args.prefix}_cell_{len(copied)}"
            gates.append(gate)
            for in_pin, in_net in pins.items():
                if in_pin not in outs(master):
                    stack.append(in_net)
        cone_of[(kind, key)] = gates

    # Nets inside the copy get new names; the output port keeps its own net
    net_names = {}
    port_endpoints = {key for kind, key in endpoints if kind == "port"}
    for gate in copied:
        master, pins = new[gate]
        for pin, net in pins.items():
            if pin in outs(master) and net not in net_names:
                net_names[net] = net if net in port_endpoints else f"{args.prefix}_net_{len(net_names)}"

    tcl = ["# Generated by eco/cones.py from the netlist of the patched RTL; do not edit",
           "set block [ord::get_db_block]",
           "set db [ord::get_db]",
           "set eco_new_cells {}",
           "set eco_new_registers {}",
           "set eco_rewired_nets {}"]

    def master_of(master):
        twin = SCAN_TWIN.match(master)
        return f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}" if twin else master

    # Added registers, as scan flops; SI and SE are stitched by the ECO script
    for key in added_registers:
        name = new_registers[key]
        master, pins = new[name]
        if not SCAN_TWIN.match(master):
            sys.exit(f"cones: added register {name} ({master}) has no scan twin")
        tcl.append(f"set inst [odb::dbInst_create $block [$db findMaster {master_of(master)}] {{{name}}}]")
        tcl.append("lappend eco_new_cells $inst")
        tcl.append("lappend eco_new_registers $inst")
        qn = pins["QN"]
        tcl.append(f"set net [odb::dbNet_create $block {{{args.prefix}_{key}_QN}}]")
        tcl.append("[$inst findITerm QN] connect $net")
        net_names[qn] = f"{args.prefix}_{key}_QN"

    def net_ref(net):
        if net in net_names:
            return f"[$block findNet {{{net_names[net]}}}]"
        kind, owner, pin = leaves[net]
        if kind == "port":
            return f"[$block findNet {{{owner}}}]"
        if kind == "added":
            return f"[$block findNet {{{net_names[net]}}}]"
        return f"[[[$block findInst {{{owner}}}] findITerm {pin}] getNet]"

    # Gates of the copy and their output nets
    for gate, copy in copied.items():
        master, pins = new[gate]
        tcl.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {copy}]")
        tcl.append("lappend eco_new_cells $inst")
        for pin, net in pins.items():
            if pin in outs(master) and net not in port_endpoints:
                tcl.append(f"odb::dbNet_create $block {net_names[net]}")
    # Leaves must exist in the start database
    for net, (kind, owner, pin) in leaves.items():
        if kind == "register" and owner not in old:
            sys.exit(f"cones: leaf {owner} is not in {args.start}")
        if kind == "port" and owner not in old_ports:
            sys.exit(f"cones: leaf port {owner} is not in {args.start}")
        if kind == "register":
            tcl.append(f"if {{[[[$block findInst {{{owner}}}] findITerm {pin}] getNet] eq \"NULL\"}} "
                       f"{{error \"leaf {owner}/{pin} has no net\"}}")

    # Endpoints: an output port loses its old driver, a register its old D
    for kind, key in endpoints:
        if kind == "port":
            tcl.append(f"set net [$block findNet {{{key}}}]")
            tcl.append("foreach iterm [$net getITerms] {")
            tcl.append("  if {[$iterm isOutputSignal]} {")
            tcl.append("    set old [odb::dbNet_create $block " + f"{{{args.prefix}_old_{key}}}]")
            tcl.append("    $iterm disconnect")
            tcl.append("    $iterm connect $old")
            tcl.append("    lappend eco_rewired_nets $old")
            tcl.append("  }")
            tcl.append("}")
    for gate, copy in copied.items():
        master, pins = new[gate]
        for pin, net in pins.items():
            tcl.append(f"[[$block findInst {copy}] findITerm {pin}] connect {net_ref(net)}")
    for kind, key in endpoints:
        if kind != "register":
            continue
        name = new_registers[key]
        master, pins = new[name]
        if key in old_registers:
            old_name = old_registers[key]
            tcl.append(f"set iterm [[$block findInst {{{old_name}}}] findITerm D]")
            tcl.append("lappend eco_rewired_nets [$iterm getNet]")
            tcl.append("$iterm disconnect")
            tcl.append(f"$iterm connect {net_ref(pins['D'])}")
        else:
            tcl.append(f"[[$block findInst {{{name}}}] findITerm D] connect {net_ref(pins['D'])}")

    with open(args.tcl, "w") as out:
        out.write("\n".join(tcl) + "\n")

    # Table of the cones
    rows = [f"{'endpoint':<40} {'gates':>6}"]
    for (kind, key), gates in cone_of.items():
        rows.append(f"{kind + ' ' + key:<40} {len(gates):>6}")
    rows.append(f"{'gates copied (shared once)':<40} {len(copied):>6}")
    rows.append(f"{'registers added':<40} {len(added_registers):>6}")
    rows.append(f"{'cells added by the copy':<40} {len(copied) + len(added_registers):>6}")
    rows.append(f"{'leaves':<40} {len(leaves):>6}")
    with open(args.table, "w") as out:
        out.write("# Generated by eco/cones.py; cones of the changed endpoints in the patched RTL's netlist\n")
        out.write("\n".join(rows) + "\n")
    print("\n".join(rows))


if __name__ == "__main__":
    main()
