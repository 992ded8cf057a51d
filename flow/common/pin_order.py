import argparse
import csv
import sys
from collections import Counter

import odb

parser = argparse.ArgumentParser(description="Write the pin order of a routed level: edge, place along it, layer and centre.")
parser.add_argument("database")
parser.add_argument("output")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
die = block.getDieArea()
units = block.getDbUnitsPerMicron()

# PINS BY EDGE
# Supply pins are left out, since they are stripes over the outline and not edge pins
rows = []
failures = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    shapes = [bpin for bpin in bterm.getBPins() if bpin.getBoxes()]
    if not shapes:
        failures.append(f"{name} has no shape")
    for bpin in shapes:
        box = bpin.getBBox()
        x = (box.xMin() + box.xMax()) / 2 / units
        y = (box.yMin() + box.yMax()) / 2 / units
        edges = [edge for edge, touches in (
            ("north", box.yMax() >= die.yMax()), ("south", box.yMin() <= die.yMin()),
            ("east", box.xMax() >= die.xMax()), ("west", box.xMin() <= die.xMin())) if touches]
        if len(edges) != 1:
            where = "no edge" if not edges else f"a corner ({' and '.join(edges)})"
            failures.append(f"{name} at {x:.3f} {y:.3f} um lies on {where} of the die")
            continue
        layers = "/".join(sorted({shape.getTechLayer().getName() for shape in bpin.getBoxes()}))
        along = y if edges[0] in ("west", "east") else x
        rows.append([name, edges[0], along, layers, x, y])

if failures:
    for failure in failures:
        print(f"PIN ORDER FAIL: {failure}")
    sys.exit(f"PIN ORDER FAIL: {len(failures)} failed, {arguments.output} not written")

# ORDER ALONG EACH EDGE
# Counted from 1 at the west end of the north and south edges and at the south end of the
# west and east edges
rows.sort(key=lambda row: (row[1], row[2], row[0]))
order = Counter()
with open(arguments.output, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["pin", "edge", "order", "layer", "x_um", "y_um"])
    for name, edge, along, layers, x, y in rows:
        order[edge] += 1
        writer.writerow([name, edge, order[edge], layers, f"{x:.3f}", f"{y:.3f}"])

print("pins by edge: " + ", ".join(f"{edge} {order[edge]}" for edge in ("north", "south", "east", "west")))
print(f"pin order of {len(rows)} pins in {arguments.output}")
