# Clock-pin slew against the constraints' limit
set check_name CLOCK-SLEW

# Find the clock-path slew limits of one mode
# Each level's limit applies to the clock pins of that level.
proc clock_path_limit {path} {
  if {![file isfile $path]} {
    puts "$::check_name FAIL: missing constraints $path"
    exit 1
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  set limit ""
  foreach line [split [string map {"\\\n" " "} $text] "\n"] {
    set line [string trim $line]
    if {![string match set_max_transition* $line] || [string first -clock_path $line] < 0} {
      continue
    }
    if {![regexp {^set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)} $line -> value]} {
      puts "$::check_name FAIL: unparsed line in $path: $line"
      exit 1
    }
    if {$limit eq "" || $value < $limit} {
      set limit $value
    }
  }
  return $limit
}

set mode $::env(CHECK_MODE)
set top_limit [clock_path_limit $::env(CHECK_SDC)]
set tile_limit [clock_path_limit $::env(CHECK_TILE_SDC)]
if {$top_limit eq "" && $tile_limit eq ""} {
  puts "$check_name: no set_max_transition -clock_path in $::env(CHECK_SDC) or $::env(CHECK_TILE_SDC)"
} else {
  puts "$check_name: mode $mode limits clock-path slew to top {$top_limit} tile {$tile_limit} ps"
}

# Load the row with the mode's clocks
source [file join [file dirname [info script]] flat_design.tcl]
if {![info exists ::env(PARASITICS)] || $::env(PARASITICS) ne "none"} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Read the slew at every pin that carries a clock
set measured 0
set over {}
set worst(top) 0.0
set worst(tile) 0.0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical]} {
    continue
  }
  if {![llength [get_property $pin clocks]]} {
    continue
  }
  set name [get_full_name $pin]
  set level [expr {[regexp {^u_tile_[0-7]/} $name] ? "tile" : "top"}]
  set limit [expr {$level eq "tile" ? $tile_limit : $top_limit}]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    check_fail "$mode/$corner: no slew at clock pin $name"
  }
  incr measured
  if {$slew > $worst($level)} {
    set worst($level) $slew
    set worst_pin($level) $name
  }
  if {$limit ne "" && $slew > $limit} {
    lappend over [list $slew $name]
  }
}
if {$measured == 0} {
  check_fail "$mode/$corner: no clock pin was found"
}
foreach level {top tile} {
  if {[info exists worst_pin($level)]} {
    puts [format "%s: %s/%s worst %.1f ps in the %s at %s" $check_name $mode $corner $worst($level) $level $worst_pin($level)]
  }
}
puts [format "%s: %s/%s %d clock pins, worst %.1f ps in the top, %.1f ps in the tiles" \
  $check_name $mode $corner $measured $worst(top) $worst(tile)]
if {$top_limit eq "" && $tile_limit eq ""} {
  puts "$check_name PASS: $mode/$corner has no clock-path slew limit, so the slew was measured and not judged"
  exit 0
}
if {[llength $over]} {
  foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    puts [format "%s: %8.1f ps  %s" $check_name {*}$item]
  }
  check_fail "$mode/$corner: [llength $over] clock pins over the limit"
}
puts "$check_name PASS: $mode/$corner every clock pin within its limit"
exit 0
