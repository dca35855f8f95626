# Bench runs beside the sign-off and the two-block simulation

BENCH_EXTRA_BUILD ?= build/checks/bench_extra
TWO_BLOCK_BUILD ?= build/checks/two_block
BENCH_SOURCES = $(RESET_X_RTL) $(addprefix -v ,$(RESET_X_CELLS)) tb/ibist_tb_stitch.sv
BENCH_SIM = timeout $(SIM_TIMEOUT_S) $(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  -nospecify --timescale 1ns/1ps

# Runs that need a stuck bit in one SRAM alone, a random start or more cycles
# The sign-off's bench runs both stuck bits together in one run. timeout_zero
# waits past the longest marker time-out, about 1,050,000 cycles, so its
# watchdog is raised.
BENCH_EXTRA_RUNS = map_fault log_fault $(BENCH_MACRO_RUNS) random_1 random_2 random_3 timeout_zero
BENCH_ARGS_map_fault = +test=bist_fault +map_fault_addr=93 +map_fault_bit=77 +map_fault_value=1
BENCH_ARGS_log_fault = +test=bist_fault +log_fault_addr=200 +log_fault_bit=40 +log_fault_value=0
BENCH_ARGS_random_1 = +test=reset_start +random_start --two-state=random:1 --two-state-module ibist_top
BENCH_ARGS_random_2 = +test=reset_start +random_start --two-state=random:2 --two-state-module ibist_top
BENCH_ARGS_random_3 = +test=reset_start +random_start --two-state=random:3 --two-state-module ibist_top
BENCH_ARGS_timeout_zero = +test=timeout_zero +watchdog=1100000

# Stuck bits in the other four macros
# map_fault lands in bank 0's high half and log_fault in the log's bank 1.
# These sit on both sides of word 128 and of bit 64.
BENCH_MACRO_RUNS = map_fault_bank0_low map_fault_bank1_low map_fault_bank1_high log_fault_bank0
BENCH_ARGS_map_fault_bank0_low = +test=bist_fault +map_fault_addr=127 +map_fault_bit=63 +map_fault_value=1
BENCH_ARGS_map_fault_bank1_low = +test=bist_fault +map_fault_addr=128 +map_fault_bit=0 +map_fault_value=0
BENCH_ARGS_map_fault_bank1_high = +test=bist_fault +map_fault_addr=128 +map_fault_bit=64 +map_fault_value=1
BENCH_ARGS_log_fault_bank0 = +test=bist_fault +log_fault_addr=127 +log_fault_bit=63 +log_fault_value=1

.PHONY: bench-extra two-block

bench-extra: $(addprefix bench-extra-,$(BENCH_EXTRA_RUNS))
	@echo "BENCH-EXTRA PASS: $(words $(BENCH_EXTRA_RUNS)) runs"

bench-extra-%:
	@mkdir -p $(BENCH_EXTRA_BUILD)
	@echo "bench-extra: run $* ($(BENCH_ARGS_$*))"
	$(BENCH_SIM) --top ibist_tb $(BENCH_SOURCES) tb/ibist_tb.sv $(BENCH_ARGS_$*) +period_ns=0.714 \
	  > $(BENCH_EXTRA_BUILD)/$*.log 2>&1
	@grep -m 20 -E "^(ERROR|BENCH)" $(BENCH_EXTRA_BUILD)/$*.log || true
	@test "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_EXTRA_BUILD)/$*.log | tail -1)" = "BENCH PASS" \
	  || { echo "BENCH-EXTRA FAIL: run $*, log in $(BENCH_EXTRA_BUILD)/$*.log"; exit 1; }

# Two blocks facing each other across the stitch
two-block:
	@mkdir -p $(TWO_BLOCK_BUILD)
	$(PYTHON) scripts/two_block.py --out $(TWO_BLOCK_BUILD)
	$(BENCH_SIM) --top two_block_tb $(BENCH_SOURCES) tb/two_block_tb.sv +script=$(TWO_BLOCK_BUILD)/two_block.hex \
	  2>&1 | tee $(TWO_BLOCK_BUILD)/sim.log | grep -E "^(\[|ERROR|TWO-BLOCK)"
	@grep -q "^TWO-BLOCK PASS" $(TWO_BLOCK_BUILD)/sim.log \
	  || { echo "TWO-BLOCK FAIL: no pass line in $(TWO_BLOCK_BUILD)/sim.log"; exit 1; }

# Fail-log bank windows of the workload run
# The simulator runs the bench's workload under scripts/bank_window.sv, which
# prints each run of writes to one bank of the fail log, and the second
# peak-workload window of signoff/top_bank1.toml is checked against them.
BANK_WINDOW_BUILD ?= build/checks/bank_window
BANK_WINDOW_CONFIG ?= signoff/top_bank1.toml
.PHONY: bank-window
bank-window:
	@mkdir -p $(BANK_WINDOW_BUILD)
	$(BENCH_SIM) --top bank_window $(BENCH_SOURCES) tb/ibist_tb.sv scripts/bank_window.sv +test=workload \
	  +period_ns=0.714 > $(BANK_WINDOW_BUILD)/workload.log 2>&1 \
	  || { tail -n 20 $(BANK_WINDOW_BUILD)/workload.log; echo "BANK-WINDOW FAIL: the workload run did not finish"; exit 1; }
	$(PYTHON) scripts/bank_window.py $(BANK_WINDOW_BUILD)/workload.log $(BANK_WINDOW_CONFIG)
