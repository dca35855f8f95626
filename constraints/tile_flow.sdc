# Tile, for synthesis and layout

# Core clock
create_clock -name core_clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set stitch_inputs [get_ports stitch_rx*]
set north_inputs [get_ports {rst tile_index* reg_valid reg_write reg_addr* reg_wdata* run_arm run_start run_abort freeze}]
set north_outputs [get_ports {reg_rvalid reg_rdata* marker_seen tx_done rx_done mismatch evt_*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $stitch_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $north_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en scan_in*}]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Stitch bundle
# The top's budget is 464 ps at its pins in both directions. Between a top pin
# and the tile pin stand one top buffer (an LVT BUFx4, 57 ps into the 20 fF at
# the top's output pin and 35 ps into the tile pin, plus 5% late derate) and a
# few um of wire. Outputs: 464 + 60 + 4 = 528 ps. Inputs: 464 + 37 + 3 = 504 ps.
# For hold, the top's 20 ps on each side gain that buffer's least delay at FF,
# 7 ps on the way in and 10 ps on the way out, so an input may change from 27
# ps after the reference and an output must hold until 10 ps after it.
set_input_delay {*}$outside -max 504 $stitch_inputs
set_input_delay {*}$outside -min 27 $stitch_inputs
set_output_delay {*}$outside -max 528 [get_ports stitch_tx*]
# The layout tool's timer takes an output's reference at its late arrival for
# hold, 17 ps after the early one that the sign-off takes at FF, and padded a
# third of the outputs for it. Here the outputs ask 14 ps less hold than the
# mode constraints' -10 ps, which keeps 3 ps of the difference as margin.
set_output_delay {*}$outside -min 4 [get_ports stitch_tx*]

# Register port, run control and fail events
# These face the top's interface registers right above the north edge. An
# input arrives after such a register's clock-to-output and about 10 um of
# wire (about 80 ps at SS), an output needs that wire and the register's setup
# (about 60 ps), so 143 ps (20% of the period) each way leaves the top a buffer.
set_input_delay {*}$outside -max 143 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 143 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# Scan ports
# The scan enable is left free and timed like a north input, so the layout
# times the shift paths at the core clock and repairs their hold. That is
# tighter than either test mode.
set_input_delay {*}$outside -max 143 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 143 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 143 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
