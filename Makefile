# Shimodan-IBIST build
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

NUM_THREADS ?= 4
PYTHON ?= python3
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
export NUM_THREADS PLATFORM_DIR

STAMP = $(PYTHON) scripts/stamp.py

# Tile sources and stages
TILE_BUILD ?= build/tile
TILE_RTL ?= rtl/common/ibist_pkg.sv \
            $(filter-out rtl/common/ibist_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
            $(sort $(wildcard rtl/tile/*.sv))
TILE_FLOW_SDC := constraints/tile_flow.sdc
TILE_SIGNOFF_SDC := constraints/tile_func.sdc constraints/tile_shift.sdc constraints/tile_capture.sdc
TILE_SYNTH := $(TILE_BUILD)/1_synth.v
TILE_FLOORPLAN := $(TILE_BUILD)/2_floorplan.odb
TILE_PDN := $(TILE_BUILD)/3_pdn.odb
TILE_SCAN := $(TILE_BUILD)/4_scan.odb
TILE_PLACE := $(TILE_BUILD)/5_place.odb
TILE_CTS := $(TILE_BUILD)/6_cts.odb
TILE_ROUTE := $(TILE_BUILD)/7_route.odb
TILE_ECO := $(TILE_BUILD)/7_eco.odb
TILE_FINAL := $(TILE_BUILD)/8_final.odb
TILE_GDS := $(TILE_BUILD)/8_final.gds
TILE_ABSTRACT := $(TILE_BUILD)/abstract
TILE_CORNERS := SS TT FF

.PHONY: help tile tile-synth tile-floorplan tile-pdn tile-scan tile-place tile-cts tile-route \
        tile-eco tile-final tile-gds tile-abstract tile-equiv tile-early tile-picture tile-clean FORCE

help:
	@echo "make tile-synth | tile-floorplan | tile-pdn | tile-scan | tile-place | tile-cts"
	@echo "make tile-route | tile-eco | tile-final | tile-gds | tile"
	@echo "make tile-abstract | tile-equiv | tile-early | tile-picture"

tile: tile-gds tile-abstract
tile-synth: $(TILE_SYNTH)
tile-floorplan: $(TILE_FLOORPLAN)
tile-pdn: $(TILE_PDN)
tile-scan: $(TILE_SCAN)
tile-place: $(TILE_PLACE)
tile-cts: $(TILE_CTS)
tile-route: $(TILE_ROUTE)
tile-eco: $(TILE_ECO)
tile-final: $(TILE_FINAL)
tile-gds: $(TILE_GDS)
tile-abstract: $(TILE_ABSTRACT)/ROUTED
tile-equiv: $(TILE_BUILD)/equiv/passed

# Content stamps
# A stage runs again only when the content of its inputs changes.
$(TILE_BUILD)/stamps/synth: FORCE
	@$(STAMP) $@ $(TILE_RTL) $(TILE_SYNTH_FILES) $(TILE_FLOW_SDC) flow/tile/config.tcl --value "rtl=$(TILE_RTL)"
$(TILE_BUILD)/stamps/floorplan: $(TILE_SYNTH) FORCE
	@$(STAMP) $@ $(TILE_SYNTH) $(TILE_FLOW_SDC) flow/tile/config.tcl flow/tile/floorplan.tcl
$(TILE_BUILD)/stamps/pdn: $(TILE_FLOORPLAN) FORCE
	@$(STAMP) $@ $(TILE_FLOORPLAN:.odb=.def) flow/tile/config.tcl flow/tile/pdn.tcl
$(TILE_BUILD)/stamps/scan: $(TILE_PDN) FORCE
	@$(STAMP) $@ $(TILE_PDN:.odb=.def) flow/tile/config.tcl flow/tile/scan_swap.tcl
$(TILE_BUILD)/stamps/place: $(TILE_SCAN) FORCE
	@$(STAMP) $@ $(TILE_SCAN:.odb=.def) $(TILE_FLOW_SDC) flow/tile/config.tcl flow/tile/place.tcl flow/tile/scan_stitch.tcl flow/tile/report.tcl
$(TILE_BUILD)/stamps/cts: $(TILE_PLACE) FORCE
	@$(STAMP) $@ $(TILE_PLACE:.odb=.def) $(TILE_FLOW_SDC) flow/tile/config.tcl flow/tile/cts.tcl flow/tile/report.tcl
$(TILE_BUILD)/stamps/route: $(TILE_CTS) FORCE
	@$(STAMP) $@ $(TILE_CTS:.odb=.def) $(TILE_FLOW_SDC) flow/tile/config.tcl flow/tile/route.tcl flow/tile/report.tcl tools/route_hooks.tcl
$(TILE_BUILD)/stamps/eco: $(TILE_ROUTE) FORCE
	@$(STAMP) $@ $(TILE_ROUTE:.odb=.def) $(TILE_FLOW_SDC) flow/tile/config.tcl flow/tile/eco.tcl flow/tile/report.tcl $(TILE_ECO_FILES)
$(TILE_BUILD)/stamps/final: $(TILE_ECO) FORCE
	@$(STAMP) $@ $(TILE_ECO:.odb=.def) $(TILE_FLOW_SDC) flow/tile/config.tcl flow/tile/final.tcl flow/tile/report.tcl
$(TILE_BUILD)/stamps/gds: $(TILE_FINAL) FORCE
	@$(STAMP) $@ $(TILE_FINAL:.odb=.def) scripts/stream_gds.py
$(TILE_BUILD)/stamps/abstract: $(TILE_FINAL) FORCE
	@$(STAMP) $@ $(TILE_FINAL:.odb=.def) $(TILE_FINAL:.odb=.spef) constraints/tile_func.sdc flow/tile/config.tcl flow/tile/abstract.tcl
$(TILE_BUILD)/stamps/equiv: $(TILE_FINAL) FORCE
	@$(STAMP) $@ $(TILE_FINAL:.odb=.def) $(TILE_RTL) flow/tile/netlist.tcl $(TILE_EQUIV_FILES)

# Checkpoints come as a database and a DEF
$(TILE_BUILD)/%.def: $(TILE_BUILD)/%.odb ;

# Stream the routed tile with the kit's cell layouts
$(TILE_GDS): $(TILE_BUILD)/stamps/gds
	$(PYTHON) scripts/stream_gds.py --def $(TILE_FINAL:.odb=.def) --platform $(PLATFORM_DIR) \
	  --out $@ 2>&1 | tee $(TILE_BUILD)/logs/9_gds.log

# Picture of the routed tile
tile-picture: $(TILE_FINAL)
	QT_QPA_PLATFORM=offscreen TILE_DEF=$(TILE_FINAL:.odb=.def) PICTURE=doc/images/tile_routed.png \
	  openroad -no_splash -exit flow/tile/picture.tcl

# Constraints and taps on the placed tile
tile-early: $(TILE_PLACE) $(TILE_SIGNOFF_SDC)
	signoff run signoff/tile.toml --early $(TILE_PLACE:.odb=.def) --out $(TILE_BUILD)/early

tile-clean:
	rm -rf $(TILE_BUILD)

FORCE:

include $(sort $(wildcard tools/*.mk))

# Whole sign-off of both levels and the project's own checks
# Each run is a target of its own. The top's runs follow the tile's, whose
# report the top's levels check reads, and the project's checks read the
# layouts that the sign-off extracted. The shift workload's runs, the bank-1
# window of the peak workload and the plan's peak window judge only power
# and IR drop; the top's peak-window run gives each tile its own power over
# that window.
# SIGNOFF_FLAGS passes options such as --record to the two whole runs.
# The top's stamps hash the tile's views without making them, so the targets
# of the sign-off run one after another even under -j: with -j3 the top's
# stamps ran before the tile existed and failed.
.NOTPARALLEL: signoff
.PHONY: signoff signoff-tile signoff-tile-shift signoff-tile-peak signoff-top signoff-top-shift signoff-top-bank1 \
  signoff-top-peak signoff-checks
SIGNOFF_FLAGS ?=
signoff: signoff-tile signoff-tile-shift signoff-tile-peak signoff-top signoff-top-shift signoff-top-bank1 \
  signoff-top-peak signoff-checks
signoff-tile: tile
	signoff run signoff/tile.toml $(SIGNOFF_FLAGS) --out build/so_tile
signoff-tile-shift: tile signoff-tile
	signoff run signoff/tile_shift.toml --only power,ir --out build/so_tile_shift
signoff-tile-peak: tile signoff-tile
	signoff run signoff/tile_peak.toml --only power,ir --out build/so_tile_peak
signoff-top: top signoff-tile
	signoff run signoff/top.toml $(SIGNOFF_FLAGS) --out build/so_top
signoff-top-shift: top signoff-top
	signoff run signoff/top_shift.toml --only power,ir --out build/so_top_shift
signoff-top-bank1: top signoff-top
	signoff run signoff/top_bank1.toml --only power,ir --out build/so_top_bank1
signoff-top-peak: top signoff-top signoff-tile-peak
	signoff run signoff/top_peak.toml --only power,ir --out build/so_top_peak
signoff-checks: signoff-tile signoff-top
	$(MAKE) -k project-checks

# Per-bit windows of the stitch paths on a top sign-off run's layout
# A diagnostic for the run records, not a check: it times nothing the
# sign-off does not, and prints each tile's median and worst window.
WINDOWS_OUT ?= build/so_top
WINDOWS_DIR ?= build/stitch_windows
.PHONY: stitch-windows
# WINDOWS_GLOBAL names a layout build whose route stage wrote its stitch paths
# on the global routes; otherwise the paths are read from the sign-off run.
WINDOWS_GLOBAL ?=
stitch-windows:
ifneq ($(WINDOWS_GLOBAL),)
	$(PYTHON) scripts/stitch_windows.py $(WINDOWS_GLOBAL)/reports/windows | tee $(WINDOWS_GLOBAL)/reports/windows/windows.txt
else
	@mkdir -p $(WINDOWS_DIR)
	for corner in SS FF; do \
	  SIGNOFF_OUT=$(WINDOWS_OUT) CORNER=$$corner WINDOWS_DIR=$(WINDOWS_DIR) \
	    openroad -no_splash -no_init -threads 3 -exit scripts/stitch_windows.tcl > $(WINDOWS_DIR)/$$corner.log 2>&1 \
	    || { tail -n 5 $(WINDOWS_DIR)/$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/stitch_windows.py $(WINDOWS_DIR) | tee $(WINDOWS_DIR)/windows.txt
endif

# Division of an instance's static IR drop by layer, on a sign-off run
# A diagnostic for the run records, not a check: the network comes from the
# run's own IR script and the drops from its own currents.
IR_RUN ?= build/so_top/ir
IR_NET ?= VDD
IR_INSTANCES ?= u_sram_fail_log.u_bank1
IR_BOX ?=
.PHONY: ir-layers
ir-layers:
	@test -f $(IR_RUN)/$(IR_NET).tcl || { echo "ir layers: no $(IR_RUN)/$(IR_NET).tcl"; exit 1; }
	IR_TCL=$(abspath $(IR_RUN))/$(IR_NET).tcl SPICE_OUT=$(abspath $(IR_RUN))/$(IR_NET).sp \
	  openroad -no_splash -no_init -threads 1 -exit scripts/ir_spice.tcl > $(IR_RUN)/$(IR_NET).spice.log 2>&1 || true
	@test -s $(IR_RUN)/$(IR_NET).sp || { tail -n 5 $(IR_RUN)/$(IR_NET).spice.log; exit 1; }
	$(PYTHON) scripts/ir_layers.py $(IR_RUN) $(IR_RUN)/$(IR_NET).sp --net $(IR_NET) \
	  $(addprefix --instance ,$(IR_INSTANCES)) $(if $(IR_BOX),--box $(IR_BOX))

# Excerpts of the sign-off reports for runs/
# EXCERPT_RUNS names each run folder as runs/runs.csv names the run.
EXCERPT_RUNS ?= tile-signoff-36=build/so_tile tile-signoff-37=build/so_tile_shift tile-signoff-38=build/so_tile_peak \
  top-signoff-45=build/so_top top-signoff-46=build/so_top_shift top-signoff-47=build/so_top_bank1 \
  top-signoff-48=build/so_top_peak
.PHONY: report-excerpts
report-excerpts:
	$(PYTHON) scripts/report_excerpts.py $(addprefix --run ,$(EXCERPT_RUNS)) -o runs/report_excerpts.rst
