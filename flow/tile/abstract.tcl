# Tile abstract views
source [file dirname [info script]]/config.tcl
set corner $::env(CORNER)
set views $::env(ABSTRACT_DIR)
load_stage $corner $::env(STAGE_IN)

# Read the functional constraints without drivers
# A driving cell on the clock port would be counted into every arc of the
# timing view, so the view is written from a copy without them.
set source [open constraints/tile_func.sdc]
set view_sdc $views/tile_view_$corner.sdc
set constraints [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
source $platform_dir/setRC.tcl

# Time on the final extraction
# The layout tool's extract_parasitics alone leaves timing without wires, so
# the views read the SPEF of the final stage.
read_tree_constraints $view_sdc read_spef $::env(BUILD_DIR)/8_final.spef

# Write the views
write_timing_model -library_name ibist_tile_$corner -cell_name ibist_tile $views/ibist_tile_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/ibist_tile.lef
}
puts "wrote the $corner view"
