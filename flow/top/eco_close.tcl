# Top closing repair on exact wires

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/eco_common.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* SDFL* ICG* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M4-M7
if {[info exists ::env(TOP_PLACE_SETTINGS)]} {
  source $::env(TOP_PLACE_SETTINGS)
}
source $::env(TOP_HOOKS)
source $::env(EDIT_HOOKS)
set reports $::env(TOP_REPORTS)

# Time on the exact wires with the mode constraints' port budgets
# The trim stages time the link inputs with 40 ps of margin and leave the few
# ends that then miss the mode constraints to this stage. Each corner reads
# the last trim's separate extraction.
proc read_wires {} {
  foreach corner $::corners { read_spef -corner $corner $::env(STAGE_SPEF) }
}
read_sdc $::env(TOP_SDC)
read_wires
read_sdc $::env(TOP_SDC)
read_wires
mode_port_budgets
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Open the edit session
open_edits

# Repair the ends that miss setup, then any hold that this breaks
# Setup repair may shrink a delay cell on a net that feeds ends of both kinds,
# as on rsp_ready's buffer chain, where the clock gate's enable missed setup
# and the skid register needed the delay for hold. The stitch nets stay as the
# trim fitted them. Hold is repaired only where it now misses: with a margin
# of 1 ps, the one cell that repair placed, for an outgoing stitch bit at
# 0.7 ps, found no room beside it and left four scan inputs in the relays
# 2.4 ps short.
set_dont_touch [stitch_nets]
repair_timing -setup -setup_margin 1.0 -skip_pin_swap
unset_dont_touch [stitch_nets]
hold_cells_lvt
repair_timing -hold -hold_margin 0.0 -hold_missed_only
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Place and route the edits
puts "eco close: edits routed: [route_edits [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]]"
drt::check_drc -output_file $reports/eco_close_drc.rpt

# Fill the rows again
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Save checkpoint
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
