"""A GDS with the first cell instance of its top cell taken out, vias aside"""

import sys

import klayout.db as db

source, target = sys.argv[1:]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
for instance in top.each_inst():
    if "_VIA_" not in instance.cell.name:
        print(f"{target}: {instance.cell.name} at {instance.trans} taken out of {top.name}")
        instance.delete()
        break
layout.write(target)
