# Top layout hooks

# Keep nets on a range of layers
# Buffers that repair puts on these nets take the rule over.
proc top_net_layers {nets layers} {
  foreach net $nets {
    set_net_routing -layers $layers [sta::find_net $net]
  }
}

# Build the clock trees with bounds on skew and clock pin slew
proc top_clock_tree {max_skew max_sink_slew root_buffer tree_buffers} {
  clock_tree_synthesis -apply_ndr none -max_skew $max_skew -max_sink_slew $max_sink_slew -root_buf $root_buffer \
    -buf_list $tree_buffers
}

# Repair hold only where an end misses the margin
# Without -hold_missed_only the repair pads ends that already meet it, which put
# hold cells at 7.9% of the cell area on the global routes.
proc top_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Repair setup and hold on the extracted routes
# Each round reroutes and extracts what it changed, and a round that makes
# timing worse is taken back.
# Wires are cut at the same length as in the earlier repairs, since the
# default length strung small buffers along a long path near the limit.
# The hold step at FF leaves slew and capacitance to the setup step: its own
# repair of them strung slow buffers on a 350 um wire from a relay stage and
# lost 270 ps at SS, which that session never sees.
proc top_repair_routed {hold_margin extract_args step} {
  set options [expr {$step eq "setup" ? {-skip_hold} : {-skip_design}}]
  repair_routed_timing -hold_margin $hold_margin -extract_args $extract_args \
    -design_args {-max_wire_length 150} {*}$options
}
