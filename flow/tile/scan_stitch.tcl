# Scan chain stitching
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set buffer_master [$db findMaster $scan_buffer]
set scan_chains [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]

proc pin_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  return [$bterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# Place a new cell at a port
proc place_at_port {inst name} {
  set box [[$::block findBTerm $name] getBBox]
  set core [$::block getCoreArea]
  set width [[$inst getMaster] getWidth]
  set x [expr {max([$core xMin], min([$core xMax] - $width, ([$box xMin] + [$box xMax]) / 2 - $width / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], [$box yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set count [llength $flops]
if {$count > $scan_chains * $scan_chain_limit} {
  error "$count flops do not fit in $scan_chains chains of $scan_chain_limit"
}
puts "stitching $count scan flops into $scan_chains chains"

# Order each chain by location
# The flops are cut into columns of equal count from west to east, one a
# chain. Inside a column the chain runs north and south in turn along narrow
# lanes, starting in the north near the scan ports, so that its wires take the
# vertical layers, which have room to spare.
set lane_width [expr {round($scan_lane_width * $dbu)}]
set flops [lsort -integer -index 0 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains)}]
  set column [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  set west [lindex $column 0 0]
  set lanes {}
  foreach flop $column {
    dict lappend lanes [expr {([lindex $flop 0] - $west) / $lane_width}] $flop
  }
  set order {}
  set southward 1
  foreach lane [lsort -integer [dict keys $lanes]] {
    set members [lsort -integer -index 1 [dict get $lanes $lane]]
    if {$southward} { set members [lreverse $members] }
    foreach flop $members { lappend order [lindex $flop 2] }
    set southward [expr {!$southward}]
  }
  lappend chains $order
}

# Buffer each scan input
# The buffers at the scan ports are held, so that repair can neither take
# them out nor put inverters in their place.
set heads {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set name "scan_in\[$chain\]"
  set net [pin_net $name]
  set head ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      set head [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$head eq ""} {
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    set head [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $head
    place_at_port $buffer $name
  }
  [[driver_of $head] getInst] setDoNotTouch 1
  lappend heads $head
}

# Link the flops
# SI of each flop joins the QN net of the one before it, so a chain inverts
# at every flop.
set ties {}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain position flop"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  set net [lindex $heads $chain]
  foreach flop $order {
    # Free the held port registers for the new wiring
    set held [$flop isDoNotTouch]
    $flop setDoNotTouch 0
    set scan_input [$flop findITerm SI]
    set old [$scan_input getNet]
    if {$old ne "NULL"} {
      $scan_input disconnect
      dict set ties [$old getName] $old
    }
    $scan_input connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_link_[$flop getId]]
      $output connect $net
    }
    $flop setDoNotTouch $held
  }

  # Drive the scan output
  set name "scan_out\[$chain\]"
  set port_net [pin_net $name]
  set driver [driver_of $port_net]
  if {$driver ne "" && [is_buffer [$driver getInst]]} {
    set inst [$driver getInst]
    while {1} {
      set upstream [driver_of [[$inst findITerm A] getNet]]
      if {$upstream eq "" || ![is_buffer [$upstream getInst]] || [llength [[[$inst findITerm A] getNet] getITerms]] != 2} break
      set inst [$upstream getInst]
    }
    set input [$inst findITerm A]
    set old [$input getNet]
    $input disconnect
    if {$old ne "NULL"} { dict set ties [$old getName] $old }
    $input connect $net
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    place_at_port $buffer $name
  }
  [[driver_of $port_net] getInst] setDoNotTouch 1
  set position 0
  foreach flop $order {
    puts $report [format "%d %d %s" $chain $position [$flop getName]]
    incr position
  }
}
close $report

# Remove the tie cells left without loads
set removed 0
dict for {name net} $ties {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads || [llength [$net getBTerms]]} continue
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  odb::dbNet_destroy $net
}
set lengths [lmap order $chains { llength $order }]
puts "stitched $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, removed $removed tie cells"
