# Top repair on the routed layout

source [file dirname [info script]]/libraries.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* SDFL* ICG* DHL* DLL*}
unset_dont_use {HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7
if {[info exists ::env(TOP_PLACE_SETTINGS)]} {
  source $::env(TOP_PLACE_SETTINGS)
}
source $::env(TOP_HOOKS)

# Read the constraints again on the extracted wires
# The port budgets count from the registers' mean clock arrival, which the
# constraints find when they are read.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/eco_start.spef
foreach corner $corners {
  read_spef -corner $corner $::env(TOP_BUILD)/eco_start.spef
}
read_sdc $::env(TOP_SDC)
foreach corner $corners {
  read_spef -corner $corner $::env(TOP_BUILD)/eco_start.spef
}

# Repair the last misses on extracted wires
# Hold is repaired to 2 ps here, after the global routes left every end with
# some margin, so that the final extraction does not reopen an end.
top_repair_routed 2 [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
drt::check_drc -output_file $::env(TOP_REPORTS)/eco_drc.rpt

# Save checkpoint
write_db $::env(TOP_BUILD)/eco.odb
write_def $::env(TOP_BUILD)/eco.def
