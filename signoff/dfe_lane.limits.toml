kind = "block"
kit = "asap7"
cells = 40000                      # twice the lane's planned 20,000

[limits]
ir_drop_pct = 1.0                  # the lane's share of the 3% static drop; the top has 2.0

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

# Left without modes so that the B0 configuration can tighten hold to 10 ps by name
[[timing.clock]]
name = "*"
uncertainty_ns = [0.005, 0.027]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram7_256x32 = 1.5, fakeram7_64x21 = 0.6, fakeram7_64x28 = 0.6 }
