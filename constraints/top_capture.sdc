# Top scan capture mode

# Test clock
create_clock -name test_clk -period 2500 [get_ports test_clk]

# Shift group clocks
# The Johnson counter divides test_clk by four, and each group clock is taken
# at its wrapper cell after the counter, a quarter period after the previous one.
create_generated_clock -name shift_g0 -source [get_ports test_clk] -edges {1 5 9} [get_pins *u_shift_g0?u_*/Y]
# Group 1, from the second counter stage
create_generated_clock -name shift_g1 -source [get_ports test_clk] -edges {3 7 11} [get_pins *u_shift_g1?u_*/Y]
# Group 2, the first stage inverted
create_generated_clock -name shift_g2 -source [get_ports test_clk] -edges {5 9 13} [get_pins *u_shift_g2?u_*/Y]
# Group 3, the second stage inverted
create_generated_clock -name shift_g3 -source [get_ports test_clk] -edges {7 11 15} [get_pins *u_shift_g3?u_*/Y]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the test mode
# Every clock multiplexer passes its group clock. scan_en stays free and is
# timed as a test port, so the change between shift and capture is checked.
set_case_analysis 1 [get_ports test_mode]

# Loads and drivers
set scan_in [get_ports {scan_in* scan_en}]
set scan_out [get_ports {scan_out* scan_phase}]
set other_in [get_ports {stitch_rx_* cfg_valid cfg_data* rsp_ready}]
set other_out [get_ports {stitch_tx_* cfg_ready rsp_valid rsp_data*}]
set link_in [get_ports {cfg_valid cfg_data* rsp_ready}]
set link_out [get_ports {cfg_ready rsp_valid rsp_data*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $scan_in
set_load 5 $scan_out
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $other_in
set_load 5 $other_out
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk test_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_rst_n test_rst_n test_mode}]

# On-chip variation
# Set ahead of the port budgets, whose clock arrivals are measured with them.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM models have only a typical view, so their own delays get 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set test_outside [at_mean_arrival test_clk]
# The chains and the functional ports are budgeted against the group 0 clock,
# since the group clocks reach their registers some 500 ps after test_clk
# reaches its own, behind the Johnson counter.
set group_outside [at_mean_arrival shift_g0]

# Scan ports
set_input_delay {*}$group_outside -max 1000 [get_ports scan_in*]
set_input_delay {*}$group_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$group_outside -max 1000 [get_ports scan_out*]
set_output_delay {*}$group_outside -min 0 [get_ports scan_out*]
set_output_delay {*}$test_outside -max 1000 [get_ports scan_phase]
set_output_delay {*}$test_outside -min 0 [get_ports scan_phase]

# Link ports, as the tester sees them
set_input_delay {*}$group_outside -max 1000 $link_in
set_input_delay {*}$group_outside -min 0 $link_in
set_output_delay {*}$group_outside -max 1000 $link_out
set_output_delay {*}$group_outside -min 0 $link_out

# Stitch ports, against the facing tile's group
# Bundle N crosses to tile 7 - N of the neighbor block, which shifts and
# captures with group 3 - N/2 of the same test clock. Against group 0 for
# every tile, tiles 0 and 1 needed stitch hold cells in the test modes that
# cost their incoming ports about 25 ps of functional setup at SS. Only
# tiles 6 and 7 face group 0, whose registers give the reference. The other
# groups clock no register of the top's own, so their budgets count from the
# clock's edge, and the latency of group 0's registers is added to keep the
# 1.0 ns against the registers' mean arrival. Hold keeps the functional mode's
# split: the facing tile holds its wires 20 ps after its group's edge, and so
# must this block's. The input's 20 ps count from the group's edge without the
# latency, which is safe, since facing tiles always lie in different groups and
# these paths keep at least one test_clk period of hold.
set group_latency [mean_clock_arrival shift_g0]
for {set tile 0} {$tile < 8} {incr tile} {
  set group [expr {3 - $tile / 2}]
  set facing [at_mean_arrival shift_g$group]
  set lag [expr {$group == 0 ? 0 : $group_latency}]
  set_input_delay {*}$facing -max [expr {1000 + $lag}] [get_ports stitch_rx_$tile*]
  set_input_delay {*}$facing -min 20 [get_ports stitch_rx_$tile*]
  set_output_delay {*}$facing -max 1000 [get_ports stitch_tx_$tile*]
  set_output_delay {*}$facing -min [expr {-20 - $lag}] [get_ports stitch_tx_$tile*]
}

# Scan enable, against the group 3 clock
# The tester changes scan_en only in the test clock cycle that begins with the
# group 3 edge, within the port's 1.0 ns, in both directions. Groups 0 to 3 then
# capture 2.5, 5.0, 7.5 and 10 ns after that edge, and group 3's own edge is
# the one that the change must not overtake. Group 3 clocks no register of the
# top's own, so the budget counts from its edge, and group 0's register latency
# is added to keep it against the registers' mean arrival.
# The timer also adds group 3's own latency at its clock cell after the Johnson
# counter (176 ps at SS) to the port's launch, so the minimum takes that off
# again. Left in, it put the earliest change 0.16 ns after the registers' mean,
# over the port's limit of 0, and read the hold of group 3's pins in the tiles
# that much better. In the maximum it only makes setup harder.
set group3_source 0.0
if {$group_latency > 0} {
  set group3_source [expr {[get_property [get_pins *u_shift_g3?u_*/Y] arrival_max_rise] - 7500}]
}
set_input_delay -clock shift_g3 -max [expr {1000 + $group_latency}] [get_ports scan_en]
set_input_delay -clock shift_g3 -min [expr {$group_latency - $group3_source}] [get_ports scan_en]

# Asynchronous resets
# Each reset enters a two-stage synchronizer, so only the wire to the first
# stage is bounded, to the core period, and hold is not checked.
set_max_delay 714 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports test_rst_n]
set_false_path -hold -from [get_ports test_rst_n]
