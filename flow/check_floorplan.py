#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict, deque

# Outline grids: x on the common pitch of the vertical layers (36, 48 and
# 64 nm), y on the common pitch of the horizontal layers and the rows.
X_GRID = 0.576
Y_GRID = 8.64

# The specification's utilization of the slice core is 56 %. With the slice
# at 1:1.5 and its edges on the grids above, the outline moves in steps of
# 5.76 um by 8.64 um, and one step changes the core by about 9 %, so an
# outline can only come within half a step (2.8 points) of the target.
UTILIZATION_TARGET = 56.0
UTILIZATION_TOLERANCE = 3.0

MIN_PIN_CHANNEL = 5.0
MAX_SLICE_CHANNEL = 10.0
MAX_SLVT_SHARE = 25.0
SCAN_CHAINS = 4

# Specification's layers: top signal layer, top supply layer, pin layers
LAYERS = {
    "bimini_slice": {"signal": "M6", "supply": "M6", "pins": {"M2", "M4", "M6"}},
    "bimini_top": {"signal": "M7", "supply": "M9", "pins": {"M5", "M7"}},
}


class Failure(Exception):
    pass


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def tokens_of(text):
    return re.findall(r'"[^"]*"|\(|\)|;|[^\s();]+', text)


def read_lef(paths):
    layers = {}
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"#[^\n]*", "", handle.read())
        layer = None
        master = None
        pin = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and master is None and len(words) == 2:
                layer = words[1]
                layers.setdefault(layer, {"direction": None, "routing": False})
            elif words[0] == "TYPE" and layer and master is None and words[1] == "ROUTING":
                layers[layer]["routing"] = True
            elif words[0] == "DIRECTION" and layer and master is None:
                layers[layer]["direction"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == layer and master is None:
                layer = None
            elif words[0] == "MACRO":
                master = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = master
            elif master is not None and pin is None and words[0] == "CLASS":
                master["class"] = " ".join(w for w in words[1:] if w != ";")
            elif master is not None and pin is None and words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif master is not None and words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = "INPUT"
            elif master is not None and pin and words[0] == "DIRECTION":
                master["pins"][pin] = words[1]
            elif master is not None and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif master is not None and words[0] == "END" and len(words) > 1 and words[1] == master["name"]:
                master = None
    return layers, masters


def transform(rect, orient, origin):
    """Places a pin rectangle given relative to its DEF placement point."""
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    moved = []
    for x, y in corners:
        x, y = {
            "N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
        }[orient]
        moved.append((x + origin[0], y + origin[1]))
    xs = [p[0] for p in moved]
    ys = [p[1] for p in moved]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "special": defaultdict(set), "rows": []}
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = tuple(die)
    design["name"] = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)

    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)", text, re.M):
        design["rows"].append((float(match.group(1)) / units, float(match.group(2)) / units,
                               int(match.group(4)), int(match.group(5))))

    def section(name):
        found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not found:
            raise Failure("DEF has no %s section" % name)
        return [s.strip() for s in found.group(1).split(";") if s.strip()]

    for statement in section("COMPONENTS"):
        words = tokens_of(statement)
        if words[0] != "-":
            raise Failure("unparsed component: %s" % statement[:80])
        name, master = words[1], words[2]
        placed = None
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                placed = (float(words[i + 2]) / units, float(words[i + 3]) / units, words[i + 5], word)
        design["components"][name] = {"master": master, "placed": placed}

    for statement in section("PINS"):
        words = tokens_of(statement)
        if words[0] != "-":
            raise Failure("unparsed pin: %s" % statement[:80])
        pin = {"name": words[1], "layer": None, "rect": None, "use": "SIGNAL", "placed": None, "shapes": []}
        i = 2
        while i < len(words):
            word = words[i]
            if word == "NET":
                pin["net"] = words[i + 1]
            elif word == "USE":
                pin["use"] = words[i + 1]
            elif word == "LAYER":
                rect = [float(words[j]) / units for j in (i + 3, i + 4, i + 7, i + 8)]
                pin["shapes"].append((words[i + 1], tuple(rect)))
            elif word in ("PLACED", "FIXED"):
                pin["placed"] = ((float(words[i + 2]) / units, float(words[i + 3]) / units), words[i + 5])
                placed_shapes = [(layer, transform(rect, pin["placed"][1], pin["placed"][0]))
                                 for layer, rect in pin["shapes"]]
                pin.setdefault("absolute", []).extend(placed_shapes)
                pin["shapes"] = []
            i += 1
        design["pins"].setdefault(pin["name"], []).append(pin)

    for statement in section("NETS"):
        words = tokens_of(statement)
        if words[0] != "-":
            raise Failure("unparsed net: %s" % statement[:80])
        name = words[1]
        connections = []
        routed_layers = set()
        i = 2
        wiring = False
        while i < len(words):
            # Connections come first; a routed net's points follow the first '+'
            if words[i] == "+":
                wiring = True
            if not wiring and words[i] == "(" and i + 3 < len(words) and words[i + 3] == ")":
                connections.append((words[i + 1], words[i + 2]))
                i += 4
                continue
            if words[i] in ("ROUTED", "NEW", "FIXED", "COVER") and i + 1 < len(words):
                routed_layers.add(words[i + 1])
            i += 1
        design["nets"][name] = {"connections": connections, "layers": routed_layers}

    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        for statement in special.group(1).split(";"):
            words = tokens_of(statement)
            if len(words) > 1 and words[0] == "-":
                for i, word in enumerate(words):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and i + 1 < len(words):
                        design["special"][words[1]].add(words[i + 1])
    return design


class Checker:
    def __init__(self):
        self.rows = []

    def check(self, name, passed, detail):
        self.rows.append((name, bool(passed), detail))

    def report(self):
        width = max(len(r[0]) for r in self.rows)
        for name, passed, detail in self.rows:
            print("%-*s  %s  %s" % (width, name, "pass" if passed else "FAIL", detail))
        failed = [r for r in self.rows if not r[1]]
        print("%d checks, %d failed" % (len(self.rows), len(failed)))
        return not failed


def on_grid(value, grid):
    steps = value / grid
    return abs(steps - round(steps)) < 1e-6


def layer_index(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else 0


def box_of(component, masters):
    x, y, orient, _ = component["placed"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def index_of(name):
    match = re.search(r"(\d+)\D*$", re.sub(r"u_macro$", "", name.replace("\\", "")))
    return int(match.group(1)) if match else 0


def pin_face(component, masters):
    """The fakerams carry their pins on the master's left edge."""
    box = box_of(component, masters)
    return ("east", box[2]) if component["placed"][2] in ("FN", "S") else ("west", box[0])


def check_outline(checker, design, settings):
    x0, y0, x1, y1 = design["die"]
    planned = [float(v) for v in settings["DIE_AREA"].split()]
    checker.check("outline", all(abs(a - b) < 1e-6 for a, b in zip(design["die"], planned)),
                  "%.3f x %.3f um" % (x1 - x0, y1 - y0))
    checker.check("outline grid", on_grid(x1 - x0, X_GRID) and on_grid(y1 - y0, Y_GRID),
                  "width on %.3f, height on %.2f um" % (X_GRID, Y_GRID))
    return planned


def check_utilization(checker, design, masters, settings):
    core = [float(v) for v in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    blocks = 0.0
    for component in design["components"].values():
        width, height = masters[component["master"]]["size"]
        # Fill of a routed layout is not counted
        if "SPACER" in masters[component["master"]]["class"]:
            continue
        if masters[component["master"]]["class"].startswith("BLOCK"):
            blocks += width * height
        else:
            cells += width * height
    share = 100.0 * (cells + blocks) / core_area
    checker.check("utilization", abs(share - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                  "%.1f%% of %.0f um2 (cells %.0f, macros %.0f), target %.0f +- %.0f"
                  % (share, core_area, cells, blocks, UTILIZATION_TARGET, UTILIZATION_TOLERANCE))


def check_keepouts(checker, design, masters, settings, macros):
    halo = float(settings["MACRO_HALO"])
    boxes = {name: box_of(c, masters) for name, c in macros.items()}
    crossings = []
    names = sorted(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            if overlap(boxes[a], boxes[b]):
                crossings.append("%s/%s" % (a, b))
    checker.check("macro overlaps", not crossings, ", ".join(crossings) or "none")

    intruders = 0
    for name, component in design["components"].items():
        if name in macros or component["placed"] is None:
            continue
        box = box_of(component, masters)
        for macro_box in boxes.values():
            if overlap(box, (macro_box[0] - halo + 0.001, macro_box[1] - halo + 0.001,
                             macro_box[2] + halo - 0.001, macro_box[3] + halo - 0.001)):
                intruders += 1
                break
    checker.check("macro keep-outs", intruders == 0, "%d cells within %.2f um of a macro" % (intruders, halo))


def check_channels(checker, design, masters, core, macros):
    """In front of every memory's pin face lies a free channel of 5 um."""
    narrow = []
    widths = []
    for name, component in macros.items():
        if not component["master"].startswith("fakeram"):
            continue
        box = box_of(component, masters)
        side, face = pin_face(component, masters)
        if side == "east":
            strip = (face, box[1], face + MIN_PIN_CHANNEL, box[3])
        else:
            strip = (face - MIN_PIN_CHANNEL, box[1], face, box[3])
        blocked = strip[0] < core[0] - 1e-6 or strip[2] > core[2] + 1e-6
        for other, other_component in macros.items():
            if other != name and overlap(strip, box_of(other_component, masters)):
                blocked = True
        if blocked:
            narrow.append(name)
        widths.append(face)
    checker.check("pin channels", not narrow,
                  "%d memory pin faces, %s under %.1f um" % (len(widths), ", ".join(narrow) or "none", MIN_PIN_CHANNEL))


def check_slice_macros(checker, design, masters, die, macros):
    banks = sorted((c for n, c in macros.items() if c["master"] == "fakeram_256x64"),
                   key=lambda c: index_of(c["name"]))
    lefts = [c for c in macros.values() if c["master"] == "fakeram7_64x256"]
    rows = sorted((c for c in macros.values() if c["master"] == "fakeram7_128x64"),
                  key=lambda c: index_of(c["name"]))
    checker.check("macro count", len(banks) == 8 and len(lefts) == 1 and len(rows) == 3,
                  "%d banks, %d left-tile, %d hypothesis" % (len(banks), len(lefts), len(rows)))
    if len(banks) != 8 or len(lefts) != 1 or len(rows) != 3:
        return
    wrong = []
    for i, bank in enumerate(banks):
        expected = "FN" if i < 4 else "N"
        if bank["placed"][2] != expected:
            wrong.append("%s %s" % (bank["name"], bank["placed"][2]))
    west_faces = [pin_face(b, masters) for b in banks[:4]]
    east_faces = [pin_face(b, masters) for b in banks[4:]]
    west_far = min(box_of(b, masters)[0] for b in banks[:4])
    if any(side != "east" for side, _ in west_faces) or west_far - die[0] > 1.0:
        wrong.append("banks 0-3 not at the far edge facing east")
    if any(side != "west" for side, _ in east_faces):
        wrong.append("banks 4-7 not facing west")
    read_channel = min(f for _, f in east_faces) - max(f for _, f in west_faces)
    if not 28.0 <= read_channel <= 32.0:
        wrong.append("read channel %.1f um" % read_channel)
    logic_x = max(box_of(b, masters)[2] for b in banks)
    middle = (die[1] + die[3]) / 2
    for memory in lefts + rows:
        box = box_of(memory, masters)
        side, face = pin_face(memory, masters)
        if box[0] < logic_x:
            wrong.append("%s west of the bank column" % memory["name"])
        if memory in lefts and box[1] > middle:
            wrong.append("left-tile memory not on the south edge")
        if memory in rows and box[1] < middle:
            wrong.append("%s not on the north edge" % memory["name"])
    checker.check("macro orientations", not wrong,
                  ", ".join(wrong) or "banks 0-3 MY, 4-7 R0, read channel %.1f um" % read_channel)


def check_top_macros(checker, design, masters, die, macros, settings):
    slices = {c["name"]: c for c in macros.values() if c["master"] == "bimini_slice"}
    plan = {"u_slice_0": ("N", "west", "south"), "u_slice_1": ("N", "west", "north"),
            "u_slice_2": ("FN", "east", "south"), "u_slice_3": ("FN", "east", "north")}
    wrong = []
    if sorted(slices) != sorted(plan):
        checker.check("slice instances", False, ", ".join(sorted(slices)))
        return None
    middle_x = (die[0] + die[2]) / 2
    middle_y = (die[1] + die[3]) / 2
    boxes = {}
    for name, (orient, column, row) in plan.items():
        component = slices[name]
        box = box_of(component, masters)
        boxes[name] = box
        if component["placed"][2] != orient:
            wrong.append("%s %s" % (name, component["placed"][2]))
        if (box[0] < middle_x) != (column == "west") or (box[1] < middle_y) != (row == "south"):
            wrong.append("%s not %s-%s" % (name, row, column))
        if not (on_grid(box[0], X_GRID) and on_grid(box[2], X_GRID) and on_grid(box[1], Y_GRID)):
            wrong.append("%s off the grid" % name)
    checker.check("slice placement", not wrong, ", ".join(wrong) or "u_slice_0/1 R0 west, u_slice_2/3 MY east, on grid")
    gaps = [boxes["u_slice_1"][1] - boxes["u_slice_0"][3], boxes["u_slice_3"][1] - boxes["u_slice_2"][3]]
    checker.check("slice channels", all(0 <= g <= MAX_SLICE_CHANNEL for g in gaps),
                  "%s um between the slices of a column" % " and ".join("%.2f" % g for g in gaps))
    return (boxes["u_slice_0"][2], boxes["u_slice_2"][0])


def check_pins(checker, design, layers, die, level, spine):
    allowed = LAYERS[level]["pins"]
    wrong = []
    count = 0
    feed_west = []
    for name, entries in design["pins"].items():
        for pin in entries:
            if pin["use"] in ("POWER", "GROUND"):
                continue
            count += 1
            shapes = pin.get("absolute", [])
            if not shapes:
                wrong.append("%s unplaced" % name)
                continue
            for layer, rect in shapes:
                if layer not in allowed:
                    wrong.append("%s on %s" % (name, layer))
                if level == "bimini_slice":
                    if abs(rect[2] - die[2]) > 1e-6:
                        wrong.append("%s off the east edge" % name)
                else:
                    if abs(rect[1] - die[1]) > 1e-6 or rect[0] < spine[0] or rect[2] > spine[1]:
                        wrong.append("%s off the spine's south edge" % name)
                    match = re.match(r"feat_data\[(\d+)\]$", name.replace("\\", ""))
                    if match and int(match.group(1)) < 256:
                        feed_west.append(rect[2] <= (spine[0] + spine[1]) / 2)
    edge = "east edge" if level == "bimini_slice" else "spine's south edge"
    checker.check("pin sides", not wrong, "; ".join(wrong[:5]) or "%d pins on the %s, on %s"
                  % (count, edge, "/".join(sorted(allowed))))
    if level == "bimini_top":
        checker.check("west feature pins", feed_west and all(feed_west),
                      "%d of %d feat_data bits of slices 0 and 1 on the west half" % (sum(feed_west), len(feed_west)))


def check_layers(checker, design, settings, level):
    spec = LAYERS[level]
    signal_top = settings.get("MAX_ROUTING_LAYER")
    checker.check("routing layers", signal_top == spec["signal"] and settings.get("MIN_ROUTING_LAYER") == "M2",
                  "settings M2 to %s, specification's top %s" % (signal_top, spec["signal"]))
    above = [n for n, net in design["nets"].items()
             if any(layer_index(layer) > layer_index(spec["signal"]) for layer in net["layers"])]
    for name, entries in design["pins"].items():
        for pin in entries:
            if pin["use"] not in ("POWER", "GROUND"):
                if any(layer_index(layer) > layer_index(spec["signal"]) for layer, _ in pin.get("absolute", [])):
                    above.append(name)
    checker.check("signal layers", not above, "%d nets or pins above %s" % (len(above), spec["signal"]))
    supply = {layer for layers_used in design["special"].values() for layer in layers_used}
    supply_pins = {layer for entries in design["pins"].values() for pin in entries
                   if pin["use"] in ("POWER", "GROUND") for layer, _ in pin.get("absolute", [])}
    highest = max((layer_index(layer) for layer in supply), default=0)
    checker.check("supply layers", highest == layer_index(spec["supply"]) and supply_pins == {spec["supply"]},
                  "grid up to M%d, supply pins on %s" % (highest, "/".join(sorted(supply_pins)) or "none"))


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for name, net in design["nets"].items():
            for connection in net["connections"]:
                self.net_of[connection] = name

    def master(self, component):
        return self.design["components"][component]["master"]

    def direction(self, component, pin):
        return self.masters[self.master(component)]["pins"].get(pin, "INPUT")

    def loads(self, net):
        for component, pin in self.design["nets"][net]["connections"]:
            if component == "PIN" or self.direction(component, pin) != "OUTPUT":
                yield component, pin

    def enable_nets(self):
        """scan_en and its copies of the same polarity, through buffers and inverters."""
        if not hasattr(self, "_enables"):
            start = self.net_of.get(("PIN", "scan_en"))
            seen = set()
            pending = [(start, 0)] if start else []
            while pending:
                net, parity = pending.pop()
                if (net, parity) in seen:
                    continue
                seen.add((net, parity))
                for component, pin in self.loads(net):
                    if component == "PIN":
                        continue
                    master = self.master(component)
                    if re.match(r"(BUF|HB|INV)", master):
                        output = self.net_of.get((component, "Y"))
                        if output:
                            pending.append((output, parity ^ ("INV" in master)))
            self._enables = {net for net, parity in seen if parity == 0}
        return self._enables

    def gated_by_enable(self, component, pin):
        other = {"A": "B", "B": "A"}.get(pin)
        return other is not None and self.net_of.get((component, other)) in self.enable_nets()

    def follow(self, net, accept, limit=12):
        """Sinks that accept() takes, reached through buffers and inverters,
        each with the parity of the inverters on the way."""
        found = []
        queue = deque([(net, 0, 0)])
        seen = {net}
        while queue:
            current, parity, depth = queue.popleft()
            for component, pin in self.loads(current):
                if accept(component, pin):
                    found.append((component, pin, parity))
                    continue
                if component == "PIN" or depth >= limit:
                    continue
                master = self.master(component)
                # Buffers and inverters, the lockup latch between clocks and
                # the gates on scan_en that hold a chain low in functional mode
                gate = master.startswith("AND2") and self.gated_by_enable(component, pin)
                if gate or re.match(r"(BUF|HB|INV|CKINV|DLL)", master):
                    inverting = "INV" in master
                    output = self.net_of.get((component, "Q" if master.startswith("DLL") else "Y"))
                    if output and output not in seen:
                        seen.add(output)
                        queue.append((output, parity ^ inverting, depth + 1))
        return found


def check_scan(checker, design, masters, settings, level):
    netlist = Netlist(design, masters)
    components = design["components"]
    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    plain = {n for n, c in components.items() if re.match(r"DFF", c["master"])}
    excluded = [p for p in settings.get("SCAN_EXCLUDE", "").split()]
    allowed_plain = {n for n in plain if components[n]["master"].startswith("DFFASRHQN")
                     or any(re.fullmatch(p.replace("*", ".*"), n.replace("\\", "")) for p in excluded)}
    asynchronous = sum(1 for n in plain if components[n]["master"].startswith("DFFASRHQN"))
    checker.check("scan flops", scan_flops and plain == allowed_plain,
                  "%d scan flops; off the chains %d with asynchronous reset, %d excluded by name%s"
                  % (len(scan_flops), asynchronous, len(allowed_plain) - asynchronous,
                     "; not allowed: " + ", ".join(sorted(plain - allowed_plain)[:3]) if plain - allowed_plain else ""))

    def link(component, pin):
        if component == "PIN":
            return re.match(r"scan_out\[\d+\]$", pin.replace("\\", "")) is not None
        if pin == "SI" and components[component]["master"].startswith("SDFH"):
            return True
        return components[component]["master"] == "bimini_slice" and pin.replace("\\", "").startswith("scan_in[")

    chained = set()
    problems = []
    lengths = []
    for chain in range(SCAN_CHAINS):
        start = netlist.net_of.get(("PIN", "scan_in[%d]" % chain))
        if start is None:
            start = netlist.net_of.get(("PIN", "scan_in\\[%d\\]" % chain))
        if start is None:
            problems.append("no scan_in[%d]" % chain)
            continue
        net = start
        length = 0
        parity = 0
        slices = 0
        broken = len(problems)
        while True:
            hits = netlist.follow(net, link)
            if len(hits) != 1:
                problems.append("chain %d forks or stops after %d flops (%d links)" % (chain, length, len(hits)))
                break
            component, pin, inverted = hits[0]
            parity ^= inverted
            if component == "PIN":
                if pin.replace("\\", "") != "scan_out[%d]" % chain:
                    problems.append("chain %d ends at %s" % (chain, pin))
                break
            if components[component]["master"] == "bimini_slice":
                if pin.replace("\\", "") != "scan_in[%d]" % chain:
                    problems.append("chain %d enters %s at %s" % (chain, component, pin))
                slices += 1
                net = netlist.net_of.get((component, pin.replace("scan_in", "scan_out")))
                if net is None:
                    problems.append("chain %d leaves %s open" % (chain, component))
                    break
                continue
            if component in chained:
                problems.append("chain %d loops at %s" % (chain, component))
                break
            chained.add(component)
            length += 1
            parity ^= 1
            net = netlist.net_of.get((component, "QN"))
            if net is None:
                problems.append("chain %d stops at %s" % (chain, component))
                break
        if parity and len(problems) == broken:
            problems.append("chain %d inverts" % chain)
        lengths.append("%d%s" % (length, " + %d slices" % slices if slices else ""))
    # The level's own part of each chain within one flop of the others
    counts = [int(length.split()[0]) for length in lengths]
    if len(counts) == SCAN_CHAINS and max(counts) - min(counts) > 1:
        problems.append("chains of %d to %d flops, more than one apart" % (min(counts), max(counts)))
    missing = scan_flops - chained
    checker.check("scan chains", not problems and not missing and len(lengths) == SCAN_CHAINS,
                  "; ".join(problems[:4]) or "%d chains of %s flops, %d scan flops on none"
                  % (len(lengths), ", ".join(lengths), len(missing)))

    enable = netlist.net_of.get(("PIN", "scan_en"))
    fanout = int(settings.get("MAX_FANOUT", "0"))
    if enable is None:
        checker.check("scan enable tree", False, "no scan_en net")
        return
    # Every scan flop, clock gate and slice takes scan_en, uninverted
    direct = sum(1 for _ in netlist.loads(enable))
    slices = {n for n, c in components.items() if c["master"] == "bimini_slice"}

    def enable_pin(component, pin):
        return component != "PIN" and (pin == "SE" or (component in slices and pin == "scan_en"))

    # Repair strings buffers along the spine, so the walk may be deep
    targets = netlist.follow(enable, enable_pin, limit=64)
    reached = {c for c, p, parity in targets if parity == 0}
    gates = {n for n, c in components.items() if c["master"].startswith("ICG")}
    expected = scan_flops | gates | slices
    unreached = expected - reached
    inverted = [c for c, p, parity in targets if parity]
    checker.check("scan enable tree", direct <= fanout and not unreached and not inverted,
                  "port drives %d loads (limit %d), %d of %d enable pins reached, %d inverted"
                  % (direct, fanout, len(reached), len(expected), len(inverted)))


def check_vt(checker, design, masters):
    cells = [c["master"] for c in design["components"].values()
             if not masters[c["master"]]["class"].startswith("BLOCK")
             and "WELLTAP" not in masters[c["master"]]["class"]
             and "SPACER" not in masters[c["master"]]["class"]]
    slvt = sum(1 for m in cells if m.endswith("_SL"))
    share = 100.0 * slvt / len(cells) if cells else 100.0
    checker.check("SLVT share", cells and share <= MAX_SLVT_SHARE, "%.1f%% of %d cells" % (share, len(cells)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    checker = Checker()
    try:
        settings = read_settings(args.settings)
        level = settings["DESIGN_NAME"]
        if level not in LAYERS:
            raise Failure("unknown level %s" % level)
        layers, masters = read_lef(args.lef)
        design = read_def(args.def_file)
        if design["name"] != level:
            raise Failure("DEF holds %s, settings %s" % (design["name"], level))
        unknown = {c["master"] for c in design["components"].values()} - set(masters)
        if unknown:
            raise Failure("no LEF for %s" % ", ".join(sorted(unknown)[:5]))
        unplaced = [n for n, c in design["components"].items() if c["placed"] is None]
        checker.check("placed", not unplaced, "%d of %d instances unplaced" % (len(unplaced), len(design["components"])))
        die = check_outline(checker, design, settings)
        core = [float(v) for v in settings["CORE_AREA"].split()]
        macros = {n: dict(c, name=n) for n, c in design["components"].items()
                  if masters[c["master"]]["class"].startswith("BLOCK")}
        check_keepouts(checker, design, masters, settings, macros)
        if level == "bimini_slice":
            check_utilization(checker, design, masters, settings)
            check_slice_macros(checker, design, masters, die, macros)
            check_channels(checker, design, masters, core, macros)
            check_pins(checker, design, layers, die, level, None)
        else:
            spine = check_top_macros(checker, design, masters, die, macros, settings)
            if spine:
                check_pins(checker, design, layers, die, level, spine)
        check_layers(checker, design, settings, level)
        check_scan(checker, design, masters, settings, level)
        check_vt(checker, design, masters)
    except (Failure, OSError, KeyError, ValueError, IndexError, AttributeError) as error:
        checker.check("readable inputs", False, "%s: %s" % (type(error).__name__, error))
    return 0 if checker.report() else 1


if __name__ == "__main__":
    sys.exit(main())
