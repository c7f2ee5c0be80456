#!/usr/bin/env python3
"""Delay, area and delay per area of the buffers that hold repair may use, from
the kit's Liberty at one corner, for a given input slew and load."""

import argparse
import bisect
import gzip
import re
import sys

CELLS = ["BUFx2", "BUFx3", "BUFx4", "HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67"]


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_body(text, name):
    start = text.find(f"cell ({name})")
    if start < 0:
        sys.exit(f"no cell {name} in the library")
    end = text.find("\n  cell (", start + 10)
    return text[start:end if end > 0 else len(text)]


def table(body, kind):
    match = re.search(kind + r' \(\w+\) \{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);\s*values \((.*?)\);',
                      body, re.S)
    if not match:
        sys.exit(f"no {kind} table")
    slews = [float(v) for v in match.group(1).split(",")]
    loads = [float(v) for v in match.group(2).split(",")]
    rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
    return slews, loads, rows


def interpolate(slews, loads, rows, slew, load):
    def bracket(points, value):
        high = max(1, min(len(points) - 1, bisect.bisect_left(points, value)))
        return high - 1, high, (value - points[high - 1]) / (points[high] - points[high - 1])
    a, b, t = bracket(slews, slew)
    c, d, u = bracket(loads, load)
    first = rows[a][c] * (1 - u) + rows[a][d] * u
    second = rows[b][c] * (1 - u) + rows[b][d] * u
    return first * (1 - t) + second * t


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", required=True, help="the kit's INVBUF library at one corner")
    parser.add_argument("--suffix", default="_ASAP7_75t_R")
    parser.add_argument("--slew", type=float, default=10.0, help="input slew (ps)")
    parser.add_argument("--load", type=float, default=2.0, help="load (fF)")
    args = parser.parse_args()

    text = read(args.lib)
    print(f"# written by flow/hold_cells.py: {args.lib}, input slew {args.slew:g} ps, load {args.load:g} fF")
    print(f"{'cell':<22} {'area um2':>9} {'input fF':>9} {'delay ps':>9} {'ps/um2':>8}")
    for name in CELLS:
        body = cell_body(text, name + args.suffix)
        area = float(re.search(r"area : ([0-9.]+)", body).group(1))
        capacitance = float(re.search(r"pin \(A\).*?capacitance : ([0-9.]+)", body, re.S).group(1))
        delay = (interpolate(*table(body, "cell_rise"), args.slew, args.load)
                 + interpolate(*table(body, "cell_fall"), args.slew, args.load)) / 2
        print(f"{name + args.suffix:<22} {area:9.4f} {capacitance:9.3f} {delay:9.2f} {delay / area:8.1f}")


if __name__ == "__main__":
    main()
