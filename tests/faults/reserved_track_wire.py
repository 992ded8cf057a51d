# Deliberate test fault: routes one signal net of the top along a reserved M7 track, which the target check must catch.
import sys

import odb

source, target, net_name = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
net = block.findNet(net_name)
if net is None:
    sys.exit(f"no net {net_name}")

# The middle reserved track, counted from the track origin, over a tenth of the outline
layer = database.getTech().findLayer("M7")
tracks = block.findTrackGrid(layer).getGridX()
x = tracks[::3][len(tracks) // 6]
die = block.getDieArea()
y = (die.yMin() + die.yMax()) // 2
length = (die.yMax() - die.yMin()) // 10

wire = net.getWire() or odb.dbWire_create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(layer, "ROUTED")
encoder.addPoint(x, y)
encoder.addPoint(x, y + length)
encoder.end()
odb.write_db(database, target)
print(f"{net_name} on M7 at x {x / block.getDbUnitsPerMicron():.3f} um")
