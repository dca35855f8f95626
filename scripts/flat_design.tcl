# Flat design of the row

# Check the inputs
proc check_fail {message} {
  puts "$::check_name FAIL: $message"
  exit 1
}

proc need_file {path what} {
  if {$path eq "" || ![file isfile $path]} {
    check_fail "missing $what ($path)"
  }
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_fail "$name is not set"
  }
  return $::env($name)
}

set corner [need_env CHECK_CORNER]
set platform [need_env PLATFORM_DIR]
set top_netlist [need_env TOP_NETLIST]
set tile_netlist [need_env TILE_NETLIST]
need_file $top_netlist "top netlist"
need_file $tile_netlist "tile netlist"

# Read the corner's cells and SRAM views
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
    if {![string match *FAKE* $lib]} {
      lappend libraries $lib
    }
  }
}
if {[llength $libraries] < 4} {
  check_fail "no cell Liberty of corner $corner under $platform/lib/NLDM"
}
foreach sram {fakeram7_128x64} {
  need_file $platform/lib/NLDM/$sram.lib "Liberty of $sram"
  lappend libraries $platform/lib/NLDM/$sram.lib
}
foreach lib $libraries {
  read_liberty $lib
}
puts "$::check_name: corner $corner, [llength $libraries] Liberty files"

# Link the top with every tile as its netlist
read_verilog $tile_netlist
read_verilog $top_netlist
link_design ibist_top
set tiles [lsort [lmap cell [get_cells -quiet -filter "ref_name == ibist_tile" *] { get_full_name $cell }]]
if {[llength $tiles] != 8} {
  check_fail "expected 8 tiles in $top_netlist, found [llength $tiles]"
}
puts "$::check_name: linked ibist_top with [llength $tiles] tiles from $tile_netlist"

# Annotate the wires
# PARASITICS=none is meant for trying a check on a placed layout only, and the
# run then says so.
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "none"} {
  puts "$::check_name: note: no parasitics read, wires are unannotated"
} else {
  set top_spef [need_env TOP_SPEF]
  set tile_spef [need_env TILE_SPEF]
  need_file $top_spef "top parasitics"
  need_file $tile_spef "tile parasitics"
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
  puts "$::check_name: parasitics from $top_spef and, for each tile, $tile_spef"
}
