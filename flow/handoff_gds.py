"""A handed-off GDS read back: its cells and every placed instance against the routed databases"""

import argparse
import collections
import re
import sys

import klayout.db as db

from handoff_check import read_database, sample

# Database orientations as KLayout's rotation and mirror codes
ORIENTATIONS = {"R0": 0, "R90": 1, "R180": 2, "R270": 3, "MX": 4, "MXR90": 5, "MY": 6, "MYR90": 7}


def fail(message):
    sys.exit(f"handoff gds: FAIL: {message}")


def placements(layout, cell, via_prefix):
    """Instances of a cell as (master, x, y, orientation) in nm, apart from the vias that the DEF reader makes."""
    placed = collections.Counter()
    vias = 0
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith(via_prefix):
            vias += instance.size()
            continue
        if instance.is_regular_array() or instance.is_complex():
            fail(f"{cell.name} holds {name} as an array or a scaled instance")
        trans = instance.trans
        placed[(name, round(trans.disp.x * layout.dbu * 1000), round(trans.disp.y * layout.dbu * 1000), trans.rot)] += 1
    return placed, vias


def compare(layout, cell, database):
    """Mismatches between a cell's instances and a database's, and the count of instances compared."""
    if database.units != 1000:
        fail(f"{database.path} is in {database.units} units a micron; the check compares in nm")
    expected = collections.Counter(
        (master, x, y, ORIENTATIONS[orientation]) for master, x, y, orientation in database.instances.values())
    placed, vias = placements(layout, cell, f"{database.design}_VIA_")
    problems = []
    if placed != expected:
        missing = expected - placed
        extra = placed - expected
        problems.append(f"{cell.name}: {sum(missing.values())} instances of the database are not in the GDS "
                        f"({sample(list(missing), 2)}), {sum(extra.values())} in the GDS are not in the database "
                        f"({sample(list(extra), 2)})")
    return problems, sum(placed.values()), vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--database", required=True, help="facts of the level whose GDS this is")
    parser.add_argument("--block", action="append", default=[],
                        help="facts of a block placed in the level, whose layout the GDS must hold")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    args = parser.parse_args()

    database = read_database(args.database)
    blocks = [read_database(path) for path in args.block]
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"{args.gds} does not read: {error}")

    problems = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [database.design]:
        fail(f"{args.gds} has the top cells {tops}, not {database.design}")
    top = layout.top_cell()

    # Standing alone: every cell that is used has its layout, but the ones
    # allowed to be empty
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    used = [layout.cell(index) for index in top.called_cells()]
    ghosts = [cell.name for cell in used if cell.is_ghost_cell()]
    empty = sorted(cell.name for cell in used if cell.is_empty())
    unexplained = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    if ghosts:
        problems.append(f"{len(ghosts)} cells are referenced but not defined: {sample(ghosts, 3)}")
    if unexplained:
        problems.append(f"{len(unexplained)} cells have no layout: {sample(unexplained, 3)}")

    level_problems, instances, vias = compare(layout, top, database)
    problems += level_problems
    described = [f"{instances} instances of {database.design} and {vias} vias"]
    for block in blocks:
        placed = sum(1 for master, *place in database.instances.values() if master == block.design)
        cell = layout.cell(block.design)
        if cell is None:
            problems.append(f"{args.gds} holds no cell {block.design}")
            continue
        block_problems, block_instances, block_vias = compare(layout, cell, block)
        problems += block_problems
        described.append(f"{placed} of {block.design} with its {block_instances} instances and {block_vias} vias")
    if problems:
        fail(f"{args.gds} against {', '.join([args.database] + args.block)}: " + "; ".join(problems))
    print(f"handoff gds {database.design}: PASS, {len(used)} cells, {'; '.join(described)}, each at its database "
          f"place and orientation; empty as the kit ships them: {', '.join(empty) or 'none'}")


if __name__ == "__main__":
    main()
