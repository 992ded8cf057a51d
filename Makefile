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
	@echo "handoff                GDS, LEF, Liberty, netlist, SPEF, SDC and pin order of every level in build/handoff"

# LEVELS
include flow/dfe_lane/rules.mk
-include flow/dfe_top/rules.mk
include flow/dfe_lane/b0.mk
-include flow/dfe_top/b0.mk

# OWN CHECKS
.PHONY: xcheck model-check formal
xcheck:
	scripts/reset_xcheck.sh
	scripts/reset_xcheck.sh --fault tests/xcheck/faults/lost_read_reset.patch

# Proofs behind the timing exceptions, then the same proof on an RTL copy
# that breaks it, which must fail
formal:
	scripts/formal.sh
	scripts/formal.sh --fault tests/formal/credit_with_control.patch

model-check:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

# SIGNOFF OVER EVERY LEVEL
# Each level's whole run in both revisions, then the checks that signoff
# does not make. The lane is built first, and the levels can then run side
# by side (make -j2 signoff) without two makes building one stage. A level
# that fails stops the target, since its failures are the next work.
.PHONY: signoff dfe_top-signoff own-checks scan-shift flat-timing targets
signoff:
	$(MAKE) --no-print-directory dfe_lane-gds dfe_lane-views
	$(MAKE) --no-print-directory dfe_lane-signoff dfe_top-signoff dfe_lane-b0-signoff dfe_top-b0-signoff
	$(MAKE) --no-print-directory own-checks

dfe_top-signoff: dfe_top-gds dfe_lane-signoff
	signoff run signoff/dfe_top.toml -j $(THREADS) --out $(TOP_BUILD)/signoff_full

own-checks: xcheck formal scan-shift flat-timing targets

# Shift through every chain of both levels, then a lane netlist with one
# chain broken, which the check must fail on that chain alone
SCAN_BUILD := build/scan
scan-shift:
	python3 scripts/scan_shift.py dfe_lane
	python3 scripts/scan_shift.py dfe_top
	python3 tests/faults/break_chain.py $(LANE_BUILD)/6_final.v $(LANE_BUILD)/scan_chains.json \
	  $(SCAN_BUILD)/broken/6_final.v --chain 3 --flop 40
	python3 scripts/scan_shift.py dfe_lane --netlist $(SCAN_BUILD)/broken/6_final.v --work $(SCAN_BUILD)/broken \
	  --expect-failure "chain 3"

# Flat timing of the top with eight routed lanes, in both revisions, one mode
# and corner a session, with the port delays referred to the register of the
# top's own session, then a lane netlist whose module name no longer links
TARGETS_BUILD := build/targets
flat-timing:
	mkdir -p $(TARGETS_BUILD)
	status=0; \
	for session in "a0 func SS" "a0 func FF" "a0 shift SS" "a0 shift FF" \
	    "b0 func SS" "b0 func FF" "b0 shift SS" "b0 shift FF"; do \
	  set -- $$session; \
	  if [ $$1 = b0 ]; then top=$(TOP_B0_BUILD); views=$(LANE_B0_VIEWS); else top=$(TOP_BUILD); views=$(LANE_VIEWS); fi; \
	  name=$$1_$$2_$$3; \
	  VTS="$(TOP_VTS)" REVISION=$$1 MODE=$$2 CORNER=$$3 TIMING_CORNERS=$$3 TOP_BUILD=$$top OUTPUT=$(TARGETS_BUILD)/reference_$$name.tcl \
	    MACRO_LEFS=$$views/dfe_lane.lef MACRO_LIBS="$$views/dfe_lane_{corner}.lib" \
	    $(OPENROAD) scripts/port_reference.tcl > $(TARGETS_BUILD)/reference_$$name.log \
	    || { tail -20 $(TARGETS_BUILD)/reference_$$name.log; exit 1; }; \
	  grep " reference " $(TARGETS_BUILD)/reference_$$name.log; \
	  REVISION=$$1 MODE=$$2 CORNER=$$3 PORT_REFERENCE=$(TARGETS_BUILD)/reference_$$name.tcl \
	    sta -no_init -exit -threads $(THREADS) scripts/flat_timing.tcl \
	    > $(TARGETS_BUILD)/flat_$$name.log || { tail -20 $(TARGETS_BUILD)/flat_$$name.log; status=1; }; \
	  grep -E "^(a0|b0) " $(TARGETS_BUILD)/flat_$$name.log || true; \
	done; \
	exit $$status
	python3 tests/faults/stale_lane_module.py $(LANE_BUILD)/6_final.v $(TARGETS_BUILD)/stale_lane.v
	if LANE_NETLIST=$(TARGETS_BUILD)/stale_lane.v sta -no_init -exit -threads $(THREADS) scripts/flat_timing.tcl \
	  > $(TARGETS_BUILD)/stale_lane.log; then echo "FAIL: flat timing linked a stale lane"; exit 1; fi
	grep "FLAT TIMING FAIL: 8 instances without a cell or module" $(TARGETS_BUILD)/stale_lane.log

# The targets that signoff does not measure, on both revisions, since the
# hold-buffer share is the specification's after B0, then a top with one
# wire on a reserved M7 track. The top's IR share comes from the project's
# own solver run, which then must fail with lanes drawing four times their
# power. A revision that misses a target fails the whole target only at the
# end, so that the other revision is still measured.
targets:
	mkdir -p $(TARGETS_BUILD)
	rm -f $(TARGETS_BUILD)/failed
	VTS="$(TOP_VTS)" openroad -python -no_init -no_splash -exit scripts/lane_feed_ir.py --top $(TOP_BUILD)/6_final.odb \
	  --lane-report $(LANE_BUILD)/signoff_full/report.json --work $(TARGETS_BUILD)/ir --threads $(THREADS)
	if VTS="$(TOP_VTS)" openroad -python -no_init -no_splash -exit scripts/lane_feed_ir.py --top $(TOP_BUILD)/6_final.odb \
	  --lane-mw 230 --work $(TARGETS_BUILD)/ir_fault --threads $(THREADS) > $(TARGETS_BUILD)/ir_fault.log; then \
	  echo "FAIL: the IR stand-in passed lanes at 230 mW"; exit 1; fi
	grep "FAIL  top VDD drop at the lanes" $(TARGETS_BUILD)/ir_fault.log
	openroad -python -no_init -no_splash -exit -threads $(THREADS) scripts/targets.py \
	  --lane $(LANE_BUILD)/6_final.odb --top $(TOP_BUILD)/6_final.odb \
	  --lane-report $(LANE_BUILD)/signoff_full/report.json --top-report $(TOP_BUILD)/signoff_full/report.json \
	  --top-ir $(TARGETS_BUILD)/ir/drops.json --work $(TARGETS_BUILD) || echo A0 >> $(TARGETS_BUILD)/failed
	VTS="$(TOP_VTS)" openroad -python -no_init -no_splash -exit scripts/lane_feed_ir.py --top $(TOP_B0_BUILD)/6_final.odb \
	  --lane-report $(LANE_B0_BUILD)/signoff_full/report.json --work $(TARGETS_BUILD)/ir_b0 --threads $(THREADS)
	openroad -python -no_init -no_splash -exit -threads $(THREADS) scripts/targets.py \
	  --lane $(LANE_B0_BUILD)/6_final.odb --top $(TOP_B0_BUILD)/6_final.odb \
	  --lane-views '$(LANE_B0_BUILD)/views/dfe_lane_{corner}.lib' \
	  --lane-report $(LANE_B0_BUILD)/signoff_full/report.json --top-report $(TOP_B0_BUILD)/signoff_full/report.json \
	  --top-ir $(TARGETS_BUILD)/ir_b0/drops.json --work $(TARGETS_BUILD)/b0 || echo B0 >> $(TARGETS_BUILD)/failed
	openroad -python -no_init -no_splash -exit tests/faults/reserved_track_wire.py $(TOP_BUILD)/6_final.odb \
	  $(TARGETS_BUILD)/reserved_wire.odb reg_req
	if openroad -python -no_init -no_splash -exit -threads $(THREADS) scripts/targets.py \
	  --top $(TARGETS_BUILD)/reserved_wire.odb --lane $(LANE_BUILD)/6_final.odb --work $(TARGETS_BUILD)/fault \
	  > $(TARGETS_BUILD)/reserved_wire.log; then echo "FAIL: targets passed a wire on a reserved track"; exit 1; fi
	grep "FAIL  reserved M7 tracks .*reg_req at" $(TARGETS_BUILD)/reserved_wire.log
	if [ -s $(TARGETS_BUILD)/failed ]; then echo "TARGETS FAIL in revisions: $$(cat $(TARGETS_BUILD)/failed)"; exit 1; fi

# HAND-OFF
# Every level in both revisions under build/handoff, built in signoff's order with the
# lane first. B0 keeps the A0 pins, so both revisions must give the same pin order. A B0
# SDC sources its A0 file by its path in the repository, so its copy takes that file's
# text in place of the source line. Last, a lane with one pin's shape removed, on which
# the pin order must fail.
HANDOFF_BUILD := build/handoff
HANDOFF_FAULT := build/handoff_fault
.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory dfe_lane
	$(MAKE) --no-print-directory dfe_lane-b0 dfe_lane-b0-views dfe_top-gds dfe_top-b0
	for revision in "$(TOP_BUILD) $(LANE_VIEWS)" "$(TOP_B0_BUILD) $(LANE_B0_VIEWS)"; do \
	  set -- $$revision; \
	  for corner in SS TT FF; do \
	    $(STAGE) views_$$corner --build $$1 $(STAGE_FAILS) \
	      --inputs flow/dfe_top/abstract.tcl flow/common/open.tcl flow/dfe_top/dfe_top_view.sdc \
	        $$2/dfe_lane.lef $$2/dfe_lane_$$corner.lib $$1/6_final.odb $$1/6_final.spef \
	      --outputs $$1/views/dfe_top_$$corner.lib $$([ $$corner = SS ] && echo $$1/views/dfe_top.lef) \
	      --env DESIGN=dfe_top BUILD=$$1 "VTS=$(TOP_VTS)" MACRO_LEFS=$$2/dfe_lane.lef "MACRO_LIBS=$$2/dfe_lane_{corner}.lib" TIMING_CORNER=$$corner \
	      -- $(OPENROAD) flow/dfe_top/abstract.tcl || exit 1; \
	  done; \
	done
	for level in "dfe_lane $(LANE_BUILD) $(LANE_SDC)" "dfe_lane-b0 $(LANE_B0_BUILD) $(LANE_B0_SDC)" \
	    "dfe_top $(TOP_BUILD) $(TOP_SDC)" "dfe_top-b0 $(TOP_B0_BUILD) $(TOP_B0_SDC)"; do \
	  set -- $$level; \
	  design=$${1%-b0}; build=$$2; folder=$(HANDOFF_BUILD)/$$1; \
	  $(STAGE) pin_order --build $$build \
	    --inputs flow/common/pin_order.py $$build/6_final.odb --outputs $$build/views/$${design}_pins.csv \
	    -- openroad -python -no_init -no_splash -exit flow/common/pin_order.py $$build/6_final.odb $$build/views/$${design}_pins.csv \
	    || exit 1; \
	  grep "^pins by edge" $$build/logs/pin_order.log | sed "s/^/$$1 /"; \
	  mkdir -p $$folder; \
	  for kind in gds v spef; do cp $$build/6_final.$$kind $$folder/$$design.$$kind; done; \
	  cp $$build/views/$$design.lef $$build/views/$${design}_{SS,TT,FF}.lib $$build/views/$${design}_pins.csv $$folder; \
	  shift 2; \
	  for sdc in "$$@"; do \
	    awk '$$1 == "source" && $$2 ~ /^flow\// { while ((getline line < $$2) > 0) print line; next } { print }' $$sdc \
	      > $$folder/$$(basename $$sdc); \
	  done; \
	done
	cmp $(LANE_BUILD)/views/dfe_lane_pins.csv $(LANE_B0_BUILD)/views/dfe_lane_pins.csv
	cmp $(TOP_BUILD)/views/dfe_top_pins.csv $(TOP_B0_BUILD)/views/dfe_top_pins.csv
	mkdir -p $(HANDOFF_FAULT)
	openroad -python -no_init -no_splash -exit tests/faults/remove_pin_shape.py $(LANE_BUILD)/6_final.odb \
	  $(HANDOFF_FAULT)/no_shape.odb 'desc_data[5]'
	if openroad -python -no_init -no_splash -exit flow/common/pin_order.py $(HANDOFF_FAULT)/no_shape.odb \
	  $(HANDOFF_FAULT)/no_shape.csv > $(HANDOFF_FAULT)/no_shape.log 2>&1; then \
	  echo "FAIL: the pin order passed a pin without a shape"; exit 1; fi
	grep -F "PIN ORDER FAIL: desc_data[5] has no shape" $(HANDOFF_FAULT)/no_shape.log

# CONTINUOUS INTEGRATION
# The lane goes through placement, the top through synthesis on the placed lane's views,
# and each level's constraints are held to the limits by the early run.
CI_BUILD := build/ci
.PHONY: test function floorplan-fault dfe_top-early-synth
test: model-check xcheck formal function dfe_lane-place dfe_lane-check floorplan-fault dfe_lane-early dfe_top-early-synth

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
