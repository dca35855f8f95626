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

# Place other ports on the north edge at the center
# Clocks and resets stand in the middle, with the configuration link and the
# scan inputs to the west and the response link and scan outputs to the east.
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / [$block getDbUnitsPerMicron]}]
set die_mid [expr {([$die xMin] + [$die xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set pin_step 0.576
set order {scan_in* cfg_* core_clk test_clk core_rst_n test_rst_n test_mode scan_en scan_phase rsp_* scan_out*}
set names {}
foreach bterm [$block getBTerms] {
  if {[dict exists $placed [$bterm getName]] || [[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lappend names [$bterm getName]
}
set names [lsort -dictionary $names]
set north {}
foreach pattern [concat $order *] {
  foreach name $names {
    if {$name ni $north && [string match $pattern $name]} { lappend north $name }
  }
}
set start [expr {$die_mid - ([llength $north] - 1) * $pin_step / 2.0}]
set start [expr {round($start / 0.048) * 0.048}]
set index 0
foreach name $north {
  place_pin -pin_name $name -layer $pin_layer -location [list [expr {$start + $index * $pin_step}] [expr {$die_top - $pin_depth / 2}]] \
    -pin_size [list 0.024 $pin_depth]
  incr index
}
puts "io: [dict size $placed] stitch ports on the south edge, [llength $north] ports on the north edge"
