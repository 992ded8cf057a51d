export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(PROJECT_ROOT)/flow/common/synth.mk

export DESIGN_NAME     = dfe_top
export DESIGN_NICKNAME = dfe_top

# SOURCES
# The lane is a hardened block, read as the cell that its Liberty view
# describes, so only the top's own modules are built here.
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/rtl/, \
  dfe_clock_gate.sv \
  dfe_sync.sv \
  dfe_core_reset.sv \
  dfe_reg_port.sv \
  dfe_reg_block.sv \
  dfe_table_command.sv \
  dfe_row_stage.sv \
  dfe_credit_counter.sv \
  dfe_west_stage.sv \
  dfe_east_stage.sv \
  dfe_top.sv)

# CONSTRAINTS
export SDC_FILE               = $(PROJECT_ROOT)/flow/dfe_top/dfe_top_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889

# HARDENED LANE
export LANE_VIEWS     ?= $(PROJECT_ROOT)/build/dfe_lane/views
export ADDITIONAL_LEFS = $(LANE_VIEWS)/dfe_lane.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/dfe_lane_SS.lib
