# Tile netlist for the equivalence check
source [file dirname [info script]]/config.tcl
load_stage SS $::env(STAGE_IN)
set block [ord::get_db_block]

# Drop the scan outputs
# They are tied low in the RTL and are chain ends in the layout, so the check
# leaves them out on both sides.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $::env(NETLIST_OUT)
puts "wrote $::env(NETLIST_OUT)"
