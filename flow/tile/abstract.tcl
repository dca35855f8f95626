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

# Write the stitch registers' clock latency
# The top balances each tile's stitch registers, not its registers' mean,
# against its own registers, and the timing view gives only the earliest and
# latest register. The file holds the mean of early and late arrival over the
# registers right behind the stitch ports, in ps from the clock pin, then the
# earliest early and the latest late arrival among them.
set port_registers [concat [get_fanout -from [get_ports stitch_rx*] -endpoints_only -flat] \
  [get_fanin -to [get_ports stitch_tx*] -startpoints_only -flat]]
set arrivals {}
set earliest 1e9
set latest -1e9
foreach cell [lsort -unique [lmap pin $port_registers { get_full_name [get_cells -of_objects $pin] }]] {
  with_output_to_variable text { report_arrival -digits 4 [get_pins $cell/CLK] }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "abstract: no core_clk arrival at $cell/CLK"
  }
  lappend arrivals [expr {($early + $late) / 2}]
  set earliest [expr {min($earliest, $early)}]
  set latest [expr {max($latest, $late)}]
}
if {[llength $arrivals] != 512} {
  error "abstract: [llength $arrivals] stitch registers found, 512 expected"
}
set handle [open $views/ibist_tile_$corner.ports w]
puts $handle [format "%.2f %.2f %.2f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $earliest $latest]
close $handle
puts [format "stitch registers: %.1f ps early to %.1f ps late at %s" $earliest $latest $corner]

# Write the views
write_timing_model -library_name ibist_tile_$corner -cell_name ibist_tile $views/ibist_tile_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/ibist_tile.lef
}
puts "wrote the $corner view"
