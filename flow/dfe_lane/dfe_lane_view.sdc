# CORE CLOCK
# No driving cell and no derate here. write_timing_model would add the clock port's driver to
# every arc, and the top derates the lane's arcs itself. The views come from the routed lane,
# so its tree's insertion delay is in every arc.
create_clock -name core_clk -period 889 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
