LANE_BUILD  := build/dfe_lane
LANE_MACROS := fakeram_256x128 fakeram7_256x32 fakeram7_64x21 fakeram7_64x28
LANE_RTL     = $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" designs/dfe_lane.json)
LANE_SDC    := flow/dfe_lane/dfe_lane_func.sdc flow/dfe_lane/dfe_lane_shift.sdc

LANE_ENV = DESIGN=dfe_lane BUILD=$(LANE_BUILD) \
  'MACRO_LEFS=$(foreach macro,$(LANE_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)' \
  'MACRO_LIBS=$(foreach macro,$(LANE_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)'

.PHONY: dfe_lane dfe_lane-synth dfe_lane-floorplan dfe_lane-scan dfe_lane-pdn dfe_lane-place \
  dfe_lane-check dfe_lane-early dfe_lane-views clean-dfe_lane

dfe_lane: dfe_lane-place

# SYNTHESIS
# The platform sets DONT_USE_CELLS itself, so the lane's list goes on the command line
LANE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/dfe_lane/config.mk \
  WORK_HOME=$(CURDIR)/$(LANE_BUILD)/synth \
  RESULTS_DIR=$(CURDIR)/$(LANE_BUILD) \
  LOG_DIR=$(CURDIR)/$(LANE_BUILD)/synth/logs \
  REPORTS_DIR=$(CURDIR)/$(LANE_BUILD)/synth/reports \
  OBJECTS_DIR=$(CURDIR)/$(LANE_BUILD)/synth/objects \
  NUM_CORES=$(THREADS) \
  'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*'

dfe_lane-synth:
	@$(STAGE) 1_synth --build $(LANE_BUILD) --tools yosys openroad \
	  --inputs $(LANE_RTL) designs/dfe_lane.json flow/dfe_lane/config.mk flow/common/synth.mk $(LANE_SDC) \
	  --outputs $(LANE_BUILD)/1_2_yosys.v $(LANE_BUILD)/1_synth.odb \
	  --clean '$(LANE_BUILD)/1_*' '$(LANE_BUILD)/clock_period.txt' \
	  -- $(LANE_ORFS) synth
	@awk '/design hierarchy/ { found = 1 } found && $$3 == "dfe_lane" { print "Synthesized lane: " $$1 " cells"; exit }' $(LANE_BUILD)/synth/reports/synth_stat.txt
	@grep "Chip area for top module" $(LANE_BUILD)/synth/reports/synth_stat.txt

# FLOOR PLAN TO PLACEMENT
dfe_lane-floorplan: dfe_lane-synth
	@$(STAGE) 2_1_floorplan --build $(LANE_BUILD) $(STAGE_FAILS) \
	  --inputs flow/dfe_lane/floorplan.tcl flow/common/open.tcl $(LANE_BUILD)/1_2_yosys.v \
	  --outputs $(LANE_BUILD)/2_1_floorplan.odb --env $(LANE_ENV) \
	  -- $(OPENROAD) flow/dfe_lane/floorplan.tcl

dfe_lane-scan: dfe_lane-floorplan
	@$(STAGE) 2_2_scan --build $(LANE_BUILD) $(STAGE_FAILS) \
	  --inputs flow/dfe_lane/scan.tcl flow/common/open.tcl $(LANE_BUILD)/2_1_floorplan.odb \
	  --outputs $(LANE_BUILD)/2_2_scan.odb --env $(LANE_ENV) \
	  -- $(OPENROAD) flow/dfe_lane/scan.tcl

dfe_lane-pdn: dfe_lane-scan
	@$(STAGE) 2_3_pdn --build $(LANE_BUILD) $(STAGE_FAILS) \
	  --inputs flow/dfe_lane/pdn.tcl flow/common/open.tcl $(LANE_BUILD)/2_2_scan.odb \
	  --outputs $(LANE_BUILD)/2_3_pdn.odb --env $(LANE_ENV) \
	  -- $(OPENROAD) flow/dfe_lane/pdn.tcl

dfe_lane-place: dfe_lane-pdn
	@$(STAGE) 3_place --build $(LANE_BUILD) $(STAGE_FAILS) \
	  --inputs flow/dfe_lane/place.tcl flow/common/open.tcl $(LANE_SDC) $(LANE_BUILD)/2_3_pdn.odb \
	  --outputs $(LANE_BUILD)/3_place.odb $(LANE_BUILD)/reports/3_place_timing.rpt --env $(LANE_ENV) \
	  -- $(OPENROAD) flow/dfe_lane/place.tcl
	@grep -E "^(worst slack|wns|tns)" $(LANE_BUILD)/reports/3_place_timing.rpt

# CHECKS
dfe_lane-check: dfe_lane-place
	@openroad -python -no_init -no_splash -exit scripts/check_floorplan.py --level dfe_lane $(LANE_BUILD)/3_place.odb

dfe_lane-early: dfe_lane-place
	@signoff run signoff/dfe_lane.toml -j $(THREADS) --early $(LANE_BUILD)/3_place.odb --out $(LANE_BUILD)/signoff_early

# VIEWS FOR THE TOP
dfe_lane-views: dfe_lane-place
	@for corner in SS TT FF; do \
	  $(STAGE) views_$$corner --build $(LANE_BUILD) $(STAGE_FAILS) \
	    --inputs flow/dfe_lane/abstract.tcl flow/common/open.tcl flow/dfe_lane/dfe_lane_view.sdc $(LANE_BUILD)/3_place.odb \
	    --outputs $(LANE_BUILD)/views/dfe_lane_$$corner.lib $$([ $$corner = SS ] && echo $(LANE_BUILD)/views/dfe_lane.lef) \
	    --env $(LANE_ENV) TIMING_CORNER=$$corner \
	    -- $(OPENROAD) flow/dfe_lane/abstract.tcl; \
	done

clean-dfe_lane:
	rm -rf $(LANE_BUILD)
