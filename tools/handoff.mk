# Hand-off views of both levels

HANDOFF ?= build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift capture
HANDOFF_THREADS ?= $(TOP_THREADS)

HANDOFF_TILE := ibist_tile.gds ibist_tile.lef $(foreach corner,$(HANDOFF_CORNERS),ibist_tile_$(corner).lib) \
  ibist_tile.v ibist_tile.spef $(foreach mode,$(HANDOFF_MODES),tile_$(mode).sdc)
HANDOFF_TOP := ibist_top.gds ibist_top.lef $(foreach corner,$(HANDOFF_CORNERS),ibist_top_$(corner).lib) \
  ibist_top.v ibist_top.spef $(foreach mode,$(HANDOFF_MODES),top_$(mode).sdc) stitch_pins.csv
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,$(HANDOFF_TILE) $(HANDOFF_TOP))

.PHONY: handoff handoff-check

# The top's variables are set in top.mk, which is read after this file, so
# the rules that name them in their prerequisites expand them a second time.
.SECONDEXPANSION:

handoff: $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory handoff-check
	@ls -l $(HANDOFF)

# Check every view for presence, content and agreement
handoff-check:
	$(PYTHON) scripts/handoff_check.py --dir $(HANDOFF) --corners "$(HANDOFF_CORNERS)" --modes "$(HANDOFF_MODES)" \
	  --sta sta --openroad openroad --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef 2>&1 | tee $(HANDOFF)/check.log

$(HANDOFF):
	mkdir -p $@

# Tile views, copied from the tile's final stage and abstract
$(HANDOFF)/ibist_tile.gds: $(TILE_GDS) | $(HANDOFF)
	cp $< $@
$(HANDOFF)/ibist_tile.v: $(TILE_FINAL) | $(HANDOFF)
	cp $(TILE_BUILD)/8_final.v $@
$(HANDOFF)/ibist_tile.spef: $(TILE_FINAL) | $(HANDOFF)
	cp $(TILE_BUILD)/8_final.spef $@
$(HANDOFF)/ibist_tile_%.lib: $(TILE_ABSTRACT)/ROUTED | $(HANDOFF)
	cp $(TILE_ABSTRACT)/ibist_tile_$*.lib $@

# The tile's LEF is the one the top was routed with, since the abstract's
# blockage over the whole tile hides the stitch pins from a router.
$(HANDOFF)/ibist_tile.lef: $$(TOP_TILE_LEF) | $(HANDOFF)
	cp $< $@

# Top views from the final stage
$(HANDOFF)/ibist_top.gds: $$(TOP_GDS) | $(HANDOFF)
	cp $< $@
$(HANDOFF)/ibist_top.v: $$(TOP_FINAL) | $(HANDOFF)
	cp $(TOP_BUILD)/final.v $@
$(HANDOFF)/ibist_top.spef: $$(TOP_FINAL) | $(HANDOFF)
	cp $(TOP_BUILD)/final.spef $@
$(HANDOFF)/stitch_pins.csv: $$(TOP_FINAL) scripts/pin_order.py | $(HANDOFF)
	$(PYTHON) scripts/pin_order.py $(TOP_FINAL) -o $@

# Constraints of each mode
$(HANDOFF)/%.sdc: constraints/%.sdc | $(HANDOFF)
	cp $< $@

# Abstract views of the top, one session a corner
# $(1) corner
define handoff_top_view
	@mkdir -p $(TOP_LOGS)
	$(TOP_LAYOUT_ENV) STAGE_IN=$(TOP_BUILD)/final.odb CORNER=$(1) ABSTRACT_DIR=$(HANDOFF) \
	  $(PNR_TOOL) -threads $(HANDOFF_THREADS) -no_splash -exit flow/top/abstract.tcl \
	  > $(TOP_LOGS)/abstract_$(1).log 2>&1 || { tail -n 40 $(TOP_LOGS)/abstract_$(1).log; exit 1; }
	@tail -n 2 $(TOP_LOGS)/abstract_$(1).log
endef
HANDOFF_TOP_INPUTS = $(TOP_FINAL) $(TILE_ABSTRACT)/ROUTED $(TOP_TILE_LEF) constraints/top_func.sdc \
  flow/top/abstract.tcl flow/top/libraries.tcl

$(HANDOFF)/ibist_top_SS.lib $(HANDOFF)/ibist_top.lef &: $$(HANDOFF_TOP_INPUTS) | $(HANDOFF)
	$(call handoff_top_view,SS)

$(HANDOFF)/ibist_top_TT.lib $(HANDOFF)/ibist_top_FF.lib: $(HANDOFF)/ibist_top_%.lib: $$(HANDOFF_TOP_INPUTS) | $(HANDOFF)
	$(call handoff_top_view,$*)
