# Clock skew of the stitch-port registers
set check_name ROW-SKEW
source [file join [file dirname [info script]] flat_design.tcl]

set limit_ps 120.0
set sdc [need_env CHECK_SDC]
need_file $sdc "functional constraints"
if {![info exists ::env(PARASITICS)] || $::env(PARASITICS) ne "none"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# Find the port registers of every tile
# Each stitch port meets exactly one register through buffers only, so the
# registers are the far ends of the port paths.
proc port_registers {direction} {
  if {$direction eq "rx"} {
    set paths [find_timing_paths -from [get_ports stitch_rx_*] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set side endpoint
  } else {
    set paths [find_timing_paths -to [get_ports stitch_tx_*] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set side startpoint
  }
  set registers {}
  foreach path $paths {
    set pin [get_property $path $side]
    dict set registers [get_full_name [get_property $pin instance]] 1
  }
  return [dict keys $registers]
}

set registers [concat [port_registers rx] [port_registers tx]]
set expected [expr {2 * 8 * 256}]
puts "$check_name: [llength $registers] stitch-port registers"
if {[llength $registers] != $expected} {
  check_fail "found [llength $registers] stitch-port registers, expected $expected"
}

# Take the mean of early and late arrival at each clock pin
set early_name ""
set late_name ""
set first ""
set last ""
set per_tile [dict create]
foreach register $registers {
  set clock_pin [get_pins -quiet $register/CLK]
  if {[llength $clock_pin] != 1} {
    check_fail "register $register has no CLK pin"
  }
  set early [get_property $clock_pin arrival_min_rise]
  set late [get_property $clock_pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    check_fail "no clock arrival at $register/CLK"
  }
  set arrival [expr {($early + $late) / 2.0}]
  if {$first eq "" || $arrival < $first} {
    set first $arrival
    set early_name $register
  }
  if {$last eq "" || $arrival > $last} {
    set last $arrival
    set late_name $register
  }
  set tile [lindex [split $register /] 0]
  if {![dict exists $per_tile $tile]} {
    dict set per_tile $tile [list $arrival $arrival]
  }
  lassign [dict get $per_tile $tile] low high
  dict set per_tile $tile [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
}

# Report by tile and for the row
foreach tile [lsort [dict keys $per_tile]] {
  lassign [dict get $per_tile $tile] low high
  puts [format "%s: %s %-8s arrival %7.1f to %7.1f ps" $check_name $corner $tile $low $high]
}
set skew [expr {$last - $first}]
puts [format "%s: %s earliest %.1f ps at %s" $check_name $corner $first $early_name]
puts [format "%s: %s latest %.1f ps at %s" $check_name $corner $last $late_name]
if {$skew > $limit_ps} {
  puts [format "%s FAIL: %s skew %.1f ps across the row, above %.0f ps" $check_name $corner $skew $limit_ps]
  exit 1
}
puts [format "%s PASS: %s skew %.1f ps across the row, within %.0f ps" $check_name $corner $skew $limit_ps]
exit 0
