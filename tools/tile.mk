# Tile recipes
TILE_SYNTH_FILES := tools/synth.tcl
TILE_EQUIV_FILES := tools/eqcheck_tile.yaml
TILE_ECO_FILES := tools/eco_hooks.tcl

# Synthesis
$(TILE_SYNTH): $(TILE_BUILD)/stamps/synth
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	rm -rf $(TILE_BUILD)/synth_stages
	SYNTH_TOP=ibist_tile SYNTH_FILES="$(TILE_RTL)" SYNTH_SDC=$(TILE_FLOW_SDC) SYNTH_OUT=$@ \
	SYNTH_REPORTS=$(TILE_BUILD)/reports SYNTH_STAGES=$(TILE_BUILD)/synth_stages SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH_TOOL) tools/synth.tcl 2>&1 | tee $(TILE_BUILD)/logs/1_synth.log

# Layout stages
$(TILE_FLOORPLAN): $(TILE_BUILD)/stamps/floorplan
	$(call run_layout,flow/tile/floorplan.tcl,2_floorplan,SYNTH_NETLIST=$(TILE_SYNTH))

$(TILE_PDN): $(TILE_BUILD)/stamps/pdn
	$(call run_layout,flow/tile/pdn.tcl,3_pdn,STAGE_IN=$(TILE_FLOORPLAN))

$(TILE_SCAN): $(TILE_BUILD)/stamps/scan
	$(call run_layout,flow/tile/scan_swap.tcl,4_scan,STAGE_IN=$(TILE_PDN))

$(TILE_PLACE): $(TILE_BUILD)/stamps/place
	$(call run_layout,flow/tile/place.tcl,5_place,STAGE_IN=$(TILE_SCAN))

$(TILE_CTS): $(TILE_BUILD)/stamps/cts
	$(call run_layout,flow/tile/cts.tcl,6_cts,STAGE_IN=$(TILE_PLACE))

$(TILE_ROUTE): $(TILE_BUILD)/stamps/route
	$(call run_layout,flow/tile/route.tcl,7_route,STAGE_IN=$(TILE_CTS) ROUTE_HOOKS=tools/route_hooks.tcl)

$(TILE_ECO): $(TILE_BUILD)/stamps/eco
	$(call run_layout,flow/tile/eco.tcl,7_eco,STAGE_IN=$(TILE_ROUTE) EDIT_HOOKS=$(TILE_ECO_FILES))

$(TILE_FINAL): $(TILE_BUILD)/stamps/final
	$(call run_layout,flow/tile/final.tcl,8_final,STAGE_IN=$(TILE_ECO))

# Abstract views of the routed tile, one session a corner
$(TILE_ABSTRACT)/ibist_tile.lef: $(TILE_ABSTRACT)/ibist_tile_SS.lib
$(TILE_ABSTRACT)/ibist_tile_%.lib: $(TILE_BUILD)/stamps/abstract
	@mkdir -p $(TILE_ABSTRACT)
	@rm -f $(TILE_ABSTRACT)/ROUTED
	$(call run_layout,flow/tile/abstract.tcl,abstract_$*,STAGE_IN=$(TILE_FINAL) CORNER=$* ABSTRACT_DIR=$(TILE_ABSTRACT))
$(TILE_ABSTRACT)/ROUTED: $(TILE_ABSTRACT)/ibist_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE_ABSTRACT)/ibist_tile_$(corner).lib)
	touch $@

# Equivalence of the final netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below.
TILE_EQUIV := $(TILE_BUILD)/equiv
TILE_SS_LIBS = $(filter-out %FAKE.lib,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*))

$(TILE_EQUIV)/passed: $(TILE_BUILD)/stamps/equiv
	@rm -rf $(TILE_EQUIV) && mkdir -p $(TILE_EQUIV)/in
	$(call run_layout,flow/tile/netlist.tcl,eqcheck_netlist,STAGE_IN=$(TILE_FINAL) NETLIST_OUT=$(TILE_EQUIV)/in/net.v)
	$(SYNTH_TOOL) ref --top ibist_tile $(addprefix --lib ,$(TILE_SS_LIBS)) --remove-port scan_out \
	  --findings $(TILE_EQUIV)/in/ref.findings -o $(TILE_EQUIV)/in/ref.v $(TILE_RTL) 2>&1 | tee $(TILE_BUILD)/logs/eqcheck_ref.log
	cp -r $(TILE_BUILD)/synth_stages $(TILE_EQUIV)/in/stages
	sed -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(patsubst %,"%",$(TILE_SS_LIBS)))|' \
	    -e 's|@THREADS@|$(NUM_THREADS)|; s|@WALL@|$(EQUIV_WALL_S)|' tools/eqcheck_tile.yaml > $(TILE_EQUIV)/job.yaml
	cd "$$(realpath $(TILE_EQUIV))" && $(EQUIV_TOOL) --config job.yaml 2>&1 | tee log.txt
	touch $@
