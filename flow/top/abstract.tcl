# Top abstract views
set ::env(TOP_CORNERS) $::env(CORNER)
source [file dirname [info script]]/libraries.tcl
read_db $::env(STAGE_IN)
set views $::env(ABSTRACT_DIR)
set corner $::env(CORNER)

# Read the functional constraints without drivers
# A driving cell on a clock port would be counted into every arc of the
# timing view, so the view is written from a copy without them.
set source [open constraints/top_func.sdc]
set constraints [open $views/top_view_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $views/top_view_$corner.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Write the views
write_timing_model -library_name ibist_top_$corner -cell_name ibist_top $views/ibist_top_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef $views/ibist_top.lef
}
puts "wrote the top's $corner view"
