# Top abstract views
set corner $::env(CORNER)
set ::env(TOP_CORNERS) $corner
source [file dirname [info script]]/libraries.tcl
read_db $::env(STAGE_IN)
set views $::env(ABSTRACT_DIR)
set parasitics $::env(TOP_BUILD)/final.spef

# Copy the functional constraints without drivers
# A driving cell on a clock port would be counted into every arc of the
# timing view, so the view is written from a copy without them.
set source [open constraints/top_func.sdc]
set view_sdc $::env(SCRATCH_DIR)/abstract_$corner.sdc
set constraints [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints

# Read the constraints on the extracted wires
# The port budgets count from the registers' mean clock arrival, which needs
# the wires, and the parasitics are read again after the constraints because
# a port load set after them is otherwise timed without its wire.
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $parasitics
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

# Write the views
write_timing_model -library_name ibist_top_$corner -cell_name ibist_top $views/ibist_top_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef $views/ibist_top.lef
}
puts "wrote the top's $corner view"
