# Tile, scan capture mode

# Shift clock of the tile's group
create_clock -name shift_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]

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
set outside [at_mean_arrival shift_clk]

# Scan chains
# The top's budget is 1.0 ns at its scan pins on the test clock. Its buffer and
# the wire along the row to the tile take up to 0.5 ns more.
set_input_delay {*}$outside -max 1500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 1500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports
# The top's own logic shifts with group 0, and the tile's group edge comes up
# to three test clock periods (7.5 ns) after or before it. Added to the north
# budget of the functional mode, that gives 7643 ps each way.
set_input_delay {*}$outside -max 7643 [concat $stitch_inputs $north_inputs]
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 7643 [concat [get_ports stitch_tx*] $north_outputs]
set_output_delay {*}$outside -min 0 $north_outputs

# Stitch hold
# The functional mode's split holds here too, counted against the tile's own
# clock. The facing tile's group edge lies at least 2.5 ns from it, so this is
# safe.
set_input_delay {*}$outside -min 27 $stitch_inputs
set_output_delay {*}$outside -min -10 [get_ports stitch_tx*]

# Scan enable
# It is free here, and the tester changes it only in the test clock cycle that
# begins with the group 3 edge, within the top's 1.0 ns budget, both ways. The
# top's spine takes up to 0.5 ns more to the tile pin. One layout serves every
# group, so the maximum is the group 0 tile's case, where the group 3 edge comes
# 7.5 ns after its own: 9.0 ns, with 1.0 ns left for the tile. The minimum is
# the group 3 tile's case, where the change follows its own edge.
set_input_delay {*}$outside -max 9000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
