# Deliberate test fault: turns one macro of a placed database, which the floorplan check must catch.
import sys

import odb

source, target, instance = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
macro = database.getChip().getBlock().findInst(instance)
if macro is None:
    sys.exit(f"no instance {instance}")
macro.setPlacementStatus("PLACED")
macro.setOrient("MY" if macro.getOrient() == "R0" else "R0")
odb.write_db(database, target)
