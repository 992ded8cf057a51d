# CLOCKS
create_clock -name core_clk -period 889 [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 5 [get_clocks {core_clk reg_clk}]

# Scan enable is low in functional mode. The shift mode holds it high.
set_case_analysis 0 [get_ports scan_en]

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

# DESCRIPTOR LINK
set descriptor_inputs [get_ports {desc_valid[*] desc_data[*]}]
set_input_delay {*}$core_outside -max 400 $descriptor_inputs
set_input_delay {*}$core_outside -min 0 $descriptor_inputs
set_output_delay {*}$core_outside -max 444 [get_ports {desc_ready[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {desc_ready[*]}]

# RESULT LINK
set result_outputs [get_ports {res_valid[*] res_data[*]}]
set_output_delay {*}$core_outside -max 444 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs
set_input_delay {*}$core_outside -max 356 [get_ports {res_credit[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {res_credit[*]}]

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
set_input_delay {*}$core_outside -max 400 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 444 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$reg_outside -max 400 [get_ports {scan_in[3]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$reg_outside -max 444 [get_ports {scan_out[3]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[3]}]

# The chain ports carry data only while scan_en is high, and the shift mode
# times their setup there. Their hold stays timed here against the same
# minimum delay as in shift mode, so that one hold repair serves both modes.
set_false_path -setup -from [get_ports {scan_in[*]}]
# The same holds for the chain outputs.
set_false_path -setup -to [get_ports {scan_out[*]}]

# CREDIT COUNTS
# The row registers copy the credit counts every cycle, and a lane's counter
# takes its copy only on the row's load. The load comes from a write of the
# control register, a register access of its own, so no count changes on the
# edge that raises the load, and the copy that the counter takes was launched
# two edges before the row registered it. The credit load proof (sby, under
# formal/) shows this at every row from any register traffic and reset. The
# path runs about 450 um from the south strip to row 3, whose clock reached
# the row 155 ps ahead of the south strip's at SS with the derates (run 16),
# so it gets two periods for setup. Hold stays at the launch edge.
set credit_roots [get_pins {u_reg_block/credit_init*/CLK}]
set credit_rows [get_pins {g_row*.u_row_stage/credit_init*/D}]
set_multicycle_path 2 -setup -from $credit_roots -to $credit_rows
# Hold keeps its single-cycle check.
set_multicycle_path 1 -hold -from $credit_roots -to $credit_rows

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 2000 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 2000 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# RESETS
set reset_ports [get_ports {core_rst_n reg_rst_n}]
set reset_stages [get_pins {u_core_reset/u_sync/stage1*/D u_reg_port/u_reset_sync/stage1*/D}]
# The reset paths are timed with -ignore_clock_latency below, so their
# input delays refer to the ideal clocks and carry no tree latency.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]

# Both resets are asserted asynchronously and reach only the first stage of
# their two-flop synchronizer. One core period bounds the wire, so the
# synchronizer keeps its resolution time.
set_max_delay 889 -ignore_clock_latency -from $reset_ports -to $reset_stages
# An asynchronous assertion has no hold relation to the clock.
set_false_path -hold -from $reset_ports -to $reset_stages

# REGISTER PORT CROSSING
set to_core [get_pins {u_reg_block/u_request_sync/stage1*/D u_reg_block/access_*/D}]
set to_register_port [get_pins {u_reg_port/u_ack_sync/stage1*/D u_reg_port/u_dropped_sync/stage1*/D u_reg_port/reg_rdata*/D}]

# The request crosses to core_clk through a two-flop synchronizer, and the
# held write, index and data are taken on its synchronized rise, at least two
# core cycles after they settle. One core period bounds the skew between them
# and leaves the synchronizer its resolution time.
set_max_delay 889 -ignore_clock_latency -from [get_clocks reg_clk] -to $to_core
# The clocks are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks reg_clk] -to $to_core

# The reg_req pin also reaches a synchronizer of the core domain, which
# samples it beside core_rst_n to find a request raised before a core reset
# ended. The bound adds one core period to the pin's input delay, so its wire
# is held like the reset's.
set raised_stage [get_pins u_reg_block/u_raised_sync/stage1*/D]
set_max_delay 2889 -ignore_clock_latency -from [get_ports reg_req] -to $raised_stage
# The clocks are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_ports reg_req] -to $raised_stage

# The acknowledge and the drop of a stale request return the same way. The
# read data that the acknowledge qualifies is held from before it until the
# reg_clk side has captured it on its synchronized rise, since neither a core
# reset nor a drop changes it.
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to $to_register_port
# The clocks are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to $to_register_port
