#!/usr/bin/env python3
"""Markers of one DRC rule at the top that lie on the supply bars of the SRAMs inside the slices.

The kit's SRAMs have no layout, so in the top's GDS the power vias that land
on their M4 supply bars stand alone. This check passes only when every marker
of the rule lies within such a bar, as the SRAM's LEF and the placements in
both DEFs give it.
"""
import argparse
import re
import sys
from pathlib import Path

TOLERANCE = 0.002


def fail(message):
    sys.exit(f"memory markers: {message}")


def supply_bars(lef_path, layer):
    text = Path(lef_path).read_text()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    if not size:
        fail(f"{lef_path} has no SIZE")
    bars = []
    for pin in re.finditer(r"PIN (VDD|VSS)\b(.*?)END \1", text, re.S):
        for shapes in re.finditer(r"LAYER %s ;(.*?)(?=LAYER|END)" % layer, pin.group(2), re.S):
            bars += [tuple(map(float, r)) for r in re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", shapes.group(1))]
    if not bars:
        fail(f"{lef_path} has no {layer} supply shapes")
    return (float(size.group(1)), float(size.group(2))), bars


def place(rect, orient, x, y, width, height):
    x0, y0, x1, y1 = rect
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "FN", "FS", "S"):
        fail(f"orientation {orient} is not handled")
    return (x0 + x, y0 + y, x1 + x, y1 + y)


def placements(def_path, master_pattern):
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = re.findall(r"^\s*- (\S+) (%s) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;" % master_pattern, text, re.M)
    return [(name, master, int(x) / units, int(y) / units, orient) for name, master, x, y, orient in found]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--violations", required=True, help="the sign-off deck's marker list")
    parser.add_argument("--rule", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-size", nargs=2, type=float, required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF of an SRAM")
    parser.add_argument("--layer", default="M4")
    args = parser.parse_args()

    masters = {Path(p).stem: supply_bars(p, args.layer) for p in args.lef}
    in_slice = []
    srams = placements(args.slice_def, "|".join(map(re.escape, masters)))
    if not srams:
        fail("no SRAM is placed in the slice")
    for _, master, x, y, orient in srams:
        (width, height), bars = masters[master]
        in_slice += [place(bar, orient, x, y, width, height) for bar in bars]
    slices = placements(args.top_def, "bimini_slice")
    if not slices:
        fail("no slice is placed in the top")
    width, height = args.slice_size
    bars = [place(bar, orient, x, y, width, height) for _, _, x, y, orient in slices for bar in in_slice]

    markers = []
    for line in Path(args.violations).read_text().splitlines():
        words = line.split()
        if words and words[0] == args.rule:
            if len(words) != 5:
                fail(f"unread marker line '{line}'")
            markers.append(tuple(map(float, words[1:])))
    if not markers:
        fail(f"no marker of {args.rule} in {args.violations}")

    def on_bar(marker):
        x0, y0, x1, y1 = marker
        return any(b[0] - TOLERANCE <= min(x0, x1) and max(x0, x1) <= b[2] + TOLERANCE
                   and b[1] - TOLERANCE <= min(y0, y1) and max(y0, y1) <= b[3] + TOLERANCE for b in bars)

    outside = [m for m in markers if not on_bar(m)]
    print(f"{args.rule}: {len(markers)} markers, {len(outside)} off the SRAM supply bars "
          f"({len(srams)} SRAMs in each of {len(slices)} slices)")
    for marker in outside[:10]:
        print("  off a bar: (%.3f, %.3f) (%.3f, %.3f)" % marker)
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
