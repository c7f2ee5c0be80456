#!/usr/bin/env python3
"""Hold slack of one level as the router reads it against sign-off's reading
and, inside the slices, against flat timing's, end by end and by path class.
The router's figures come from a table of flow/hold_buffers.tcl, sign-off's
from its timing runs at the fast corner, flat timing's from a list of hold
ends that flow/flat_timing.tcl writes where FLAT_HOLD_ENDS names a file."""

import argparse
import collections
import sys
from pathlib import Path


def router_ends(path):
    ends = {}
    for line in open(path):
        fields = line.rstrip("\n").replace("\\", "").split("\t")
        if fields[0] == "hold_end" and fields[1] == "fast":
            ends[fields[2]] = (float(fields[3]), fields[5])
    if not ends:
        sys.exit(f"{path}: no hold ends at the fast corner")
    return ends


def signoff_ends(folder):
    ends = {}
    for mode in ("func", "shift"):
        path = Path(folder) / "timing" / mode / "FF" / "sta.tsv"
        if not path.exists():
            sys.exit(f"{path}: missing")
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "min", "hold"]:
                slack = float(fields[4]) * 1000
                ends[fields[5]] = min(ends.get(fields[5], 1e9), slack)
    if not ends:
        sys.exit(f"{folder}: no hold ends in sign-off's timing runs")
    return ends


def clock_gates(netlist):
    """The clock gate (or none) above each instance's clock pin, from a flat netlist."""
    sys.path.insert(0, str(Path(__file__).parent))
    from check_memory_gates import read_netlist, trace
    instances, drivers, aliases = read_netlist(netlist)
    gates = {}
    for name, (master, pins) in instances.items():
        if "CLK" in pins and not master.startswith("ICG"):
            gate = None
            net = pins["CLK"]
            while True:
                driver, net, _ = trace(net, instances, drivers, aliases, ["BUF*", "CKBUF*"])
                if driver is None or not instances[driver][0].startswith("ICG"):
                    break
                gate = gate or driver
                net = instances[driver][1].get("CLK", "")
            gates[name] = gate
    return gates


def path_class(end, start, gates=None):
    if end.endswith("/SI"):
        return "scan inputs"
    if "/" not in start:
        return "from the ports"
    if "/" not in end:
        return "to the ports"
    if gates is not None:
        launch = gates.get(start.rsplit("/", 1)[0], "")
        capture = gates.get(end.rsplit("/", 1)[0], "")
        if "" not in (launch, capture) and launch != capture:
            return "across gates"
    return "inside"


def summary(label, differences, near):
    values = sorted(d for d, _ in differences)
    close = sorted(d for d, s in differences if s < near)
    line = (f"  {label:<16} {len(values):6d} ends, difference min {values[0]:7.2f} mean "
            f"{sum(values) / len(values):6.2f} max {values[-1]:7.2f}")
    if close:
        line += f"; {len(close)} ends under {near:g} ps at sign-off, max {close[-1]:6.2f}"
    return line


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--router", required=True, help="table of flow/hold_buffers.tcl")
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
    parser.add_argument("--flat", help="flat timing's hold ends at FF, for a slice")
    parser.add_argument("--netlist", help="the level's flat netlist: ends between registers behind different clock gates count apart")
    parser.add_argument("--near", type=float, default=30.0, help="sign-off slack (ps) under which ends count as near")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    router = router_ends(args.router)
    signoff = signoff_ends(args.signoff)
    gates = clock_gates(args.netlist) if args.netlist else None
    lines = [f"Hold at FF, router against sign-off, written by flow/hold_difference.py",
             f"router: {args.router}", f"sign-off: {args.signoff}", "",
             "router minus sign-off (ps), by class of path"]
    classes = collections.defaultdict(list)
    for end, (slack, start) in router.items():
        if end in signoff:
            classes[path_class(end, start, gates)].append((slack - signoff[end], signoff[end]))
    if not classes:
        sys.exit("no end is common to the router's table and sign-off")
    for name in ("scan inputs", "inside", "across gates", "from the ports", "to the ports"):
        if classes.get(name):
            lines.append(summary(name, classes[name], args.near))

    if args.flat:
        lines += ["", "flat timing minus the slice's sign-off (ps), by instance and class of path"]
        flat = collections.defaultdict(dict)
        for line in open(args.flat):
            end, slack, start = line.rstrip("\n").split("\t")
            if "/" in end and end.startswith("u_slice_"):
                instance, rest = end.split("/", 1)
                flat[instance][rest] = (float(slack), start)
        if not flat:
            sys.exit(f"{args.flat}: no hold end inside a slice")
        for instance in sorted(flat):
            groups = collections.defaultdict(list)
            for end, (slack, start) in flat[instance].items():
                if end not in signoff:
                    continue
                inside = start.startswith(instance + "/")
                name = ("scan inputs" if end.endswith("/SI") else "other ends") + (" inside" if inside else " from the spine")
                groups[name].append((slack - signoff[end], signoff[end]))
            for name in sorted(groups):
                lines.append(f"{instance} " + summary(name, groups[name], args.near).strip())

    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
