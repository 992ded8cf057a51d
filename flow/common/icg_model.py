#!/usr/bin/env python3

import re
import sys
from pathlib import Path

# The RTL instantiates the LVT clock gate, and the kit models only its RVT twin. The model
# is renamed, and its delayed_* nets are tied to their pins, since only a simulator that
# runs the specify block drives them.
kit_file, output = Path(sys.argv[1]), Path(sys.argv[2])
text = kit_file.read_text()

module = re.search(r"module ICGx1_ASAP7_75t_R \(.*?\nendmodule", text, re.DOTALL).group(0)
module = module.replace("ICGx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_L")
module = re.sub(r"\n\s*specify.*?endspecify", "", module, flags=re.DOTALL)
ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in ("ENA", "SE", "CLK"))
module = module.replace("\t// Function\n", ties + "\n\t// Function\n")

latch = re.search(r"primitive altos_latch .*?endprimitive", text, re.DOTALL).group(0)
output.write_text("`timescale 1ns/10ps\n\n" + latch + "\n\n" + module + "\n")
