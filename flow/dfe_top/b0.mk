TOP_B0_BUILD := build/dfe_top_b0
TOP_B0_START := $(TOP_B0_BUILD)/a0
TOP_B0_SDC   := flow/dfe_top/dfe_top_b0_func.sdc flow/dfe_top/dfe_top_b0_shift.sdc
LANE_B0_VIEWS := $(LANE_B0_BUILD)/views
LANE_B0_VIEW_FILES = $(LANE_B0_VIEWS)/dfe_lane.lef $(foreach corner,SS TT FF,$(LANE_B0_VIEWS)/dfe_lane_$(corner).lib)
TOP_B0_ENV = DESIGN=dfe_top BUILD=$(TOP_B0_BUILD) 'VTS=$(TOP_VTS)' \
  MACRO_LEFS=$(LANE_B0_VIEWS)/dfe_lane.lef \
  'MACRO_LIBS=$(LANE_B0_VIEWS)/dfe_lane_{corner}.lib'

.PHONY: dfe_top-b0 dfe_top-b0-eco dfe_top-b0-timing dfe_top-b0-gds dfe_top-b0-signoff clean-dfe_top-b0

dfe_top-b0: dfe_top-b0-gds dfe_top-b0-timing

# A0 START AND B0 LANES
# The ECO reads copies of the A0 top, taken after its final stage, and
# places the B0 lane in each slot
$(TOP_B0_START)/%: dfe_top-final
	mkdir -p $(dir $@)
	cp $(TOP_BUILD)/$* $@

# ECO
# A first pass on A0's extracted wires, then a last one on its own, since
# its repair estimates the wires that it changes
dfe_top-b0-eco: $(TOP_B0_START)/6_final.odb $(TOP_B0_START)/6_final.spef dfe_lane-b0-views
	@for corner in SS FF; do \
	  $(STAGE) b0_start_reference_$$corner --build $(TOP_B0_BUILD) $(STAGE_FAILS) \
	    --inputs scripts/port_reference.tcl flow/dfe_top/net_names.tcl flow/common/open_corners.tcl $(TOP_SDC) $(TOP_B0_SDC) $(LANE_B0_VIEW_FILES) \
	      $(TOP_B0_START)/6_final.odb $(TOP_B0_START)/6_final.spef \
	    --outputs $(TOP_B0_BUILD)/reports/b0_start_reference_$$corner.tcl \
	    --env $(TOP_B0_ENV) REVISION=b0 MODE=func CORNER=$$corner TIMING_CORNERS=$$corner TOP_BUILD=$(TOP_B0_BUILD) \
	      DATABASE=$(TOP_B0_START)/6_final.odb SPEF=$(TOP_B0_START)/6_final.spef OUTPUT=$(TOP_B0_BUILD)/reports/b0_start_reference_$$corner.tcl \
	    -- $(OPENROAD) scripts/port_reference.tcl || exit 1; \
	done
	@$(STAGE) b0_eco --build $(TOP_B0_BUILD) $(STAGE_FAILS) \
	  --inputs flow/dfe_top/b0_eco.tcl flow/dfe_top/clock_reroute.tcl flow/dfe_top/route_overflow.tcl flow/dfe_top/reference.tcl flow/dfe_top/hold_delay.tcl $(TOP_B0_BUILD)/reports/b0_start_reference_SS.tcl $(TOP_B0_BUILD)/reports/b0_start_reference_FF.tcl flow/dfe_top/cells.tcl flow/dfe_top/clock.tcl flow/dfe_top/wire_split.tcl flow/dfe_top/net_names.tcl flow/dfe_top/eco.tcl flow/dfe_top/eco_reroute.tcl flow/dfe_lane/report.tcl flow/common/open_corners.tcl flow/dfe_top/open_corners.tcl \
	    $(TOP_SDC) $(TOP_B0_SDC) $(LANE_B0_VIEW_FILES) $(TOP_B0_START)/6_final.odb $(TOP_B0_START)/6_final.spef \
	  --outputs $(TOP_B0_BUILD)/b0_eco.odb $(TOP_B0_BUILD)/b0_eco.spef $(TOP_B0_BUILD)/reports/b0_touched.txt \
	  --env $(TOP_B0_ENV) START=$(TOP_B0_START) \
	  -- $(OPENROAD) flow/dfe_top/b0_eco.tcl
	@grep -E "^(before|nets over|slow nets|disturbed|nets rerouted|Routing violations)" $(TOP_B0_BUILD)/logs/b0_eco.log
	@for corner in SS FF; do \
	  $(STAGE) b0_reference_$$corner --build $(TOP_B0_BUILD) $(STAGE_FAILS) \
	    --inputs scripts/port_reference.tcl flow/dfe_top/net_names.tcl flow/common/open_corners.tcl $(TOP_SDC) $(TOP_B0_SDC) $(LANE_B0_VIEW_FILES) \
	      $(TOP_B0_BUILD)/b0_eco.odb $(TOP_B0_BUILD)/b0_eco.spef \
	    --outputs $(TOP_B0_BUILD)/reports/b0_reference_$$corner.tcl \
	    --env $(TOP_B0_ENV) REVISION=b0 MODE=func CORNER=$$corner TIMING_CORNERS=$$corner TOP_BUILD=$(TOP_B0_BUILD) \
	      DATABASE=$(TOP_B0_BUILD)/b0_eco.odb SPEF=$(TOP_B0_BUILD)/b0_eco.spef OUTPUT=$(TOP_B0_BUILD)/reports/b0_reference_$$corner.tcl \
	    -- $(OPENROAD) scripts/port_reference.tcl || exit 1; \
	done
	@$(STAGE) b0_last --build $(TOP_B0_BUILD) $(STAGE_FAILS) \
	  --inputs flow/dfe_top/b0_last.tcl flow/dfe_top/clock_reroute.tcl flow/dfe_top/route_overflow.tcl flow/dfe_top/hold_trim.tcl flow/dfe_top/reference.tcl flow/dfe_top/hold_delay.tcl $(TOP_B0_BUILD)/reports/b0_reference_SS.tcl $(TOP_B0_BUILD)/reports/b0_reference_FF.tcl flow/dfe_top/cells.tcl flow/dfe_top/wire_split.tcl flow/dfe_top/net_names.tcl flow/dfe_top/eco.tcl flow/dfe_top/eco_reroute.tcl flow/dfe_lane/report.tcl flow/common/open_corners.tcl flow/dfe_top/open_corners.tcl \
	    $(TOP_B0_SDC) $(LANE_B0_VIEW_FILES) $(TOP_B0_BUILD)/b0_eco.odb $(TOP_B0_BUILD)/b0_eco.spef $(TOP_B0_BUILD)/reports/b0_touched.txt \
	  --outputs $(TOP_B0_BUILD)/6_final.odb $(TOP_B0_BUILD)/6_final.def $(TOP_B0_BUILD)/6_final.v \
	    $(TOP_B0_BUILD)/6_final.spef $(TOP_B0_BUILD)/reports/b0_disturbance.rpt \
	  --env $(TOP_B0_ENV) \
	  -- $(OPENROAD) flow/dfe_top/b0_last.tcl
	@grep -E "^(before|after|nets over|slow nets|setup at|setup guard|disturbed|cells added|nets rerouted|Routing violations)" $(TOP_B0_BUILD)/logs/b0_last.log

# TIMING
dfe_top-b0-timing: dfe_top-b0-eco
	@for mode in b0_func b0_shift; do \
	  $(STAGE) 6_timing_$$mode --build $(TOP_B0_BUILD) $(STAGE_FAILS) \
	    --inputs flow/dfe_top/final_timing.tcl flow/dfe_lane/report.tcl flow/common/open_corners.tcl flow/dfe_top/open_corners.tcl \
	      flow/dfe_top/dfe_top_$$mode.sdc $(TOP_SDC) $(LANE_B0_VIEW_FILES) $(TOP_B0_BUILD)/6_final.odb $(TOP_B0_BUILD)/6_final.spef \
	    --outputs $(TOP_B0_BUILD)/reports/6_final_timing_$$mode.rpt \
	    --env $(TOP_B0_ENV) MODE=$$mode \
	    -- $(OPENROAD) flow/dfe_top/final_timing.tcl || exit 1; \
	  grep -E "^(wns|tns|hold)" $(TOP_B0_BUILD)/reports/6_final_timing_$$mode.rpt | sed "s/^/$$mode: /"; \
	done

# GDS
# The B0 lane enters the stream as its own GDS
TOP_B0_LEFS = $(filter-out %/dfe_lane.lef,$(TOP_LEFS)) $(CURDIR)/$(LANE_B0_VIEWS)/dfe_lane.lef
TOP_B0_GDS_INPUTS = $(filter-out %/6_final.gds,$(TOP_GDS_INPUTS)) $(LANE_B0_BUILD)/6_final.gds

$(TOP_B0_BUILD)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt dfe_lane-b0-views
	mkdir -p $(TOP_B0_BUILD)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_B0_LEFS) --reference-dir $(TOP_B0_BUILD)

dfe_top-b0-gds: dfe_top-b0-eco dfe_lane-b0-gds $(TOP_B0_BUILD)/klayout.lyt
	@$(STAGE) 6_gds --build $(TOP_B0_BUILD) --fail-on '^\[ERROR' \
	  --inputs $(TOP_B0_BUILD)/6_final.def $(TOP_B0_BUILD)/klayout.lyt $(LANE_B0_BUILD)/6_final.gds \
	  --outputs $(TOP_B0_BUILD)/6_final.gds --env 'GDS_ALLOW_EMPTY=fakeram.*' \
	  -- klayout -zz -rd design_name=dfe_top -rd in_def=$(TOP_B0_BUILD)/6_final.def \
	    -rd 'in_files=$(TOP_B0_GDS_INPUTS)' -rd seal_file= -rd out_file=$(TOP_B0_BUILD)/6_final.gds \
	    -rd tech_file=$(TOP_B0_BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py
	@grep -E "WARNING|ERROR|All LEF" $(TOP_B0_BUILD)/logs/6_gds.log

# SIGNOFF
dfe_top-b0-signoff: dfe_top-b0 dfe_lane-b0-signoff
	signoff run signoff/dfe_top-b0.toml -j $(THREADS) --out $(TOP_B0_BUILD)/signoff_full

clean-dfe_top-b0:
	rm -rf $(TOP_B0_BUILD)
