# Tile clock tree
source [file dirname [info script]]/config.tcl
load_corners $repair_corners $::env(STAGE_IN)
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $routing_layers
set_dont_use $dont_use_cells

# Build the tree
# The skew bound keeps the tree from spending skew on data paths, which would
# pull the port registers off the mean arrival.
estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew
detailed_placement

# Time the ports against the tree
read_tree_constraints $::env(FLOW_SDC) estimate_parasitics -placement
report_clock_skew -digits 1

# Repair setup and hold at both corners
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
set report_stage 6_cts
source [file dirname [info script]]/report.tcl

save_stage 6_cts
