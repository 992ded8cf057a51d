kind = "block"
kit = "asap7"
cells = 28000                      # twice the top's planned 14,000

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop; the lane has 1.0

[timing]
max_slew_ns = 0.150                # A0 data transition; B0 sets 100 ps in its own SDC

# Shift first, since the first entry with a key binds
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0

# Left without modes so that the B0 configuration can tighten hold to 10 ps by name
[[timing.clock]]
name = "*"
uncertainty_ns = [0.005, 0.027]

[[timing.port]]
name = ["res_credit"]
modes = ["func"]
input_ns = [0.0, 0.356]

[[timing.port]]
name = ["desc_valid", "desc_data"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["res_valid", "res_data", "desc_ready"]
modes = ["func"]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata"]
modes = ["func"]
output_ns = [0.0, 2.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Eight lanes at one lookup a cycle; 889 ps rounds 1.125 GHz, so the figure is 8.999
[[goal]]
figure = "bench_lookups_per_ns"
min = 8.99
