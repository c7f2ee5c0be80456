#!/usr/bin/env python3
"""Hold buffers of one layout stage: their cells and area, their chains by the
kind of pin that each chain ends at, and the clock arrivals around the scan
hops, from the table that flow/hold_buffers.tcl writes."""

import argparse
import collections
import statistics
import sys

# Bins of capture minus launch clock arrival (ps)
BINS = [-1e9, -10, 0, 5, 10, 20, 30, 40, 1e9]


def bin_name(low, high):
    if low < -1e8:
        return f"< {high:g}"
    if high > 1e8:
        return f">= {low:g}"
    return f"{low:g} to {high:g}"


def histogram(values):
    counts = [0] * (len(BINS) - 1)
    for value in values:
        for index in range(len(BINS) - 1):
            if BINS[index] <= value < BINS[index + 1]:
                counts[index] += 1
                break
    return counts


def read_table(path):
    holds, scans, clocks, slacks = {}, [], {}, []
    header = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                header = line[1:].strip()
                continue
            # The database escapes brackets in names, the timer does not
            fields = line.replace("\\", "").split("\t")
            kind = fields[0]
            if kind == "hold" and len(fields) == 8:
                name, master, area, driver, loads, wire_kind, length = fields[1:]
                holds[name] = {
                    "master": master,
                    "area": float(area),
                    "driver": driver.split("|"),
                    "loads": [load.split("|") for load in loads.split(",") if load],
                    "wire": (wire_kind, float(length)),
                }
            elif kind == "scan" and len(fields) == 7:
                flop, launch, buffers, wire_kind, length, span = fields[1:]
                scans.append({
                    "flop": flop,
                    "launch": launch.split("|"),
                    "buffers": int(buffers),
                    "wire": (wire_kind, float(length)),
                    "span": float(span),
                })
            elif kind in ("register", "latch", "macro") and len(fields) == 7:
                name, master, clock, slow, fast, leaf = fields[1:]
                clocks[name] = {
                    "kind": kind,
                    "master": master,
                    "clock": clock,
                    "slow": None if slow == "-" else float(slow),
                    "fast": None if fast == "-" else float(fast),
                    "leaf": leaf,
                }
            elif kind == "hold_end" and len(fields) == 6:
                corner, pin, slack, skew, start = fields[1:]
                slacks.append({"corner": corner, "pin": pin, "slack": float(slack),
                               "skew": float(skew), "start": start})
            else:
                sys.exit(f"{path}:{number}: line not understood: {line[:120]}")
    if header is None:
        sys.exit(f"{path}: no header line")
    return header, holds, scans, clocks, slacks


def chains_of(holds):
    """Groups of hold buffers joined output to input, each with the pins
    outside the group that it drives"""
    chains = []
    for name, hold in sorted(holds.items()):
        if hold["driver"][0] in holds:
            continue
        members, ends, stack = [], [], [name]
        while stack:
            current = stack.pop()
            members.append(current)
            for load in holds[current]["loads"]:
                if load[0] in holds and load[1] == "A":
                    stack.append(load[0])
                else:
                    ends.append(load)
        chains.append({"head": name, "members": members, "ends": ends})
    return chains


def end_class(ends, clocks):
    pins = set()
    for inst, pin, master in ends:
        if pin == "SI":
            pins.add("SI")
        elif pin == "D" and inst in clocks and clocks[inst]["kind"] == "register":
            pins.add("D")
        elif pin == "port":
            pins.add("port")
        else:
            pins.add("other")
    if len(pins) == 1:
        return pins.pop()
    return "mixed"


def other_name(ends, clocks):
    names = set()
    for inst, pin, master in ends:
        if clocks.get(inst, {}).get("kind") == "macro":
            names.add(f"SRAM {pin.split('[')[0]}")
        elif master.startswith("SDF") or master.startswith("DFF"):
            names.add(f"register {pin}")
        elif master == "-":
            names.add("port")
        else:
            names.add(f"{master.split('_ASAP7')[0]} {pin}")
    return ", ".join(sorted(names))


def arrival_gap(launch, capture, clocks, corner):
    if launch not in clocks or capture not in clocks:
        return None
    a, b = clocks[launch], clocks[capture]
    if a["clock"] != b["clock"] or a[corner] is None or b[corner] is None:
        return None
    return b[corner] - a[corner]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="the .tsv that flow/hold_buffers.tcl wrote")
    parser.add_argument("--out", required=True, help="report to write")
    args = parser.parse_args()

    header, holds, scans, clocks, slacks = read_table(args.table)
    if not slacks:
        sys.exit(f"{args.table}: no hold checks in the table")
    registers = {n: c for n, c in clocks.items() if c["kind"] == "register"}
    if not registers or not scans:
        sys.exit(f"{args.table}: no registers or no scan inputs in the table")
    lines = [f"Hold buffers of {header}, written by flow/hold_buffers.py", ""]

    # Cells and area
    by_master = collections.Counter(h["master"] for h in holds.values())
    area = sum(h["area"] for h in holds.values())
    lines.append(f"hold buffers: {len(holds)}, {area:.1f} um2")
    for master, count in sorted(by_master.items()):
        master_area = sum(h["area"] for h in holds.values() if h["master"] == master)
        lines.append(f"  {master:<24} {count:6d} {master_area:9.1f} um2")
    lines.append("")

    # Chains by the pins they end at
    chains = chains_of(holds)
    in_chains = sum(len(c["members"]) for c in chains)
    if in_chains != len(holds):
        sys.exit(f"{args.table}: {len(holds) - in_chains} hold buffers lie in a loop or outside every chain")
    classes = collections.defaultdict(list)
    others = collections.Counter()
    for chain in chains:
        kind = end_class(chain["ends"], clocks)
        classes[kind].append(chain)
        if kind in ("other", "mixed", "port"):
            others[other_name(chain["ends"], clocks)] += 1
    lines.append(f"chains: {len(chains)}, {len(holds) / max(1, len(chains)):.2f} buffers a chain")
    lines.append(f"  {'ends at':<10} {'chains':>7} {'buffers':>8} {'area um2':>9} {'a chain':>8}")
    for kind in ("SI", "D", "other", "port", "mixed"):
        group = classes.get(kind, [])
        buffers = sum(len(c["members"]) for c in group)
        group_area = sum(holds[m]["area"] for c in group for m in c["members"])
        lines.append(f"  {kind:<10} {len(group):7d} {buffers:8d} {group_area:9.1f} "
                     f"{buffers / max(1, len(group)):8.2f}")
    if others:
        lines.append("  other, mixed and port ends by the cells they reach:")
        for name, count in others.most_common(12):
            lines.append(f"    {count:6d}  {name}")
    lines.append("")

    # Scan hops: the clock skew that each hold check on a scan input sees
    # between its launching and capturing register
    lines.append("scan hops (launching register to the next scan input): capture minus launch clock arrival as the hold "
                 "check sees it, derates and common path credit included, uncertainty not (ps)")
    ends = {(e["corner"], e["pin"]): e for e in slacks}
    hops = {"with": collections.defaultdict(list), "without": collections.defaultdict(list)}
    same_leaf = 0
    register_hops = 0
    untimed = []
    for scan in scans:
        capture = scan["flop"]
        found = {c: ends.get((c, f"{capture}/SI")) for c in ("slow", "fast")}
        if not all(found.values()):
            # A hop between clocks, behind a lockup latch, whose hold the
            # constraints take off
            untimed.append(capture)
            continue
        launch = found["fast"]["start"].rsplit("/", 1)[0]
        if launch not in registers:
            continue
        register_hops += 1
        if registers[launch]["leaf"] == clocks[capture]["leaf"]:
            same_leaf += 1
        group = "with" if scan["buffers"] else "without"
        for corner in ("slow", "fast"):
            hops[group][corner].append(found[corner]["skew"])
    lines.append(f"  register to register hops: {register_hops}, on one clock leaf {same_leaf}, "
                 f"with hold buffers {len(hops['with']['fast'])}")
    lines.append(f"  scan inputs without a hold check (a hop between clocks): {len(untimed)}"
                 + (f", {', '.join(untimed[:3])}" if untimed else ""))
    columns = [bin_name(BINS[i], BINS[i + 1]) for i in range(len(BINS) - 1)]
    lines.append("  " + f"{'':<24}" + "".join(f"{c:>11}" for c in columns) + f"{'mean':>8}")
    for group in ("without", "with"):
        for corner in ("slow", "fast"):
            values = hops[group][corner]
            if not values:
                continue
            label = f"{group} buffers, {corner}"
            lines.append("  " + f"{label:<24}" + "".join(f"{n:11d}" for n in histogram(values))
                         + f"{statistics.mean(values):8.1f}")
    buffers_on_scan = sum(s["buffers"] for s in scans)
    wire_kinds = {s["wire"][0] for s in scans}
    wire = sum(s["wire"][1] for s in scans)
    span = sum(s["span"] for s in scans)
    lines.append(f"  hold buffers on scan inputs: {buffers_on_scan}")
    lines.append(f"  wire of the nets from each launching pin to its scan input "
                 f"({'/'.join(sorted(wire_kinds))}): {wire:.0f} um")
    lines.append(f"  distance from each launching pin to its scan input: {span:.0f} um in all, "
                 f"{span / len(scans):.1f} um a hop")
    lines.append("")

    # Clock arrivals
    lines.append("clock arrival, midway between early and late (ps)")
    for clock in sorted({c["clock"] for c in clocks.values() if c["clock"] != "-"}):
        for kind in ("register", "macro"):
            for corner in ("slow", "fast"):
                values = [c[corner] for c in clocks.values()
                          if c["kind"] == kind and c["clock"] == clock and c[corner] is not None]
                if not values:
                    continue
                lines.append(f"  {clock:<8} {kind + 's':<10} {corner:<5} {len(values):6d} pins, min {min(values):6.1f} "
                             f"mean {statistics.mean(values):6.1f} max {max(values):6.1f} "
                             f"spread {max(values) - min(values):6.1f}")
    leaves = collections.defaultdict(list)
    for name, register in registers.items():
        leaves[register["leaf"]].append(register)
    lines.append(f"  register clock leaves: {len(leaves)}")
    lines.append("")

    # Hold slack by kind of end
    lines.append("hold slack by corner and kind of end (ps)")
    for corner in ("slow", "fast"):
        for kind, test in (("scan inputs", lambda p: p.endswith("/SI")),
                           ("other ends", lambda p: not p.endswith("/SI"))):
            values = [e["slack"] for e in slacks if e["corner"] == corner and test(e["pin"])]
            if not values:
                lines.append(f"  {corner:<5} {kind:<12} none")
                continue
            lines.append(f"  {corner:<5} {kind:<12} {len(values):6d} ends, worst {min(values):6.1f}, "
                         f"under 0: {sum(v < 0 for v in values)}, under 5: {sum(v < 5 for v in values)}, "
                         f"under 20: {sum(v < 20 for v in values)}")

    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
