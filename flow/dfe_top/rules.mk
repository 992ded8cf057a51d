TOP_BUILD := build/dfe_top
TOP_SDC   := flow/dfe_top/dfe_top_func.sdc flow/dfe_top/dfe_top_shift.sdc
TOP_RTL    = $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" designs/dfe_top.json)
LANE_VIEWS ?= $(LANE_BUILD)/views
LANE_VIEW_FILES = $(LANE_VIEWS)/dfe_lane.lef $(foreach corner,SS TT FF,$(LANE_VIEWS)/dfe_lane_$(corner).lib)

# The RVT library serves the hold repair's delay cells alone (cells.tcl)
TOP_VTS := L SL R
TOP_ENV = DESIGN=dfe_top BUILD=$(TOP_BUILD) 'VTS=$(TOP_VTS)' \
  MACRO_LEFS=$(LANE_VIEWS)/dfe_lane.lef \
  'MACRO_LIBS=$(LANE_VIEWS)/dfe_lane_{corner}.lib'
top_stage = $(STAGE) $(1) --build $(TOP_BUILD) $(STAGE_FAILS) --env $(TOP_ENV)

.PHONY: dfe_top dfe_top-synth dfe_top-floorplan dfe_top-pins dfe_top-reserve dfe_top-pdn dfe_top-scan \
  dfe_top-place dfe_top-stitch dfe_top-cts dfe_top-grt dfe_top-route dfe_top-fix dfe_top-final dfe_top-gds dfe_top-picture dfe_top-check dfe_top-early clean-dfe_top

dfe_top: dfe_top-place

# The top's runs from run 15 on use twelve threads, since detailed routing
# is most of its time and a run repeats exactly only at one thread count
dfe_top-% dfe_top: override THREADS = 12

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
	  --inputs flow/dfe_top/repair.tcl flow/dfe_top/cells.tcl flow/dfe_top/lanes.tcl flow/common/open.tcl $(TOP_SDC) $(LANE_VIEW_FILES) $(TOP_BUILD)/3_1_global_place.odb \
	  --outputs $(TOP_BUILD)/3_2_repair.odb \
	  -- $(OPENROAD) flow/dfe_top/repair.tcl
	$(call top_stage,3_3_detail_place) \
	  --inputs flow/dfe_top/detail_place.tcl flow/dfe_top/cells.tcl flow/dfe_top/lanes.tcl flow/common/open.tcl $(TOP_SDC) $(LANE_VIEW_FILES) $(TOP_BUILD)/3_2_repair.odb \
	  --outputs $(TOP_BUILD)/3_3_detail_place.odb \
	  -- $(OPENROAD) flow/dfe_top/detail_place.tcl
	$(call top_stage,3_4_timing) \
	  --inputs flow/dfe_top/timing.tcl flow/common/open.tcl $(TOP_SDC) $(LANE_VIEW_FILES) $(TOP_BUILD)/3_3_detail_place.odb \
	  --outputs $(TOP_BUILD)/reports/3_place_timing.rpt \
	  -- $(OPENROAD) flow/dfe_top/timing.tcl
	grep -E "^(wns|tns|hold|cells)" $(TOP_BUILD)/reports/3_place_timing.rpt

# SCAN CHAINS
dfe_top-stitch: dfe_top-place
	$(call top_stage,3_5_stitch) \
	  --inputs flow/dfe_top/stitch.tcl flow/dfe_top/cells.tcl flow/common/open.tcl $(TOP_SDC) $(LANE_VIEW_FILES) $(TOP_BUILD)/3_3_detail_place.odb \
	  --outputs $(TOP_BUILD)/3_5_stitch.odb $(TOP_BUILD)/scan_chains.json \
	  -- $(OPENROAD) flow/dfe_top/stitch.tcl
	grep -E "^(Scan flops|Synchronizer|Chain)" $(TOP_BUILD)/logs/3_5_stitch.log

# CLOCK TREE
dfe_top-cts: dfe_top-stitch
	$(call top_stage,4_cts) \
	  --inputs flow/dfe_top/cts.tcl flow/dfe_top/cells.tcl flow/dfe_top/clock.tcl flow/dfe_top/clock_balance.tcl flow/dfe_top/lanes.tcl flow/dfe_lane/report.tcl flow/common/open_corners.tcl flow/dfe_top/open_corners.tcl $(TOP_SDC) \
	    $(LANE_VIEW_FILES) $(TOP_BUILD)/3_5_stitch.odb \
	  --outputs $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/reports/4_cts_lane_lead.rpt $(TOP_BUILD)/reports/4_cts_timing.rpt \
	  -- $(OPENROAD) flow/dfe_top/cts.tcl
	grep -E "^(wns|tns|hold)" $(TOP_BUILD)/reports/4_cts_timing.rpt

# ROUTING
# Global routing is judged before detailed routing starts: the stage fails on overflow.
dfe_top-grt: dfe_top-cts
	$(call top_stage,5_0_balance) \
	  --inputs flow/dfe_top/balance.tcl flow/dfe_top/clock.tcl flow/dfe_top/clock_balance.tcl flow/dfe_lane/report.tcl flow/common/open_corners.tcl flow/dfe_top/open_corners.tcl $(TOP_SDC) \
	    $(LANE_VIEW_FILES) $(TOP_BUILD)/4_cts.odb \
	  --outputs $(TOP_BUILD)/5_0_balance.odb \
	  -- $(OPENROAD) flow/dfe_top/balance.tcl
	grep -E "^clock balance" $(TOP_BUILD)/logs/5_0_balance.log
	$(call top_stage,5_1_grt) \
	  --inputs flow/dfe_top/grt.tcl flow/dfe_top/cells.tcl flow/dfe_top/lanes.tcl flow/dfe_lane/report.tcl flow/common/open_corners.tcl flow/dfe_top/open_corners.tcl $(TOP_SDC) \
	    $(LANE_VIEW_FILES) $(TOP_BUILD)/5_0_balance.odb \
	  --outputs $(TOP_BUILD)/5_1_grt.odb $(TOP_BUILD)/reports/5_1_grt_timing.rpt \
	  -- $(OPENROAD) flow/dfe_top/grt.tcl
	grep -E "^(wns|tns|hold)" $(TOP_BUILD)/reports/5_1_grt_timing.rpt

dfe_top-route: dfe_top-grt
	$(call top_stage,5_2_route) \
	  --inputs flow/dfe_top/route.tcl flow/common/open.tcl $(LANE_VIEW_FILES) $(TOP_BUILD)/5_1_grt.odb \
	  --outputs $(TOP_BUILD)/5_2_route.odb \
	  -- $(OPENROAD) flow/dfe_top/route.tcl
	grep -E "^Routing violations" $(TOP_BUILD)/logs/5_2_route.log

# On the extracted wires of the route, slow clock wires are split, the clock
# is evened once more, and the last setup, hold and transition misses are
# repaired. Only the nets that this touches are routed again. The wires are
# extracted in a session of their own, and the fixed route is repaired once
# more on its own extracted wires, and a last time on the repaired route's.
# Hold is then checked on the final wires, and its misses repaired with new
# cells whose nets alone are routed. On those wires a last ECO delays scan_en
# for shift hold and sizes the setup misses that the hold cells' nets left.
# A trim on its extracted wires evens the port registers' clocks, takes out
# the hold buffers that B0's hold margin does not need, and sizes setup with
# a margin at the lane clock pins, and hold is repaired once more on the
# trim's routed wires. Both judge hold with the port delays referred to the
# register that a session of FF alone picks, and setup with the one that a
# session of SS alone picks, as sign-off's sessions do. Stages of their own
# find the two registers first.
dfe_top-fix: dfe_top-route
	$(call top_stage,5_3_extract) ROUTED_ODB=$(TOP_BUILD)/5_2_route.odb ROUTED_SPEF=$(TOP_BUILD)/5_3_routed.spef \
	  --inputs flow/dfe_top/extract.tcl flow/dfe_top/net_names.tcl flow/common/open.tcl $(LANE_VIEW_FILES) $(TOP_BUILD)/5_2_route.odb \
	  --outputs $(TOP_BUILD)/5_3_routed.spef \
	  -- $(OPENROAD) flow/dfe_top/extract.tcl
	$(call top_stage,5_4_fix) \
	  --inputs flow/dfe_top/fix.tcl flow/dfe_top/cells.tcl flow/dfe_top/eco.tcl flow/dfe_top/eco_reroute.tcl flow/dfe_top/clock.tcl flow/dfe_top/clock_balance.tcl flow/dfe_top/clock_split.tcl flow/dfe_top/wire_split.tcl flow/dfe_top/net_names.tcl \
	    flow/dfe_lane/report.tcl flow/common/open_corners.tcl flow/dfe_top/open_corners.tcl $(TOP_SDC) $(LANE_VIEW_FILES) $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_3_routed.spef \
	  --outputs $(TOP_BUILD)/5_4_fix.odb $(TOP_BUILD)/5_4_fix.spef $(TOP_BUILD)/reports/5_4_before.rpt \
	  -- $(OPENROAD) flow/dfe_top/fix.tcl
	grep -E "^(before|extracted clock|tap |lane |clock load|clock leaf|slow clock|clock balance|cells added|nets rerouted|Routing violations|balanced clock)" $(TOP_BUILD)/logs/5_4_fix.log
	$(call top_stage,5_5_repair) \
	  --inputs flow/dfe_top/extracted_repair.tcl flow/dfe_top/cells.tcl flow/dfe_top/eco.tcl flow/dfe_top/eco_reroute.tcl flow/dfe_top/net_names.tcl \
	    flow/dfe_lane/report.tcl flow/common/open_corners.tcl flow/dfe_top/open_corners.tcl $(TOP_SDC) $(LANE_VIEW_FILES) $(TOP_BUILD)/5_4_fix.odb $(TOP_BUILD)/5_4_fix.spef \
	  --outputs $(TOP_BUILD)/5_5_repair.odb $(TOP_BUILD)/reports/5_5_before.rpt \
	  -- $(OPENROAD) flow/dfe_top/extracted_repair.tcl
	grep -E "^(before|nets over|cells added|nets rerouted|Routing violations)" $(TOP_BUILD)/logs/5_5_repair.log
	$(call top_stage,5_6_extract) ROUTED_ODB=$(TOP_BUILD)/5_5_repair.odb ROUTED_SPEF=$(TOP_BUILD)/5_6_repaired.spef \
	  --inputs flow/dfe_top/extract.tcl flow/dfe_top/net_names.tcl flow/common/open.tcl $(LANE_VIEW_FILES) $(TOP_BUILD)/5_5_repair.odb \
	  --outputs $(TOP_BUILD)/5_6_repaired.spef \
	  -- $(OPENROAD) flow/dfe_top/extract.tcl
	$(call top_stage,5_7_last_repair) REPAIR_STAGE=5_7 REPAIR_START=$(TOP_BUILD)/5_5_repair.odb \
	    REPAIR_SPEF=$(TOP_BUILD)/5_6_repaired.spef REPAIR_OUT=$(TOP_BUILD)/5_7_last_repair.odb \
	  --inputs flow/dfe_top/last_repair.tcl flow/dfe_top/cells.tcl flow/dfe_top/clock.tcl flow/dfe_top/wire_split.tcl flow/dfe_top/port_skew.tcl flow/dfe_top/eco.tcl flow/dfe_top/eco_reroute.tcl flow/dfe_top/net_names.tcl \
	    flow/dfe_lane/report.tcl flow/common/open_corners.tcl flow/dfe_top/open_corners.tcl $(TOP_SDC) $(LANE_VIEW_FILES) $(TOP_BUILD)/5_5_repair.odb $(TOP_BUILD)/5_6_repaired.spef \
	  --outputs $(TOP_BUILD)/5_7_last_repair.odb $(TOP_BUILD)/reports/5_7_before.rpt \
	  -- $(OPENROAD) flow/dfe_top/last_repair.tcl
	grep -E "^(before|after|port skew|clock drivers|nets over|slow nets|cells added|nets rerouted|Routing violations)" $(TOP_BUILD)/logs/5_7_last_repair.log
	$(call top_stage,5_8_extract) ROUTED_ODB=$(TOP_BUILD)/5_7_last_repair.odb ROUTED_SPEF=$(TOP_BUILD)/5_8_final_wires.spef \
	  --inputs flow/dfe_top/extract.tcl flow/dfe_top/net_names.tcl flow/common/open.tcl $(LANE_VIEW_FILES) $(TOP_BUILD)/5_7_last_repair.odb \
	  --outputs $(TOP_BUILD)/5_8_final_wires.spef \
	  -- $(OPENROAD) flow/dfe_top/extract.tcl
	$(call top_stage,5_9_hold) \
	  --inputs flow/dfe_top/hold_eco.tcl flow/dfe_top/clock_reroute.tcl flow/dfe_top/route_overflow.tcl flow/dfe_top/cells.tcl flow/dfe_top/eco.tcl flow/dfe_top/eco_reroute.tcl flow/dfe_top/net_names.tcl \
	    flow/dfe_lane/report.tcl flow/common/open_corners.tcl flow/dfe_top/open_corners.tcl $(TOP_SDC) $(LANE_VIEW_FILES) $(TOP_BUILD)/5_7_last_repair.odb $(TOP_BUILD)/5_8_final_wires.spef \
	  --outputs $(TOP_BUILD)/5_9_hold.odb $(TOP_BUILD)/reports/5_9_before.rpt \
	  -- $(OPENROAD) flow/dfe_top/hold_eco.tcl
	grep -E "^(before|after|cells added|nets rerouted|Routing violations)" $(TOP_BUILD)/logs/5_9_hold.log
	$(call top_stage,5_10_extract) ROUTED_ODB=$(TOP_BUILD)/5_9_hold.odb ROUTED_SPEF=$(TOP_BUILD)/5_10_hold_wires.spef \
	  --inputs flow/dfe_top/extract.tcl flow/dfe_top/net_names.tcl flow/common/open.tcl $(LANE_VIEW_FILES) $(TOP_BUILD)/5_9_hold.odb \
	  --outputs $(TOP_BUILD)/5_10_hold_wires.spef \
	  -- $(OPENROAD) flow/dfe_top/extract.tcl
	$(call top_stage,5_11_last_eco) \
	  --inputs flow/dfe_top/last_eco.tcl flow/dfe_top/clock_reroute.tcl flow/dfe_top/route_overflow.tcl flow/dfe_top/cells.tcl flow/dfe_top/eco.tcl flow/dfe_top/eco_reroute.tcl flow/dfe_top/net_names.tcl \
	    flow/dfe_lane/report.tcl flow/common/open_corners.tcl flow/dfe_top/open_corners.tcl $(TOP_SDC) $(LANE_VIEW_FILES) $(TOP_BUILD)/5_9_hold.odb $(TOP_BUILD)/5_10_hold_wires.spef \
	  --outputs $(TOP_BUILD)/5_11_last_eco.odb $(TOP_BUILD)/reports/5_11_before.rpt \
	  -- $(OPENROAD) flow/dfe_top/last_eco.tcl
	grep -E "^(before|after|scan_en|cells added|nets rerouted|Routing violations)" $(TOP_BUILD)/logs/5_11_last_eco.log
	$(call top_stage,5_12_extract) ROUTED_ODB=$(TOP_BUILD)/5_11_last_eco.odb ROUTED_SPEF=$(TOP_BUILD)/5_12_eco_wires.spef \
	  --inputs flow/dfe_top/extract.tcl flow/dfe_top/net_names.tcl flow/common/open.tcl $(LANE_VIEW_FILES) $(TOP_BUILD)/5_11_last_eco.odb \
	  --outputs $(TOP_BUILD)/5_12_eco_wires.spef \
	  -- $(OPENROAD) flow/dfe_top/extract.tcl
	for corner in SS FF; do \
	  $(call top_stage,5_12_reference_$$corner) MODE=func CORNER=$$corner TIMING_CORNERS=$$corner TOP_BUILD=$(TOP_BUILD) \
	      DATABASE=$(TOP_BUILD)/5_11_last_eco.odb SPEF=$(TOP_BUILD)/5_12_eco_wires.spef OUTPUT=$(TOP_BUILD)/reports/5_12_reference_$$corner.tcl \
	    --inputs scripts/port_reference.tcl flow/dfe_top/net_names.tcl flow/common/open_corners.tcl $(TOP_SDC) $(LANE_VIEW_FILES) $(TOP_BUILD)/5_11_last_eco.odb $(TOP_BUILD)/5_12_eco_wires.spef \
	    --outputs $(TOP_BUILD)/reports/5_12_reference_$$corner.tcl \
	    -- $(OPENROAD) scripts/port_reference.tcl || exit 1; \
	done
	$(call top_stage,5_13_trim) \
	  --inputs flow/dfe_top/trim.tcl flow/dfe_top/clock_reroute.tcl flow/dfe_top/route_overflow.tcl flow/dfe_top/hold_trim.tcl flow/dfe_top/cells.tcl flow/dfe_top/reference.tcl $(TOP_BUILD)/reports/5_12_reference_SS.tcl $(TOP_BUILD)/reports/5_12_reference_FF.tcl flow/dfe_top/clock.tcl flow/dfe_top/port_skew.tcl flow/dfe_top/eco.tcl flow/dfe_top/eco_reroute.tcl flow/dfe_top/net_names.tcl \
	    flow/dfe_lane/report.tcl flow/common/open_corners.tcl flow/dfe_top/open_corners.tcl $(TOP_SDC) $(LANE_VIEW_FILES) $(TOP_BUILD)/5_11_last_eco.odb $(TOP_BUILD)/5_12_eco_wires.spef \
	  --outputs $(TOP_BUILD)/5_13_trim.odb $(TOP_BUILD)/reports/5_13_before.rpt \
	  -- $(OPENROAD) flow/dfe_top/trim.tcl
	grep -E "^(before|after|port skew|clock slew|clock drivers|hold buffers|nets joined|lane clock|setup at|cells added|nets rerouted|Routing violations)" $(TOP_BUILD)/logs/5_13_trim.log
	$(call top_stage,5_14_extract) ROUTED_ODB=$(TOP_BUILD)/5_13_trim.odb ROUTED_SPEF=$(TOP_BUILD)/5_14_trim_wires.spef \
	  --inputs flow/dfe_top/extract.tcl flow/dfe_top/net_names.tcl flow/common/open.tcl $(LANE_VIEW_FILES) $(TOP_BUILD)/5_13_trim.odb \
	  --outputs $(TOP_BUILD)/5_14_trim_wires.spef \
	  -- $(OPENROAD) flow/dfe_top/extract.tcl
	for corner in SS FF; do \
	  $(call top_stage,5_14_reference_$$corner) MODE=func CORNER=$$corner TIMING_CORNERS=$$corner TOP_BUILD=$(TOP_BUILD) \
	      DATABASE=$(TOP_BUILD)/5_13_trim.odb SPEF=$(TOP_BUILD)/5_14_trim_wires.spef OUTPUT=$(TOP_BUILD)/reports/5_14_reference_$$corner.tcl \
	    --inputs scripts/port_reference.tcl flow/dfe_top/net_names.tcl flow/common/open_corners.tcl $(TOP_SDC) $(LANE_VIEW_FILES) $(TOP_BUILD)/5_13_trim.odb $(TOP_BUILD)/5_14_trim_wires.spef \
	    --outputs $(TOP_BUILD)/reports/5_14_reference_$$corner.tcl \
	    -- $(OPENROAD) scripts/port_reference.tcl || exit 1; \
	done
	$(call top_stage,5_15_trim_hold) \
	  --inputs flow/dfe_top/trim_hold.tcl flow/dfe_top/clock_reroute.tcl flow/dfe_top/route_overflow.tcl flow/dfe_top/hold_trim.tcl flow/dfe_top/cells.tcl flow/dfe_top/reference.tcl flow/dfe_top/hold_delay.tcl $(TOP_BUILD)/reports/5_14_reference_SS.tcl $(TOP_BUILD)/reports/5_14_reference_FF.tcl flow/dfe_top/eco.tcl flow/dfe_top/eco_reroute.tcl flow/dfe_top/net_names.tcl \
	    flow/dfe_lane/report.tcl flow/common/open_corners.tcl flow/dfe_top/open_corners.tcl $(TOP_SDC) $(LANE_VIEW_FILES) $(TOP_BUILD)/5_13_trim.odb $(TOP_BUILD)/5_14_trim_wires.spef \
	  --outputs $(TOP_BUILD)/5_15_trim_hold.odb $(TOP_BUILD)/reports/5_15_before.rpt \
	  -- $(OPENROAD) flow/dfe_top/trim_hold.tcl
	grep -E "^(before|after|setup at|setup guard|cells added|nets rerouted|Routing violations)" $(TOP_BUILD)/logs/5_15_trim_hold.log

# FINAL DATABASE, GDS AND TIMING
dfe_top-final: dfe_top-fix
	$(call top_stage,6_final) \
	  --inputs flow/dfe_top/final.tcl flow/dfe_top/net_names.tcl flow/common/open.tcl $(LANE_VIEW_FILES) $(TOP_BUILD)/5_15_trim_hold.odb \
	  --outputs $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef \
	  -- $(OPENROAD) flow/dfe_top/final.tcl
	for mode in func shift; do \
	  $(call top_stage,6_timing_$$mode) MODE=$$mode \
	    --inputs flow/dfe_top/final_timing.tcl flow/dfe_lane/report.tcl flow/common/open_corners.tcl flow/dfe_top/open_corners.tcl \
	      flow/dfe_top/dfe_top_$$mode.sdc $(LANE_VIEW_FILES) $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef \
	    --outputs $(TOP_BUILD)/reports/6_final_timing_$$mode.rpt \
	    -- $(OPENROAD) flow/dfe_top/final_timing.tcl || exit 1; \
	  grep -E "^(wns|tns|hold)" $(TOP_BUILD)/reports/6_final_timing_$$mode.rpt | sed "s/^/$$mode: /"; \
	done

# The lane enters the stream as its own GDS, and its fakeram cells stay empty, as
# GDS_ALLOW_EMPTY lets the platform's merge script do.
TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(TOP_VTS),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CURDIR)/$(LANE_VIEWS)/dfe_lane.lef
TOP_GDS_INPUTS = $(foreach vt,$(TOP_VTS),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(LANE_BUILD)/6_final.gds

$(TOP_BUILD)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(LANE_VIEW_FILES)
	mkdir -p $(TOP_BUILD)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)

dfe_top-gds: dfe_top-final $(TOP_BUILD)/klayout.lyt
	$(STAGE) 6_gds --build $(TOP_BUILD) --fail-on '^\[ERROR' \
	  --inputs $(TOP_BUILD)/6_final.def $(TOP_BUILD)/klayout.lyt $(LANE_BUILD)/6_final.gds \
	  --outputs $(TOP_BUILD)/6_final.gds --env 'GDS_ALLOW_EMPTY=fakeram.*' \
	  -- klayout -zz -rd design_name=dfe_top -rd in_def=$(TOP_BUILD)/6_final.def \
	    -rd 'in_files=$(TOP_GDS_INPUTS)' -rd seal_file= -rd out_file=$(TOP_BUILD)/6_final.gds \
	    -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py
	grep -E "WARNING|ERROR|All LEF" $(TOP_BUILD)/logs/6_gds.log

dfe_top-picture: dfe_top-gds
	klayout -zz -rd gds=$(TOP_BUILD)/6_final.gds -rd out=runs/img/dfe_top_route.png -r scripts/layout_picture.py

# CHECKS
dfe_top-check: dfe_top-place
	openroad -python -no_init -no_splash -exit scripts/check_floorplan.py --level dfe_top $(TOP_BUILD)/3_3_detail_place.odb

dfe_top-early: dfe_top-place
	signoff run signoff/dfe_top.toml --early $(TOP_BUILD)/3_3_detail_place.odb

clean-dfe_top:
	rm -rf $(TOP_BUILD)
