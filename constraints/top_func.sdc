# Top functional mode

# Core clock
create_clock -name core_clk -period 714 [get_ports core_clk]

# Test clock
# In this mode it reaches only the Johnson counter, the test reset synchronizer
# and scan_phase, so no data crosses from or to core_clk and no exception is set.
create_clock -name test_clk -period 2500 [get_ports test_clk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the functional mode
# Every clock multiplexer passes core_clk, and every scan flop and clock gate
# takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Loads and drivers
set stitch_in [get_ports stitch_rx_*]
set stitch_out [get_ports stitch_tx_*]
set link_in [get_ports {cfg_valid cfg_data* rsp_ready}]
set link_out [get_ports {cfg_ready rsp_valid rsp_data*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $stitch_in
set_load 20 $stitch_out
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $link_in
set_load 5 $link_out
set scan_in [get_ports {scan_in* scan_en}]
set scan_out [get_ports {scan_out* scan_phase}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $scan_in
set_load 5 $scan_out
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk test_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_rst_n test_rst_n test_mode}]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set test_outside [at_mean_arrival test_clk]

# Stitch bundles
# The hold budget is split across the stitch. The neighbor holds its outgoing
# wires until 20 ps after its reference edge, and so must this block.
set_input_delay {*}$core_outside -max 464 $stitch_in
set_input_delay {*}$core_outside -min 20 $stitch_in
set_output_delay {*}$core_outside -max 464 $stitch_out
set_output_delay {*}$core_outside -min -20 $stitch_out

# Configuration and response links
set_input_delay {*}$core_outside -max 357 $link_in
set_input_delay {*}$core_outside -min 0 $link_in
set_output_delay {*}$core_outside -max 357 $link_out
set_output_delay {*}$core_outside -min 0 $link_out

# Scan ports
set_input_delay {*}$test_outside -max 1000 $scan_in
set_input_delay {*}$test_outside -min 0 $scan_in
set_output_delay {*}$test_outside -max 1000 $scan_out
set_output_delay {*}$test_outside -min 0 $scan_out

# Asynchronous resets
# Each reset enters a two-stage synchronizer, so only the wire to the first
# stage is bounded, to one period of that stage's clock, and hold is not checked.
set_max_delay 714 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports test_rst_n]
set_false_path -hold -from [get_ports test_rst_n]

# Scan chains
# With scan_en held at 0 the chains carry no data in this mode, and their ends
# sit in core_clk registers that test_clk is not timed against. The wires are
# still bounded to one test_clk period, without hold, as any other crossing.
# Shift and capture time them fully.
set_max_delay 2500 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 2500 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM models have only a typical view, so their own delays get 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]
