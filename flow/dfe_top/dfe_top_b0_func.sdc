# B0 STEPPING
# B0 keeps every A0 constraint and tightens two figures that came from the fast-corner
# correlation on the previous part: hold uncertainty rises from 5 to 10 ps and the data
# transition limit falls from 150 to 100 ps. Both commands replace the A0 values.
source flow/dfe_top/dfe_top_func.sdc

set_clock_uncertainty -hold 10 [get_clocks {core_clk reg_clk}]
set_max_transition 100 [current_design]
