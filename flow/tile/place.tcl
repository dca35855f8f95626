# Tile placement
source [file dirname [info script]]/config.tcl
load_stage SS $::env(STAGE_IN)
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]

# Find the stitch registers
# An outgoing register drives its pin through inverters or buffers only, and
# an incoming one loads its pin straight.
proc pin_driver_flop {net} {
  for {set step 0} {$step < 3} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[string match SDFH* [[$driver getMaster] getName]]} { return $driver }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return ""
}
set port_flops {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  set flop ""
  if {[string match stitch_tx* $name]} {
    set flop [pin_driver_flop $net]
  } elseif {[string match stitch_rx* $name]} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set flop [$iterm getInst]
      }
    }
  } else {
    continue
  }
  if {$flop eq ""} {
    puts "no register behind $name"
    continue
  }
  set box [$bterm getBBox]
  lappend port_flops [list [expr {([$box xMin] + [$box xMax]) / 2}] $flop]
}
puts "found [llength $port_flops] stitch registers"

# Use the low threshold for them
foreach entry $port_flops {
  set flop [lindex $entry 1]
  regsub {_ASAP7_75t_\w+$} [[$flop getMaster] getName] _ASAP7_75t_L low
  $flop swapMaster [$db findMaster $low]
}

# Fix them in the bottom rows, each above its pin
# Neighbouring pins take rows in turn, so that registers wider than the pin
# pitch still stand right above their pins, and each row keeps half a register
# to spare for the taps and the row ends. They stay fixed and untouched to the
# end, once their port buffers are in, since repair and detailed placement
# would pull them toward their loads.
set port_flops [lsort -integer -index 0 $port_flops]
set widest 0
foreach entry $port_flops {
  set widest [expr {max($widest, [[[lindex $entry 1] getMaster] getWidth])}]
}
set closest [expr {[lindex $port_flops end 0] - [lindex $port_flops 0 0]}]
foreach left [lrange $port_flops 0 end-1] right [lrange $port_flops 1 end] {
  set closest [expr {min($closest, [lindex $right 0] - [lindex $left 0])}]
}
set band_rows [expr {int(ceil(1.5 * $widest / $closest))}]
set rows [lrange [lsort -integer -index 0 [lmap row [$block getRows] { list [[$row getBBox] yMin] $row }]] 0 $band_rows-1]
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
proc free_x {row x width} {
  set box [$row getBBox]
  set row_y [$box yMin]
  set spans [expr {[dict exists $::taken $row_y] ? [dict get $::taken $row_y] : {}}]
  set step [$row getSpacing]
  for {set tries 0} {$tries < 200} {incr tries} {
    set clash [expr {$x < [$box xMin] || $x + $width > [$box xMax]}]
    foreach span $spans {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set clash 1
        break
      }
    }
    if {!$clash} { return $x }
    set x [expr {$x + ($tries % 2 ? -$tries : $tries) * $step}]
  }
  error "no room for a stitch register near $x in row $row_y"
}
set rank 0
foreach entry $port_flops {
  lassign $entry pin_x flop
  lassign [lindex $rows [expr {$rank % $band_rows}]] row_y row
  set step [$row getSpacing]
  set origin [[$row getBBox] xMin]
  set width [[$flop getMaster] getWidth]
  set x [expr {$origin + round(($pin_x - $width / 2.0 - $origin) / $step) * $step}]
  set x [free_x $row $x $width]
  $flop setOrient [$row getOrient]
  $flop setLocation $x $row_y
  $flop setPlacementStatus FIRM
  dict lappend taken $row_y [list $x [expr {$x + $width}]]
  incr rank
}
puts "fixed [llength $port_flops] stitch registers in $band_rows rows"

# Fence the group slices above their slots
# Only registers and clock gates carry the names. Each fence stands on the
# south edge at the middle of its slot, as wide as its members need at the
# slice density over the full height, but at least four registers wide and
# then only as tall as they need above the stitch registers. The logic
# between the fences stays free.
set die [$block getDieArea]
set slot_width [expr {[$die dx] / $stitch_slots}]
set port_names {}
foreach entry $port_flops {
  dict set port_names [[lindex $entry 1] getName] 1
}
set band_height [expr {[[[lindex $rows end 1] getBBox] yMax] - [$die yMin]}]
set fenced 0
for {set group 0} {$group < $stitch_slots / 2} {incr group} {
  dict for {side patterns} $slice_patterns {
    set expressions [lmap pattern $patterns { format $pattern $group }]
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $port_names $name]} continue
      foreach expression $expressions {
        if {[regexp $expression $name]} {
          lappend members $inst
          set master [$inst getMaster]
          set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
          break
        }
      }
    }
    set slot [expr {$side eq "outgoing" ? 2 * $group : $stitch_slots - 1 - 2 * $group}]
    set width [expr {min($slot_width, max(4 * $widest, $area / ($slice_density * [$die dy])))}]
    set height [expr {min([$die dy], $band_height + $area / ($slice_density * $width))}]
    set middle [expr {($slot + 0.5) * $slot_width}]
    set region [odb::dbRegion_create $block slice_${side}_$group]
    odb::dbBox_create $region [expr {int($middle - $width / 2)}] [$die yMin] [expr {int($middle + $width / 2)}] [expr {int([$die yMin] + $height)}]
    set fence [odb::dbGroup_create $region slice_${side}_$group]
    foreach inst $members {
      $fence addInst $inst
    }
    incr fenced [llength $members]
  }
}
puts "fenced $fenced registers and clock gates in $stitch_slots slices"

# Buffer the ports
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach entry $port_flops {
  set_dont_touch [sta::find_instance [[lindex $entry 1] getName]]
}

# Place globally
# Seed 7 is taken because the default seed left a few gcells in the middle of
# the tile one track over capacity after repair.
global_placement -timing_driven -density $placement_density -random_seed 7

# Stitch the chains by location
source [file dirname [info script]]/scan_stitch.tcl

# Repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
improve_placement
check_placement -verbose

# Report
estimate_parasitics -placement
source [file dirname [info script]]/report.tcl

save_stage 5_place
