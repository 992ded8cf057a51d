# CLOCKS
# Both clocks shift at 100 MHz. Every chain lies in one clock domain.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 5 [get_clocks {core_clk reg_clk}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ELECTRICAL
set_max_transition 150 [current_design]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]
set tester 4000

# SCAN CHAINS
# Top chain 3 holds the reg_clk flops. Chains 2 to 0 and every lane chain
# shift on core_clk.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < [llength [get_ports {scan_in[*]}]]} {incr bit} {
  if {$bit == 3} continue
  lappend core_scan_in [get_ports "scan_in\[$bit\]"]
  lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core_outside -max $tester $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $tester $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
# Scan enable is timed as an input, as the lane times its own, so the paths
# to every SE pin and to each lane's scan_en pin are checked.
set_input_delay {*}$core_outside -max $tester [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$reg_outside -max $tester [get_ports {scan_in[3]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$reg_outside -max $tester [get_ports {scan_out[3]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[3]}]

# FUNCTIONAL PORTS
# The tester holds them during the shift. They keep a timed path at 40% of
# the cycle.
set core_inputs [get_ports {desc_valid[*] desc_data[*] res_credit[*]}]
set core_outputs [get_ports {desc_ready[*] res_valid[*] res_data[*]}]
set_input_delay {*}$core_outside -max $tester $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $tester $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max $tester $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max $tester $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# RESETS
set reset_ports [get_ports {core_rst_n reg_rst_n}]
set reset_stages [get_pins {u_core_reset/u_sync/stage1*/D u_reg_port/u_reset_sync/stage1*/D}]
# The reset paths are timed with -ignore_clock_latency below, so their
# input delays refer to the ideal clocks and carry no tree latency.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]

# Both resets are asserted asynchronously and reach only the first stage of
# their two-flop synchronizer. One core period bounds the wire, as in
# functional mode.
set_max_delay 889 -ignore_clock_latency -from $reset_ports -to $reset_stages
# An asynchronous assertion has no hold relation to the clock.
set_false_path -hold -from $reset_ports -to $reset_stages

# REGISTER PORT CROSSING
# No chain crosses between the clocks, but the functional crossing paths
# remain in the netlist. They keep the functional bound.
set to_core [get_pins {u_reg_block/u_request_sync/stage1*/D u_reg_block/access_*/D}]
set to_register_port [get_pins {u_reg_port/u_ack_sync/stage1*/D u_reg_port/u_dropped_sync/stage1*/D u_reg_port/reg_rdata*/D}]

# The request and the held access cross to core_clk, bounded to one core period.
set_max_delay 889 -ignore_clock_latency -from [get_clocks reg_clk] -to $to_core
# The clocks are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks reg_clk] -to $to_core

# The reg_req pin reaches the core domain's synchronizer within one core
# period of the tester's input delay.
set raised_stage [get_pins u_reg_block/u_raised_sync/stage1*/D]
set_max_delay [expr {$tester + 889}] -ignore_clock_latency -from [get_ports reg_req] -to $raised_stage
# The clocks are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_ports reg_req] -to $raised_stage

# The acknowledge, the drop and the read data cross back to reg_clk, bounded
# the same way.
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to $to_register_port
# The clocks are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to $to_register_port
