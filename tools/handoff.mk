# Hand-off views of both levels

HANDOFF ?= build/handoff
HANDOFF_CORNERS := SS TT FF

.PHONY: handoff

# Write the top's abstract views, one session per corner
$(HANDOFF)/ibist_top_%.lib: $(TOP_BUILD)/final.odb
	@mkdir -p $(HANDOFF) $(TOP_LOGS)
	$(TOP_LAYOUT_ENV) STAGE_IN=$(TOP_BUILD)/final.odb CORNER=$* ABSTRACT_DIR=$(HANDOFF) \
	  $(PNR_TOOL) -threads $(TOP_THREADS) -no_splash -exit flow/top/abstract.tcl \
	  > $(TOP_LOGS)/handoff_$*.log 2>&1 || { tail -n 40 $(TOP_LOGS)/handoff_$*.log; exit 1; }

# Collect every view
handoff: tile-abstract top $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ibist_top_$(corner).lib)
	@mkdir -p $(HANDOFF)
	cp $(TILE_BUILD)/8_final.gds $(HANDOFF)/ibist_tile.gds
	cp $(TOP_TILE_LEF) $(HANDOFF)/ibist_tile.lef
	for corner in $(HANDOFF_CORNERS); do cp $(TILE_ABSTRACT)/ibist_tile_$$corner.lib $(HANDOFF)/; done
	cp $(TILE_BUILD)/8_final.v $(HANDOFF)/ibist_tile.v
	cp $(TILE_BUILD)/8_final.spef $(HANDOFF)/ibist_tile.spef
	cp $(TOP_BUILD)/final.gds $(HANDOFF)/ibist_top.gds
	cp $(TOP_BUILD)/final.v $(HANDOFF)/ibist_top.v
	cp $(TOP_BUILD)/final.spef $(HANDOFF)/ibist_top.spef
	cp constraints/tile_func.sdc constraints/tile_shift.sdc constraints/tile_capture.sdc $(HANDOFF)/
	cp constraints/top_func.sdc constraints/top_shift.sdc constraints/top_capture.sdc $(HANDOFF)/
	$(PYTHON) scripts/pin_order.py $(TOP_BUILD)/final.def -o $(HANDOFF)/stitch_pins.csv
	@ls $(HANDOFF)
