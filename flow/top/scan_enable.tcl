# Top scan enable spine

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Find the port buffer and the scan enable loads behind it
set port [$block findBTerm scan_en]
set port_loads [lmap iterm [[$port getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]
if {[llength $port_loads] != 1 || [[[lindex $port_loads 0] getInst] isBlock]} {
  error "scan_enable: scan_en reaches [llength $port_loads] pins, not one port buffer"
}
set root [[lindex $port_loads 0] getInst]
set enable_net [[$root findITerm Y] getNet]

# Take down the buffers that timing-driven placement put on the net
set placed_buffers {}
set tile_pins {}
set logic_loads {}
set nets [list $enable_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock]} {
      dict set tile_pins [$inst getName] $iterm
    } elseif {[string match BUF* $master]} {
      lappend placed_buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      error "scan_enable: [$inst getName] inverts scan_en"
    } else {
      lappend logic_loads $iterm
    }
  }
}
if {[dict size $tile_pins] != 8} {
  error "scan_enable: scan_en reaches [dict size $tile_pins] tiles, not 8"
}
foreach iterm [concat [dict values $tile_pins] $logic_loads] {
  $iterm disconnect
}
foreach inst $placed_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "scan_enable: [llength $placed_buffers] placement buffers removed, [llength $logic_loads] pins of the top's own"

# Take the positions from the floorplan
# The spine runs in the upper half of the interface band, where the relay
# stages and the long wires' repeaters sit. Each pair of tiles taps it halfway
# between the pair's two scan_en pins.
proc centre {box} { list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] }
set tiles [lsort -dictionary [dict keys $tile_pins]]
set tile_top [[[$block findInst [lindex $tiles 0]] getBBox] yMax]
set band_top [expr {$tile_top + round(10.26 * $dbu)}]
set spine_y [expr {$tile_top + round(7.0 * $dbu)}]
lassign [centre [$port getBBox]] port_x port_y
set bay_y [expr {($band_top + $port_y) / 2}]
set taps {}
foreach {even odd} $tiles {
  set even_x [lindex [centre [[dict get $tile_pins $even] getBBox]] 0]
  set odd_x [lindex [centre [[dict get $tile_pins $odd] getBBox]] 0]
  lappend taps [list [expr {($even_x + $odd_x) / 2}] $even $odd]
}

# Make a buffer at a place and drive a new net from it
# The buffer takes the net's name with a suffix. A net named like an instance
# reads in the extracted parasitics as that instance's pins, and its wires
# were then lost to the timer.
proc spine_buffer {name cell input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Put the port buffer beside the port on a strong cell
set spine_cell BUFx12f_ASAP7_75t_SL
$root swapMaster [$db findMaster $spine_cell]
$root setLocation [expr {round($port_x)}] [expr {$port_y - round(4.0 * $dbu)}]
$root setPlacementStatus PLACED
set spine_cells [list [$root getName]]
set spine_nets [list [[$port getNet] getName] [$enable_net getName]]

# Feed the top's own logic in the bay from the centre
set logic_nets [list [spine_buffer scan_enable_bay $spine_cell $enable_net $port_x $bay_y]]
lappend spine_cells scan_enable_bay_buffer

# Drop the spine into the band under the port
set centre_net [spine_buffer scan_enable_centre $spine_cell $enable_net $port_x $spine_y]
lappend spine_cells scan_enable_centre_buffer
lappend spine_nets scan_enable_centre

# Run one arm of the spine out to each pair's tap
# Stages stand at most 80 um apart, and every tap is a stage. A tap drives a
# leaf beside each of its tiles' scan_en pins and, next to it, a buffer for
# the top's own flops and clock gates in that tile's band. With stages 100 um
# apart and the band buffers over the middle of each tile, the far inputs of
# a tap's net saw edges of up to 211 ps at SS.
set leaf_cell BUFx4f_ASAP7_75t_SL
set spine_step [expr {80.0 * $dbu}]
set band_inputs {}
foreach side {west east} {
  set arm [lsort -real -index 0 [lmap tap $taps {
    set away [expr {abs([lindex $tap 0] - $port_x)}]
    if {($side eq "west") != ([lindex $tap 0] < $port_x)} continue
    concat $away $tap
  }]]
  set net $centre_net
  set from $port_x
  set stage 0
  foreach entry $arm {
    lassign $entry away tap_x even odd
    set steps [expr {max(1, int(ceil(abs($tap_x - $from) / $spine_step)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      incr stage
      set x [expr {$from + ($tap_x - $from) * $step / $steps}]
      set name scan_enable_${side}_$stage
      set net [spine_buffer $name $spine_cell $net $x $spine_y]
      lappend spine_cells ${name}_buffer
      lappend spine_nets $name
    }
    foreach tile [list $even $odd] {
      set pin [dict get $tile_pins $tile]
      lassign [centre [$pin getBBox]] pin_x pin_y
      set name scan_enable_tile_[string map {u_tile_ {}} $tile]
      set leaf [spine_buffer $name $leaf_cell $net $pin_x [expr {$tile_top + round(1.0 * $dbu)}]]
      $pin connect $leaf
      lappend spine_cells ${name}_buffer
      lappend spine_nets $name
      dict set band_inputs $tile [list $net $pin_x]
    }
    set from $tap_x
  }
}

# Hang the top's own scan enable pins on the nearest buffer
# A pin in the band goes to the buffer over the tile whose span, widened to
# the middle of the channels, holds it, and every other pin to the bay's
# buffer. Repair builds the trees below these buffers.
set channel [expr {[[[$block findInst [lindex $tiles 1]] getBBox] xMin] - [[[$block findInst [lindex $tiles 0]] getBBox] xMax]}]
set band_loads {}
set bay_loads {}
foreach iterm $logic_loads {
  lassign [centre [[$iterm getInst] getBBox]] x y
  if {$y >= $band_top} {
    lappend bay_loads $iterm
    continue
  }
  set nearest [lindex $tiles end]
  foreach tile $tiles {
    if {$x < [[[$block findInst $tile] getBBox] xMax] + $channel / 2} {
      set nearest $tile
      break
    }
  }
  dict lappend band_loads $nearest $iterm
}
foreach iterm $bay_loads {
  $iterm connect [$block findNet scan_enable_bay]
}
dict for {tile entry} $band_inputs {
  lassign $entry input band_x
  set name scan_enable_band_[string map {u_tile_ {}} $tile]
  set net [spine_buffer $name $spine_cell $input $band_x $spine_y]
  lappend spine_cells ${name}_buffer
  lappend logic_nets $name
  set loads [expr {[dict exists $band_loads $tile] ? [dict get $band_loads $tile] : {}}]
  foreach iterm $loads {
    $iterm connect $net
  }
  puts "scan_enable: [llength $loads] pins over $tile on $name"
}
puts "scan_enable: [llength $bay_loads] pins in the bay on scan_enable_bay"

# Keep the spine out of repair and on the thick layers
# Repair would otherwise rebuild it as one high-fanout net, which reached tile
# 2's pin 1.8 ns after the port at SS. The trees below the band and bay
# buffers are left to repair.
set_dont_touch [get_cells $spine_cells]
set_dont_touch [get_nets $spine_nets]
top_net_layers [lrange $spine_nets 1 end] M6-M7
top_net_layers $logic_nets M4-M7
puts "scan_enable: [llength $spine_cells] spine cells, [llength $taps] pair taps, [llength $logic_nets] logic buffers"

# Report the delay from the port and the edges on placed wires
estimate_parasitics -placement
set port_arrival [get_property [get_ports scan_en] arrival_max_rise]
foreach tile $tiles {
  set pin [get_pins $tile/scan_en]
  puts [format "scan_enable: %s/scan_en %.1f ps after the port, slew %.1f ps" $tile \
    [expr {[get_property $pin arrival_max_rise] - $port_arrival}] [get_property $pin slew_max_rise]]
}
set worst_slew 0.0
foreach name $spine_cells {
  set slew [get_property [get_pins $name/A] slew_max_rise]
  set worst_slew [expr {max($worst_slew, $slew)}]
}
puts [format "scan_enable: worst slew at a spine cell's input %.1f ps" $worst_slew]
