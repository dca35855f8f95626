# Project checks on the final layouts

CHECK_BUILD ?= build/checks
CHECK_TOOL ?= $(PNR_TOOL)
CHECK_THREADS ?= 3
CHECK_TIMEOUT_S ?= 1800
CHECK_TILE_OUT ?= build/so_tile
CHECK_TOP_OUT ?= build/so_top
CHECK_TILE_NETLIST ?= $(CHECK_TILE_OUT)/layout/final.v
CHECK_TOP_NETLIST ?= $(CHECK_TOP_OUT)/layout/final.v
CHECK_TILE_DEF ?= $(CHECK_TILE_OUT)/layout/final.def
CHECK_TOP_DEF ?= $(CHECK_TOP_OUT)/layout/final.def
CHECK_TILE_SPEF_DIR ?= $(CHECK_TILE_OUT)/parasitics
CHECK_TOP_SPEF_DIR ?= $(CHECK_TOP_OUT)/parasitics
CHECK_CORNERS ?= SS TT FF
CHECK_MODES ?= func shift capture
CHECK_TOP_SDC_DIR ?= constraints
CHECK_TILE_SDC_DIR ?= constraints

.PHONY: project-checks shift-sim row-skew vt-share hold-area clock-slew flat-timing

project-checks: reset-x shift-sim row-skew vt-share hold-area clock-slew flat-timing
	@echo "PROJECT-CHECKS PASS"

# Run one timing script for each corner, or each mode and corner
# $(1) script, $(2) log folder, $(3) modes (or "all" for none)
define timing_checks
	@mkdir -p $(2)
	@failed=""; \
	for mode in $(3); do for corner in $(CHECK_CORNERS); do \
	  log=$(2)/$${mode}_$${corner}.log; \
	  echo "$(1): mode $$mode, corner $$corner"; \
	  CHECK_CORNER=$$corner CHECK_MODE=$$mode PLATFORM_DIR=$(PLATFORM_DIR) \
	  CHECK_SDC=$(CHECK_TOP_SDC_DIR)/top_$$mode.sdc CHECK_TILE_SDC=$(CHECK_TILE_SDC_DIR)/tile_$$mode.sdc \
	  TOP_NETLIST=$(CHECK_TOP_NETLIST) TILE_NETLIST=$(CHECK_TILE_NETLIST) \
	  TOP_SPEF=$(CHECK_TOP_SPEF_DIR)/$$corner.spef TILE_SPEF=$(CHECK_TILE_SPEF_DIR)/$$corner.spef \
	    timeout $(CHECK_TIMEOUT_S) $(CHECK_TOOL) -threads $(CHECK_THREADS) -no_splash -exit $(1) > $$log 2>&1 \
	    || failed="$$failed $$mode/$$corner"; \
	  grep -E "^[A-Z-]+( PASS| FAIL|: )" $$log | grep -v "Liberty files" || true; \
	  grep -q -E "^[A-Z-]+ PASS" $$log || { case "$$failed" in *$$mode/$$corner*) ;; *) failed="$$failed $$mode/$$corner";; esac; }; \
	done; done; \
	if [ -n "$$failed" ]; then echo "$(1) failed in:$$failed (logs in $(2))"; exit 1; fi
endef

# Shift every chain through the final netlists
shift-sim:
	$(PYTHON) scripts/shift_sim.py --tile-netlist $(CHECK_TILE_NETLIST) --top-netlist $(CHECK_TOP_NETLIST) \
	  --platform $(PLATFORM_DIR) --out $(CHECK_BUILD)/shift_sim
	timeout $(CHECK_TIMEOUT_S) $(SIM_TOOL) sim --top scan_shift_tb --threads $(SIM_THREADS) \
	  $(CHECK_BUILD)/shift_sim/cells.v $(sort $(wildcard tb/models/*.v)) $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) \
	  $(CHECK_BUILD)/shift_sim/scan_shift_tb.sv 2>&1 | tee $(CHECK_BUILD)/shift_sim/sim.log | grep -v "at shift"
	@grep -q "^SHIFT-SIM PASS" $(CHECK_BUILD)/shift_sim/sim.log || { echo "SHIFT-SIM FAIL: no pass line"; exit 1; }

# Skew of the stitch-port registers at every corner
row-skew:
	$(call timing_checks,scripts/row_skew.tcl,$(CHECK_BUILD)/row_skew,func)

# Threshold share and hold buffers from the final layouts
vt-share:
	$(PYTHON) scripts/vt_share.py --tile-def $(CHECK_TILE_DEF) --top-def $(CHECK_TOP_DEF)

hold-area:
	$(PYTHON) scripts/hold_area.py --tile-def $(CHECK_TILE_DEF) --top-def $(CHECK_TOP_DEF) --platform $(PLATFORM_DIR)

# Clock-pin slew where a constraint limits it
clock-slew:
	$(call timing_checks,scripts/clock_slew.tcl,$(CHECK_BUILD)/clock_slew,$(CHECK_MODES))

# Flat timing of every mode and corner
# It runs in OpenSTA, the sign-off's own timer, at about 6 minutes a session.
# laypnr times a port budget's reference register on the opposite clock edges
# and with reconvergence credit, so its port slacks came out 15 to 74 ps below
# the sign-off's (FLAT_TOOL=laypnr takes 13 seconds a session).
FLAT_TOOL ?= sta
flat-timing: CHECK_TOOL = $(FLAT_TOOL)
flat-timing:
	$(call timing_checks,scripts/flat_timing.tcl,$(CHECK_BUILD)/flat_timing,$(CHECK_MODES))
