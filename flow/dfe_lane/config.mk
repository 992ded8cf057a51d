export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(PROJECT_ROOT)/flow/common/synth.mk

export DESIGN_NAME     = dfe_lane
export DESIGN_NICKNAME = dfe_lane

# SOURCES
# The file list is kept once, in the design description
LANE_FILES = $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(PROJECT_ROOT)/designs/dfe_lane.json)
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(LANE_FILES))

# CONSTRAINTS
export SDC_FILE               = $(PROJECT_ROOT)/flow/dfe_lane/dfe_lane_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889

# MACROS
MACROS = fakeram_256x128 fakeram7_256x32 fakeram7_64x21 fakeram7_64x28
