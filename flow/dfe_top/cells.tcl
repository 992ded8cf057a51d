# DELAY CELLS
# Most hold repair sits on the descriptor inputs and the lanes' result
# outputs, whose minimum delay of 0 ps meets about 600 ps of clock latency
# with 5% derates on both sides. The platform bars the HB delay cells with its
# other fractional sizes, but at FF they give nearly twice the delay of a
# BUFx2 for their area, so hold repair may use them. The RVT HB4xp67 gives 18%
# more delay at FF than the LVT one on the same area, so the RVT library is
# read for it alone and every other RVT cell stays barred.
set_dont_use [get_lib_cells */*_ASAP7_75t_R]
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L
  */HB4xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_R}]
