include = "signoff/dfe_lane.limits.toml"
design = "designs/dfe_lane.json"

[files]
synth = "build/dfe_lane/1_2_yosys.v"
odb = "build/dfe_lane/6_final.odb"
gds = "build/dfe_lane/6_final.gds"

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
sdc = ["flow/dfe_lane/dfe_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dfe_lane/dfe_lane_shift.sdc"]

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
