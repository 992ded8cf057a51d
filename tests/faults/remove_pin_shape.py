# Deliberate test fault: removes the shape of one pin of a routed database, which the pin order must refuse.
import sys

import odb

source, target, pin = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
bterm = database.getChip().getBlock().findBTerm(pin)
if bterm is None:
    sys.exit(f"no pin {pin}")
for bpin in bterm.getBPins():
    odb.dbBPin.destroy(bpin)
odb.write_db(database, target)
