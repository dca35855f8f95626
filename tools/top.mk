# Top recipes

TOP_BUILD ?= build/top
TOP_ABSTRACT ?= build/tile/abstract
TOP_TILE_LEF ?= $(TOP_BUILD)/tile_view/ibist_tile.lef
TOP_PLATFORM ?= $(PLATFORM_DIR)
TOP_THREADS := $(LAYOUT_THREADS)
TOP_VT ?= LVT RVT SLVT
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_LOGS := $(TOP_BUILD)/logs
TOP_REPORTS := $(TOP_BUILD)/reports

TOP_RTL := rtl/common/ibist_pkg.sv \
  $(filter-out %/ibist_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/top/*.sv))
TOP_FLOW_SDC := constraints/top_flow.sdc
TOP_CELL_LIBS := $(filter-out %FAKE.lib,$(foreach vt,$(TOP_VT), \
  $(sort $(wildcard $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))))
TOP_MACRO_LIBS := $(TOP_PLATFORM)/lib/NLDM/fakeram7_128x64.lib \
  $(TOP_ABSTRACT)/ibist_tile_SS.lib
TOP_TILE_VIEWS := $(TOP_TILE_LEF) $(TOP_ABSTRACT)/ibist_tile_SS.lib
TOP_TILE_PORTS := $(TOP_ABSTRACT)/ibist_tile_SS.ports $(TOP_ABSTRACT)/ibist_tile_FF.ports

TOP_CORNERS ?= SS FF
TOP_TILE_GDS ?= $(wildcard $(TILE_GDS))

TOP_SYNTH := $(TOP_BUILD)/synth.v
TOP_FLOORPLAN := $(TOP_BUILD)/floorplan.odb
TOP_PLACE := $(TOP_BUILD)/place.odb
TOP_CTS := $(TOP_BUILD)/cts.odb
TOP_ROUTE := $(TOP_BUILD)/route.odb
TOP_ECO := $(TOP_BUILD)/eco.odb
TOP_FINAL := $(TOP_BUILD)/final.def
TOP_GDS := $(TOP_BUILD)/final.gds

TOP_LAYOUT_ENV = PLATFORM_DIR=$(TOP_PLATFORM) TILE_ABSTRACT=$(TOP_ABSTRACT) TILE_LEF=$(TOP_TILE_LEF) TOP_BUILD=$(TOP_BUILD) \
  TOP_REPORTS=$(TOP_REPORTS) TOP_VT="$(TOP_VT)" TOP_SDC=$(TOP_FLOW_SDC) TOP_PLACE_SETTINGS=tools/top_place.tcl \
  TOP_HOOKS=tools/top_hooks.tcl
TOP_CORNER_ENV = TOP_CORNERS="$(TOP_CORNERS)"

.PHONY: top top-synth top-floorplan top-place top-cts top-route top-eco top-final top-gds top-early top-equiv \
  top-picture top-bumps top-check

top: top-gds
top-synth: $(TOP_SYNTH)
top-floorplan: $(TOP_FLOORPLAN)
top-place: $(TOP_PLACE)
top-cts: $(TOP_CTS)
top-route: $(TOP_ROUTE)
top-eco: $(TOP_ECO)
top-final: $(TOP_FINAL)
top-gds: $(TOP_GDS)

# Extract a stage's DEF outside the router
# OpenROAD's extraction with the kit's via resistances, which the clock and
# trim stages time on, since the router's own reads the tile trunks early at FF.
define top_extract
	PLATFORM_DIR=$(TOP_PLATFORM) TILE_LEF=$(TOP_TILE_LEF) STAGE_DEF=$(TOP_BUILD)/$(1).def STAGE_SPEF=$(TOP_BUILD)/$(1).spef \
	  openroad -no_splash -no_init -threads $(TOP_THREADS) -exit flow/top/extract.tcl > $(TOP_LOGS)/6_extract_$(1).log 2>&1 \
	  || { tail -n 20 $(TOP_LOGS)/6_extract_$(1).log; exit 1; }
endef

# Run one layout script of the top and keep its log
# $(1) script, $(2) log name, $(3) further variables
define top_layout
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	$(TOP_LAYOUT_ENV) $(3) $(PNR_TOOL) -threads $(TOP_THREADS) -no_splash -exit $(1) \
	  > $(TOP_LOGS)/$(2).log 2>&1 || { tail -n 40 $(TOP_LOGS)/$(2).log; exit 1; }
	@tail -n 4 $(TOP_LOGS)/$(2).log
endef

# Stamps of each stage's inputs
# The tile's views are hashed but never made from here, so a top run takes the
# views that stand and leaves the tile's own stages alone.
$(TOP_STAMPS)/tile_view: FORCE
	@$(STAMP) $@ $(TILE_FINAL:.odb=.def) flow/top/tile_view.tcl
$(TOP_STAMPS)/synth: FORCE
	@$(STAMP) $@ $(TOP_RTL) $(TOP_FLOW_SDC) tools/synth_top.tcl $(TOP_MACRO_LIBS) \
	  --value "vt=$(TOP_VT)" --value "effort=$(SYNTH_EFFORT)"

$(TOP_STAMPS)/floorplan: $(TOP_SYNTH) $(TOP_TILE_LEF) FORCE
	@$(STAMP) $@ $(TOP_SYNTH) $(TOP_TILE_VIEWS) \
	  flow/top/libraries.tcl flow/top/floorplan.tcl flow/top/io.tcl flow/top/pdn.tcl --value "vt=$(TOP_VT)"

$(TOP_STAMPS)/place: $(TOP_FLOORPLAN) FORCE
	@$(STAMP) $@ $(TOP_FLOORPLAN) $(TOP_TILE_VIEWS) $(TOP_FLOW_SDC) flow/top/libraries.tcl flow/top/place.tcl \
	  flow/top/scan_swap.tcl flow/top/scan_stitch.tcl flow/top/scan_enable.tcl flow/top/report.tcl tools/top_place.tcl tools/top_hooks.tcl --value "vt=$(TOP_VT)"

$(TOP_STAMPS)/cts: $(TOP_PLACE) FORCE
	@$(STAMP) $@ $(TOP_PLACE) $(TOP_TILE_VIEWS) $(TOP_TILE_PORTS) $(TOP_FLOW_SDC) flow/top/libraries.tcl flow/top/cts.tcl \
	  flow/top/clock_report.tcl flow/top/clock_arrivals.tcl flow/top/macro_gates.tcl tools/top_place.tcl tools/top_hooks.tcl \
	  --value "vt=$(TOP_VT)" --value "corners=$(TOP_CORNERS)"

$(TOP_STAMPS)/route: $(TOP_CTS) FORCE
	@$(STAMP) $@ $(TOP_CTS) $(TOP_TILE_VIEWS) $(TOP_FLOW_SDC) flow/top/libraries.tcl flow/top/route.tcl \
	  tools/top_place.tcl tools/top_hooks.tcl --value "vt=$(TOP_VT)" --value "corners=$(TOP_CORNERS)"

$(TOP_STAMPS)/eco: $(TOP_ROUTE) FORCE
	@$(STAMP) $@ $(TOP_ROUTE) $(TOP_TILE_VIEWS) $(TOP_TILE_PORTS) $(TOP_FLOW_SDC) flow/top/libraries.tcl flow/top/eco.tcl \
	  flow/top/extract.tcl flow/top/eco_clock.tcl flow/top/clock_arrivals.tcl flow/top/eco_common.tcl flow/top/eco_trim.tcl \
	  flow/top/eco_close.tcl tools/eco_hooks.tcl tools/top.mk \
	  tools/top_place.tcl tools/top_hooks.tcl --value "vt=$(TOP_VT)" --value "corners=$(TOP_CORNERS)"

$(TOP_STAMPS)/final: $(TOP_ECO) FORCE
	@$(STAMP) $@ $(TOP_ECO) $(TOP_TILE_VIEWS) $(TOP_FLOW_SDC) flow/top/libraries.tcl flow/top/final.tcl flow/top/extract.tcl \
	  flow/top/eco_common.tcl \
	  flow/top/clock_report.tcl flow/top/clock_arrivals.tcl $(TOP_TILE_PORTS) flow/common/layout_checks.tcl --value "corners=$(TOP_CORNERS)"

$(TOP_STAMPS)/gds: $(TOP_FINAL) FORCE
	@$(STAMP) $@ $(TOP_FINAL) $(TOP_TILE_VIEWS) $(TOP_TILE_GDS) flow/top/gds.py

# LEF of the routed tile with its real shapes near the edges
# The tile's own abstract blocks every layer over the whole tile, which leaves
# the router no way into the stitch pins. This view is read from the tile's
# final database and is written again only when that database changes.
$(TOP_BUILD)/tile_view/ibist_tile.lef: $(TOP_STAMPS)/tile_view
	@mkdir -p $(dir $@) $(TOP_LOGS)
	PLATFORM_DIR=$(TOP_PLATFORM) TILE_DATABASE=$(TILE_FINAL) TILE_LEF_OUT=$@ \
	  $(PNR_TOOL) -threads 1 -no_splash -exit flow/top/tile_view.tcl > $(TOP_LOGS)/tile_view.log 2>&1 \
	  || { tail -n 20 $(TOP_LOGS)/tile_view.log; exit 1; }

# Synthesis of the top's own logic, tiles and SRAMs by their views
$(TOP_SYNTH): $(TOP_STAMPS)/synth
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	rm -rf $(TOP_BUILD)/synth_stages
	TOP_RTL="$(TOP_RTL)" TOP_SDC=$(TOP_FLOW_SDC) TOP_NETLIST=$@ TOP_LIBS="$(TOP_CELL_LIBS) $(TOP_MACRO_LIBS)" \
	TOP_THREADS=$(TOP_THREADS) TOP_REPORTS=$(TOP_REPORTS) TOP_STAGES=$(TOP_BUILD)/synth_stages TOP_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH_TOOL) tools/synth_top.tcl > $(TOP_LOGS)/1_synth.log 2>&1 || { tail -n 40 $(TOP_LOGS)/1_synth.log; exit 1; }
	@grep -E "FLOW-04[06]" $(TOP_LOGS)/1_synth.log || true

# Floorplan, pins and power grid
$(TOP_FLOORPLAN): $(TOP_STAMPS)/floorplan
	$(call top_layout,flow/top/floorplan.tcl,2_floorplan,TOP_NETLIST=$(TOP_SYNTH))

# Placement and placed timing
$(TOP_PLACE): $(TOP_STAMPS)/place
	$(call top_layout,flow/top/place.tcl,3_place,STAGE_IN=$(TOP_FLOORPLAN))

# Clock trees and repair at both corners
$(TOP_CTS): $(TOP_STAMPS)/cts
	$(call top_layout,flow/top/cts.tcl,4_cts,STAGE_IN=$(TOP_PLACE) $(TOP_CORNER_ENV))

# Global and detailed routing and fill
$(TOP_ROUTE): $(TOP_STAMPS)/route
	$(call top_layout,flow/top/route.tcl,5_route,STAGE_IN=$(TOP_CTS) $(TOP_CORNER_ENV))

# Repair on the extracted routes, setup at SS and then hold at FF
$(TOP_ECO): $(TOP_STAMPS)/eco
	$(call top_extract,route)
	$(call top_layout,flow/top/eco_clock.tcl,6_eco_clock,STAGE_IN=$(TOP_ROUTE) STAGE_SPEF=$(TOP_BUILD)/route.spef \
	  STAGE_OUT=$(TOP_BUILD)/eco_clock $(TOP_CORNER_ENV) EDIT_HOOKS=tools/eco_hooks.tcl)
	$(call top_layout,flow/top/eco.tcl,6_eco_setup,STAGE_IN=$(TOP_BUILD)/eco_clock.odb TOP_CORNERS=SS ECO_STEP=setup)
	$(call top_layout,flow/top/eco.tcl,6_eco_hold,STAGE_IN=$(TOP_BUILD)/eco_setup.odb TOP_CORNERS=FF ECO_STEP=hold)
	$(call top_extract,eco_hold)
	$(call top_layout,flow/top/eco_trim.tcl,6_eco_trim1,STAGE_IN=$(TOP_BUILD)/eco_hold.odb STAGE_SPEF=$(TOP_BUILD)/eco_hold.spef \
	  STAGE_OUT=$(TOP_BUILD)/eco_trim1 STAGE_TRIM=1 TOP_CORNERS="SS TT FF" EDIT_HOOKS=tools/eco_hooks.tcl)
	$(call top_extract,eco_trim1)
	$(call top_layout,flow/top/eco_trim.tcl,6_eco_trim2,STAGE_IN=$(TOP_BUILD)/eco_trim1.odb STAGE_SPEF=$(TOP_BUILD)/eco_trim1.spef \
	  STAGE_OUT=$(TOP_BUILD)/eco_trim2 STAGE_TRIM=0 TOP_CORNERS="SS TT FF" EDIT_HOOKS=tools/eco_hooks.tcl)
	$(call top_extract,eco_trim2)
	$(call top_layout,flow/top/eco_close.tcl,6_eco_close,STAGE_IN=$(TOP_BUILD)/eco_trim2.odb STAGE_SPEF=$(TOP_BUILD)/eco_trim2.spef \
	  STAGE_OUT=$(TOP_BUILD)/eco_close TOP_CORNERS="SS TT FF" EDIT_HOOKS=tools/eco_hooks.tcl)
	cp $(TOP_BUILD)/eco_close.odb $@

# Final database, netlist, parasitics and reports
$(TOP_FINAL): $(TOP_STAMPS)/final
	$(call top_extract,eco_close)
	$(call top_layout,flow/top/final.tcl,7_final,STAGE_IN=$(TOP_ECO) STAGE_SPEF=$(TOP_BUILD)/eco_close.spef $(TOP_CORNER_ENV))

# Stream out with the cells', SRAMs' and tiles' layouts
$(TOP_GDS): $(TOP_STAMPS)/gds
	PLATFORM_DIR=$(TOP_PLATFORM) TILE_LEF=$(TOP_TILE_LEF) GDS_DEF=$(TOP_FINAL) GDS_OUT=$@ TILE_GDS=$(TOP_TILE_GDS) \
	  klayout -zz -r flow/top/gds.py > $(TOP_LOGS)/8_gds.log 2>&1 || { tail -n 20 $(TOP_LOGS)/8_gds.log; exit 1; }
	@tail -n 2 $(TOP_LOGS)/8_gds.log

# Constraints and taps on the placed layout
top-early: $(TOP_PLACE)
	signoff run signoff/top.toml --early $(TOP_BUILD)/place.def --out $(TOP_BUILD)/early

# Bump map from the floorplan
top-bumps: $(TOP_FLOORPLAN)
	$(PYTHON) scripts/bump_map.py $(TOP_BUILD)/floorplan.def signoff/top_bumps.toml

# Floorplan and scan targets
top-check: $(TOP_FINAL)
	$(PYTHON) scripts/check_floorplan.py --top-def $(TOP_FINAL) --tile-lef $(TOP_TILE_LEF) \
	  --tile-def $(TILE_PLACE:.odb=.def) --platform $(TOP_PLATFORM)

# Picture of the routed top
# Cells are drawn only above a few pixels, so the picture is taken at 0.25 um a
# pixel and scaled down.
top-picture: $(TOP_FINAL)
	@mkdir -p doc/images
	PICTURE_DEF=$(TOP_FINAL) PICTURE_PNG=$(TOP_BUILD)/top_routed_full.png PICTURE_RESOLUTION=0.25 \
	PLATFORM_DIR=$(TOP_PLATFORM) TILE_LEF=$(TOP_TILE_LEF) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/top/picture.tcl > $(TOP_LOGS)/picture.log 2>&1
	magick $(TOP_BUILD)/top_routed_full.png -resize 1600x -colors 128 doc/images/top_routed.png

# Equivalence of the routed top with its RTL, tiles and SRAMs as boxes
# The checker refuses inputs reached through a link and inputs in its working
# folder, so it runs in the real folder with the inputs one level below. The
# scan outputs are left out on both sides and scan_en is held low.
TOP_EQ := $(TOP_BUILD)/equiv
top-equiv: $(TOP_FINAL)
	rm -rf $(TOP_EQ) && mkdir -p $(TOP_EQ)/in
	$(SYNTH_TOOL) ref --top ibist_top $(foreach lib,$(TOP_CELL_LIBS) $(TOP_MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(TOP_EQ)/in/ref.v --findings $(TOP_EQ)/findings.txt $(TOP_RTL) > $(TOP_LOGS)/equiv_ref.log 2>&1
	$(call top_layout,flow/top/netlist.tcl,equiv_netlist,STAGE_IN=$(TOP_BUILD)/final.odb NETLIST_OUT=$(TOP_EQ)/in/net.v)
	cp -r $(TOP_BUILD)/synth_stages $(TOP_EQ)/in/stages
	printf '%s\n' \
	  "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: ibist_top" "verilog_design2_top: ibist_top" \
	  "liberty_files: [$(subst $(top_space),$(top_comma) ,$(foreach lib,$(TOP_CELL_LIBS) $(TOP_MACRO_LIBS),'$(abspath $(lib))'))]" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" "control_rule: off" \
	  "ignored_cells: [TAPCELL_ASAP7_75t_R]" "constants: {scan_en: 0}" \
	  "clock: [core_clk, test_clk]" "hints: ['in/stages']" "threads: $(TOP_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" "report_json: report.json" "log_file: eqcheck.log" > $(TOP_EQ)/job.yaml
	cd "$$(realpath $(TOP_EQ))" && $(EQUIV_TOOL) --config job.yaml
top_comma := ,
top_space := $() $()
