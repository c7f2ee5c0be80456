#!/usr/bin/env python3
"""Slice port budgets against the flat timing of every instance, as a reStructuredText table."""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path


def fail(message):
    sys.exit(f"budget table: {message}")


def tokens(text):
    """Words of a Tcl command, with brackets and braces kept whole."""
    words = []
    word = ""
    depth = 0
    for char in text:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def port_set(word, variables, ports):
    """Ports that an SDC object argument names."""
    if word.startswith("$"):
        name = word[1:]
        if name not in variables:
            fail(f"the SDC's ${name} is not a port collection")
        return variables[name]
    match = re.fullmatch(r"\[get_ports \{?([^}\]]*)\}?\]", word)
    if match:
        patterns = match.group(1).split()
        return {port for port in ports if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)}
    if word == "[all_outputs]":
        return {port for port, direction in ports.items() if direction == "output"}
    if re.fullmatch(r"\[all_inputs( -no_clocks)?\]", word):
        return {port for port, direction in ports.items() if direction == "input"}
    fail(f"unread SDC object '{word}'")


def read_sdc(path, ports):
    """Clock figures and the delay of each port, by side, from a slice SDC."""
    clock = {}
    delays = {}
    variables = {}
    lines = Path(path).read_text().splitlines()
    for line in lines:
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = tokens(line)
        command = words[0]
        if command == "create_clock" and "-period" in words:
            clock["period"] = float(words[words.index("-period") + 1])
        elif command == "set_clock_uncertainty":
            for side in ("setup", "hold"):
                if f"-{side}" in words:
                    clock[side] = float(words[words.index(f"-{side}") + 1])
        elif command == "set" and len(words) == 3 and re.match(r"\[(all_inputs|all_outputs|get_ports)\b", words[2]):
            variables[words[1]] = port_set(words[2], variables, ports)
        elif command in ("set_input_delay", "set_output_delay"):
            direction = "input" if command == "set_input_delay" else "output"
            sides = [side for side in ("max", "min") if f"-{side}" in words]
            if not sides:
                fail(f"{path}: '{line}' gives neither -max nor -min")
            for side in sides:
                value = float(words[words.index(f"-{side}") + 1])
                for port in port_set(words[-1], variables, ports):
                    if ports[port] != direction:
                        fail(f"{path}: {command} names the {ports[port]} {port}")
                    delays[(port, side)] = value
    for key in ("period", "setup", "hold"):
        if key not in clock:
            fail(f"{path} gives no clock {key}")
    return clock, delays


def read_summary(path):
    if not path.is_file():
        fail(f"{path} is missing: run make flat-timing first")
    summary = {"clock_arrival": {}, "faults": []}
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        key, _, value = line.partition(" ")
        if key == "clock_arrival_ps":
            owner, mean, _count = value.split()
            summary["clock_arrival"][owner] = float(mean)
        elif key == "fault":
            summary["faults"].append(value)
        else:
            summary.setdefault(key, value)
    for key in ("verdict", "mode", "corner", "instances", "top_parasitics", "slice_parasitics"):
        if key not in summary:
            fail(f"{path} has no {key}")
    return summary


def read_pins(path):
    if not path.is_file():
        fail(f"{path} is missing: run make flat-timing first")
    rows = []
    header = None
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            continue
        if len(fields) != len(header):
            fail(f"{path}: unread line '{line}'")
        row = dict(zip(header, fields))
        for key in ("setup_slack", "hold_slack", "late_time", "early_time"):
            row[key] = None if row[key] == "-" else float(row[key])
        rows.append(row)
    if not rows:
        fail(f"{path} lists no pins")
    return rows


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def group_key(port, direction):
    return (base_name(port).split("_")[0], direction)


def margins(row, clock, delays, arrival):
    """Setup and hold margin of the spine's share at one pin, in ps.

    For an input, the slice's constraints let data arrive as late as the
    input delay's -max after the mean clock arrival, and as early as its
    -min. For an output they reserve the output delay's -max before the
    next edge and hold data -min after it, with the clock's uncertainty.
    """
    port = row["pin"]
    late = row["late_time"]
    early = row["early_time"]
    setup = hold = None
    if row["direction"] == "input":
        if late is not None and (port, "max") in delays:
            setup = arrival + delays[(port, "max")] - late
        if early is not None and (port, "min") in delays:
            hold = early - arrival - delays[(port, "min")]
    else:
        if late is not None and (port, "max") in delays:
            setup = late - (clock["period"] + arrival - clock["setup"] - delays[(port, "max")])
        if early is not None and (port, "min") in delays:
            hold = arrival + clock["hold"] - delays[(port, "min")] - early
    return setup, hold


def worst(entries):
    """The least value with where it was found, or None."""
    found = [entry for entry in entries if entry[0] is not None]
    return min(found, key=lambda entry: entry[0]) if found else None


def cell(entry):
    if entry is None:
        return "untimed"
    value, instance, corner = entry
    return f"{value:.1f} ({instance}, {corner})"


def budget_cell(ports, delays, direction):
    values = []
    for side in ("max", "min"):
        found = {delays.get((port, side)) for port in ports}
        if None in found or len(found) != 1:
            values.append("mixed" if len(found - {None}) > 1 else "none")
        else:
            values.append(f"{found.pop():g}")
    return " / ".join(values)


def group_label(ports):
    names = sorted({base_name(port) for port in ports}, key=lambda name: (name.endswith("valid") is False, name))
    if len(names) <= 2:
        return ", ".join(f"``{name}``" for name in names)
    return f"``{names[0].split('_')[0]}_*``"


def port_limits(config, mode):
    """The sign-off configuration's port bounds for a mode, as text."""
    lines = []
    for entry in config.get("timing", {}).get("port", []):
        if "modes" in entry and mode not in entry["modes"]:
            continue
        for side in ("input_ns", "output_ns"):
            if side in entry:
                low, high = entry[side]
                names = ", ".join(entry["name"]) if isinstance(entry["name"], list) else entry["name"]
                lines.append(f"{side.split('_')[0]} {low * 1000:g} to {high * 1000:g} ps ({names})")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the slice's sign-off configuration")
    parser.add_argument("--flat", required=True, help="folder of the flat timing runs")
    parser.add_argument("--runs", required=True, help="runs as MODE_CORNER, separated by spaces")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    config = tomllib.loads(Path(args.config).read_text())
    mode_sdc = {mode["name"]: mode["sdc"] for mode in config.get("mode", [])}
    flat = Path(args.flat)

    runs = {}
    for run in args.runs.split():
        mode, _, corner = run.partition("_")
        if mode not in mode_sdc:
            fail(f"the run {run} is of a mode that {args.config} does not name")
        summary = read_summary(flat / run / "summary.txt")
        if (summary["mode"], summary["corner"]) != (mode, corner):
            fail(f"{flat / run} holds the {summary['mode']} {summary['corner']} run")
        runs[run] = (mode, corner, summary, read_pins(flat / run / "pins.tsv"))

    text = [f".. Written by flow/budget_table.py from the flat timing runs in {args.flat}; do not edit.", ""]
    text += ["Slice port budgets against flat timing", "=======================================", ""]
    first = next(iter(runs.values()))[2]
    text += [
        "The top is timed flat with the slice's netlist and parasitics in each of "
        f"{', '.join(first['instances'].split())}, in each mode at the SS and FF corners "
        "with the top's constraints, the specification's derates and propagated clocks. "
        f"The parasitics are those of {first['top_parasitics']} and {first['slice_parasitics']}. "
        "Each row below is a slice port group of all instances. The budget is the "
        "input or output delay of the slice's constraints (max / min, ps). The flat slack "
        "is the worst of the paths through the group's pins. The margin is what the spine's side "
        "leaves of the budget, counted from the mean clock arrival at the instance's registers: "
        "negative where the top takes more than the slice's constraints allow. The wire inside the "
        "slice from a pin to its first or last cell counts against the spine. Each value names the "
        "instance and corner that set it.",
        "",
    ]

    negatives = []
    for mode in dict.fromkeys(mode for mode, _, _, _ in runs.values()):
        mode_runs = [run for run in runs.values() if run[0] == mode]
        ports = {row["pin"]: row["direction"] for row in mode_runs[0][3]}
        sdc_files = mode_sdc[mode] if isinstance(mode_sdc[mode], list) else [mode_sdc[mode]]
        clock = {}
        delays = {}
        for sdc in sdc_files:
            figures, found = read_sdc(sdc, ports)
            clock.update(figures)
            delays.update(found)

        groups = {}
        for port, direction in ports.items():
            groups.setdefault(group_key(port, direction), []).append(port)

        title = f"{mode} mode"
        text += [title, "-" * len(title), ""]
        verdicts = [f"{corner} {summary['verdict']}" + (f" ({'; '.join(summary['faults'])})" if summary["faults"] else "")
                    for _, corner, summary, _ in mode_runs]
        text += [f"Flat runs: {', '.join(verdicts)}. Bounds of the slice's sign-off configuration: "
                 f"{'; '.join(port_limits(config, mode)) or 'none'}. Clock: {clock['period']:g} ps, "
                 f"uncertainty {clock['setup']:g} ps setup and {clock['hold']:g} ps hold.", ""]
        text += [".. list-table::", "   :header-rows: 1", ""]
        header = ["ports", "dir", "bits", "budget (ps)", "flat setup slack", "setup margin",
                  "flat hold slack", "hold margin"]
        text += ["   * - " + header[0]] + [f"     - {name}" for name in header[1:]]

        for key in sorted(groups, key=lambda key: (key[0] != "rst", key[0], key[1])):
            members = set(groups[key])
            entries = {"setup": [], "hold": [], "setup_margin": [], "hold_margin": []}
            for _, corner, summary, rows in mode_runs:
                for row in rows:
                    if row["pin"] not in members:
                        continue
                    instance = row["instance"]
                    if instance not in summary["clock_arrival"]:
                        fail(f"the {mode} {corner} run gives no clock arrival for {instance}")
                    setup_margin, hold_margin = margins(row, clock, delays, summary["clock_arrival"][instance])
                    entries["setup"].append((row["setup_slack"], instance, corner))
                    entries["hold"].append((row["hold_slack"], instance, corner))
                    entries["setup_margin"].append((setup_margin, instance, corner))
                    entries["hold_margin"].append((hold_margin, instance, corner))
            worsts = {name: worst(values) for name, values in entries.items()}
            label = group_label(members)
            for name in ("setup_margin", "hold_margin"):
                if worsts[name] is not None and worsts[name][0] < 0:
                    negatives.append(f"{label} ({key[1]}, {mode}): {name.replace('_', ' ')} {cell(worsts[name])}")
            row_cells = [label, key[1], str(len(members)), budget_cell(members, delays, key[1]),
                         cell(worsts["setup"]), cell(worsts["setup_margin"]),
                         cell(worsts["hold"]), cell(worsts["hold_margin"])]
            text += ["   * - " + row_cells[0]] + [f"     - {value}" for value in row_cells[1:]]
        text.append("")

    if negatives:
        text += ["Port groups whose margin is negative:", ""] + [f"- {line}" for line in negatives]
    else:
        text += ["No port group has a negative margin."]
    text.append("")

    Path(args.out).write_text("\n".join(text))
    print(f"budget table written to {args.out}")
    for line in negatives:
        print(f"negative margin: {line}")


if __name__ == "__main__":
    main()
