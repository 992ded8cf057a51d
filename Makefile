SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
STAGE = python3 flow/common/run_stage.py --threads $(THREADS)
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

# Warnings that fail a stage: a constraint that matches nothing, and an endpoint or port
# without a constraint
STAGE_FAILS = --fail-on 'STA-[0-9]+\] .* not found' 'no valid objects' 'unconstrained endpoints' 'missing set_(input|output)_delay'

.PHONY: place platform clean-platform help

place: dfe_lane-place dfe_lane-check

# PLATFORM
# Run-time models that simulations need from the kit
PLATFORM_BUILD := build/platform
platform: $(PLATFORM_BUILD)/ICGx1_ASAP7_75t_L.v

$(PLATFORM_BUILD)/ICGx1_ASAP7_75t_L.v: flow/common/icg_model.py
	mkdir -p $(PLATFORM_BUILD)
	python3 flow/common/icg_model.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $@

clean-platform:
	rm -rf $(PLATFORM_BUILD)

help:
	@echo "place                  the lane through placement, then its floorplan check"
	@echo "platform               run-time kit models under $(PLATFORM_BUILD)"
	@echo "dfe_lane-synth         ORFS synthesis of the lane"
	@echo "dfe_lane-floorplan     outline, macros, pins and taps"
	@echo "dfe_lane-scan          scan flop replacement"
	@echo "dfe_lane-pdn           power grid"
	@echo "dfe_lane-place         global and detailed placement, timing report at SS"
	@echo "dfe_lane-check         floorplan and scan targets on the placed lane"
	@echo "dfe_lane-early         signoff's early run on the placed lane"
	@echo "dfe_lane-views         abstract LEF and Liberty for SS, TT and FF"

# LEVELS
include flow/dfe_lane/rules.mk
-include flow/dfe_top/rules.mk

# OWN CHECKS
.PHONY: xcheck model-check
xcheck:
	scripts/reset_xcheck.sh
	scripts/reset_xcheck.sh --fault tests/xcheck/faults/lost_read_reset.patch

model-check:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

# CONTINUOUS INTEGRATION
# The lane goes through placement, the top through synthesis on the placed lane's views,
# and each level's constraints are held to the limits by the early run.
CI_BUILD := build/ci
.PHONY: test function floorplan-fault dfe_top-early-synth
test: model-check xcheck function dfe_lane-place dfe_lane-check floorplan-fault dfe_lane-early dfe_top-early-synth

function:
	signoff run signoff/dfe_top.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(CI_BUILD)/dfe_top_function
	signoff run signoff/dfe_lane.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(CI_BUILD)/dfe_lane_function

floorplan-fault: dfe_lane-place
	mkdir -p $(CI_BUILD)
	openroad -python -no_init -no_splash -exit tests/faults/turn_macro.py $(LANE_BUILD)/3_place.odb $(CI_BUILD)/turned.odb u_mac_way1/u_ram
	if openroad -python -no_init -no_splash -exit scripts/check_floorplan.py --level dfe_lane $(CI_BUILD)/turned.odb > $(CI_BUILD)/turned.log 2>&1; then \
	  echo "FAIL: the floorplan check passed a turned macro"; exit 1; fi
	grep "FAIL  u_mac_way1/u_ram in R0" $(CI_BUILD)/turned.log

dfe_top-early-synth: dfe_lane-views-placed
	$(MAKE) dfe_top-synth
	signoff run signoff/dfe_top.toml -j $(THREADS) --early $(TOP_BUILD)/1_2_yosys.v --out $(CI_BUILD)/dfe_top_early
