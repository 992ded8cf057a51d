# CLOCKS
# No driving cell and no derate here. write_timing_model would add the clock ports' drivers
# to every arc, and the chip derates the model's arcs itself. It also times each input from
# an arrival of its own, so port delays would change nothing, and the budgets at the ports
# are the chip's. The views come from the routed top, so its trees' insertion delay is in
# every arc.
create_clock -name core_clk -period 889 [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_propagated_clock [get_clocks {core_clk reg_clk}]

# Scan enable is low in functional mode
set_case_analysis 0 [get_ports scan_en]
