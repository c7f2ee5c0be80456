#!/usr/bin/env python3
"""Slice port budgets against the flat timing of every instance, as a reStructuredText page."""

import argparse
import filecmp
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

CORE_CLOCK = "clk"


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
        return {port for port in ports
                if any(fnmatch.fnmatchcase(port, pattern) or fnmatch.fnmatchcase(base_name(port), pattern)
                       for pattern in patterns)}
    if word == "[all_outputs]":
        return {port for port, direction in ports.items() if direction == "output"}
    if re.fullmatch(r"\[all_inputs( -no_clocks)?\]", word):
        return {port for port, direction in ports.items() if direction == "input"}
    fail(f"unread SDC object '{word}'")


def read_sdc(path, ports):
    """Core clock figures and the delay of each port, by side, from a slice SDC."""
    clock = {}
    delays = {}
    variables = {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = tokens(line)
        command = words[0]
        if command == "create_clock":
            if words[words.index("-name") + 1] != CORE_CLOCK:
                fail(f"{path}: a clock other than {CORE_CLOCK}")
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
    for key in ("verdict", "mode", "corner", "instances", "top_parasitics", "slice_parasitics", "setup_worst_ps",
                "hold_worst_ps"):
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


def group_name(port):
    """A bus is one row, and so is the slice's configuration."""
    name = base_name(port)
    return "cfg_*" if name.startswith("cfg_") else name


def margins(row, clock, delays, arrival):
    """Setup and hold margin of the spine's side at one pin, in ps.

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
        if late is not None:
            setup = arrival + delays[(port, "max")] - late
        if early is not None:
            hold = early - arrival - delays[(port, "min")]
    else:
        if late is not None:
            setup = late - (clock["period"] + arrival - clock["setup"] - delays[(port, "max")])
        if early is not None:
            hold = arrival + clock["hold"] - delays[(port, "min")] - early
    return setup, hold


def least(entries):
    """The least (value, where) entry, or None."""
    found = [entry for entry in entries if entry[0] is not None]
    return min(found, key=lambda entry: entry[0]) if found else None


def number(entry):
    return "-" if entry is None else f"{entry[0]:+.1f}"


def located(entry):
    return "-" if entry is None else f"{entry[0]:+.1f} ({entry[1]})"


def budget_text(ports, delays):
    values = []
    for side in ("max", "min"):
        found = {delays.get((port, side)) for port in ports}
        if None in found:
            fail(f"the slice's constraints give no -{side} delay for some of {sorted(ports)[:3]}")
        values.append("/".join(f"{value:g}" for value in sorted(found)))
    return " / ".join(values)


def port_limits(config, mode):
    """The sign-off configuration's port bounds for a mode, as text."""
    lines = []
    for entry in config.get("timing", {}).get("port", []):
        if "modes" in entry and mode not in entry["modes"]:
            continue
        for side in ("input_ns", "output_ns"):
            if side in entry:
                low, high = entry[side]
                lines.append(f"{side.split('_')[0]}s {low * 1000:g} to {high * 1000:g} ps")
    return ", ".join(lines) or "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the slice's sign-off configuration")
    parser.add_argument("--flat", required=True, help="folder of the flat timing runs")
    parser.add_argument("--runs", required=True, help="runs as MODE_CORNER, separated by spaces")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", help="one-page summary of the main mode, a row a port group")
    parser.add_argument("--run-name", default="", help="the run that the summary names")
    args = parser.parse_args()

    config = tomllib.loads(Path(args.config).read_text())
    mode_sdc = {mode["name"]: mode["sdc"] for mode in config.get("mode", [])}
    flat = Path(args.flat)

    runs = []
    for run in args.runs.split():
        mode, _, corner = run.partition("_")
        if mode not in mode_sdc:
            fail(f"the run {run} is of a mode that {args.config} does not name")
        summary = read_summary(flat / run / "summary.txt")
        if (summary["mode"], summary["corner"]) != (mode, corner):
            fail(f"{flat / run} holds the {summary['mode']} {summary['corner']} run")
        runs.append((mode, corner, summary, read_pins(flat / run / "pins.tsv")))

    instances = runs[0][2]["instances"].split()
    corners = list(dict.fromkeys(corner for _, corner, _, _ in runs))
    sources = {(summary["top_parasitics"], summary["slice_parasitics"]) for _, _, summary, _ in runs}
    for path in {path for source in sources for path in source}:
        if not Path(path).is_file():
            fail(f"{path}, which a run read, is gone")
    first = sorted(sources)[0]
    if all(filecmp.cmp(first[level], other[level], shallow=False) for other in sources for level in (0, 1)):
        parasitics = (f"All runs read one extraction of each level ({', '.join(first)}, or files of the same "
                      f"content): the same wire RC serves {' and '.join(corners)}.")
    else:
        parasitics = "Each corner reads its own extraction: " + "; ".join(
            f"{mode} {corner}: {summary['top_parasitics']}, {summary['slice_parasitics']}"
            for mode, corner, summary, _ in runs) + "."

    text = [f".. Written by flow/budget_table.py from the flat timing runs in {args.flat}; do not edit.", ""]
    title = "Slice port budgets against flat timing"
    text += [title, "=" * len(title), ""]
    text += [
        f"The top is timed flat, with the slice's netlist and parasitics in {', '.join(instances)}, "
        f"at {' and '.join(corners)} in each mode, with the top's constraints and propagated clocks. "
        f"{parasitics}",
        "",
        "One row is a slice port, a bus or the configuration. The budget is the slice's input or "
        "output delay (-max / -min, ps), counted from the mean clock arrival at the instance's registers. "
        f"In {next(iter(mode_sdc))} mode each instance column gives the flat setup / hold slack of the paths through its pins and, below it "
        "in brackets, the setup / hold margin, each the worst of the bits and corners. The margin is what "
        "the spine's side leaves of the budget: negative where the top takes more than the slice's "
        "constraints allow, whatever the slack. The wire inside the slice from a pin to its first or last "
        "cell counts against the spine. A dash marks a port with no timed path.",
        "",
    ]

    misses = []
    other_clocks = set()
    summary_rows = []
    for mode in dict.fromkeys(mode for mode, _, _, _ in runs):
        # The main mode's table gives every instance; the others only the worst
        shown = instances if mode == next(iter(mode_sdc)) else []
        mode_runs = [run for run in runs if run[0] == mode]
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
            groups.setdefault((group_name(port), direction), []).append(port)

        heading = f"{mode} mode"
        text += [heading, "-" * len(heading), ""]
        verdicts = "; ".join(
            f"{corner} setup {float(summary['setup_worst_ps']):+.1f} ps, hold {float(summary['hold_worst_ps']):+.1f} ps"
            + (f" ({', '.join(summary['faults'])})" if summary["faults"] else "")
            for _, corner, summary, _ in mode_runs)
        arrivals = "; ".join(
            f"{corner} " + ", ".join(f"{owner} {mean:.1f}" for owner, mean in summary["clock_arrival"].items())
            for _, corner, summary, _ in mode_runs)
        text += [f"Whole design: {verdicts}. Mean clock arrival (ps): {arrivals}. Clock {clock['period']:g} ps, "
                 f"uncertainty {clock['setup']:g} ps setup and {clock['hold']:g} ps hold; bounds of the slice's "
                 f"sign-off configuration: {port_limits(config, mode)}.", ""]
        header = ["port", "dir", "bits", "budget", *shown, "worst setup slack", "worst hold slack",
                  "worst margin, setup / hold"]
        text += [".. list-table::", "   :header-rows: 1", ""]
        text += ["   * - " + header[0]] + [f"     - {name}" for name in header[1:]]

        for key in sorted(groups, key=lambda key: (key[0] != "rst_n", key[0].startswith("scan"), key[0], key[1])):
            name, direction = key
            members = set(groups[key])
            per_instance = {instance: {"setup": [], "hold": [], "setup_margin": [], "hold_margin": []}
                            for instance in instances}
            worst = {"setup": [], "hold": [], "setup_margin": [], "hold_margin": []}
            timed = set()
            for _, corner, summary, rows in mode_runs:
                for row in rows:
                    if row["pin"] not in members:
                        continue
                    instance = row["instance"]
                    where = f"{instance}, {corner}"
                    for side in ("setup", "hold"):
                        per_instance[instance][side].append((row[f"{side}_slack"], where))
                        worst[side].append((row[f"{side}_slack"], where))
                    if row["setup_slack"] is not None or row["hold_slack"] is not None:
                        timed.add(row["pin"])
                    if instance not in summary["clock_arrival"]:
                        fail(f"the {mode} {corner} run gives no clock arrival for {instance}")
                    if row["clocks"] in ("-", CORE_CLOCK):
                        setup_margin, hold_margin = margins(row, clock, delays, summary["clock_arrival"][instance])
                    else:
                        # data of another clock has no place in a budget of the core clock
                        setup_margin = hold_margin = None
                        other_clocks.add(f"{name} ({direction}, {mode}): data of {row['clocks']}, no margin counted")
                    for side, margin in (("setup_margin", setup_margin), ("hold_margin", hold_margin)):
                        per_instance[instance][side].append((margin, where))
                        worst[side].append((margin, where))
            least_of = {side: least(values) for side, values in worst.items()}
            label = f"``{name}``"
            bits = str(len(members)) if len(timed) == len(members) else f"{len(members)} ({len(members) - len(timed)} untimed)"
            cells = [label, "in" if direction == "input" else "out", bits, budget_text(members, delays)]
            for instance in shown:
                slacks = per_instance[instance]
                cells.append(f"| {number(least(slacks['setup']))} / {number(least(slacks['hold']))}\n"
                             f"       | ({number(least(slacks['setup_margin']))} / {number(least(slacks['hold_margin']))})")
            cells += [located(least_of["setup"]), located(least_of["hold"]),
                      f"{located(least_of['setup_margin'])} / {located(least_of['hold_margin'])}"]
            text += ["   * - " + cells[0]] + [f"     - {value}" for value in cells[1:]]
            if shown and least_of["setup_margin"] is not None:
                budget = max(delays[(port, "max")] for port in members)
                summary_rows.append([label, cells[1], budget_text(members, delays),
                                     located((budget - least_of["setup_margin"][0], least_of["setup_margin"][1]))
                                     if len({delays[(port, "max")] for port in members}) == 1 else
                                     f"margin {located(least_of['setup_margin'])}",
                                     located(least_of["setup"]), located(least_of["hold"]),
                                     located(least_of["hold_margin"])])
            for side in ("setup", "hold"):
                for kind, entry in ((f"{side} slack", least_of[side]), (f"{side} margin", least_of[f"{side}_margin"])):
                    if entry is not None and entry[0] < 0:
                        misses.append(f"{name} ({direction}, {mode}): {kind} {located(entry)}")
        text.append("")

    if misses:
        text += ["Ports with a negative slack or margin:", ""] + [f"- {line}" for line in misses]
    else:
        text += ["No port has a negative slack or margin."]
    if other_clocks:
        text += ["", "Ports whose margin is not counted:", ""] + [f"- {line}" for line in sorted(other_clocks)]
    text.append("")

    Path(args.out).write_text("\n".join(text))
    print(f"budget table written to {args.out}")
    if args.summary:
        page = [f".. Written by flow/budget_table.py from the flat timing runs in {args.flat}; do not edit.", "",
                "Slice port budgets, one page", "============================", "",
                f"Flat timing of the top{' of run ' + args.run_name if args.run_name else ''}, functional mode at "
                f"{' and '.join(corners)}, over the four instances. The budget is the slice's input or output delay "
                "(-max / -min, ps) from the mean clock arrival at the instance's registers. The spine's share is "
                "the worst over the instances and bits, counted like the budget; for a group whose bits have "
                "two budgets the least margin stands in its place. The full table is in the run's budget table.",
                "", ".. list-table::", "   :header-rows: 1", ""]
        head = ["port", "dir", "budget", "worst spine share", "worst flat setup slack", "worst flat hold slack",
                "least hold margin"]
        page += ["   * - " + head[0]] + [f"     - {value}" for value in head[1:]]
        for row in summary_rows:
            page += ["   * - " + row[0]] + [f"     - {value}" for value in row[1:]]
        page += ["", "No port has a negative slack or margin." if not misses else
                 "Ports with a negative slack or margin: " + "; ".join(misses) + ".", ""]
        Path(args.summary).write_text("\n".join(page))
        print(f"budget summary written to {args.summary}")
    for line in misses:
        print(f"negative: {line}")
    for line in sorted(other_clocks):
        print(f"not counted: {line}")
    if misses:
        fail(f"{len(misses)} port groups take more than their budget or miss timing")


if __name__ == "__main__":
    main()
