include = "signoff/dfe_lane.limits.toml"
design = "designs/dfe_lane.json"

# B0 LIMITS
# The raised hold margin binds core_clk in both modes. The 100 ps data transition
# limit stands in the B0 SDCs, since the locked file already sets max_slew_ns to the
# A0 figure and an included value cannot be replaced. The electrical check holds the
# design to the SDC's limit.
[[timing.clock]]
name = "core_clk"
uncertainty_ns = [0.010, 0.027]

# The ECO changes no function, so the A0 synthesis stays the reference netlist
[files]
synth = "build/dfe_lane/1_2_yosys.v"
odb = "build/dfe_lane_b0/6_final.odb"
gds = "build/dfe_lane_b0/6_final.gds"

# FROZEN
# Cells may be added, resized or moved, so placement itself is not kept. The ECO
# script holds the macros and the power grid to the A0 database and fails otherwise.
[frozen]
start = "build/dfe_lane/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]

# MACROS
# The kit's models OR a write into the array, and the 64x28 ships none
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/dfe_lane/dfe_lane_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dfe_lane/dfe_lane_b0_shift.sdc"]

# PORT BUDGETS
# Every data port is registered next to its pin. The top takes 480 ps of each port path,
# in shift as well, since the figure follows its routes.
[[timing.port]]
name = "*"
input_ns = [0.030, 0.480]
output_ns = [0.030, 0.480]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis and are chained after placement"

# POWER
# The sustained workload at the minimum credit grant, over its measured window
[power]
workload = "test=workload,seed=11"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["desc_data[16]", "desc_data[17]", "desc_data[18]", "desc_data[19]", "desc_data[20]", "desc_data[21]"]
reason = "descriptor bits 21 to 16 are reserved in both kinds of descriptor and are ignored"
