# Tile view for the top

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_db $::env(TILE_DATABASE)

# Write the tile's real shapes near its edges and close the rest
# Edge detail wider than 0.5 um showed the tile's own supply shapes, on which
# the top's M6 to M7 vias broke the cut spacing. Shapes are kept as drawn,
# because merging grown shapes joined a pin's own wire with the next net's via
# beside the pin's end and filled the gap, so the top's wire on the pin broke
# the end-of-line keep-out against metal that is not there.
set raw $::env(TILE_LEF_OUT).raw
write_abstract_lef -bloat_factor 0 -edge_detail 0.5 $raw

# Find whether a shape lies on a pin's track and touches it
proc on_pin {pins layer x1 y1 x2 y2} {
  if {![dict exists $pins $layer]} { return 0 }
  set eps 0.0005
  foreach pin [dict get $pins $layer] {
    lassign $pin px1 py1 px2 py2
    if {$x1 > $px2 + $eps || $x2 < $px1 - $eps || $y1 > $py2 + $eps || $y2 < $py1 - $eps} continue
    if {$py2 - $py1 >= $px2 - $px1} {
      if {$x1 >= $px1 - $eps && $x2 <= $px2 + $eps} { return 1 }
    } elseif {$y1 >= $py1 - $eps && $y2 <= $py2 + $eps} {
      return 1
    }
  }
  return 0
}

# Leave the pin tracks out of the obstructions
# An obstruction over a pin, or on its track right behind it, stands for
# another net at the pin's end, and the router then breaks the end-of-line
# keep-out on every wire that lands there.
set handle [open $raw]
set lines [split [read $handle] "\n"]
close $handle
set pins {}
set section ""
set layer ""
foreach line $lines {
  if {[regexp {^\s*PIN\s} $line]} { set section pin }
  if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} { set layer $name }
  if {$section eq "pin" && [regexp {^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> x1 y1 x2 y2]} {
    dict lappend pins $layer [list $x1 $y1 $x2 $y2]
  }
}
set kept {}
set dropped 0
set section ""
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} { set layer $name }
  if {$section eq "obs" && [regexp {^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> x1 y1 x2 y2]
      && [on_pin $pins $layer $x1 $y1 $x2 $y2]} {
    incr dropped
    continue
  }
  lappend kept $line
}
set handle [open $::env(TILE_LEF_OUT) w]
puts -nonewline $handle [join $kept "\n"]
close $handle
file delete $raw
puts "tile_view: wrote $::env(TILE_LEF_OUT), $dropped obstruction shapes on pin tracks left out"
