include = ["signoff/dfe_top.limits.toml", "signoff/dfe_top_bumps.toml"]
design = "designs/dfe_top.json"
patience = 3

[files]
synth = "build/dfe_top/1_2_yosys.v"
odb = "build/dfe_top/6_final.odb"
gds = "build/dfe_top/6_final.gds"

# MACROS
# The lane is hardened once and placed eight times. Its views are written from
# its routed database, one session for each corner, and its own whole run
# must pass.
[[macro]]
name = "dfe_lane"
lef = "build/dfe_lane/views/dfe_lane.lef"
gds = "build/dfe_lane/6_final.gds"
report = "build/dfe_lane/signoff_full/report.json"
lib = { SS = "build/dfe_lane/views/dfe_lane_SS.lib", TT = "build/dfe_lane/views/dfe_lane_TT.lib", FF = "build/dfe_lane/views/dfe_lane_FF.lib" }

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
sdc = ["flow/dfe_top/dfe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dfe_top/dfe_top_shift.sdc"]

# PORT BUDGETS
# Functional budgets are the specification's. The chain ports take the
# descriptor's and result's figures in functional mode, and every port is
# timed at 40% of the 10 ns cycle in shift mode.
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func", "shift"]
reason = "asserted asynchronously at the port, each synchronized by two flops in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port/request*"]
to = ["u_reg_block/u_request_sync/stage1*"]
reason = "four-phase request level from reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block/ack*"]
to = ["u_reg_port/u_ack_sync/stage1*"]
reason = "four-phase acknowledge level from core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block/dropped*"]
to = ["u_reg_port/u_dropped_sync/stage1*"]
reason = "level from core_clk that completes a stale request without an access; it follows the request four-phase like the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port/held_write*", "u_reg_port/held_index*", "u_reg_port/held_wdata*"]
to = ["u_reg_block/access_write*", "u_reg_block/access_index*", "u_reg_block/access_data*"]
reason = "held in reg_clk while the request is high and taken on the synchronized rise of the request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block/rdata*"]
to = ["u_reg_port/reg_rdata*"]
reason = "held in core_clk from before the acknowledge until the reg_clk side takes it on the acknowledge's synchronized rise; neither a core reset nor a drop changes it"

[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
to = ["u_reg_block/u_raised_sync/stage1*"]
reason = "request pin sampled in core_clk beside core_rst_n, so that a request raised before a core reset ended is dropped without being performed"

# The func SDC times only the hold of the chain inputs, so their paths into
# the lanes count as crossings in that mode.
[[crossing]]
scheme = "other"
from = ["scan_in*"]
to = ["g_lane[*].u_lane.scan_in*"]
modes = ["func"]
reason = "scan_en is 0 in functional mode, so the lanes' scan flops take their functional data and never capture the chain input; shift mode times these ports"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "byte address bits 1 and 0 are ignored, since every register is a 32-bit word"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis and are chained after placement"

# POWER
# The sustained workload at the minimum credit grant, over its measured window.
# The bumps' feed points are in their own generated file.
[power]
workload = "test=workload,seed=11"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
