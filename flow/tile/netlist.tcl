# Tile netlist for the equivalence check
source [file dirname [info script]]/config.tcl
load_stage SS $::env(STAGE_IN)
set block [ord::get_db_block]

# Drop the scan outputs
# They are tied low in the RTL and become chain ends once the chains are
# stitched, so the check leaves them out on both sides.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells [list $tap_cell] $::env(NETLIST_OUT)
puts "wrote $::env(NETLIST_OUT)"
