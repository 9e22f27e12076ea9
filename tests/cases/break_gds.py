import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Write a copy of the block's GDS with faults of every kind that the GDS check reports.")
parser.add_argument("gds")
parser.add_argument("out")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
memories = {}
for instance in top.each_inst():
    memories.setdefault(instance.cell.name, []).append(instance)
if len(memories.get("fakeram7_256x32", [])) != 1 or not memories.get("fakeram_256x64"):
    sys.exit("break_gds: the type table or a parse-state memory is missing from the input")

# type table dropped, the lowest parse-state memory moved 1 um east
memories["fakeram7_256x32"][0].delete()
lowest = min(memories["fakeram_256x64"], key=lambda instance: instance.dtrans.disp.y)
lowest.dtrans = db.DTrans(db.DVector(1.0, 0)) * lowest.dtrans

# a strap on M8, above the block
top.shapes(layout.layer(80, 0)).insert(db.DBox(10, 10, 20, 11))

# the tap cell without its layout
layout.cell("TAPCELL_ASAP7_75t_L").clear_shapes()

# a second top cell
layout.create_cell("stray")

layout.write(args.out)
