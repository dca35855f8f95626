# Top clock arrival helpers

# Find the mean of early and late arrival of a clock's rise at a pin, in ps
proc rise_arrival {clock pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

# Read the tiles' own insertion delay from their views
# The first entry of the table holds for a sharp clock edge at the tile's pin.
proc tile_insertion {corners} {
  set insertion {}
  foreach corner $corners {
    set file [open $::env(TILE_ABSTRACT)/ibist_tile_${corner}.lib]
    set text [read $file]
    close $file
    if {![regexp {max_clock_tree_path;[^v]*values\("([-0-9.eE]+)} $text -> delay]} {
      error "clock arrivals: no clock tree path in the tile's $corner view"
    }
    dict set insertion $corner $delay
  }
  return $insertion
}

# Average the core clock's arrival over the registers
proc register_mean {scene} {
  set times {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
    set time [rise_arrival core_clk $pin $scene]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} { error "clock arrivals: the core clock reaches no register" }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# List each tile's clock pin arrival
proc tile_arrivals {scene} {
  set arrivals {}
  foreach cell [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ibist_tile"] { get_full_name $cell }]] {
    set arrival [rise_arrival core_clk [get_pins $cell/clk] $scene]
    if {$arrival eq ""} { error "clock arrivals: the core clock does not reach $cell/clk" }
    dict set arrivals $cell $arrival
  }
  return $arrivals
}
