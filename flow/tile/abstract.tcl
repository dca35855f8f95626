# Tile abstract views
source [file dirname [info script]]/config.tcl
set corner $::env(CORNER)
set views $::env(ABSTRACT_DIR)
load_stage $corner $::env(STAGE_IN)

# Read the functional constraints without drivers
# A driving cell on the clock port would be counted into every arc of the
# timing view, so the view is written from a copy without them.
set source [open constraints/tile_func.sdc]
set constraints [open $views/tile_view.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
source $platform_dir/setRC.tcl
# Time the views on the final stage's extracted wires
# An extraction in this session never reaches the timer, which left every arc
# of the earlier views without its wires (191.5 ps of clock insertion at SS
# against 250.0 ps on the wires).
read_tree_constraints $views/tile_view.sdc read_spef [file rootname $::env(STAGE_IN)].spef

# Write the views
write_timing_model -library_name ibist_tile_$corner -cell_name ibist_tile $views/ibist_tile_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/ibist_tile.lef
}
puts "wrote the $corner view"
