#!/usr/bin/env python3
"""Register groups behind clock gates that a reference run lacks: for each,
its flops, its gate's enable duty, the power of its flops before and after
with the gate's own, and the hold buffer chains that end at its flops."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from hold_difference import clock_gates  # noqa: E402


def fail(message):
    sys.exit(f"gated_groups: {message}")


# A register's name without its cell suffix, and an entry of a generated gate
# block (g_hold[2].word[5]) as the array element that it was (hold[2][5])
def base_name(name):
    return re.sub(r"g_(\w+)\[(\d+)\]\.word", r"\1[\2]", name.split("$")[0])


def instance_power(folder):
    path = Path(folder) / "power" / "instances.tsv"
    if not path.exists():
        fail(f"{path}: missing")
    power = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if number == 1:
            continue
        if len(fields) != 6:
            fail(f"{path}:{number}: cannot parse")
        power[fields[0]] = float(fields[5]) * 1e3
        if "$" in fields[0]:
            power[base_name(fields[0])] = power[fields[0]]
    return power


def duties(folder):
    path = Path(folder) / "activity" / "activity.tcl"
    if not path.exists():
        fail(f"{path}: missing")
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    found = {}
    for line in open(path):
        match = pattern.match(line.strip())
        if match:
            found[match.group(1).replace("\\", "")] = float(match.group(3))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="the reference run's sign-off folder of the level")
    parser.add_argument("--after", required=True, help="this run's sign-off folder of the level")
    parser.add_argument("--before-netlist", required=True)
    parser.add_argument("--after-netlist", required=True)
    parser.add_argument("--hold", required=True, help="this run's table of flow/hold_buffers.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before_gates = set(g for g in clock_gates(args.before_netlist).values() if g)
    after = clock_gates(args.after_netlist)
    groups = {}
    for flop, gate in after.items():
        if gate and gate not in before_gates:
            groups.setdefault(gate, []).append(flop)
    if not groups:
        fail("no clock gate that the reference lacks drives a flop")
    power_before = instance_power(args.before)
    power_after = instance_power(args.after)
    duty = duties(args.after)

    chains = {}
    hold = Path(args.hold)
    if not hold.exists():
        fail(f"{hold}: missing")
    for line in open(hold):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "hold" and len(fields) >= 6:
            chains.setdefault(fields[5].split("|")[0].replace("\\", ""), 0)
            chains[fields[5].split("|")[0].replace("\\", "")] += 1

    rows = []
    for gate, flops in sorted(groups.items()):
        missing = [f for f in flops if base_name(f) not in power_before or f not in power_after]
        if missing:
            fail(f"{gate}: no power for {missing[0]} in one of the runs")
        enable = f"{gate}.ENA" if f"{gate}.ENA" in duty else f"{gate}/ENA"
        if enable not in duty:
            fail(f"{gate}: no activity on its ENA pin")
        before = sum(power_before[base_name(f)] for f in flops)
        gated = sum(power_after[f] for f in flops) + power_after.get(gate, 0.0)
        rows.append((gate.replace(".u_cell", ""), len(flops), duty[enable], before, gated,
                     sum(chains.get(f, 0) for f in flops)))

    width = max(len(r[0]) for r in rows)
    rule = " ".join(["=" * width, "=====", "======", "=========", "=========", "========", "======"])
    lines = [f"Register groups gated since the reference, written by flow/gated_groups.py from {args.after}", "",
             rule, f"{'gate':<{width}} {'flops':>5} {'duty':>6} {'before mW':>9} {'after mW':>9} {'saved mW':>8} {'chains':>6}", rule]
    for gate, count, enable, before, gated, held in rows:
        lines.append(f"{gate:<{width}} {count:5d} {enable:6.3f} {before:9.3f} {gated:9.3f} {before - gated:8.3f} {held:6d}")
    total = (sum(r[1] for r in rows), sum(r[3] for r in rows), sum(r[4] for r in rows), sum(r[5] for r in rows))
    lines.append(f"{'all':<{width}} {total[0]:5d} {'':6} {total[1]:9.3f} {total[2]:9.3f} {total[1] - total[2]:8.3f} {total[3]:6d}")
    lines += [rule, "",
              "duty: static probability of the gate's enable at the workload; before: the group's flops in the",
              "reference run; after: the same flops and the gate; chains: hold buffer chains that end at the",
              "group's flops in this run's router table."]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
