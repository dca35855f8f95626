# Stitch path reports of a sign-off run

# Read the run's own libraries, layout and parasitics
set run $::env(SIGNOFF_OUT)
set corner $::env(CORNER)
set out $::env(WINDOWS_DIR)
set script [open $run/timing/func/$corner/sta.tcl]
set text [read $script]
close $script
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> libraries]} {
  error "stitch windows: no library list in $run/timing/func/$corner/sta.tcl"
}
suppress_message STA 1212
foreach library [lmap word $libraries { string trim $word \" }] {
  read_liberty $library
}
read_db $run/layout/final.odb
set spef $run/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Read the functional constraints as the sign-off does
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source constraints/top_func.sdc

# Write every stitch path, setup at SS and hold at FF
set check [expr {$corner eq "SS" ? "max" : "min"}]
puts "stitch windows: $check paths at $corner"
report_checks -path_delay $check -from [get_ports stitch_rx*] -group_path_count 4096 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -format json -digits 4 > $out/rx_$corner.json
report_checks -path_delay $check -to [get_ports stitch_tx*] -group_path_count 4096 -endpoint_path_count 1 \
  -format json -digits 4 > $out/tx_$corner.json

# Write the clock segments of the stitch paths
# Arrivals are early and late, in ps, of the clock's rise at each point. In
# this mode the core clock is the only clock at these pins.
proc rise_window {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "stitch windows: no clock arrival at [get_full_name $pin]"
  }
  list $early $late
}
proc location {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}
set segments [open $out/segments_$corner.txt w]
lassign [at_mean_arrival core_clk] - - - reference
puts $segments [format "reference %s %.1f %.1f" [get_full_name $reference] {*}[rise_window $reference]]
for {set tile 0} {$tile < 8} {incr tile} {
  set pin [get_pins u_tile_$tile/clk]
  set points [list [location $pin]]
  set at $pin
  set mux ""
  for {set step 0} {$step < 40 && $mux eq ""} {incr step} {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $at] -filter "direction == output"] 0]
    set cell [get_cells -of_objects $driver]
    if {[string match *_pair_mux.u_mux [get_full_name $cell]]} { set mux $driver }
    lappend points [location $driver]
    set at [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  }
  if {$mux eq ""} { error "stitch windows: no pair multiplexer found ahead of u_tile_$tile/clk" }
  # Every stage from the clock port to the tile's pin, each cell's output
  # with its master, place and the wire to the next stage's input
  set stages {}
  set at $pin
  for {set step 0} {$step < 60} {incr step} {
    set net [get_nets -of_objects $at]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      set port [lindex [get_ports -of_objects $net] 0]
      if {$port eq ""} { error "stitch windows: no driver of [get_full_name $net]" }
      set stages [linsert $stages 0 [format "port %s" [get_full_name $port]]]
      break
    }
    set cell [get_cells -of_objects $driver]
    lassign [rise_window $at] in_early in_late
    lassign [rise_window $driver] early late
    set stages [linsert $stages 0 [format "wire %s %.1f %.1f" [get_full_name $at] $in_early $in_late]]
    set stages [linsert $stages 0 [format "cell %s %s %.1f %.1f %.1f %.1f" [get_full_name $driver] \
      [get_property $cell ref_name] {*}[location $driver] $early $late]]
    set at [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    if {[string match *_mux.u_mux [get_full_name $cell]]} {
      set at [lindex [get_pins -of_objects $cell -filter "direction == input && name == A1"] 0]
      if {$at eq ""} { set at [lindex [get_pins -of_objects $cell -filter "direction == input"] 0] }
    }
  }
  foreach stage $stages { puts $segments "tile $tile $stage" }
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  lassign [rise_window $mux] mux_early mux_late
  lassign [rise_window $pin] pin_early pin_late
  puts $segments [format "tile %d mux %.1f %.1f pin %.1f %.1f trunk %.1f um %.2f ps/um" $tile $mux_early $mux_late \
    $pin_early $pin_late $length [expr {($pin_late + $pin_early - $mux_late - $mux_early) / 2 / $length}]]
}
close $segments
puts "stitch windows: clock segments written to $out/segments_$corner.txt"
