TOP_BUILD := build/dfe_top
TOP_SDC   := flow/dfe_top/dfe_top_func.sdc flow/dfe_top/dfe_top_shift.sdc
TOP_RTL    = $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" designs/dfe_top.json)
LANE_VIEWS ?= $(LANE_BUILD)/views
LANE_VIEW_FILES = $(LANE_VIEWS)/dfe_lane.lef $(foreach corner,SS TT FF,$(LANE_VIEWS)/dfe_lane_$(corner).lib)

TOP_ENV = DESIGN=dfe_top BUILD=$(TOP_BUILD) \
  MACRO_LEFS=$(LANE_VIEWS)/dfe_lane.lef \
  'MACRO_LIBS=$(LANE_VIEWS)/dfe_lane_{corner}.lib'
top_stage = $(STAGE) $(1) --build $(TOP_BUILD) $(STAGE_FAILS) --env $(TOP_ENV)

.PHONY: dfe_top dfe_top-synth dfe_top-floorplan dfe_top-pins dfe_top-reserve dfe_top-pdn dfe_top-scan \
  dfe_top-place dfe_top-check dfe_top-early clean-dfe_top

dfe_top: dfe_top-place

# SYNTHESIS
# The lane enters as its abstract and its SS Liberty view. The platform sets
# DONT_USE_CELLS itself, so the top's list goes on the command line.
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/dfe_top/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_BUILD)/synth \
  RESULTS_DIR=$(CURDIR)/$(TOP_BUILD) \
  LOG_DIR=$(CURDIR)/$(TOP_BUILD)/synth/logs \
  REPORTS_DIR=$(CURDIR)/$(TOP_BUILD)/synth/reports \
  OBJECTS_DIR=$(CURDIR)/$(TOP_BUILD)/synth/objects \
  LANE_VIEWS=$(CURDIR)/$(LANE_VIEWS) \
  NUM_CORES=$(THREADS) \
  'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*'

# The lane's views come from its own flow. Stage stamps follow their content,
# so new views rebuild the top from synthesis on.
$(LANE_VIEW_FILES) &:
	$(MAKE) dfe_lane-views

dfe_top-synth: $(LANE_VIEW_FILES)
	$(STAGE) 1_synth --build $(TOP_BUILD) --tools yosys openroad \
	  --inputs $(TOP_RTL) designs/dfe_top.json flow/dfe_top/config.mk flow/common/synth.mk $(TOP_SDC) $(LANE_VIEW_FILES) \
	  --outputs $(TOP_BUILD)/1_2_yosys.v $(TOP_BUILD)/1_synth.odb \
	  --clean '$(TOP_BUILD)/1_*' '$(TOP_BUILD)/clock_period.txt' \
	  -- $(TOP_ORFS) synth
	awk '/design hierarchy/ { found = 1 } found && $$3 == "dfe_top" { print "Synthesized top: " $$1 - 8 " cells of its own, lanes aside"; exit }' \
	  $(TOP_BUILD)/synth/reports/synth_stat.txt

# FLOOR PLAN
dfe_top-floorplan: dfe_top-synth
	$(call top_stage,2_1_floorplan) \
	  --inputs flow/dfe_top/floorplan.tcl flow/common/open.tcl $(TOP_BUILD)/1_2_yosys.v $(LANE_VIEW_FILES) \
	  --outputs $(TOP_BUILD)/2_1_floorplan.odb \
	  -- $(OPENROAD) flow/dfe_top/floorplan.tcl
	grep -E "^(outline|strips)" $(TOP_BUILD)/logs/2_1_floorplan.log

dfe_top-pins: dfe_top-floorplan
	$(call top_stage,2_2_pins) \
	  --inputs flow/dfe_top/pins.tcl flow/common/open.tcl $(TOP_BUILD)/2_1_floorplan.odb \
	  --outputs $(TOP_BUILD)/2_2_pins.odb \
	  -- $(OPENROAD) flow/dfe_top/pins.tcl

dfe_top-reserve: dfe_top-pins
	$(call top_stage,2_3_reserve) \
	  --inputs flow/dfe_top/reserve.tcl flow/common/open.tcl $(TOP_BUILD)/2_2_pins.odb \
	  --outputs $(TOP_BUILD)/2_3_reserve.odb \
	  -- $(OPENROAD) flow/dfe_top/reserve.tcl
	grep "^M7 reservation" $(TOP_BUILD)/logs/2_3_reserve.log

dfe_top-pdn: dfe_top-reserve
	$(call top_stage,2_4_pdn) \
	  --inputs flow/dfe_top/pdn.tcl flow/common/open.tcl $(TOP_BUILD)/2_3_reserve.odb \
	  --outputs $(TOP_BUILD)/2_4_pdn.odb \
	  -- $(OPENROAD) flow/dfe_top/pdn.tcl

dfe_top-scan: dfe_top-pdn
	$(call top_stage,2_5_scan) \
	  --inputs flow/dfe_top/scan.tcl flow/common/open.tcl $(TOP_BUILD)/2_4_pdn.odb \
	  --outputs $(TOP_BUILD)/2_5_scan.odb \
	  -- $(OPENROAD) flow/dfe_top/scan.tcl

# PLACEMENT
dfe_top-place: dfe_top-scan
	$(call top_stage,3_1_global_place) \
	  --inputs flow/dfe_top/global_place.tcl flow/common/open.tcl $(TOP_BUILD)/2_5_scan.odb \
	  --outputs $(TOP_BUILD)/3_1_global_place.odb \
	  -- $(OPENROAD) flow/dfe_top/global_place.tcl
	$(call top_stage,3_2_repair) \
	  --inputs flow/dfe_top/repair.tcl flow/common/open.tcl $(TOP_SDC) $(LANE_VIEW_FILES) $(TOP_BUILD)/3_1_global_place.odb \
	  --outputs $(TOP_BUILD)/3_2_repair.odb \
	  -- $(OPENROAD) flow/dfe_top/repair.tcl
	$(call top_stage,3_3_detail_place) \
	  --inputs flow/dfe_top/detail_place.tcl flow/common/open.tcl $(TOP_SDC) $(LANE_VIEW_FILES) $(TOP_BUILD)/3_2_repair.odb \
	  --outputs $(TOP_BUILD)/3_3_detail_place.odb \
	  -- $(OPENROAD) flow/dfe_top/detail_place.tcl
	$(call top_stage,3_4_timing) \
	  --inputs flow/dfe_top/timing.tcl flow/common/open.tcl $(TOP_SDC) $(LANE_VIEW_FILES) $(TOP_BUILD)/3_3_detail_place.odb \
	  --outputs $(TOP_BUILD)/reports/3_place_timing.rpt \
	  -- $(OPENROAD) flow/dfe_top/timing.tcl
	grep -E "^(wns|tns|hold|cells)" $(TOP_BUILD)/reports/3_place_timing.rpt

# CHECKS
dfe_top-check: dfe_top-place
	openroad -python -no_init -no_splash -exit scripts/check_floorplan.py --level dfe_top $(TOP_BUILD)/3_3_detail_place.odb

dfe_top-early: dfe_top-place
	signoff run signoff/dfe_top.toml --early $(TOP_BUILD)/3_3_detail_place.odb

clean-dfe_top:
	rm -rf $(TOP_BUILD)
