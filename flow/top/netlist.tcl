# Top netlist for the equivalence check

source [file dirname [info script]]/libraries.tcl
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# Drop the scan outputs
# The RTL ties the top's chain outputs low and the layout drives them from the
# chains, so the check leaves every scan output out on both sides.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* DECAPx*_ASAP7_75t_*} $::env(NETLIST_OUT)
puts "netlist: wrote $::env(NETLIST_OUT)"
