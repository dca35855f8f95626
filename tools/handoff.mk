# Hand-off views of both levels

HANDOFF ?= build/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift capture
HANDOFF_THREADS ?= $(TOP_THREADS)

# The final stages extract SS only. The kit has one set of extraction rules,
# so the other corners are extracted again from the final databases with the
# same rules and hold the same wires.
HANDOFF_EXTRACTED := TT FF
HANDOFF_RC_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

# Runs the views and reports come from, as named in runs/runs.csv
# A level's timing reports come from its whole run, and each IR report from
# the run of its own window.
HANDOFF_RUNS ?= tile=tile-route-22 top=top-route-90 \
  tile-whole=tile-signoff-36 tile-peak=tile-signoff-38 tile-shift=tile-signoff-37 \
  top-whole=top-signoff-45 top-peak=top-signoff-48 top-bank1=top-signoff-47 top-shift=top-signoff-46

# Sign-off runs whose reports are handed off, the --out folders of the
# Makefile's signoff targets, by level and window
HANDOFF_WINDOWS_tile := whole peak shift
HANDOFF_WINDOWS_top := whole peak bank1 shift
HANDOFF_SIGNOFF_tile_whole ?= build/so_tile
HANDOFF_SIGNOFF_tile_peak ?= build/so_tile_peak
HANDOFF_SIGNOFF_tile_shift ?= build/so_tile_shift
HANDOFF_SIGNOFF_top_whole ?= build/so_top
HANDOFF_SIGNOFF_top_peak ?= build/so_top_peak
HANDOFF_SIGNOFF_top_bank1 ?= build/so_top_bank1
HANDOFF_SIGNOFF_top_shift ?= build/so_top_shift
HANDOFF_REPORT_CORNERS := SS FF
HANDOFF_SIGNOFF = $(foreach level,tile top,$(foreach window,$(HANDOFF_WINDOWS_$(level)), \
  $(level)-$(window)=$(HANDOFF_SIGNOFF_$(level)_$(window))))

HANDOFF_TILE := ibist_tile.odb ibist_tile.def ibist_tile.gds ibist_tile.lef ibist_tile.v \
  $(foreach corner,$(HANDOFF_CORNERS),ibist_tile_$(corner).lib ibist_tile_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),tile_$(mode).sdc)
HANDOFF_TOP := ibist_top.odb ibist_top.def ibist_top.gds ibist_top.lef ibist_top.v \
  $(foreach corner,$(HANDOFF_CORNERS),ibist_top_$(corner).lib ibist_top_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),top_$(mode).sdc) stitch_pins.csv
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,$(HANDOFF_TILE) $(HANDOFF_TOP))
HANDOFF_REPORTS := $(foreach level,tile top, \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_REPORT_CORNERS),$(foreach check,setup hold, \
    reports/$(level)/timing_$(mode)_$(corner)_$(check).rpt))) \
  $(foreach window,$(HANDOFF_WINDOWS_$(level)),$(foreach net,VDD VSS,reports/$(level)/ir_$(window)_$(net).log)))

.PHONY: handoff handoff-reports handoff-check pin-order pin-order-check

# The top's variables are set in top.mk, which is read after this file, so
# the rules that name them in their prerequisites expand them a second time.
.SECONDEXPANSION:

handoff: $(HANDOFF_VIEWS) handoff-reports
	$(MAKE) --no-print-directory pin-order-check
	cmp doc/stitch_pins.csv $(HANDOFF)/stitch_pins.csv \
	  || { echo "doc/stitch_pins.csv differs from the routed top, run make pin-order"; exit 1; }
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF) --out $(HANDOFF)/manifest.csv \
	  --views "$(HANDOFF_TILE) $(HANDOFF_TOP) $(HANDOFF_REPORTS)" --runs $(HANDOFF_RUNS) \
	  --layout tile=$(TILE_FINAL:.odb=.def) top=$(TOP_FINAL) --extracted "$(HANDOFF_EXTRACTED)" \
	  --signoff $(HANDOFF_SIGNOFF)
	$(MAKE) --no-print-directory handoff-check
	@du -sh $(HANDOFF)

# Check every view for presence, content and agreement
handoff-check:
	$(PYTHON) scripts/handoff_check.py --dir $(HANDOFF) --corners "$(HANDOFF_CORNERS)" --modes "$(HANDOFF_MODES)" \
	  --sta sta --openroad openroad --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef 2>&1 | tee $(HANDOFF)/check.log

$(HANDOFF) $(HANDOFF_LOGS):
	mkdir -p $@

# Tile views, copied from the tile's final stage and abstract
$(HANDOFF)/ibist_tile.odb: $(TILE_FINAL) | $(HANDOFF)
	cp $< $@
# The databases are in the layout tool's own format, so each level's DEF
# comes too, for tools that cannot read them.
$(HANDOFF)/ibist_tile.def: $(TILE_FINAL) | $(HANDOFF)
	cp $(TILE_FINAL:.odb=.def) $@
$(HANDOFF)/ibist_tile.gds: $(TILE_GDS) | $(HANDOFF)
	cp $< $@
$(HANDOFF)/ibist_tile.v: $(TILE_FINAL) | $(HANDOFF)
	cp $(TILE_BUILD)/8_final.v $@
$(HANDOFF)/ibist_tile_SS.spef: $(TILE_FINAL) | $(HANDOFF)
	cp $(TILE_BUILD)/8_final.spef $@
$(HANDOFF)/ibist_tile_%.lib: $(TILE_ABSTRACT)/ROUTED | $(HANDOFF)
	cp $(TILE_ABSTRACT)/ibist_tile_$*.lib $@

# The tile's LEF is the one the top was routed with, since the abstract's
# blockage over the whole tile hides the stitch pins from a router.
$(HANDOFF)/ibist_tile.lef: $$(TOP_TILE_LEF) | $(HANDOFF)
	cp $< $@

# Top views from the final stage
$(HANDOFF)/ibist_top.odb: $$(TOP_FINAL) | $(HANDOFF)
	cp $(TOP_BUILD)/final.odb $@
$(HANDOFF)/ibist_top.def: $$(TOP_FINAL) | $(HANDOFF)
	cp $(TOP_FINAL) $@
$(HANDOFF)/ibist_top.gds: $$(TOP_GDS) | $(HANDOFF)
	cp $< $@
$(HANDOFF)/ibist_top.v: $$(TOP_FINAL) | $(HANDOFF)
	cp $(TOP_BUILD)/final.v $@
$(HANDOFF)/ibist_top_SS.spef: $$(TOP_FINAL) | $(HANDOFF)
	cp $(TOP_BUILD)/final.spef $@
$(HANDOFF)/stitch_pins.csv: $$(TOP_FINAL) scripts/pin_order.py | $(HANDOFF)
	$(PYTHON) scripts/pin_order.py $(TOP_FINAL) -o $@

# Constraints of each mode
$(HANDOFF)/%.sdc: constraints/%.sdc | $(HANDOFF)
	cp $< $@

# Parasitics of the other corners, one session a corner
# $(1) database
define handoff_spef
	STAGE_IN=$(1) CORNER=$* RC_RULES=$(HANDOFF_RC_RULES) SPEF_OUT=$@ \
	  $(PNR_TOOL) -threads $(HANDOFF_THREADS) -no_splash -exit flow/common/corner_spef.tcl \
	  > $(HANDOFF_LOGS)/$(notdir $(@:.spef=)).log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/$(notdir $(@:.spef=)).log; exit 1; }
	@tail -n 1 $(HANDOFF_LOGS)/$(notdir $(@:.spef=)).log
endef
$(HANDOFF_EXTRACTED:%=$(HANDOFF)/ibist_tile_%.spef): $(HANDOFF)/ibist_tile_%.spef: $(TILE_FINAL) \
  flow/common/corner_spef.tcl | $(HANDOFF_LOGS)
	$(call handoff_spef,$(TILE_FINAL))
$(HANDOFF_EXTRACTED:%=$(HANDOFF)/ibist_top_%.spef): $(HANDOFF)/ibist_top_%.spef: $$(TOP_FINAL) \
  flow/common/corner_spef.tcl | $(HANDOFF_LOGS)
	$(call handoff_spef,$(TOP_BUILD)/final.odb)

# Abstract views of the top, one session a corner
# $(1) corner
define handoff_top_view
	$(TOP_LAYOUT_ENV) STAGE_IN=$(TOP_BUILD)/final.odb CORNER=$(1) ABSTRACT_DIR=$(HANDOFF) SCRATCH_DIR=$(HANDOFF_LOGS) \
	  $(PNR_TOOL) -threads $(HANDOFF_THREADS) -no_splash -exit flow/top/abstract.tcl \
	  > $(HANDOFF_LOGS)/abstract_$(1).log 2>&1 || { tail -n 40 $(HANDOFF_LOGS)/abstract_$(1).log; exit 1; }
	@tail -n 2 $(HANDOFF_LOGS)/abstract_$(1).log
endef
HANDOFF_TOP_INPUTS = $(TOP_FINAL) $(TILE_ABSTRACT)/ROUTED $(TOP_TILE_LEF) constraints/top_func.sdc \
  flow/top/abstract.tcl flow/top/libraries.tcl

$(HANDOFF)/ibist_top_SS.lib $(HANDOFF)/ibist_top.lef &: $$(HANDOFF_TOP_INPUTS) | $(HANDOFF_LOGS)
	$(call handoff_top_view,SS)

$(HANDOFF)/ibist_top_TT.lib $(HANDOFF)/ibist_top_FF.lib: $(HANDOFF)/ibist_top_%.lib: $$(HANDOFF_TOP_INPUTS) | $(HANDOFF_LOGS)
	$(call handoff_top_view,$*)

# Sign-off reports of one level
# $(1) level
define handoff_reports
	@mkdir -p $(HANDOFF)/reports/$(1)
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_REPORT_CORNERS); do for check in setup hold; do \
	  cp $(HANDOFF_SIGNOFF_$(1)_whole)/timing/$$mode/$$corner/$$check.rpt \
	    $(HANDOFF)/reports/$(1)/timing_$${mode}_$${corner}_$$check.rpt; \
	done; done; done
	$(foreach window,$(HANDOFF_WINDOWS_$(1)),for net in VDD VSS; do \
	  cp $(HANDOFF_SIGNOFF_$(1)_$(window))/ir/$$net.log $(HANDOFF)/reports/$(1)/ir_$(window)_$$net.log; done;)
endef

# The reports are copied as the sign-off left them, and never made from here.
handoff-reports: | $(HANDOFF)
	$(call handoff_reports,tile)
	$(call handoff_reports,top)

# Stitch-edge pin order
# The check reads the final DEF as it stands, for its die outline, and makes
# no layout.
PIN_TABLE ?= doc/stitch_pins.csv
pin-order:
	$(PYTHON) scripts/pin_order.py $(TOP_FINAL) -o doc/stitch_pins.csv
pin-order-check:
	$(PYTHON) scripts/pin_order_check.py $(PIN_TABLE) --def $(TOP_FINAL)
