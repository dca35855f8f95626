# Four-state reset simulation

SIM_TOOL ?= poppy
SIM_THREADS ?= 3
SIM_TIMEOUT_S ?= 600
CELL_MODELS_DIR ?= $(PLATFORM_DIR)/verilog/stdcell
RESET_X_BUILD ?= build/checks/reset_x

RESET_X_RTL = rtl/common/ibist_pkg.sv \
  $(filter-out %/ibist_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
  $(sort $(wildcard tb/models/*.v))
RESET_X_CELLS = $(addprefix $(CELL_MODELS_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)

.PHONY: reset-x reset-x-rtl reset-x-netlist

# Run the top from unknown state through both resets
# The kit's cell models carry timing checks whose delayed nets only a timed run
# drives, so the wrappers' cells run with -nospecify.
reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl:
	@mkdir -p $(RESET_X_BUILD)
	@for model in $(RESET_X_CELLS); do test -f $$model || { echo "RESET-X FAIL: missing $$model"; exit 1; }; done
	@echo "reset-x: simulating ibist_top from unknown state"
	timeout $(SIM_TIMEOUT_S) $(SIM_TOOL) sim --top reset_x_tb --threads $(SIM_THREADS) -nospecify \
	  $(RESET_X_RTL) $(addprefix -v ,$(RESET_X_CELLS)) tb/reset_x_tb.sv 2>&1 | tee $(RESET_X_BUILD)/reset_x.log
	@grep -q "^RESET-X PASS" $(RESET_X_BUILD)/reset_x.log || { echo "RESET-X FAIL: no pass line in $(RESET_X_BUILD)/reset_x.log"; exit 1; }

# Run the final netlists of both levels through the same resets
# The cells are modeled from the slow Liberty, as in the shift simulation.
RESET_X_NETLIST_BUILD ?= $(RESET_X_BUILD)/netlist
reset-x-netlist:
	@mkdir -p $(RESET_X_NETLIST_BUILD)
	$(PYTHON) scripts/netlist_models.py $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) --platform $(PLATFORM_DIR) \
	  --out $(RESET_X_NETLIST_BUILD)/cells.v
	@echo "reset-x: simulating the final netlists from unknown state"
	timeout $(SIM_TIMEOUT_S) $(SIM_TOOL) sim --top reset_x_tb --threads $(SIM_THREADS) \
	  rtl/common/ibist_pkg.sv $(RESET_X_NETLIST_BUILD)/cells.v $(sort $(wildcard tb/models/*.v)) \
	  $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) tb/reset_x_tb.sv 2>&1 | tee $(RESET_X_NETLIST_BUILD)/reset_x.log
	@grep -q "^RESET-X PASS" $(RESET_X_NETLIST_BUILD)/reset_x.log \
	  || { echo "RESET-X FAIL: no pass line in $(RESET_X_NETLIST_BUILD)/reset_x.log"; exit 1; }
