#!/usr/bin/env python3
"""Checks of the handoff's views against the databases they come from; each prints one line when it passes."""

import argparse
import collections
import hashlib
import os
import re
import sys
from pathlib import Path


class Mismatch(Exception):
    pass


def fail(check, message):
    sys.exit(f"handoff {check}: FAIL: {message}")


def plain(name):
    """A name as the database and the netlist both spell it, without escapes."""
    return name.replace("\\", "")


def sample(items, count=5):
    items = sorted(items)
    text = ", ".join(str(item) for item in items[:count])
    return text + (f" and {len(items) - count} more" if len(items) > count else "")


# Facts of a routed level, as flow/handoff_database.tcl writes them

class Database:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.ports = {}          # name: (direction, use, net)
        self.shapes = collections.defaultdict(list)    # port: [(layer, x0, y0, x1, y1)]
        self.supply = collections.defaultdict(list)    # net: [(layer, x0, y0, x1, y1)]
        self.instances = {}      # name: (master, x, y, orientation)
        self.pins = collections.defaultdict(dict)      # instance: {pin: net}
        self.directions = {}     # (instance, pin): direction
        self.masters = {}        # master: type
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise Mismatch(f"{path} is missing or empty")
        with open(path) as text:
            for number, line in enumerate(text, 1):
                words = line.split()
                kind = words[0] if words else ""
                if kind == "design" and len(words) == 2:
                    self.design = words[1]
                elif kind == "units" and len(words) == 2:
                    self.units = int(words[1])
                elif kind == "die" and len(words) == 5:
                    self.die = tuple(int(word) for word in words[1:])
                elif kind == "port" and len(words) == 5:
                    self.ports[words[1]] = (words[2], words[3], words[4])
                elif kind == "shape" and len(words) == 7:
                    self.shapes[words[1]].append((words[2], *(int(word) for word in words[3:])))
                elif kind == "supply" and len(words) == 7:
                    self.supply[words[1]].append((words[2], *(int(word) for word in words[3:])))
                elif kind == "master" and len(words) == 3:
                    self.masters[words[1]] = words[2]
                elif kind == "instance" and len(words) == 6:
                    self.instances[words[1]] = (words[2], int(words[3]), int(words[4]), words[5])
                elif kind == "pin" and len(words) == 5:
                    self.pins[words[1]][words[2]] = words[3]
                    self.directions[(words[1], words[2])] = words[4]
                else:
                    raise Mismatch(f"{path} line {number} is not read: {line.strip()[:80]}")
        if self.design is None or self.units is None or self.die is None or not self.instances:
            raise Mismatch(f"{path} lacks the design, units, die or instances")

    def signal_ports(self):
        return {name: value for name, value in self.ports.items() if value[1] not in ("POWER", "GROUND")}

    def constant_nets(self):
        """Nets that tie cells drive, directly or through cells whose every input is such a net."""
        constant = set()
        changed = True
        while changed:
            changed = False
            for instance, pins in self.pins.items():
                master = self.instances[instance][0]
                inputs = [net for pin, net in pins.items() if self.directions[(instance, pin)] == "INPUT"]
                tie = self.masters.get(master) in ("CORE_TIEHIGH", "CORE_TIELOW")
                if not tie and (not inputs or self.masters.get(master) == "BLOCK"
                                or not all(net in constant for net in inputs)):
                    continue
                for pin, net in pins.items():
                    if self.directions[(instance, pin)] == "OUTPUT" and net not in constant:
                        constant.add(net)
                        changed = True
        return constant

    def microns(self, value):
        return value / self.units


def read_database(path):
    try:
        return Database(path)
    except Mismatch as error:
        fail("database", str(error))


# LEF abstract: outline and pins

def lef_tokens(path):
    with open(path) as text:
        for line in text:
            line = line.split("#", 1)[0]
            for word in line.replace(";", " ; ").split():
                yield word


def read_lef(path, units):
    """The one macro of an abstract: name, size, origin and pins with their shapes, in database units."""
    tokens = list(lef_tokens(path))
    macros = []
    index = 0

    def statement():
        nonlocal index
        words = []
        while tokens[index] != ";":
            words.append(tokens[index])
            index += 1
        index += 1
        return words

    def number(word):
        return round(float(word) * units)

    while index < len(tokens):
        word = tokens[index]
        if word == "MACRO":
            macro = {"name": tokens[index + 1], "size": None, "origin": (0, 0), "pins": {}, "foreign": None}
            index += 2
            while not (tokens[index] == "END" and tokens[index + 1] == macro["name"]):
                word = tokens[index]
                if word == "PIN":
                    pin_name = tokens[index + 1]
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    index += 2
                    while not (tokens[index] == "END" and tokens[index + 1] == pin_name):
                        word = tokens[index]
                        if word == "PORT":
                            index += 1
                            layer = None
                            while tokens[index] != "END":
                                words = statement()
                                if words[0] == "LAYER":
                                    layer = words[1]
                                elif words[0] == "RECT" and len(words) == 5 and layer:
                                    pin["shapes"].append((layer, *(number(value) for value in words[1:])))
                                else:
                                    raise Mismatch(f"{path}: pin {pin_name} has a port statement that is not read: "
                                                   f"{' '.join(words)}")
                            index += 1
                        else:
                            words = statement()
                            if words[0] == "DIRECTION":
                                pin["direction"] = words[1]
                            elif words[0] == "USE":
                                pin["use"] = words[1]
                            elif words[0] not in ("SHAPE",) and not words[0].startswith("ANTENNA"):
                                raise Mismatch(f"{path}: pin {pin_name} has a statement that is not read: "
                                               f"{' '.join(words)}")
                    if pin_name in macro["pins"]:
                        raise Mismatch(f"{path}: pin {pin_name} is written twice")
                    macro["pins"][pin_name] = pin
                    index += 2
                elif word == "OBS":
                    while tokens[index] != "END":
                        index += 1
                    index += 1
                else:
                    words = statement()
                    if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                        macro["size"] = (number(words[1]), number(words[3]))
                    elif words[0] == "ORIGIN" and len(words) == 3:
                        macro["origin"] = (number(words[1]), number(words[2]))
                    elif words[0] == "FOREIGN":
                        macro["foreign"] = words[1:]
                    elif words[0] not in ("CLASS", "SYMMETRY", "SITE"):
                        raise Mismatch(f"{path}: macro statement not read: {' '.join(words)}")
            macros.append(macro)
            index += 2
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            statement()
        elif word == "UNITS":
            while not (tokens[index] == "END" and tokens[index + 1] == "UNITS"):
                index += 1
            index += 2
        elif word == "END" and index + 1 < len(tokens) and tokens[index + 1] == "LIBRARY":
            index += 2
        else:
            raise Mismatch(f"{path}: statement not read at '{word}'")
    if len(macros) != 1:
        raise Mismatch(f"{path} holds {len(macros)} macros, not one")
    return macros[0]


def check_lef(args):
    database = read_database(args.database)
    try:
        macro = read_lef(args.lef, database.units)
    except (Mismatch, IndexError) as error:
        fail("lef", f"{args.lef} does not read: {error}")
    problems = []
    x0, y0, x1, y1 = database.die
    if macro["name"] != database.design:
        problems.append(f"macro {macro['name']}, database {database.design}")
    if macro["size"] != (x1 - x0, y1 - y0):
        problems.append(f"size {macro['size']} against the die's {(x1 - x0, y1 - y0)} (database units)")
    # Pin shapes in the macro count from its origin, which stands at the die's
    # lower left corner
    shift_x = x0 - macro["origin"][0]
    shift_y = y0 - macro["origin"][1]
    missing = set(database.ports) - set(macro["pins"])
    extra = set(macro["pins"]) - set(database.ports)
    if missing:
        problems.append(f"{len(missing)} ports without a pin: {sample(missing)}")
    if extra:
        problems.append(f"{len(extra)} pins without a port: {sample(extra)}")
    shapes = 0
    wrong = []
    for name in sorted(set(database.ports) & set(macro["pins"])):
        direction, use, net = database.ports[name]
        pin = macro["pins"][name]
        if pin["direction"] != direction:
            wrong.append(f"{name} direction {pin['direction']} against {direction}")
        if pin["use"] != use:
            wrong.append(f"{name} use {pin['use']} against {use}")
        lef_shapes = sorted((layer, a + shift_x, b + shift_y, c + shift_x, d + shift_y)
                            for layer, a, b, c, d in pin["shapes"])
        if lef_shapes != sorted(database.shapes[name]):
            wrong.append(f"{name} shapes differ ({len(lef_shapes)} in the LEF, {len(database.shapes[name])} in the database)")
        shapes += len(lef_shapes)
    if wrong:
        problems.append(f"{len(wrong)} pins differ: {sample(wrong, 3)}")
    if problems:
        fail("lef", f"{args.lef} against {args.database}: " + "; ".join(problems))
    supplies = len(database.ports) - len(database.signal_ports())
    print(f"handoff lef {database.design}: PASS, outline {database.microns(x1 - x0):g} x {database.microns(y1 - y0):g} um "
          f"and {len(database.ports)} pins ({supplies} supply) with {shapes} shapes as in the database")


# Pin or port order

def check_order(args):
    database = read_database(args.database)
    entries = []
    with open(args.order) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            expected = 6 if args.style == "pins" else 7
            if len(words) != expected:
                fail("order", f"{args.order} line {number} is not read: {line.strip()}")
            box = tuple(round(float(word) * database.units) for word in words[2:6])
            entries.append((words[0], words[1], *box, words[6] if args.style == "ports" else None))
    if not entries:
        fail("order", f"{args.order} lists no pin")
    listed = collections.Counter((name, layer, *box) for name, layer, *box, edge in entries)
    shapes = collections.Counter((name, *shape) for name in database.signal_ports() for shape in database.shapes[name])
    problems = []
    if listed != shapes:
        problems.append(f"{sum((listed - shapes).values())} listed shapes are not the database's "
                        f"({sample(list((listed - shapes).elements()), 2)}), "
                        f"{sum((shapes - listed).values())} of the database's are not listed "
                        f"({sample(list((shapes - listed).elements()), 2)})")
    # The order that the file claims
    x0, y0, x1, y1 = database.die
    keys = []
    for name, layer, a, b, c, d, edge in entries:
        if args.style == "pins":
            keys.append(b)
        else:
            place = {"south": (0, a), "east": (1, b), "north": (2, -a), "west": (3, -b)}
            touches = {"south": b == y0, "east": c == x1, "north": d == y1, "west": a == x0}
            if edge not in place or not touches[edge]:
                problems.append(f"{name} does not lie on the {edge} edge")
                continue
            keys.append(place[edge])
    if keys != sorted(keys):
        out_of_order = next(index for index in range(1, len(keys)) if keys[index] < keys[index - 1])
        problems.append(f"line {out_of_order + 1} of the list is out of order ({entries[out_of_order][0]})")
    if problems:
        fail("order", f"{args.order} against {args.database}: " + "; ".join(problems))
    names = len({entry[0] for entry in entries})
    order = "south to north" if args.style == "pins" else "counter-clockwise from the south-west corner"
    print(f"handoff order {database.design}: PASS, {names} signal {args.style}, {len(entries)} shapes as in the "
          f"database, {order}")


# Liberty views read back into the timer, against the ports

def read_facts(path):
    facts = {"library": None, "cells": [], "pins": {}, "arcs": collections.Counter()}
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Mismatch(f"{path} is missing or empty")
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0] == "#":
                continue
            if words[0] == "library" and len(words) == 2:
                facts["library"] = words[1]
            elif words[0] == "cell" and len(words) == 2:
                facts["cells"].append(words[1])
            elif words[0] == "pin" and len(words) == 3:
                facts["pins"][words[1]] = words[2]
            elif words[0] == "arc" and len(words) == 4:
                facts["arcs"][tuple(words[1:])] += 1
            else:
                raise Mismatch(f"{path} line {number} is not read: {line.strip()[:80]}")
    return facts


def check_liberty(args):
    database = read_database(args.database)
    # A port needs an arc where its net reaches a cell and carries no
    # constant; a bit that the design leaves unread or ties has none.
    constant = database.constant_nets()
    reached = collections.Counter()
    for instance, pins in database.pins.items():
        for net in pins.values():
            if net not in constant:
                reached[net] += 1
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "bidirect"}
    supplies = {"POWER": "power", "GROUND": "ground"}
    problems = []
    arc_sets = {}
    for path in args.facts:
        try:
            facts = read_facts(path)
        except Mismatch as error:
            fail("liberty", str(error))
        corner = Path(path).stem
        if facts["cells"] != [database.design]:
            problems.append(f"{corner} holds the cells {facts['cells']}, not {database.design}")
            continue
        expected = {}
        for name, (direction, use, net) in database.ports.items():
            expected[name] = supplies.get(use, directions.get(direction, direction))
        if facts["pins"] != expected:
            missing = set(expected) - set(facts["pins"])
            extra = set(facts["pins"]) - set(expected)
            turned = {name for name in set(expected) & set(facts["pins"]) if expected[name] != facts["pins"][name]}
            problems.append(f"{corner}: pins differ from the ports ({len(missing)} missing: {sample(missing, 3)}; "
                            f"{len(extra)} extra: {sample(extra, 3)}; {len(turned)} of another direction: "
                            f"{sample(turned, 3)})")
        ends = set()
        for start, end, role in facts["arcs"]:
            ends.update(name for name in (start, end) if name != "-")
        strangers = ends - set(expected)
        if strangers:
            problems.append(f"{corner}: arcs name pins that are no ports: {sample(strangers, 3)}")
        timed = {name for name, (direction, use, net) in database.signal_ports().items() if reached[net]}
        untimed = timed - ends
        if untimed:
            problems.append(f"{corner}: {len(untimed)} ports that reach a cell have no arc: {sample(untimed, 4)}")
        spare = {name for name in ends if name in database.signal_ports() and not reached[database.ports[name][2]]}
        if spare:
            problems.append(f"{corner}: {len(spare)} ports that reach no cell or carry a constant have arcs: "
                            f"{sample(spare, 4)}")
        arc_sets[corner] = facts["arcs"]
    corners = sorted(arc_sets)
    for corner in corners[1:]:
        if arc_sets[corner] != arc_sets[corners[0]]:
            difference = (arc_sets[corner] - arc_sets[corners[0]]) + (arc_sets[corners[0]] - arc_sets[corner])
            problems.append(f"{corner} and {corners[0]} differ in {sum(difference.values())} arcs, "
                            f"such as {sample(list(difference), 2)}")
    if problems:
        fail("liberty", f"{database.design}: " + "; ".join(problems))
    arcs = sum(arc_sets[corners[0]].values())
    without = len(database.signal_ports()) - len({name for start, end, role in arc_sets[corners[0]]
                                                  for name in (start, end) if name != "-"})
    print(f"handoff liberty {database.design}: PASS, {', '.join(corners)} read back with {len(database.ports)} pins "
          f"as the ports and {arcs} arcs each; {without} ports without arcs, each unread or constant in the database")


# Flat timing runs, and the layouts they read

def read_summary(path, keys):
    values = {}
    if not os.path.isfile(path):
        raise Mismatch(f"{path} is missing")
    with open(path) as text:
        for line in text:
            words = line.split()
            if words and words[0] in keys and words[0] not in values:
                values[words[0]] = words[1:]
    missing = [key for key in keys if key not in values]
    if missing:
        raise Mismatch(f"{path} lacks {', '.join(missing)}")
    return values


def same_file(one, other):
    return os.path.getsize(one) == os.path.getsize(other) and Path(one).read_bytes() == Path(other).read_bytes()


def canonical_groups(text):
    """A DEF with the members of each placement group in name order.

    The two tools write a group's members in different orders, which changes
    nothing in the layout."""
    section = re.search(r"^GROUPS \d+ ;\n(.*?)^END GROUPS", text, re.S | re.M)
    if section is None:
        return text
    groups = []
    for group in re.split(r"\n(?=\s*- )", section.group(1).strip("\n")):
        words = group.split()
        if words[:1] != ["-"] or "+" not in words:
            raise Mismatch(f"unread placement group: {group.strip()[:80]}")
        cut = words.index("+")
        groups.append(" ".join(words[:2] + sorted(words[2:cut]) + words[cut:]))
    return text[:section.start(1)] + "\n".join(groups) + "\n" + text[section.end(1):]


def same_layout(one, other):
    """Two DEFs of one layout: equal bytes, or equal once each group's members are put in order."""
    if same_file(one, other):
        return True
    return canonical_groups(Path(one).read_text()) == canonical_groups(Path(other).read_text())


def of_layout(path, view, layout_def):
    """Whether a file that a run read is the handoff's view, or an export of a sign-off run of the same layout."""
    if same_file(path, view):
        return True
    for folder in Path(path).parents[:2]:
        exported = folder / "layout" / "final.def"
        if exported.is_file():
            return same_layout(exported, layout_def)
    return False


def flat_run(folder, levels, keys):
    """A flat run's summary, once its inputs are shown to be the handoff's layouts, unchanged since the run."""
    summary = os.path.join(folder, "summary.txt")
    flat = read_summary(summary, ["mode", "corner", "top_netlist", "slice_netlist", "top_parasitics",
                                  "slice_parasitics", "verdict"] + keys)
    made = os.path.getmtime(summary)
    for level, (netlist, parasitics, layout_def) in levels.items():
        for kind, view in (("netlist", netlist), ("parasitics", parasitics)):
            source = flat[f"{level}_{kind}"][0]
            if not os.path.isfile(source):
                raise Mismatch(f"{summary} reads {source}, which is missing")
            if os.path.getmtime(source) > made:
                raise Mismatch(f"{source} was written after the flat run in {folder}: run flat timing again")
            if not of_layout(source, view, layout_def):
                raise Mismatch(f"{folder} read {source}, which is neither {view} nor an export of {layout_def}")
    return flat


def flat_levels(args):
    return {level: (netlist, parasitics, layout_def) for level, netlist, parasitics, layout_def in args.level}


# The top timed with the slice's Liberty views against flat timing

def check_timing(args):
    problems = []
    lines = []
    try:
        for side, corner, liberty_path, flat_dir in (("setup", "SS", args.slow, args.flat_slow),
                                                     ("hold", "FF", args.fast, args.flat_fast)):
            ours = read_summary(liberty_path, [f"{side}_worst", f"{side}_slice_worst"])
            flat = flat_run(flat_dir, flat_levels(args), [f"{side}_worst_ps", f"boundary_{side}_path"])
            if flat["mode"] != ["func"] or flat["corner"] != [corner]:
                raise Mismatch(f"{flat_dir} is of {flat['mode']} mode at {flat['corner']}, not func at {corner}")
            whole = float(ours[f"{side}_worst"][0]) - float(flat[f"{side}_worst_ps"][0])
            boundary = float(ours[f"{side}_slice_worst"][0]) - float(flat[f"boundary_{side}_path"][0])
            lines.append(f"{side} at {corner} {float(ours[f'{side}_worst'][0]):+.1f} ps against flat "
                         f"{float(flat[f'{side}_worst_ps'][0]):+.1f} ({whole:+.1f}), through a slice pin "
                         f"{float(ours[f'{side}_slice_worst'][0]):+.1f} against {float(flat[f'boundary_{side}_path'][0]):+.1f} "
                         f"({boundary:+.1f})")
            for what, difference, tolerance in (("worst", whole, args.tolerance),
                                                ("worst through a slice pin", boundary, args.pin_tolerance)):
                if abs(difference) > tolerance:
                    problems.append(f"{side} at {corner}, {what}: the Liberty views give {difference:+.1f} ps "
                                    f"against flat timing, more than {tolerance:g} ps")
    except (Mismatch, ValueError, IndexError) as error:
        fail("timing", str(error))
    if problems:
        fail("timing", "; ".join(lines) + ". " + "; ".join(problems))
    print(f"handoff timing bimini_top with the slice's Liberty views: PASS within {args.tolerance:g} ps of flat "
          f"timing, {args.pin_tolerance:g} ps through a slice pin: {'; '.join(lines)}; estimates, see the notes")


# Netlist against the routed database

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def verilog_tokens(path):
    with open(path) as text:
        body = text.read()
    body = re.sub(r"/\*.*?\*/", " ", body, flags=re.S)
    body = re.sub(r"//[^\n]*", " ", body)
    for token in TOKEN.findall(body):
        yield token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base != "b":
        raise Mismatch(f"constant {token} is not read")
    digits = digits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{digit}" for digit in digits]


def read_netlist(path):
    """Ports, buses and instances of the one module of a routed netlist."""
    tokens = list(verilog_tokens(path))
    index = 0
    modules = []

    def take(expected=None):
        nonlocal index
        token = tokens[index]
        index += 1
        if expected is not None and token != expected:
            raise Mismatch(f"{path}: '{expected}' expected, '{token}' found near token {index}")
        return token

    def bus_range():
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return high, low

    def bits(name, ranges):
        if tokens[index] == "[":
            take("[")
            bit = take()
            if tokens[index] == ":":
                raise Mismatch(f"{path}: part select of {name} is not read")
            take("]")
            return [f"{name}[{bit}]"]
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def expression(ranges):
        if tokens[index] == ")":
            return []
        if tokens[index] == "{":
            take("{")
            result = []
            while True:
                result += expression(ranges)
                if take() == "}":
                    return result
        token = take()
        if "'" in token:
            return constant_bits(token)
        return bits(token, ranges)

    while index < len(tokens):
        take("module")
        module = {"name": take(), "ports": {}, "instances": {}}
        ranges = {}
        take("(")
        while take() != ")":
            pass
        take(";")
        while tokens[index] != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire"):
                declared = bus_range() if tokens[index] == "[" else None
                while True:
                    name = take()
                    if declared:
                        ranges[name] = declared
                    if word != "wire":
                        for bit in bits(name, ranges):
                            module["ports"][bit] = word
                    if take() == ";":
                        break
            elif word == "assign":
                raise Mismatch(f"{path}: assign statements are not read")
            else:
                master, name = word, take()
                take("(")
                connections = {}
                while tokens[index] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    connections[pin] = expression(ranges)
                    take(")")
                    if tokens[index] == ",":
                        take(",")
                take(")")
                take(";")
                if name in module["instances"]:
                    raise Mismatch(f"{path}: instance {name} is written twice")
                module["instances"][name] = (master, connections)
        take("endmodule")
        modules.append(module)
    if len(modules) != 1:
        raise Mismatch(f"{path} holds {len(modules)} modules, not one")
    return modules[0]


def bus_bits(pins):
    """Bits of each bus pin of an instance, most significant first."""
    buses = collections.defaultdict(list)
    for pin in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        if match:
            buses[match.group(1)].append((int(match.group(2)), pin))
    return {name: [pin for bit, pin in sorted(bits, reverse=True)] for name, bits in buses.items()}


def check_netlist(args):
    database = read_database(args.database)
    try:
        module = read_netlist(args.netlist)
    except (Mismatch, IndexError, ValueError) as error:
        fail("netlist", f"{args.netlist} does not read: {error}")
    problems = []
    if module["name"] != database.design:
        problems.append(f"module {module['name']}, database {database.design}")

    # Ports, and the nets they stand for
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    ports = {plain(name): directions.get(value[0]) for name, value in database.signal_ports().items()}
    if module["ports"] != ports:
        differ = set(module["ports"].items()) ^ set(ports.items())
        problems.append(f"{len(differ)} ports differ, such as {sample(differ, 3)}")
    renamed = [name for name, value in database.signal_ports().items()
               if value[2] != "-" and plain(value[2]) != plain(name)]
    if renamed:
        problems.append(f"{len(renamed)} ports are on nets of other names, which the netlist can't show: "
                        f"{sample(renamed, 3)}")

    # Instances, masters and each signal pin's net
    netlist_instances = {plain(name): value for name, value in module["instances"].items()}
    database_instances = {plain(name): value for name, value in database.instances.items()}
    missing = set(database_instances) - set(netlist_instances)
    extra = set(netlist_instances) - set(database_instances)
    if missing:
        problems.append(f"{len(missing)} instances of the database are missing: {sample(missing, 3)}")
    if extra:
        problems.append(f"{len(extra)} instances are not in the database: {sample(extra, 3)}")
    masters = []
    connections = []
    nets = set()
    connected = 0
    database_pins = {plain(name): pins for name, pins in database.pins.items()}
    for name in sorted(set(database_instances) & set(netlist_instances)):
        master, pins = netlist_instances[name]
        if master != database_instances[name][0]:
            masters.append(f"{name} is {master}, not {database_instances[name][0]}")
            continue
        expected = {pin: plain(net) for pin, net in database_pins.get(name, {}).items()}
        buses = bus_bits(expected)
        found = {}
        for pin, bits in pins.items():
            if not bits:
                continue
            members = buses.get(pin, [pin])
            if len(members) != len(bits):
                connections.append(f"{name}/{pin} joins {len(bits)} bits to {len(members)} pins")
                continue
            found.update(zip(members, bits))
        if found != expected:
            differ = set(found.items()) ^ set(expected.items())
            connections.append(f"{name}: {sample(differ, 2)}")
        connected += len(found)
        nets.update(found.values())
    if masters:
        problems.append(f"{len(masters)} instances of another master: {sample(masters, 3)}")
    if connections:
        problems.append(f"{len(connections)} instances connected otherwise: {sample(connections, 3)}")
    if problems:
        fail("netlist", f"{args.netlist} against {args.database}: " + "; ".join(problems))
    print(f"handoff netlist {database.design}: PASS, {len(netlist_instances)} instances with their masters, "
          f"{connected} pin connections on {len(nets)} nets and {len(ports)} ports as in the database")


# Copies, and the runs they come from

def check_sources(args):
    problems = []
    for copy, source in zip(args.copy[0::2], args.copy[1::2]):
        if not os.path.isfile(copy) or not os.path.isfile(source):
            problems.append(f"{copy} or {source} is missing")
        elif not same_file(copy, source):
            problems.append(f"{copy} differs from {source}")
    # A sign-off run belongs to the layout whose DEF it exported
    for export, layout_def in zip(args.layout[0::2], args.layout[1::2]):
        if not os.path.isfile(export) or not os.path.isfile(layout_def):
            problems.append(f"{export} or {layout_def} is missing")
        elif not same_layout(export, layout_def):
            problems.append(f"{export} is not {layout_def}: the sign-off run is of another layout")
    for later, earlier in zip(args.written_after[0::2], args.written_after[1::2]):
        if not os.path.isfile(later) or not os.path.isfile(earlier):
            problems.append(f"{later} or {earlier} is missing")
        elif os.path.getmtime(later) < os.path.getmtime(earlier):
            problems.append(f"{later} was written before {earlier}, which it reports")
    # Constraints as the layout's last stage read them, by the hash in its stamp
    for stamp, source, copy in args.recorded:
        recorded = {}
        if os.path.isfile(stamp):
            for line in Path(stamp).read_text().splitlines():
                words = line.split()
                if len(words) == 2:
                    recorded[words[1]] = words[0]
        if source not in recorded:
            problems.append(f"{stamp} records no {source}")
        elif not os.path.isfile(copy) or hashlib.sha256(Path(copy).read_bytes()).hexdigest() != recorded[source]:
            problems.append(f"{copy} is not the {source} that {stamp} records: the layout read other constraints")
    for folder in args.flat:
        try:
            flat_run(folder, flat_levels(args), [])
        except Mismatch as error:
            problems.append(str(error))
    reports = 0
    for report in args.ir:
        text = Path(report).read_text() if os.path.isfile(report) else ""
        sections = [re.search(rf"^{key}\s*:\s*\S+", text, re.M) for key in
                    ("Net", "Worstcase voltage", "Worstcase IR drop", "Percentage drop")]
        if "IR report" not in text or not all(sections):
            problems.append(f"{report} lacks its IR report section")
        reports += 1
    if problems:
        fail("sources", "; ".join(problems))
    print(f"handoff sources: PASS, {len(args.copy) // 2} copies equal to their sources, {len(args.recorded)} "
          f"constraints as the layouts read them, {len(args.written_after) // 2} runs before their report, {len(args.layout) // 2} "
          f"sign-off runs and {len(args.flat)} flat runs of these layouts, {reports} IR reports with their figures")


# The handoff's page: its files, the checks' lines and what the views leave out

VIEWS = [
    ("GDS, with the slice's layout in each slice instance", "{top}.gds", "the top's layout flow"),
    ("GDS", "{slice}.gds", "the slice's layout flow"),
    ("LEF abstract", "{level}.lef", "the top: written from its database; the slice: its layout flow's"),
    ("Liberty at SS, TT and FF", "{level}_SS.lib, {level}_TT.lib, {level}_FF.lib",
     "written from each level's database and the sign-off extraction, one corner a session; the top's with the "
     "slices as their views of that corner"),
    ("routed netlist", "{level}.v", "the layout flow"),
    ("parasitics, one extraction for every corner", "{level}.spef", "the sign-off runs of both levels"),
    ("constraints by mode", "{level}.func.sdc, {level}.shift.sdc", "the project's constraints"),
    ("pin order (slice) and port order (top)", "{slice}_pins.txt, {top}_ports.txt", "written from the databases"),
    ("slice port budgets against flat timing", "{slice}_budgets.rst", "flat timing's budget table"),
    ("IR reports and voltage maps by supply", "{level}_ir_VDD.rpt, {level}_ir_VDD.csv, and VSS alike",
     "the sign-off runs of both levels"),
]

KNOWN = """\
- The top timed with the slice's Liberty views is an estimate, and so is its
  difference from flat timing. The views measure each slice's clock tree from
  an ideal driver at its clock pin, since they are written from constraints
  without driving cells, where flat timing drives that pin from the top's
  tree; and they time the SRAMs from the kit's typical-only view, without the
  10% derate that flat timing applies. The top's functional constraints also
  take the mean clock arrival of the registers that each run sees, which
  differs between a run with the slices' netlists and one with their views.
- The constraints by mode source the sign-off helper ``/opt/signoff/sdc.tcl``
  for the mean clock arrival, which they measure on the parasitics: read the
  SPEF before them. They do not stand alone off a machine with that helper.
- The Liberty views are written with ``scan_en`` free, so that they hold the
  shift paths too, and the top's without the bounds on the crossings between
  ``reg_clk`` and ``clk``, which a model can't hold; no port path takes them.
- The kit's SRAMs have no layout: their cells in each GDS are empty, so the GDS
  stands alone but for them.
- One extraction serves every corner: each SPEF has one RC corner. The views
  and SPEFs come from the sign-off extraction, which flat timing reads too.
  The layout flow's own extraction reads about 1% slower; the slice's views
  that the top's layout and sign-off read are written from that one.
- The netlists hold the filler and tap cells, and no supply pins.
- The abstracts block every routing layer over the whole outline.
"""


def check_notes(args):
    lines = [".. Written by flow/handoff.mk from the final databases; do not edit.", "",
             "Bimini-SDE handoff", "==================", "",
             f"Views of ``bimini_top`` and ``bimini_slice`` for SoC integration, written into ``{args.dir}`` "
             "from each level's final database and checked once each.", "",
             ".. list-table::", "   :header-rows: 1", "", "   * - view", "     - files", "     - from"]
    for view, files, source in VIEWS:
        files = files.format(top="bimini_top", slice="bimini_slice", level="LEVEL")
        lines += [f"   * - {view}", f"     - {files}", f"     - {source}"]
    lines += ["", "``LEVEL`` is ``bimini_top`` or ``bimini_slice``. The checks' work files are in ``checks/``.", "",
              "Checks", "------", "", "One line a check and level, as the check printed it::", ""]
    for path in args.results:
        text = Path(path).read_text().strip() if os.path.isfile(path) else f"{path}: the check did not run"
        lines += ["    " + line for line in text.splitlines() if line.startswith("handoff") or "FAIL" in line] or \
            [f"    {Path(path).stem}: no result line"]
    lines += ["", "What the views leave out", "------------------------", "", KNOWN]
    Path(args.out).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    checks = parser.add_subparsers(dest="check", required=True)

    lef = checks.add_parser("lef", help="an abstract's outline and pins against the database")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--database", required=True)
    lef.set_defaults(run=check_lef)

    order = checks.add_parser("order", help="a pin or port order against the database")
    order.add_argument("--order", required=True)
    order.add_argument("--database", required=True)
    order.add_argument("--style", choices=("pins", "ports"), required=True)
    order.set_defaults(run=check_order)

    liberty = checks.add_parser("liberty", help="Liberty views read back, against the ports")
    liberty.add_argument("--database", required=True)
    liberty.add_argument("--facts", nargs="+", required=True, help="one file a corner, from flow/handoff_liberty.tcl")
    liberty.set_defaults(run=check_liberty)

    timing = checks.add_parser("timing", help="the top with the slice's Liberty views against flat timing")
    timing.add_argument("--slow", required=True, help="summary of flow/handoff_timing.tcl at SS")
    timing.add_argument("--fast", required=True, help="summary of flow/handoff_timing.tcl at FF")
    timing.add_argument("--flat-slow", required=True, help="flat timing's func SS run")
    timing.add_argument("--flat-fast", required=True, help="flat timing's func FF run")
    timing.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("LEVEL", "NETLIST", "PARASITICS", "DEF"),
                        help="top or slice, its handoff netlist and parasitics, and its layout's DEF")
    timing.add_argument("--tolerance", type=float, required=True, help="ps, on the worst paths")
    timing.add_argument("--pin-tolerance", type=float, required=True, help="ps, on the worst paths through a slice pin")
    timing.set_defaults(run=check_timing)

    netlist = checks.add_parser("netlist", help="a netlist against the routed database")
    netlist.add_argument("--netlist", required=True)
    netlist.add_argument("--database", required=True)
    netlist.set_defaults(run=check_netlist)

    sources = checks.add_parser("sources", help="copies, run dates and IR reports")
    sources.add_argument("--copy", nargs="*", default=[], help="pairs of copy and source")
    sources.add_argument("--layout", nargs="*", default=[], help="pairs of a sign-off run's DEF and the layout's")
    sources.add_argument("--flat", nargs="*", default=[], help="flat timing runs")
    sources.add_argument("--written-after", nargs="*", default=[], help="pairs of a report and a run it reports")
    sources.add_argument("--recorded", nargs=3, action="append", default=[], metavar=("STAMP", "SOURCE", "COPY"),
                         help="a copy whose source's hash a layout stage's stamp records")
    sources.add_argument("--level", nargs=4, action="append", default=[],
                         metavar=("LEVEL", "NETLIST", "PARASITICS", "DEF"))
    sources.add_argument("--ir", nargs="*", default=[], help="IR reports")
    sources.set_defaults(run=check_sources)

    notes = checks.add_parser("notes", help="the handoff's page")
    notes.add_argument("--dir", required=True)
    notes.add_argument("--results", nargs="*", default=[], help="the checks' output, one file a check")
    notes.add_argument("--out", required=True)
    notes.set_defaults(run=check_notes)

    args = parser.parse_args()
    for name in ("copy", "layout", "written_after"):
        if len(getattr(args, name, []) or []) % 2:
            fail(args.check, f"--{name} takes pairs")
    args.run(args)


if __name__ == "__main__":
    main()
