# Top flow constraints

# Core clock
create_clock -name core_clk -period 714 [get_ports core_clk]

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

# Keep the modes apart
# test_mode is left free here, so every clock multiplexer passes core_clk and
# its group clock at once, while in the chip only one of them runs. The groups
# stop timing between the two, which the mode constraints never do either.
set_clock_groups -logically_exclusive -group core_clk -group {test_clk shift_g0 shift_g1 shift_g2 shift_g3}

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Loads and drivers
set stitch_in [get_ports stitch_rx_*]
set stitch_out [get_ports stitch_tx_*]
set link_in [get_ports {cfg_valid cfg_data* rsp_ready}]
set link_out [get_ports {cfg_ready rsp_valid rsp_data*}]
set scan_in [get_ports {scan_in* scan_en}]
set scan_out [get_ports {scan_out* scan_phase}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $stitch_in
set_load 20 $stitch_out
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $link_in
set_load 5 $link_out
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $scan_in
set_load 5 $scan_out
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk test_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_rst_n test_rst_n test_mode}]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set test_outside [at_mean_arrival test_clk]
# The chains and the functional ports in the test modes are budgeted against
# the group 0 clock, since the group clocks reach their registers some 500 ps
# after test_clk reaches its own, behind the Johnson counter.
set group_outside [at_mean_arrival shift_g0]

# Stitch bundles
# The router's own extraction reads the tiles' clock trunks up to 14 ps early
# at FF, so the hold of the incoming stitch paths reads up to 14 ps better than
# the sign-off's. Their minimum delay here is 10 ps below the mode
# constraints' 20 ps for the repairs on those wires. The trim stage times on an
# extraction that reads as the sign-off does and sets it back to 20 ps.
# The layout tool's timer takes an output's reference register at its late
# arrival for hold, where the sign-off takes its early one, and at FF that
# reads the outgoing paths' hold about 55 ps worse on the macro row's
# layout (47 ps on release 1.2's). Against the mode constraints' -20 ps,
# repair then put 70 ps of delay (at SS) on every outgoing stitch path, and
# their setup missed. Their minimum delay here is 48 ps above -20 ps, which
# keeps about 7 ps of the difference as margin.
set_input_delay {*}$core_outside -max 464 $stitch_in
set_input_delay {*}$core_outside -min 10 $stitch_in
set_output_delay {*}$core_outside -max 464 $stitch_out
set_output_delay {*}$core_outside -min 28 $stitch_out

# Configuration and response links
# The inputs get 40 ps less here than in the mode constraints. Synthesis sees
# them before any clock latency, and its paths from rsp_ready through the
# response queue to cfg_ready took ten levels, which missed the sign-off's
# budget by 25 ps at SS once 5% derates on 500 ps of latency came on top.
# With the margin cfg_ready meets it, and the queue still misses by 22 ps.
set_input_delay {*}$core_outside -max 397 $link_in
set_input_delay {*}$core_outside -min 0 $link_in
set_output_delay {*}$core_outside -max 357 $link_out
set_output_delay {*}$core_outside -min 0 $link_out

# Scan ports
set_input_delay {*}$group_outside -max 1000 [get_ports scan_in*]
set_input_delay {*}$group_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$group_outside -max 1000 [get_ports scan_out*]
set_output_delay {*}$group_outside -min 0 [get_ports scan_out*]
set_output_delay {*}$test_outside -max 1000 [get_ports scan_phase]
set_output_delay {*}$test_outside -min 0 [get_ports scan_phase]

# Bound the scan ports' wires as the functional mode does
# The functional mode bounds each scan port's wire to one test_clk period,
# less the port's 1 ns, and the groups of clocks here hide that path. The same
# bound on the shift paths makes repair build those long wires from strong
# cells. Without it on the inputs, repair strung twenty BUFx3 cells on the
# wire from scan_in[86] to tile 7, 260 ps over the functional bound.
set_max_delay 2500 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 2500 -ignore_clock_latency -to [get_ports scan_out*]

# Functional ports in the test modes
# Shift and capture time the link ports against the group 0 clock and each
# stitch bundle against the group of the neighbor's facing tile, as the mode
# constraints do, and hold repair has to see those paths too.
set_input_delay {*}$group_outside -max 1000 -add_delay $link_in
set_input_delay {*}$group_outside -min 0 -add_delay $link_in
set_output_delay {*}$group_outside -max 1000 -add_delay $link_out
set_output_delay {*}$group_outside -min 0 -add_delay $link_out
for {set tile 0} {$tile < 8} {incr tile} {
  set facing [at_mean_arrival shift_g[expr {3 - $tile / 2}]]
  set_input_delay {*}$facing -max 1000 -add_delay [get_ports stitch_rx_$tile*]
  set_input_delay {*}$facing -min 20 -add_delay [get_ports stitch_rx_$tile*]
  set_output_delay {*}$facing -max 1000 -add_delay [get_ports stitch_tx_$tile*]
  set_output_delay {*}$facing -min -20 -add_delay [get_ports stitch_tx_$tile*]
}

# Scan enable, as in the capture mode
# The tester changes it within 1.0 ns after the group 3 edge, counted from the
# registers' mean arrival, for which group 0's registers stand in at SS. The
# top's own flops and clock gates then have 1.5 ns until the next group 0
# edge, and repair sees that window on the trees below the spine's buffers.
set scan_enable_latency [mean_clock_arrival shift_g0 SS]
set_input_delay -clock shift_g3 -max [expr {1000 + $scan_enable_latency}] [get_ports scan_en]
set_input_delay -clock shift_g3 -min $scan_enable_latency [get_ports scan_en]

# Asynchronous resets
# Each reset enters a two-stage synchronizer, so only the wire to the first
# stage is bounded, to the core period, and hold is not checked.
set_max_delay 714 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports test_rst_n]
set_false_path -hold -from [get_ports test_rst_n]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM models have only a typical view, so their own delays get 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]
