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

# Read the latency of the tiles' stitch registers
# The tile's abstract stage writes it beside each timing view, since the view
# itself gives only the earliest and latest register.
proc tile_insertion {corners} {
  set insertion {}
  foreach corner $corners {
    set file [open $::env(TILE_ABSTRACT)/ibist_tile_${corner}.ports]
    set text [lindex [read $file] 0]
    close $file
    if {![string is double -strict $text]} {
      error "clock arrivals: no stitch register latency in the tile's $corner view folder"
    }
    dict set insertion $corner $text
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
