#!/usr/bin/env python3
"""Break a level's sign-off power down into groups and reconcile it.

Reads the folder that sign-off writes for one level (signoff/<level>/):

  power/instances.tsv    per leaf instance: internal, switching, leakage, total (W)
  power/clocks.log       GROUP <kind> <instance> and CLOCK <source> <period> <registers>
  power/macro*.lib       Liberty of the macros (SRAMs, or the slice's view at the top)
  activity/activity.tcl  set "::so::activity(PIN)" {TOGGLES_PER_S STATIC_PROBABILITY}
  layout/final.v         the flat netlist (what drives a macro's pins, what a gate's GCLK reaches)
  report.json            figures.power_mw and friends

plus the specification's [power.macro_mw] (mW a macro at full activity), which
sign-off adds as a fixed term for each instance of those kinds, and, at a level
that holds hardened blocks (the slices at the top), each block's own power_mw.

The groups:
  SRAM clock pins  clk-pin internal power of the SRAMs: rise energy x rising
                   edges/s + fall energy x falling edges/s, from their Liberty
                   and the activity of the net on each clk pin
  SRAM other       the rest of the SRAMs' power in instances.tsv (other pins'
                   internal power, switching on their outputs, and their leakage)
  fixed SRAM       the fixed estimate [power.macro_mw] x instances
  blocks           hardened blocks at their own run's power_mw
  flops            sequential cells that are flip-flops (SDF*, DFF*, ASYNC_DFF*)
  latches          other sequential cells that are not macros
  clock tree       clocks.log's clock group, less the clock gates
  clock gates      ICG* cells
  other logic      every other standard cell
  logic leakage    leakage of all standard cells

The standard-cell groups count internal + switching power only; their leakage
is the one row "logic leakage". The SRAM groups include the SRAMs' leakage.
The groups must add up to report.json's power_mw within 0.5 %, or the script
fails. It fails as well, with a one-line reason, on a missing file or table, a
line it cannot parse, or a macro clk/ce_in pin or a clock gate's ENA pin that
has no activity line.
"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

TOLERANCE = 0.005                     # groups against power_mw
NEGLIGIBLE_W = 1e-18
FLOP = re.compile(r'^(SDF|DFF|ASYNC_DFF)')
CLOCK_GATE = re.compile(r'^ICG')
BUFFER = re.compile(r'^(BUF|HB|CKBUF)')
INVERTER = re.compile(r'^(INV|CKINV)')
# Output pins of the kit's standard cells (macros take their directions from Liberty)
CELL_OUTPUTS = {'Y', 'Q', 'QN', 'GCLK', 'CON', 'SN', 'H', 'L'}
PHYSICAL = re.compile(r'^(FILLER|TAPCELL|DECAP)')   # counted in no group's count


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f'cannot read {what} {path}: {error.strerror}')


# ---------------------------------------------------------------- inputs

def read_instances(path):
    text = read_text(path, 'the instance power table')
    lines = text.splitlines()
    want = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
    if not lines or lines[0].split('\t') != want:
        fail(f'{path}:1: the header is not {" ".join(want)}')
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split('\t')
        if len(fields) != 6:
            fail(f'{path}:{number}: cannot parse: {len(fields)} fields, not 6')
        try:
            values = [float(v) for v in fields[2:]]
        except ValueError:
            fail(f'{path}:{number}: cannot parse a power figure')
        # The timer leaves rounding residues of about -1e-28 W on idle cells
        if any(math.isnan(v) or v < -NEGLIGIBLE_W for v in values):
            fail(f'{path}:{number}: a power figure is negative or not a number')
        if fields[0] in rows:
            fail(f'{path}:{number}: instance {fields[0]} twice')
        rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(f'{path}: no instances')
    return rows


def read_clocks(path):
    groups, clocks, finished = {}, [], False
    for number, line in enumerate(read_text(path, 'the clock groups').splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith(('[WARNING', '[INFO')):
            continue
        if fields[0] == 'GROUP' and len(fields) == 3:
            groups.setdefault(fields[1], set()).add(fields[2])
        elif fields[0] == 'CLOCK' and len(fields) == 4:
            try:
                clocks.append((fields[1], float(fields[2]), int(fields[3])))
            except ValueError:
                fail(f'{path}:{number}: cannot parse: {line.strip()}')
        elif line.strip() == 'SCRIPT FINISHED':
            finished = True
        else:
            fail(f'{path}:{number}: cannot parse: {line.strip()[:80]}')
    if not finished:
        fail(f'{path}: the run did not finish (no SCRIPT FINISHED)')
    for kind in ('clock', 'sequential'):
        if kind not in groups:
            fail(f'{path}: no GROUP {kind} lines')
    if not clocks:
        fail(f'{path}: no CLOCK lines')
    return groups, clocks


ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*$')


def read_activity(path):
    activity = {}
    for number, line in enumerate(read_text(path, 'the activity').splitlines(), 1):
        if not line.startswith('set '):
            continue                       # the loop that applies the array
        match = ACTIVITY.match(line)
        if not match:
            fail(f'{path}:{number}: cannot parse: {line[:80]}')
        name = re.sub(r'\\(.)', r'\1', match.group(1))
        try:
            rate, probability = float(match.group(2)), float(match.group(3))
        except ValueError:
            fail(f'{path}:{number}: cannot parse the activity of {name}')
        activity[name] = (rate, probability)
    if not activity:
        fail(f'{path}: no activity lines')
    return activity


def read_report(path):
    try:
        report = json.loads(read_text(path, 'the report'))
    except json.JSONDecodeError as error:
        fail(f'{path}:{error.lineno}: cannot parse: {error.msg}')
    figures = report.get('figures') if isinstance(report, dict) else None
    if not isinstance(figures, dict) or not isinstance(figures.get('power_mw'), (int, float)):
        fail(f'{path}: no figures.power_mw')
    return report


def read_limits(path):
    text = read_text(path, 'the limits')
    try:
        import tomllib
        table = tomllib.loads(text)
    except ImportError:                  # Python < 3.11: only [power.macro_mw] matters
        table, section = {}, None
        for line in text.splitlines():
            line = line.split('#')[0].strip()
            if line.startswith('['):
                section = line
            elif section == '[power.macro_mw]' and '=' in line:
                key, value = (part.strip() for part in line.split('=', 1))
                table.setdefault('power', {}).setdefault('macro_mw', {})[key.strip('"')] = float(value)
    except Exception as error:           # tomllib.TOMLDecodeError
        fail(f'{path}: cannot parse: {error}')
    fixed = table.get('power', {}).get('macro_mw', {})
    if not isinstance(fixed, dict) or not all(isinstance(v, (int, float)) for v in fixed.values()):
        fail(f'{path}: [power.macro_mw] is not a table of mW figures')
    return fixed


# ---------------------------------------------------------------- Liberty

LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\[\]]+|[(){}:;,]')


class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attrs, self.groups = kind, args, {}, []

    def find(self, kind):
        return [g for g in self.groups if g.kind == kind]


def parse_liberty(path):
    text = read_text(path, 'the macro Liberty')
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    tokens = LIB_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f'{path}: cannot parse: the file ends inside a group')
        token = tokens[position]
        if expected and token != expected:
            fail(f'{path}: cannot parse: "{expected}" expected, "{token}" found')
        position += 1
        return token

    def body(group):
        while peek() != '}':
            name = take()
            if peek() == ':':
                take()
                value = []
                while peek() not in (';', '}', None):
                    value.append(take())
                if peek() == ';':
                    take()
                group.attrs[name] = ' '.join(v.strip('"') for v in value)
            elif peek() == '(':
                take()
                args = []
                while peek() != ')':
                    token = take()
                    if token != ',':
                        args.append(token.strip('"'))
                take(')')
                if peek() == '{':
                    take()
                    child = Group(name, args)
                    body(child)
                    take('}')
                    group.groups.append(child)
                else:
                    if peek() == ';':
                        take()
                    group.attrs[name] = args
            else:
                fail(f'{path}: cannot parse near "{name}"')

    root = Group('file', [])
    while peek() is not None:
        name = take()
        take('(')
        args = []
        while peek() != ')':
            token = take()
            if token != ',':
                args.append(token.strip('"'))
        take(')')
        take('{')
        library = Group(name, args)
        body(library)
        take('}')
        root.groups.append(library)
    libraries = root.find('library')
    if not libraries:
        fail(f'{path}: no library group')
    return libraries[0]


def unit_scale(text, units, what, path):
    match = re.match(r'^\s*([0-9.]+)\s*([A-Za-z]+)\s*$', text or '')
    if not match or match.group(2).lower() not in units:
        fail(f'{path}: cannot parse {what} "{text}"')
    return float(match.group(1)) * units[match.group(2).lower()]


def numbers(values):
    out = []
    for value in values:
        out.extend(float(v) for v in value.replace(',', ' ').split())
    return out


def energy_at(table, slew, path, where):
    """Energy (library units) of a rise_power/fall_power table at an input slew."""
    values = numbers(table.attrs.get('values', []))
    if not values:
        fail(f'{path}: {where} has no values')
    index = numbers(table.attrs.get('index_1', [])) if 'index_1' in table.attrs else []
    if 'index_2' in table.attrs:
        fail(f'{path}: {where} is a two-dimensional table')
    if len(values) == 1:
        return values[0]
    if len(index) != len(values):
        fail(f'{path}: {where} has {len(values)} values for {len(index)} indices')
    if max(values) == min(values):
        return values[0]
    if slew is None:
        fail(f'{path}: {where} depends on the slew, and report.json has no clock_slew_ps')
    # Linear inter- and extrapolation on the input transition, as the timer does
    i = 0
    while i < len(index) - 2 and slew > index[i + 1]:
        i += 1
    x0, x1, y0, y1 = index[i], index[i + 1], values[i], values[i + 1]
    return y0 + (y1 - y0) * (slew - x0) / (x1 - x0)


def read_macros(paths, slew_ns):
    """cell -> dict(memory, pins {name: direction}, clock pin, rise/fall J per edge)."""
    cells = {}
    for path in paths:
        library = parse_liberty(path)
        volts = unit_scale(library.attrs.get('voltage_unit'), {'v': 1.0, 'mv': 1e-3}, 'voltage_unit', path)
        cap = library.attrs.get('capacitive_load_unit')
        if not isinstance(cap, list) or len(cap) != 2:
            fail(f'{path}: no capacitive_load_unit')
        farads = float(cap[0]) * {'pf': 1e-12, 'ff': 1e-15, 'nf': 1e-9}.get(cap[1].lower(), 0) or None
        if not farads:
            fail(f'{path}: cannot parse capacitive_load_unit {cap}')
        seconds = unit_scale(library.attrs.get('time_unit', '1ns'), {'ns': 1e-9, 'ps': 1e-12, 'us': 1e-6}, 'time_unit', path)
        slew = None if slew_ns is None else slew_ns * 1e-9 / seconds
        for cell in library.find('cell'):
            name = cell.args[0]
            pins, clock = {}, None
            for pin in cell.find('pin') + cell.find('bus'):
                pins[pin.args[0]] = pin.attrs.get('direction', '')
                if pin.kind == 'pin' and pin.attrs.get('clock') == 'true':
                    clock = pin
            entry = {'memory': bool(cell.find('memory')), 'pins': pins, 'lib': Path(path).name,
                     'clock': None, 'rise_j': 0.0, 'fall_j': 0.0}
            if entry['memory']:
                if clock is None:
                    clock = next((p for p in cell.find('pin') if p.args[0] == 'clk'), None)
                if clock is None:
                    fail(f'{path}: memory {name} has no clock pin')
                entry['clock'] = clock.args[0]
                powers = clock.find('internal_power')
                if len(powers) > 1 or any('when' in p.attrs or 'related_pin' in p.attrs for p in powers):
                    fail(f'{path}: {name}/{clock.args[0]} has conditional internal power, which this script does not weigh')
                for power in powers:
                    for edge in ('rise', 'fall'):
                        tables = power.find(f'{edge}_power')
                        if tables:
                            energy = energy_at(tables[0], slew, path, f'{name}/{clock.args[0]} {edge}_power')
                            entry[f'{edge}_j'] = energy * volts * farads
            cells[name] = entry
    return cells


# ---------------------------------------------------------------- netlist

V_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


def read_netlist(path, top):
    text = read_text(path, 'the netlist')
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    tokens = [t[1:] if t.startswith('\\') else re.sub(r'\s+', '', t) for t in V_TOKEN.findall(text)]
    modules, i = {}, 0
    while i < len(tokens):
        if tokens[i] != 'module':
            i += 1
            continue
        name = tokens[i + 1]
        instances, inputs, outputs = {}, set(), set()
        while tokens[i] != ';':
            i += 1
        i += 1
        while i < len(tokens) and tokens[i] != 'endmodule':
            word = tokens[i]
            if word in ('input', 'output', 'inout', 'wire', 'reg', 'tri', 'supply0', 'supply1'):
                j = i + 1
                while tokens[j] != ';':
                    j += 1
                declared = [t for t in tokens[i + 1:j] if re.match(r'^[A-Za-z_]', t)]
                if word == 'input':
                    inputs.update(declared)
                elif word == 'output':
                    outputs.update(declared)
                i = j + 1
            elif word == 'assign':
                j = i
                while tokens[j] != ';':
                    j += 1
                if j - i != 4 or tokens[i + 2] != '=':
                    fail(f'{path}: cannot parse an assign in module {name}')
                instances[f'assign {tokens[i + 1]}'] = ('assign', {'Y': tokens[i + 1], 'A': tokens[i + 3]})
                i = j + 1
            else:
                cell, i = word, i + 1
                if tokens[i] == '#':
                    depth, i = 0, i + 1
                    while True:
                        depth += {'(': 1, ')': -1}.get(tokens[i], 0)
                        i += 1
                        if depth == 0:
                            break
                inst = tokens[i]
                if tokens[i + 1] != '(':
                    fail(f'{path}: cannot parse the instance {inst} of {cell}')
                i += 2
                pins = {}
                while tokens[i] != ')':
                    if tokens[i] == ',':
                        i += 1
                        continue
                    if tokens[i] != '.':
                        fail(f'{path}: cannot parse the connections of {inst} (positional?)')
                    pin = tokens[i + 1]
                    if tokens[i + 2] != '(':
                        fail(f'{path}: cannot parse pin {pin} of {inst}')
                    j, depth, value = i + 3, 1, []
                    while True:
                        depth += {'(': 1, ')': -1}.get(tokens[j], 0)
                        if depth == 0:
                            break
                        value.append(tokens[j])
                        j += 1
                    pins[pin] = value[0] if len(value) == 1 else None   # scalar nets only
                    i = j + 1
                if tokens[i + 1] != ';':
                    fail(f'{path}: cannot parse the end of instance {inst}')
                instances[inst] = (cell, pins)
                i += 2
        modules[name] = (instances, inputs, outputs)
        i += 1
    if top not in modules:
        fail(f'{path}: no module {top}')
    instances, inputs, outputs = modules[top]
    for inst, (cell, _) in instances.items():
        if cell in modules:
            fail(f'{path}: {top} is hierarchical ({inst} is a {cell}); a flat netlist is needed')
    return instances, inputs


class Connectivity:
    def __init__(self, instances, inputs, macros):
        self.instances, self.inputs = instances, inputs
        self.loads, self.drivers = {}, {}
        for inst, (cell, pins) in instances.items():
            directions = macros[cell]['pins'] if cell in macros else None
            for pin, net in pins.items():
                if net is None:
                    continue
                output = directions.get(pin) == 'output' if directions else pin in CELL_OUTPUTS
                if output:
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def source(self, net):
        """Follow a net back through buffers, inverters and clock gates: (first other driver, root)."""
        first, seen = None, set()
        while net not in seen:
            seen.add(net)
            if net in self.inputs:
                return first or ('port', net), net
            driver = self.drivers.get(net)
            if driver is None:
                return first or ('none', net), None
            inst, pin = driver
            cell, pins = self.instances[inst]
            if BUFFER.match(cell) or INVERTER.match(cell) or cell == 'assign':
                net = pins.get('A')
            elif CLOCK_GATE.match(cell):
                first = first or (cell, inst)
                net = pins.get('CLK')
            else:
                return first or (cell, inst), None
        return first or ('loop', net), None

    def reach(self, net, stop):
        """Instances whose clock pin the net reaches, directly or through buffers and inverters."""
        found, nets, seen = [], [net], set()
        while nets:
            net = nets.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for inst, pin in self.loads.get(net, []):
                cell, pins = self.instances[inst]
                if (BUFFER.match(cell) or INVERTER.match(cell) or cell == 'assign') and pin == 'A':
                    nets.append(pins.get('Y'))
                elif inst != stop:
                    found.append((inst, pin))
        return found


# ---------------------------------------------------------------- the breakdown

def activity_of(activity, inst, pin, what):
    key = f"{inst.replace('/', '.')}.{pin}"
    if key not in activity:
        fail(f'no activity line for {key} ({what})')
    return activity[key]


def block_power(cell, args, signoff, report):
    """A hardened block's own power_mw: --block CELL=DIR, the sibling folder, or the report's note."""
    folders = [Path(d) for c, d in (b.split('=', 1) for b in args.block) if c == cell]
    folders.append(signoff.parent / cell)
    for folder in folders:
        path = folder / 'report.json'
        if path.is_file():
            return read_report(path)['figures']['power_mw'], str(path)
    for note in report.get('checks', {}).get('power', {}).get('notes', []):
        match = re.search(rf'each {re.escape(cell)} counts with the ([0-9.]+) mW', str(note))
        if match:
            return float(match.group(1)), 'report.json note (rounded)'
    fail(f'no power for block {cell}: no {signoff.parent / cell}/report.json, no --block {cell}=DIR, no note')


def breakdown(args):
    signoff = Path(args.signoff)
    if not signoff.is_dir():
        fail(f'no sign-off folder {signoff}')
    report = read_report(signoff / 'report.json')
    figures = report['figures']
    power_mw = figures['power_mw']
    slew_ps = figures.get('clock_slew_ps')
    rows = read_instances(signoff / 'power' / 'instances.tsv')
    groups, clocks = read_clocks(signoff / 'power' / 'clocks.log')
    activity = read_activity(signoff / 'activity' / 'activity.tcl')
    libs = sorted((signoff / 'power').glob('macro*.lib'))
    macros = read_macros(libs, None if slew_ps is None else slew_ps / 1000.0)
    limits = Path(args.limits) if args.limits else Path(__file__).resolve().parent.parent / 'signoff' / f'{args.level}.limits.toml'
    fixed_mw = read_limits(limits)
    instances, inputs = read_netlist(signoff / 'layout' / 'final.v', args.level)
    net = Connectivity(instances, inputs, macros)

    sequential, clock_group = groups['sequential'], groups['clock']
    for inst in sequential | clock_group:
        if inst not in rows:
            fail(f'clocks.log names {inst}, which instances.tsv does not hold')
    used = {r[0] for r in rows.values()}
    if not libs and any(c in fixed_mw for c in used):
        fail(f'{signoff}/power has no macro*.lib for the macros it holds')

    names = ['SRAM clock pins', 'SRAM other', 'fixed SRAM estimate', 'blocks', 'flops', 'latches',
             'clock tree', 'clock gates', 'other logic', 'logic leakage']
    group = {n: [0, 0.0] for n in names}      # count, W

    def add(name, watts, count=1):
        group[name][0] += count
        group[name][1] += watts

    srams, gates, blocks, flops = [], [], [], {}
    clock_rate = {}
    for source, period, _ in clocks:
        rate = activity.get(source, (2.0 / period, 0.5))[0]
        clock_rate[source] = (rate / 2.0, period)   # rising edges/s
    for inst, (cell, internal, switching, leakage, total) in sorted(rows.items()):
        if cell in macros and macros[cell]['memory']:
            info = macros[cell]
            clk_rate, _ = activity_of(activity, inst, info['clock'], f'the clk pin of {cell}')
            if 'ce_in' not in info['pins']:
                fail(f'{cell} has no ce_in pin in {info["lib"]}')
            _, ce_probability = activity_of(activity, inst, 'ce_in', f'the ce_in pin of {cell}')
            rise_w, fall_w = info['rise_j'] * clk_rate / 2, info['fall_j'] * clk_rate / 2
            if rise_w + fall_w > internal * (1 + 1e-3) + 1e-9:
                fail(f'{inst}: its clk pin comes to {1e3 * (rise_w + fall_w):.4f} mW, more than the '
                     f'{1e3 * internal:.4f} mW internal power sign-off gives the instance')
            pins = instances.get(inst, (None, {}))[1]
            clk_net, ce_net = pins.get(info['clock']), pins.get('ce_in')
            if clk_net is None or ce_net is None:
                fail(f'{inst}: the netlist has no net on its {info["clock"]} or ce_in pin')
            (gate_cell, gate), root = net.source(clk_net)
            gate = gate if CLOCK_GATE.match(gate_cell) else '-'
            if root not in clock_rate:
                fail(f'{inst}: its {info["clock"]} net {clk_net} does not lead back to a clock of clocks.log')
            (driver_cell, driver), _ = net.source(ce_net)
            add('SRAM clock pins', rise_w + fall_w)
            add('SRAM other', total - rise_w - fall_w)
            fixed = fixed_mw.get(cell, 0.0) / 1e3
            if cell in fixed_mw:
                add('fixed SRAM estimate', fixed)
            srams.append({'inst': inst, 'cell': cell, 'clock': root,
                          'edges': clk_rate / 2 / clock_rate[root][0], 'access': ce_probability,
                          'rise_w': rise_w, 'fall_w': fall_w, 'other_w': total - rise_w - fall_w,
                          'fixed_w': fixed, 'ce_driver': driver_cell, 'gate': gate})
        elif cell in macros:
            own = total
            if total == 0.0:
                mw, origin = block_power(cell, args, signoff, report)
                own = mw / 1e3
            add('blocks', own)
            blocks.append({'inst': inst, 'cell': cell, 'w': own,
                           'origin': 'instances.tsv' if total else origin})
        else:
            dynamic, count = internal + switching, 0 if PHYSICAL.match(cell) else 1
            add('logic leakage', leakage, count)
            if CLOCK_GATE.match(cell):
                add('clock gates', dynamic)
                gates.append(inst)
            elif inst in sequential and FLOP.match(cell):
                add('flops', dynamic)
                flops[inst] = total
            elif inst in sequential:
                add('latches', dynamic)
            elif inst in clock_group:
                add('clock tree', dynamic)
            else:
                add('other logic', dynamic, count)
    for cell in fixed_mw:
        if cell in used and cell not in macros:
            fail(f'{cell} has a [power.macro_mw] figure but no Liberty among {signoff}/power/macro*.lib')

    # Each clock gate: the enable duty and the flops behind it
    gated, gate_rows = {}, []
    for inst in gates:
        cell, pins = instances.get(inst, (None, {}))
        if cell is None:
            fail(f'the netlist has no clock gate {inst}')
        _, probability = activity_of(activity, inst, 'ENA', 'the enable of a clock gate')
        reached = net.reach(pins.get('GCLK'), inst)
        behind = sorted({i for i, pin in reached if i in flops and pin == 'CLK'})
        for i in behind:
            gated.setdefault(i, inst)
        gates_behind = sum(1 for i, _ in reached if CLOCK_GATE.match(instances[i][0]))
        srams_behind = sum(1 for i, pin in reached if instances[i][0] in macros
                           and pin == macros[instances[i][0]]['clock'])
        gate_rows.append({'inst': inst, 'ena': probability, 'flops': len(behind),
                          'flops_w': sum(flops[i] for i in behind), 'own_w': rows[inst][4],
                          'nested': gates_behind, 'srams': srams_behind})
    gates = gate_rows
    ungated = [i for i in flops if i not in gated]

    if blocks and all(b['cell'].endswith('_slice') for b in blocks):
        group = {('slices' if n == 'blocks' else n): v for n, v in group.items()}
        names = list(group)
    total_w = sum(w for _, w in group.values())
    difference = total_w * 1e3 - power_mw
    checks = {
        'power_mw': (power_mw, total_w * 1e3),
        'macro_power_mw': (figures.get('macro_power_mw'), 1e3 * sum(group[n][1] for n in names[:4])),
        'sequential_power_mw': (figures.get('sequential_power_mw'),
                                1e3 * sum(rows[i][4] for i in sequential if rows[i][0] not in macros)),
        'clock_power_mw': (figures.get('clock_power_mw'),
                           1e3 * sum(rows[i][4] for i in clock_group if rows[i][0] not in macros)),
        'leakage_power_mw': (figures.get('leakage_power_mw'), 1e3 * sum(r[3] for r in rows.values())),
    }
    return {'signoff': signoff, 'level': args.level, 'power_mw': power_mw, 'group': group, 'names': names,
            'srams': srams, 'gates': gates, 'blocks': blocks, 'flops': flops, 'ungated': ungated,
            'difference': difference, 'checks': checks, 'clocks': clock_rate, 'limits': limits,
            'fixed_mw': fixed_mw, 'tsv_w': sum(r[4] for r in rows.values()), 'ok': abs(difference) <= TOLERANCE * power_mw}


# ---------------------------------------------------------------- output

def table(header, body):
    widths = [max(len(str(x)) for x in column) for column in zip(header, *body)]
    rule = '  '.join('=' * w for w in widths)
    line = lambda row: '  '.join(str(x).ljust(w) for x, w in zip(row, widths)).rstrip()
    return '\n'.join([rule, line(header), rule] + [line(r) for r in body] + [rule, ''])


def heading(text):
    return f'{text}\n{"-" * len(text)}\n'


def mw(watts):
    return f'{watts * 1e3:.2f}'


def notes(result):
    """A short note on how each group is made up."""
    srams, blocks, out = result['srams'], result['blocks'], {}
    if srams:
        kinds = {}
        for sram in srams:
            kinds.setdefault(sram['cell'], []).append(sram)
        each = {}
        for sram in srams:
            each.setdefault(mw(sram['rise_w'] + sram['fall_w']), []).append(sram)
        out['SRAM clock pins'] = ', '.join(f'{len(v)} x {k}' for k, v in sorted(each.items()))
        out['SRAM other'] = 'other pins, outputs, leakage'
        out['fixed SRAM estimate'] = ' + '.join(f'{len(v)} x {result["fixed_mw"][k]:.2f}'
                                                for k, v in sorted(kinds.items()) if k in result['fixed_mw'])
    if blocks:
        each = sorted({mw(b['w']) for b in blocks})
        out['slices'] = out['blocks'] = f'{len(blocks)} x {" / ".join(each)}, their own runs'
    gates = result['gates']
    if gates:
        out['clock gates'] = f'{len(gates)} ICG, {sum(g["flops"] for g in gates)} flops behind them'
    out['clock tree'] = 'clocks.log clock group less ICG'
    out['logic leakage'] = 'all standard cells'
    return out


def render(result):
    out = [f'power_breakdown.py: {result["level"]} from {result["signoff"]}', '']
    group, power_mw = result['group'], result['power_mw']
    total_w = sum(w for _, w in group.values())
    note = notes(result)
    body = [[n, c, mw(w), f'{100 * w * 1e3 / power_mw:.1f}', note.get(n, '')] for n, (c, w) in group.items() if c]
    body.append(['total', '', f'{total_w * 1e3:.2f}', f'{100 * total_w * 1e3 / power_mw:.1f}', ''])
    body.append(['report.json power_mw', '', f'{power_mw:.2f}', '100.0', ''])
    out += [heading('Power by group, mW'), table(['group', 'count', 'mW', '%', 'note'], body)]
    added = total_w - result['tsv_w']
    what = ' + '.join(n for n in ('fixed SRAM estimate', 'slices', 'blocks') if n in group and group[n][1]
                      and (n == 'fixed SRAM estimate' or any(b['origin'] != 'instances.tsv' for b in result['blocks'])))
    text = (f'power_mw {power_mw:.2f} = instances.tsv {result["tsv_w"] * 1e3:.2f}'
            + (f' + {what} {added * 1e3:.2f}' if what else '')
            + f'; the groups differ from it by {round(result["difference"], 3) + 0.0:+.3f} mW '
            f'({round(100 * result["difference"] / power_mw, 3) + 0.0:+.3f} %, at most 0.5 %). Standard-cell groups are '
            'internal + switching power; their leakage is the row logic leakage.')
    if result['srams']:
        text += (' SRAM rows include the SRAMs\' leakage. SRAM clock pins = rise energy x rising edges/s + '
                 'fall energy x falling edges/s, from the Liberty and the activity of each clk pin.')
    out += [text, '']
    check_rows = [[k, '-' if r is None else f'{r:.2f}', f'{g:.2f}'] for k, (r, g) in result['checks'].items()]
    out += ['Cross-check against report.json:', '', table(['figure', 'report.json', 'from the groups'], check_rows)]

    out.append(heading('SRAM instances'))
    if result['srams']:
        body = [[s['inst'], s['cell'], f'{s["edges"]:.3f}', f'{s["access"]:.3f}', mw(s['rise_w']), mw(s['fall_w']),
                 mw(s['rise_w'] + s['fall_w']), mw(s['other_w']), mw(s['fixed_w']), s['ce_driver'], s['gate']]
                for s in result['srams']]
        out.append(table(['instance', 'cell', 'clk edges/cycle', 'accesses/cycle', 'clk rise mW',
                          'clk fall mW', 'clk mW', 'other mW', 'fixed mW', 'ce_in from', 'clk gate'], body))
        out.append('clk edges/cycle: rising edges on the clk pin over rising edges of its clock '
                   f'({", ".join(sorted({s["clock"] for s in result["srams"]}))}); accesses/cycle: '
                   'static probability of the ce_in pin; ce_in from: the first cell behind buffers; clk gate: the '
                   'clock gate on the way to the clk pin, if any.\n')
    else:
        out.append('No SRAM macros at this level.\n')

    out.append(heading('Clock gates'))
    if result['gates']:
        body = [[g['inst'], f'{g["ena"]:.3f}', g['flops'], mw(g['flops_w']), g['srams']] for g in result['gates']]
        ungated = result['ungated']
        body.append(['(flops behind no gate)', '-', len(ungated), mw(sum(result['flops'][i] for i in ungated)), '-'])
        out.append(table(['clock gate', 'enable duty', 'flops', 'flops mW', 'SRAM clk pins'], body))
        out.append('enable duty: static probability of the ENA pin; flops: flip-flops whose CLK the GCLK '
                   'net reaches directly or through buffers; flops mW: their total power, leakage included; SRAM clk pins: '
                   'SRAM clock pins it reaches.\n')
    else:
        out.append('No clock gates (ICG*) at this level.\n')

    if result['blocks']:
        out.append(heading('Slices' if 'slices' in group else 'Blocks'))
        body = [[b['inst'], b['cell'], mw(b['w']), b['origin']] for b in result['blocks']]
        out.append(table(['instance', 'cell', 'mW', 'from'], body))
    return '\n'.join(out)


def write_tsv(result, path):
    lines = ['section\tname\tcell\tcount\tmw\tclk_edges_per_cycle\taccesses_per_cycle\tenable_duty\tflops\tflops_mw']
    for name, (count, watts) in result['group'].items():
        lines.append(f'group\t{name}\t\t{count}\t{watts * 1e3:.6f}\t\t\t\t\t')
    lines.append(f'group\treport.json power_mw\t\t\t{result["power_mw"]:.6f}\t\t\t\t\t')
    for s in result['srams']:
        lines.append(f'sram\t{s["inst"]}\t{s["cell"]}\t1\t{(s["rise_w"] + s["fall_w"]) * 1e3:.6f}\t'
                     f'{s["edges"]:.6f}\t{s["access"]:.6f}\t\t\t')
    for g in result['gates']:
        lines.append(f'clock_gate\t{g["inst"]}\t\t1\t{g["own_w"] * 1e3:.6f}\t\t\t{g["ena"]:.6f}\t'
                     f'{g["flops"]}\t{g["flops_w"] * 1e3:.6f}')
    for b in result['blocks']:
        lines.append(f'block\t{b["inst"]}\t{b["cell"]}\t1\t{b["w"] * 1e3:.6f}\t\t\t\t\t')
    Path(path).write_text('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--level', required=True, help='bimini_slice or bimini_top: the module of the netlist')
    parser.add_argument('--signoff', required=True, help='the sign-off folder of the level, signoff/<level>')
    parser.add_argument('--out', required=True, help='the reStructuredText file to write')
    parser.add_argument('--tsv', help='a machine-readable copy')
    parser.add_argument('--limits', help='the limits TOML with [power.macro_mw] (default: signoff/<level>.limits.toml)')
    parser.add_argument('--block', action='append', default=[], metavar='CELL=DIR',
                        help='the sign-off folder of a hardened block, for its power_mw (default: a sibling folder)')
    args = parser.parse_args()
    try:
        result = breakdown(args)
        Path(args.out).write_text(render(result))
        if args.tsv:
            write_tsv(result, args.tsv)
        if not result['ok']:
            fail(f'the groups add up to {result["power_mw"] + result["difference"]:.3f} mW, not power_mw '
                 f'{result["power_mw"]:.3f} mW within 0.5 %')
    except Failure as error:
        print(f'power_breakdown: {error}', file=sys.stderr)
        return 1
    except OSError as error:
        print(f'power_breakdown: {error}', file=sys.stderr)
        return 1
    print(f'power_breakdown: {args.level}: groups {result["power_mw"] + result["difference"]:.2f} mW, '
          f'power_mw {result["power_mw"]:.2f} mW, wrote {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
