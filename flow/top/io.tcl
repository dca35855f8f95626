# Top pins

set block [ord::get_db_block]
set pin_layer M5
set pin_depth 0.24

# Find the port behind a tile pin, directly or through one buffer
proc port_of_tile_pin {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach bterm [$net getBTerms] { return $bterm }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {[$inst isBlock] || $other eq $iterm} continue
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] ne "SIGNAL" || $pin eq $other} continue
      set far [$pin getNet]
      if {$far eq "NULL"} continue
      foreach bterm [$far getBTerms] { return $bterm }
    }
  }
  return ""
}

# Place stitch ports below their tile pins
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ibist_tile"} continue
  foreach iterm [$inst getITerms] {
    if {![string match stitch_* [[$iterm getMTerm] getName]]} continue
    set bterm [port_of_tile_pin $iterm]
    if {$bterm eq ""} { error "io: no port found for [$inst getName]/[[$iterm getMTerm] getName]" }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    place_pin -pin_name [$bterm getName] -layer $pin_layer -location [list $x [expr {$pin_depth / 2}]] \
      -pin_size [list 0.024 $pin_depth]
    dict set placed [$bterm getName] 1
  }
}

# Find the tile whose scan pin is behind a port, directly or through one buffer
proc tile_of_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return -1 }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isBlock]} {
      if {[regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]] && [regexp {^u_tile_(\d+)$} [$inst getName] -> index]} { return $index }
      continue
    }
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] ne "SIGNAL" || $pin eq $iterm} continue
      set far [$pin getNet]
      if {$far eq "NULL"} continue
      foreach other [$far getITerms] {
        if {[[$other getInst] isBlock] && [regexp {^scan_(in|out)\[} [[$other getMTerm] getName]]
            && [regexp {^u_tile_(\d+)$} [[$other getInst] getName] -> index]} { return $index }
      }
    }
  }
  return -1
}

# Place other ports on the north edge at the center
# Clocks and resets stand in the middle, with the configuration link to the
# west and the response link to the east. Each tile's scan ports stand on its
# own side of the center, the west tiles' westmost, so that no chain's port
# wire crosses the macro row and the bay to reach a tile at the far end of the
# row. The top's own scan ports stay by the center.
# The pins take the slots nearest the center that lie clear of the macro
# pairs and their gaps, since a pin over a macro would have to leave it over
# the macro's straps, and the gaps carry the macros' own wires.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]
set die_mid [expr {round(([$die xMin] + [$die xMax]) / 2.0 / $dbu / 0.048) * 0.048}]
set pin_step 0.576
set pin_clearance 1.0
set order {cfg_* core_clk test_clk core_rst_n test_rst_n test_mode scan_en scan_phase scan_in* scan_out* rsp_*}
set names {}
set west_scan {}
set east_scan {}
foreach bterm [$block getBTerms] {
  if {[dict exists $placed [$bterm getName]] || [[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set tile [expr {[regexp {^scan_(in|out)\[} [$bterm getName]] ? [tile_of_port $bterm] : -1}]
  if {$tile < 0} {
    lappend names [$bterm getName]
  } elseif {$tile < 4} {
    lappend west_scan [list $tile [$bterm getName]]
  } else {
    lappend east_scan [list $tile [$bterm getName]]
  }
}
set names [lsort -dictionary $names]
set north {}
foreach entry [lsort -index 0 -integer [lsort -index 1 -dictionary $west_scan]] {
  lappend north [lindex $entry 1]
}
foreach pattern [concat $order *] {
  foreach name $names {
    if {$name ni $north && [string match $pattern $name]} { lappend north $name }
  }
}
foreach entry [lsort -index 0 -integer [lsort -index 1 -dictionary $east_scan]] {
  lappend north [lindex $entry 1]
}
set macros {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend macros [list [expr {[$box xMin] / double($dbu) - $pin_clearance}] [expr {[$box xMax] / double($dbu) + $pin_clearance}]]
}
set covered {}
foreach span [lsort -real -index 0 $macros] {
  if {[llength $covered] && [lindex $span 0] - [lindex $covered end 1] < 20.0} {
    lset covered end 1 [expr {max([lindex $covered end 1], [lindex $span 1])}]
  } else {
    lappend covered $span
  }
}
set slots {}
for {set step 0} {[llength $slots] < [llength $north]} {incr step} {
  if {$step > 10000} { error "io: no room for [llength $north] pins on the north edge" }
  set x [expr {$die_mid + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $pin_step}]
  set clear 1
  foreach span $covered {
    lassign $span low high
    if {$x > $low && $x < $high} { set clear 0 }
  }
  if {$clear} { lappend slots $x }
}
set slots [lsort -real $slots]
foreach name $north x $slots {
  place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {$die_top - $pin_depth / 2}]] \
    -pin_size [list 0.024 $pin_depth]
}
puts "io: [dict size $placed] stitch ports on the south edge, [llength $north] ports on the north edge\
 ([llength $west_scan] scan ports of tiles 0 to 3 west, [llength $east_scan] of tiles 4 to 7 east)\
 from [format %.3f [lindex $slots 0]] to [format %.3f [lindex $slots end]] um"
