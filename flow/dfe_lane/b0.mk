LANE_B0_BUILD := build/dfe_lane_b0
LANE_B0_SDC   := flow/dfe_lane/dfe_lane_b0_func.sdc flow/dfe_lane/dfe_lane_b0_shift.sdc
LANE_B0_START := $(LANE_B0_BUILD)/a0

.PHONY: dfe_lane-b0 dfe_lane-b0-eco dfe_lane-b0-timing dfe_lane-b0-gds dfe_lane-b0-views dfe_lane-b0-signoff clean-dfe_lane-b0

dfe_lane-b0: dfe_lane-b0-gds dfe_lane-b0-timing

# A0 START
# The ECO reads copies of the signed-off A0 lane, taken after its final stage
# in the same make, so that a rebuilt A0 is never missed. A copy whose
# content is unchanged does not rerun the ECO.
$(LANE_B0_START)/%: dfe_lane-final
	mkdir -p $(dir $@)
	cp $(LANE_BUILD)/$* $@

# ECO
dfe_lane-b0-eco: $(LANE_B0_START)/6_final.odb $(LANE_B0_START)/6_final.spef
	@$(STAGE) b0_eco --build $(LANE_B0_BUILD) $(STAGE_FAILS) \
	  --inputs flow/dfe_lane/b0_eco.tcl flow/dfe_lane/report.tcl flow/common/open_corners.tcl \
	    $(LANE_SDC) $(LANE_B0_SDC) $(LANE_B0_START)/6_final.odb $(LANE_B0_START)/6_final.spef \
	  --outputs $(LANE_B0_BUILD)/6_final.odb $(LANE_B0_BUILD)/6_final.def $(LANE_B0_BUILD)/6_final.v \
	    $(LANE_B0_BUILD)/6_final.spef $(LANE_B0_BUILD)/reports/b0_disturbance.rpt \
	  --env $(LANE_ENV) BUILD=$(LANE_B0_BUILD) START=$(LANE_B0_START) \
	  -- $(OPENROAD) flow/dfe_lane/b0_eco.tcl
	@grep -E "^(before|added|disturbed|nets rerouted|Routing violations)" $(LANE_B0_BUILD)/logs/b0_eco.log

# TIMING
# The A0 timing script serves both modes, given the B0 constraints by their mode name
dfe_lane-b0-timing: dfe_lane-b0-eco
	@for mode in b0_func b0_shift; do \
	  $(STAGE) 6_timing_$$mode --build $(LANE_B0_BUILD) $(STAGE_FAILS) \
	    --inputs flow/dfe_lane/timing.tcl flow/dfe_lane/report.tcl flow/common/open_corners.tcl \
	      flow/dfe_lane/dfe_lane_$$mode.sdc $(LANE_SDC) $(LANE_B0_BUILD)/6_final.odb $(LANE_B0_BUILD)/6_final.spef \
	    --outputs $(LANE_B0_BUILD)/reports/6_final_timing_$$mode.rpt \
	    --env $(LANE_ENV) BUILD=$(LANE_B0_BUILD) MODE=$$mode \
	    -- $(OPENROAD) flow/dfe_lane/timing.tcl || exit 1; \
	  grep -E "^(wns|tns|hold)" $(LANE_B0_BUILD)/reports/6_final_timing_$$mode.rpt | sed "s/^/$$mode: /"; \
	done

# GDS
# As for A0, with the technology file's LEF paths taken from this build folder
$(LANE_B0_BUILD)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	mkdir -p $(LANE_B0_BUILD)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LANE_LEFS) --reference-dir $(LANE_B0_BUILD)

dfe_lane-b0-gds: dfe_lane-b0-eco $(LANE_B0_BUILD)/klayout.lyt
	@$(STAGE) 6_gds --build $(LANE_B0_BUILD) --fail-on '^\[ERROR' \
	  --inputs $(LANE_B0_BUILD)/6_final.def $(LANE_B0_BUILD)/klayout.lyt \
	  --outputs $(LANE_B0_BUILD)/6_final.gds --env 'GDS_ALLOW_EMPTY=fakeram.*' \
	  -- klayout -zz -rd design_name=dfe_lane -rd in_def=$(LANE_B0_BUILD)/6_final.def \
	    -rd 'in_files=$(LANE_CELL_GDS)' -rd seal_file= -rd out_file=$(LANE_B0_BUILD)/6_final.gds \
	    -rd tech_file=$(LANE_B0_BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py
	@grep -E "WARNING|ERROR|All LEF" $(LANE_B0_BUILD)/logs/6_gds.log

# SIGNOFF
dfe_lane-b0-signoff: dfe_lane-b0
	signoff run signoff/dfe_lane-b0.toml -j $(THREADS) --out $(LANE_B0_BUILD)/signoff_full

clean-dfe_lane-b0:
	rm -rf $(LANE_B0_BUILD)

# VIEWS FOR THE B0 TOP
# As for A0, from the B0 lane and its extracted parasitics, one corner per session
dfe_lane-b0-views: dfe_lane-b0-eco
	@for corner in SS TT FF; do \
	  $(STAGE) views_$$corner --build $(LANE_B0_BUILD) $(STAGE_FAILS) \
	    --inputs flow/dfe_lane/abstract.tcl flow/common/open.tcl flow/dfe_lane/dfe_lane_view.sdc \
	      $(LANE_B0_BUILD)/6_final.odb $(LANE_B0_BUILD)/6_final.spef \
	    --outputs $(LANE_B0_BUILD)/views/dfe_lane_$$corner.lib $$([ $$corner = SS ] && echo $(LANE_B0_BUILD)/views/dfe_lane.lef) \
	    --env $(LANE_ENV) BUILD=$(LANE_B0_BUILD) TIMING_CORNER=$$corner \
	    -- $(OPENROAD) flow/dfe_lane/abstract.tcl || exit 1; \
	done
