# Top final views and reports

source [file dirname [info script]]/libraries.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(TOP_REPORTS)
file mkdir $reports

# Write the layout before extraction
write_db $::env(TOP_BUILD)/final.odb
write_def $::env(TOP_BUILD)/final.def
write_verilog $::env(TOP_BUILD)/final.v

# Extract and time
# Each corner reads the parasitics back from the SPEF, since the extraction
# itself leaves the timer of a session with two corners without them.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/final.spef
foreach corner $corners {
  read_spef -corner $corner $::env(TOP_BUILD)/final.spef
}

# Read the constraints again on the extracted wires
# The port budgets count from the registers' mean clock arrival, which the
# constraints find when they are read, so they are read once the wires are.
# The figures take the last ECO stage's separate extraction of the same
# layout, which reads as the sign-off does, since this one reads the tiles'
# trunks early at FF and the hold of paths from the tiles up to 14 ps worse.
set figure_spef $::env(STAGE_SPEF)
foreach corner $corners {
  read_spef -corner $corner $figure_spef
}
read_sdc $::env(TOP_SDC)
foreach corner $corners {
  read_spef -corner $corner $figure_spef
}

# Take the flow's port margins out
source [file dirname [info script]]/eco_common.tcl
set spread [mode_port_budgets]
puts [format "final: reference spread %.1f ps at SS" $spread]
report_checks -path_delay max -scene SS -group_path_count 20 -digits 1 > $reports/final_setup_SS.txt
report_checks -path_delay min -scene FF -group_path_count 20 -digits 1 > $reports/final_hold_FF.txt
report_checks -path_delay max -scene FF -group_path_count 5 -digits 1 > $reports/final_setup_FF.txt
report_checks -path_delay min -scene SS -group_path_count 5 -digits 1 > $reports/final_hold_SS.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
source [file dirname [info script]]/clock_report.tcl

# Count cells and hold cells
set cells 0
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
}
set figures [list \
  setup_SS_ps [format %.1f [sta::worst_slack -max]] \
  hold_ps [format %.1f [sta::worst_slack -min]] \
  setup_tns_ps [format %.1f [sta::total_negative_slack -max]] \
  cells $cells \
  cell_area_um2 [format %.1f $cell_area] \
  hold_cell_share_pct [format %.1f [expr {100 * $hold_area / $cell_area}]]]
set handle [open $reports/final_figures.txt w]
foreach {name value} $figures {
  puts $handle "$name $value"
  puts "final: $name $value"
}
close $handle

# Check supplies, wiring and macros of the final layout
source [file dirname [info script]]/../common/layout_checks.tcl
