# makes the bad input of the GDS XOR at run time, so that no GDS is kept here:
# a copy of a routed GDS with one standard cell of its top moved by one site.
# usage: gds_xor_moved_cell.py CELLS.lef IN.gds OUT.gds

import re
import sys

import klayout.db as db

cells_lef, source, target = sys.argv[1:4]
site = re.search(r"^SITE\s+\S+.*?SIZE\s+([0-9.]+)\s+BY", open(cells_lef).read(), re.S | re.M)
if not site:
    sys.exit(f"no site in {cells_lef}")
width = float(site.group(1))

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
moved = None
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("INVx") and instance.cell_inst.size() == 1:
        moved = instance
        break
if moved is None:
    sys.exit(f"no inverter placed in the top of {source}")

before = moved.trans
moved.trans = db.Trans(db.Vector(round(width / layout.dbu), 0)) * before
print(f"moved {moved.cell.name} from {before} to {moved.trans}, {width} um")
layout.write(target)
