LANE_BUILD  := build/dfe_lane
LANE_MACROS := fakeram_256x128 fakeram7_256x32 fakeram7_64x21 fakeram7_64x28
LANE_RTL     = $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" designs/dfe_lane.json)
LANE_SDC    := flow/dfe_lane/dfe_lane_func.sdc flow/dfe_lane/dfe_lane_shift.sdc

# A run repeats exactly only at the same thread count, and the lane's recorded
# runs used four: every lane target keeps four, whatever the top runs at
dfe_lane-% dfe_lane: override THREADS = 4

LANE_ENV = DESIGN=dfe_lane BUILD=$(LANE_BUILD) \
  'MACRO_LEFS=$(foreach macro,$(LANE_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)' \
  'MACRO_LIBS=$(foreach macro,$(LANE_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)'

.PHONY: dfe_lane dfe_lane-synth dfe_lane-floorplan dfe_lane-scan dfe_lane-pdn dfe_lane-place \
  dfe_lane-stitch dfe_lane-cts dfe_lane-grt dfe_lane-route dfe_lane-final dfe_lane-gds \
  dfe_lane-check dfe_lane-early dfe_lane-views dfe_lane-views-placed dfe_lane-picture dfe_lane-signoff clean-dfe_lane

dfe_lane: dfe_lane-gds dfe_lane-views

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

# SCAN CHAINS
dfe_lane-stitch: dfe_lane-place
	@$(STAGE) 3_2_stitch --build $(LANE_BUILD) $(STAGE_FAILS) \
	  --inputs flow/dfe_lane/stitch.tcl flow/common/open.tcl $(LANE_SDC) $(LANE_BUILD)/3_place.odb \
	  --outputs $(LANE_BUILD)/3_2_stitch.odb $(LANE_BUILD)/scan_chains.json --env $(LANE_ENV) \
	  -- $(OPENROAD) flow/dfe_lane/stitch.tcl
	@grep -E "^(Scan flops|Synchronizer|Chain)" $(LANE_BUILD)/logs/3_2_stitch.log

# CLOCK TREE
dfe_lane-cts: dfe_lane-stitch
	@$(STAGE) 4_cts --build $(LANE_BUILD) $(STAGE_FAILS) \
	  --inputs flow/dfe_lane/cts.tcl flow/dfe_lane/report.tcl flow/common/open_corners.tcl $(LANE_SDC) \
	    $(LANE_BUILD)/3_2_stitch.odb \
	  --outputs $(LANE_BUILD)/4_cts.odb $(LANE_BUILD)/reports/4_cts_sram_lead.rpt $(LANE_BUILD)/reports/4_cts_timing.rpt \
	  --env $(LANE_ENV) \
	  -- $(OPENROAD) flow/dfe_lane/cts.tcl
	@grep -E "^(lead|wns|hold|tns)" $(LANE_BUILD)/reports/4_cts_sram_lead.rpt $(LANE_BUILD)/reports/4_cts_timing.rpt

# ROUTING
# Global routing is judged before detailed routing starts: the stage fails on overflow.
dfe_lane-grt: dfe_lane-cts
	@$(STAGE) 5_1_grt --build $(LANE_BUILD) $(STAGE_FAILS) \
	  --inputs flow/dfe_lane/grt.tcl flow/dfe_lane/report.tcl flow/common/open_corners.tcl $(LANE_SDC) \
	    $(LANE_BUILD)/4_cts.odb \
	  --outputs $(LANE_BUILD)/5_1_grt.odb $(LANE_BUILD)/reports/5_1_grt_timing.rpt --env $(LANE_ENV) \
	  -- $(OPENROAD) flow/dfe_lane/grt.tcl
	@grep -E "^(wns|tns|hold)|^Total|overflow" $(LANE_BUILD)/reports/5_1_grt_timing.rpt $(LANE_BUILD)/logs/5_1_grt.log | tail -12

dfe_lane-route: dfe_lane-grt
	@$(STAGE) 5_2_route --build $(LANE_BUILD) $(STAGE_FAILS) \
	  --inputs flow/dfe_lane/route.tcl flow/common/open.tcl $(LANE_BUILD)/5_1_grt.odb \
	  --outputs $(LANE_BUILD)/5_2_route.odb --env $(LANE_ENV) \
	  -- $(OPENROAD) flow/dfe_lane/route.tcl
	@grep -E "^Routing violations" $(LANE_BUILD)/logs/5_2_route.log

# FINAL DATABASE, GDS AND TIMING
dfe_lane-final: dfe_lane-route
	@$(STAGE) 6_final --build $(LANE_BUILD) $(STAGE_FAILS) \
	  --inputs flow/dfe_lane/final.tcl flow/common/open.tcl $(LANE_BUILD)/5_2_route.odb \
	  --outputs $(LANE_BUILD)/6_final.odb $(LANE_BUILD)/6_final.def $(LANE_BUILD)/6_final.v $(LANE_BUILD)/6_final.spef \
	  --env $(LANE_ENV) \
	  -- $(OPENROAD) flow/dfe_lane/final.tcl
	@for mode in func shift; do \
	  $(STAGE) 6_timing_$$mode --build $(LANE_BUILD) $(STAGE_FAILS) \
	    --inputs flow/dfe_lane/timing.tcl flow/dfe_lane/report.tcl flow/common/open_corners.tcl \
	      flow/dfe_lane/dfe_lane_$$mode.sdc $(LANE_BUILD)/6_final.odb $(LANE_BUILD)/6_final.spef \
	    --outputs $(LANE_BUILD)/reports/6_final_timing_$$mode.rpt --env $(LANE_ENV) MODE=$$mode \
	    -- $(OPENROAD) flow/dfe_lane/timing.tcl || exit 1; \
	  grep -E "^(wns|tns|hold)" $(LANE_BUILD)/reports/6_final_timing_$$mode.rpt | sed "s/^/$$mode: /"; \
	done
	@grep "^lead" $(LANE_BUILD)/reports/6_final_sram_lead.rpt

# The fakeram macros have no layout in the kit, so their cells stay empty in the GDS, as
# GDS_ALLOW_EMPTY lets the platform's merge script do. Its technology file names the LEFs
# relative to the DEF's folder.
LANE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(LANE_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
LANE_CELL_GDS = $(foreach vt,L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LANE_BUILD)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	mkdir -p $(LANE_BUILD)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LANE_LEFS) --reference-dir $(LANE_BUILD)

dfe_lane-gds: dfe_lane-final $(LANE_BUILD)/klayout.lyt
	@$(STAGE) 6_gds --build $(LANE_BUILD) --fail-on '^\[ERROR' \
	  --inputs $(LANE_BUILD)/6_final.def $(LANE_BUILD)/klayout.lyt \
	  --outputs $(LANE_BUILD)/6_final.gds --env 'GDS_ALLOW_EMPTY=fakeram.*' \
	  -- klayout -zz -rd design_name=dfe_lane -rd in_def=$(LANE_BUILD)/6_final.def \
	    -rd 'in_files=$(LANE_CELL_GDS)' -rd seal_file= -rd out_file=$(LANE_BUILD)/6_final.gds \
	    -rd tech_file=$(LANE_BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py
	@grep -E "WARNING|ERROR|All LEF" $(LANE_BUILD)/logs/6_gds.log

# CHECKS
dfe_lane-check: dfe_lane-place
	@openroad -python -no_init -no_splash -exit scripts/check_floorplan.py --level dfe_lane $(LANE_BUILD)/3_place.odb

dfe_lane-early: dfe_lane-place
	@signoff run signoff/dfe_lane.toml -j $(THREADS) --early $(LANE_BUILD)/3_place.odb --out $(LANE_BUILD)/signoff_early

# VIEWS FOR THE TOP
# From the routed lane and its extracted parasitics, one corner per session
dfe_lane-views: dfe_lane-final
	@for corner in SS TT FF; do \
	  $(STAGE) views_$$corner --build $(LANE_BUILD) $(STAGE_FAILS) \
	    --inputs flow/dfe_lane/abstract.tcl flow/common/open.tcl flow/dfe_lane/dfe_lane_view.sdc \
	      $(LANE_BUILD)/6_final.odb $(LANE_BUILD)/6_final.spef \
	    --outputs $(LANE_BUILD)/views/dfe_lane_$$corner.lib $$([ $$corner = SS ] && echo $(LANE_BUILD)/views/dfe_lane.lef) \
	    --env $(LANE_ENV) TIMING_CORNER=$$corner \
	    -- $(OPENROAD) flow/dfe_lane/abstract.tcl || exit 1; \
	done

# Views from the placed lane, for CI's synthesis of the top
dfe_lane-views-placed: dfe_lane-place
	@for corner in SS TT FF; do \
	  $(STAGE) views_$$corner --build $(LANE_BUILD) $(STAGE_FAILS) \
	    --inputs flow/dfe_lane/abstract.tcl flow/common/open.tcl flow/dfe_lane/dfe_lane_view.sdc \
	      $(LANE_BUILD)/3_place.odb \
	    --outputs $(LANE_BUILD)/views/dfe_lane_$$corner.lib $$([ $$corner = SS ] && echo $(LANE_BUILD)/views/dfe_lane.lef) \
	    --env $(LANE_ENV) TIMING_CORNER=$$corner VIEW_SOURCE=place \
	    -- $(OPENROAD) flow/dfe_lane/abstract.tcl || exit 1; \
	done

# SIGNOFF AND PICTURE
dfe_lane-signoff: dfe_lane-gds dfe_lane-views
	signoff run signoff/dfe_lane.toml -j $(THREADS) --out $(LANE_BUILD)/signoff_full

dfe_lane-picture: dfe_lane-gds
	klayout -zz -rd gds=$(LANE_BUILD)/6_final.gds -rd out=runs/img/dfe_lane_route.png -r scripts/layout_picture.py

clean-dfe_lane:
	rm -rf $(LANE_BUILD)
