# Deliberate test fault: renames the lane's module in a copy of its netlist, so the top's lane instances stay unlinked.
import re
import sys

source, target = sys.argv[1:3]
with open(source) as file:
    text = file.read()
text, count = re.subn(r"^module dfe_lane\b", "module dfe_lane_stale", text, flags=re.M)
if count != 1:
    sys.exit(f"no module dfe_lane in {source}")
with open(target, "w") as file:
    file.write(text)
