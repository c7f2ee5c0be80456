"""GDS of a routed level from its DEF, with the cells kept as instances"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--cells", action="append", default=[], help="GDS files that hold the cells' layouts")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = None
    with open(args.def_file) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "DESIGN":
                design = words[1]
                break
    if design is None:
        sys.exit("%s names no design" % args.def_file)

    # The technology's LEF/DEF options carry the platform's layer map. Each
    # component becomes an instance of its cell, whose layout comes from the
    # cell files and never from the LEF's abstract. Via cells take the
    # design's name, since a block's GDS read in brings its own.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    config.lef_files = args.lef
    config.macro_resolution_mode = 2
    config.macro_layout_files = args.cells
    config.via_cellname_prefix = design + "_VIA_"
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # A cell that is used but has no layout is a fault, except for the
    # memories, which the kit ships without one.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    renamed = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if "$" in cell.name:
            renamed.append(cell.name)
        if not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            # Written as an empty structure, so that no reference is left
            # without its definition
            cell.ghost_cell = False
        else:
            empty.append(cell.name)
    if empty:
        sys.exit("cells without layout: %s" % " ".join(sorted(empty)[:20]))
    if renamed:
        sys.exit("cells read twice under new names: %s" % " ".join(sorted(renamed)[:20]))

    instances = sum(1 for _ in top.each_inst())
    # Zero time stamps, so that the same database always gives the same bytes
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print("%s: top cell %s, %d instances, %d cells" % (args.out, top.name, instances, len(top.called_cells())))


if __name__ == "__main__":
    main()
