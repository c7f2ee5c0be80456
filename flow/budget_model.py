#!/usr/bin/env python3
"""Budget timing model of the slice: its timing view with every port arc set to the port's budget.

The top's layout reads this model in place of the slice's own view, so that its
repair holds the spine's side of each link to the slice's budget, and not only
the link in total. Pins, capacitances, transitions and the scan ports, which
carry nothing in the functional mode, stay as the view gives them. The clock
pin's tree arcs give the mean clock arrival at the slice's registers, which
the budgets count from, so that the top's tree meets them on average. For a port with budget B (-max) and b (-min),
mean clock arrival L at the slice's registers at this corner, period T and
uncertainties Us and Uh, the top then checks:

- input: setup constraint T - Us - L - B, hold constraint L + b - Uh, so that
  data arrives between L + b and L + B after the clock at the slice's pin;
- output: clock to output (L + T - Us - B) / late derate and (L + Uh - b) /
  early derate, so that data leaves as late and as early as the slice's
  constraints allow. The view's change of delay with load, counted from the
  slice's own output load, stays on top of the budget.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from budget_table import read_sdc  # noqa: E402

TABLE = re.compile(r"(?P<head>(?P<kind>cell_rise|cell_fall|rise_constraint|fall_constraint)\((?P<template>\w+)\)\s*\{\s*)"
                   r"values\((?P<values>[^;]*)\);", re.S)


def fail(message):
    sys.exit(f"budget model: {message}")


def numbers(text):
    rows = re.findall(r'"([^"]*)"', text)
    if not rows:
        fail(f"unread table values '{text[:60]}'")
    return [[float(value) for value in row.split(",")] for row in rows]


def table_text(rows):
    lines = ['"' + ",".join(f"{value:.2f}" for value in row) + '"' for row in rows]
    return "values(" + ",\\\n ".join(lines) + ");"


def interpolate(points, values, at):
    if at <= points[0]:
        low = 0
    elif at >= points[-1]:
        low = len(points) - 2
    else:
        low = max(i for i in range(len(points) - 1) if points[i] <= at)
    x0, x1 = points[low], points[low + 1]
    return values[low] + (values[low + 1] - values[low]) * (at - x0) / (x1 - x0)


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+);", body))
        indexes = {key: [float(v) for v in value.split(",")]
                   for key, value in re.findall(r'(index_\d)\("([^"]*)"\)', body)}
        found[match.group(1)] = (variables, indexes)
    return found


def blocks(text, keyword):
    """(start, end, name) of each 'keyword("name") { ... }' group, braces matched."""
    for match in re.finditer(r"(?<!\w)" + keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match.start(), index + 1, match.group(1)
                    break
        else:
            fail(f"unclosed {keyword} group {match.group(1)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--view", required=True, help="the slice's timing view at one corner")
    parser.add_argument("--sdc", required=True, help="the slice's functional constraints, with the budgets")
    parser.add_argument("--top-sdc", required=True, help="the top's constraints, for its derates")
    parser.add_argument("--arrival", required=True, help="mean clock arrival at the slice's registers (file of the views)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.view).read_text()
    arrival_text = Path(args.arrival).read_text().split()
    if len(arrival_text) != 2 or arrival_text[0] != "mean_clock_arrival_ps":
        fail(f"{args.arrival}: expected 'mean_clock_arrival_ps VALUE'")
    latency = float(arrival_text[1])

    derate = {}
    for side in ("early", "late"):
        found = re.findall(rf"^set_timing_derate -{side} ([0-9.]+)$", Path(args.top_sdc).read_text(), re.M)
        if len(found) != 1:
            fail(f"{args.top_sdc}: one plain -{side} derate expected, found {len(found)}")
        derate[side] = float(found[0])
    load = re.findall(r"^set_load ([0-9.]+) \[all_outputs\]$", Path(args.sdc).read_text(), re.M)
    if len(load) != 1:
        fail(f"{args.sdc}: one set_load on all outputs expected")
    own_load = float(load[0])

    shapes = templates(text)
    cells = list(blocks(text, "cell"))
    if len(cells) != 1:
        fail(f"{args.view} holds {len(cells)} cells")
    cell_start, cell_end, _ = cells[0]
    pins = list(blocks(text[cell_start:cell_end], "pin"))
    directions = {}
    for start, end, name in pins:
        body = text[cell_start + start:cell_start + end]
        direction = re.search(r"direction\s*:\s*(\w+);", body)
        if not direction:
            fail(f"pin {name} has no direction")
        directions[name] = direction.group(1)
    clock, delays = read_sdc(args.sdc, {name: d for name, d in directions.items() if name != "clk"})
    period, setup_margin, hold_margin = clock["period"], clock["setup"], clock["hold"]

    pieces = [text[:cell_start]]
    done = cell_start
    changed = 0
    kept = 0
    for start, end, name in pins:
        start += cell_start
        end += cell_start
        pieces.append(text[done:start])
        body = text[start:end]
        done = end
        if name == "clk":
            # The tree's arcs give the mean arrival, which the budgets count
            # from, so that the top's tree meets the slice's registers on average
            out = []
            at = 0
            count = 0
            for group_start, group_end, _ in blocks(body, "timing"):
                group = body[group_start:group_end]
                if re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path;", group):
                    group, found = TABLE.subn(lambda match: match.group("head") + table_text(
                        [[latency for _ in row] for row in numbers(match.group("values"))]), group)
                    count += found
                out += [body[at:group_start], group]
                at = group_end
            if count != 4:
                fail(f"the clock pin has {count} tree tables, not 4")
            pieces.append("".join(out) + body[at:])
            continue
        if name.startswith("scan_"):
            # Scan ports carry nothing in the functional mode
            pieces.append(body)
            kept += 1
            continue
        if (name, "max") not in delays or (name, "min") not in delays:
            fail(f"the slice's constraints give no budget for {name}")
        high, low = delays[(name, "max")], delays[(name, "min")]
        out = []
        at = 0
        for group_start, group_end, _ in blocks(body, "timing"):
            group = body[group_start:group_end]
            kind = re.search(r"timing_type\s*:\s*(\w+);", group)
            related = re.search(r'related_pin\s*:\s*"(\w+)";', group)
            if not kind or not related:
                fail(f"pin {name}: an arc without a type or a related pin")
            kind = kind.group(1)
            if related.group(1) != "clk":
                fail(f"pin {name}: unexpected {kind} arc from {related.group(1)}")
            early = "sdf_cond" in group
            if directions[name] == "input" and kind == "setup_rising":
                target = period - setup_margin - latency - high
            elif directions[name] == "input" and kind == "hold_rising":
                target = latency + low - hold_margin
            elif directions[name] == "output" and kind == "rising_edge":
                target = ((latency + hold_margin - low) / derate["early"] if early
                          else (latency + period - setup_margin - high) / derate["late"])
            else:
                fail(f"pin {name}: unexpected {directions[name]} arc {kind}")

            def rewrite(match):
                rows = numbers(match.group("values"))
                if match.group("kind").startswith("cell_"):
                    variables, indexes = shapes[match.group("template")]
                    if variables.get("variable_2") != "total_output_net_capacitance":
                        fail(f"pin {name}: template {match.group('template')} has no load index")
                    loads = indexes["index_2"]
                    rows = [[target + value - interpolate(loads, row, own_load) for value in row] for row in rows]
                else:
                    rows = [[target for _ in row] for row in rows]
                return match.group("head") + table_text(rows)

            group, count = TABLE.subn(rewrite, group)
            if count == 0:
                fail(f"pin {name}: {kind} arc without a table")
            out.append(body[at:group_start])
            out.append(group)
            at = group_end
            changed += 1
        out.append(body[at:])
        pieces.append("".join(out))
    pieces.append(text[done:])
    model = "".join(pieces)
    model = model.replace("library (", "/* Budget model written by flow/budget_model.py from the slice's view */\nlibrary (", 1)
    Path(args.out).write_text(model)
    print(f"budget model: {changed} arcs of {len(pins) - 1} pins set to the budgets, "
          f"{kept} scan pins kept as the view gives them, tree arcs at the mean clock arrival {latency:.1f} ps")


if __name__ == "__main__":
    main()
