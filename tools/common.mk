# Tool commands
SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
EQUIV_TOOL ?= eqcheck
SYNTH_EFFORT ?= medium

# Threads of the synthesis and layout runs
# Layout runs repeat exactly only at one thread count, and the signed-off
# layouts of both levels were made on 6.
LAYOUT_THREADS := 6
EQUIV_WALL_S ?= 3600

# Run one layout script and keep its log
# $(1) script, $(2) log name, $(3) further variables
define run_layout
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	BUILD_DIR=$(TILE_BUILD) REPORTS_DIR=$(TILE_BUILD)/reports FLOW_SDC=$(TILE_FLOW_SDC) $(3) \
	  $(PNR_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit $(1) 2>&1 | tee $(TILE_BUILD)/logs/$(2).log
endef

comma := ,
space := $(subst ,, )
