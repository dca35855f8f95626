# Tile routing
source [file dirname [info script]]/config.tcl
load_corners $repair_corners $::env(STAGE_IN)
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use $dont_use_cells
set reports $::env(REPORTS_DIR)

# Route globally
# This first route only gives the wires for repair, so a few gcells over
# capacity may stand. The route after repair must have none.
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
global_route -allow_congestion -congestion_report_file $reports/7_route_congestion_first.rpt

# Repair on the global routes
read_tree_constraints $::env(FLOW_SDC) estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_hold
detailed_placement
check_placement -verbose

# Route the repaired placement afresh
# A full route, not an incremental one, stops here on any overflow.
global_route -congestion_report_file $reports/7_route_congestion.rpt

# Report the global routes
read_tree_constraints $::env(FLOW_SDC) estimate_parasitics -global_routing
set report_stage 7_groute
source [file dirname [info script]]/report.tcl

# Route in detail
set_thread_count $::env(NUM_THREADS)
detailed_route -output_drc $reports/7_route_drc.rpt -bottom_routing_layer [lindex [split $routing_layers -] 0] \
  -top_routing_layer [lindex [split $routing_layers -] 1] -verbose 1

# Repair on extracted wires
# The port delays count again from the mean arrival on extracted wires, which
# lies a few ps from the one on global routes. The repair aims 6 ps past zero,
# since its own quick extraction reads a few ps better than the final one.
set routed_margin 6
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
read_tree_constraints $::env(FLOW_SDC) extract_parasitics {*}$extract_args
source $::env(ROUTE_HOOKS)
repair_routed $routed_margin $extract_args
check_antennas -report_file $reports/7_route_antenna.rpt

save_stage 7_route
