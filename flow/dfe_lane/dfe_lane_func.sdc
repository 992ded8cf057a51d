# CORE CLOCK
set period 889
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]

# Scan enable is low in functional mode. The shift mode times it as an input.
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram macros have only a typical view, so they get twice the derate
set typical_only [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# ELECTRICAL
set_max_transition 150 [current_design]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Every data port is registered next to its pin. The top takes 480 ps of each port path
# and the lane keeps 409 ps. The top's launching register alone gives at least 30 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set top_max 480
set top_min 30

# RESET
set_input_delay {*}$outside -max $top_max [get_ports rst_n]
set_input_delay {*}$outside -min $top_min [get_ports rst_n]

# DESCRIPTOR LINK
set_input_delay {*}$outside -max $top_max [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$outside -min $top_min [get_ports {desc_valid desc_data[*]}]

# TABLE PORT
set table_inputs [get_ports {tbl_wr tbl_rd tbl_sel[*] tbl_addr[*] tbl_word[*] tbl_wdata[*]}]
set_input_delay {*}$outside -max $top_max $table_inputs
set_input_delay {*}$outside -min $top_min $table_inputs
set_output_delay {*}$outside -max $top_max [get_ports {tbl_rvalid tbl_rdata[*]}]
set_output_delay {*}$outside -min $top_min [get_ports {tbl_rvalid tbl_rdata[*]}]

# RESULT LINK
set_output_delay {*}$outside -max $top_max [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min $top_min [get_ports {res_valid res_data[*]}]

# SCAN CHAINS
set_input_delay {*}$outside -max $top_max [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $top_min [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $top_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $top_min [get_ports {scan_out[*]}]
