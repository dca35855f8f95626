# Top repair on the routed layout

source [file dirname [info script]]/libraries.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* SDFL* ICG* DHL* DLL*}
if {$::env(ECO_STEP) eq "hold"} {
  hold_cells_lvt
}
set_routing_layers -signal M2-M7 -clock M4-M7
if {[info exists ::env(TOP_PLACE_SETTINGS)]} {
  source $::env(TOP_PLACE_SETTINGS)
}
source $::env(TOP_HOOKS)

# Read the constraints again on the extracted wires
# The port budgets count from the registers' mean clock arrival, which the
# constraints find when they are read.
proc read_wires {file} {
  if {[llength $::corners] > 1} {
    foreach corner $::corners { read_spef -corner $corner $file }
  } else {
    read_spef $file
  }
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/eco_start.spef
read_wires $::env(TOP_BUILD)/eco_start.spef
read_sdc $::env(TOP_SDC)
read_wires $::env(TOP_BUILD)/eco_start.spef

# Repair the last misses on extracted wires
# Setup is repaired in a session of the slow corner and hold in one of the
# fast corner, as the sign-off times them. With both corners in one session
# the fast corner's hold read up to 12 ps better than the sign-off's, on 1,203
# paths between relay and band registers.
# The setup step leaves the stitch nets alone, since what it sped up there the
# hold step padded again, and more. It also keeps to buffers of BUFx4 and up:
# its slew repair once strung BUFx2 cells on a 350 um wire from the relay of
# tile 0 and left that path 295 ps short at SS. Nor does it take RVT buffers:
# its slew repair strung six BUFx4 RVT cells, 64 to 76 ps each at SS, along
# a 200 um net from the relay of tile 7, which left that path 154 ps short
# (top-route-79), where the route stage's SLVT buffers took 33 ps a stage.
set step $::env(ECO_STEP)
if {$step eq "setup"} {
  set_dont_touch [stitch_nets]
  set_dont_use [get_lib_cells {BUFx2_* BUFx3_* BUF*_ASAP7_75t_R}]
}
top_repair_routed 2 [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] $step
if {$step eq "setup"} {
  unset_dont_touch [stitch_nets]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
drt::check_drc -output_file $::env(TOP_REPORTS)/eco_drc.rpt

# Save checkpoint
write_db $::env(TOP_BUILD)/eco_$step.odb
write_def $::env(TOP_BUILD)/eco_$step.def
