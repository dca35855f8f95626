# Top scan stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(TOP_REPORTS)

# Find the chain ports
# The top's chains use the scan inputs that nothing reads yet and the scan
# outputs that the RTL ties low.
proc tie_behind {net} {
  for {set step 0} {$step < 4} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match TIE* $master]} { return $driver }
    if {![string match BUF* $master]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$bterm getName]]
      $bterm connect $net
    }
    if {[llength [$net getITerms]] == 0} { lappend inputs [list $index $bterm] }
  } elseif {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    if {[tie_behind $net] ne ""} { lappend outputs [list $index $bterm] }
  }
}
set inputs [lsort -integer -index 0 $inputs]
set outputs [lsort -integer -index 0 $outputs]
if {[lmap entry $inputs { lindex $entry 0 }] ne [lmap entry $outputs { lindex $entry 0 }] || ![llength $inputs]} {
  error "scan: free scan inputs [lmap entry $inputs { lindex $entry 0 }] differ from tied scan outputs [lmap entry $outputs { lindex $entry 0 }]"
}
set chains [llength $inputs]

# Cut the flops into chains by location
# Flops are sorted west to east and cut into equal runs, so each chain holds a
# vertical slice of the die.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $inst]
}
set flops [lsort -real -index 0 $flops]
set total [llength $flops]

# Order each slice as a serpentine
# Strips run along the longer side of the slice, as many as make them about as
# long as the flops in them are far apart.
proc serpentine {members} {
  set xs [lmap entry $members { lindex $entry 0 }]
  set ys [lmap entry $members { lindex $entry 1 }]
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set along [expr {$width >= $height ? 0 : 1}]
  set across [expr {1 - $along}]
  set long [expr {max($width, $height)}]
  set short [expr {min($width, $height)}]
  set strips [expr {max(1, round(sqrt([llength $members] * $short / $long)))}]
  set low [tcl::mathfunc::min {*}[lmap entry $members { lindex $entry $across }]]
  set step [expr {$short / $strips + 1e-9}]
  set keyed {}
  foreach entry $members {
    set strip [expr {min($strips - 1, int(([lindex $entry $across] - $low) / $step))}]
    set position [lindex $entry $along]
    lappend keyed [list $strip [expr {$strip % 2 ? -$position : $position}] [lindex $entry 2]]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# Keep synchronizer first stages off the chain ends
# A first stage that ends a chain would drive the scan output, which the
# crossing rules forbid, so it is followed by its own second stage.
proc keep_stages {order} {
  foreach inst $order {
    set name [$inst getName]
    if {![regexp {^(.*sync)\.stage1(\$.*)?$} $name -> prefix]} continue
    set first [lsearch -exact $order $inst]
    set second [lsearch -regexp -all [lmap other $order { $other getName }] "^[string map {. \\.} $prefix]\\.stage2"]
    if {[llength $second] == 1} {
      set partner [lindex $order $second]
      set order [lreplace $order $second $second]
      set first [lsearch -exact $order $inst]
      set order [linsert $order [expr {$first + 1}] $partner]
    } elseif {$first == [llength $order] - 1} {
      set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
    }
  }
  return $order
}

# Find the cell that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "scan: nothing drives [$net getName]"
}

# Add a buffer at a port
proc port_buffer {bterm name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [expr {min([$box yMin], [[$block getDieArea] yMax] - 2000)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitch each chain
set handle [open $reports/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set order [keep_stages [serpentine [lrange $flops $first $last]]]

  lassign [lindex $inputs $chain] index in_port
  set buffer [port_buffer $in_port scan_in_buffer_$index]
  [$buffer findITerm A] connect [$in_port getNet]
  set net [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm Y] connect $net

  set length 0.0
  set previous ""
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_link_[$inst getName]]
      [$inst findITerm QN] connect $net
    }
    if {$previous ne ""} {
      lassign [$previous getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      set length [expr {$length + double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    }
    set previous $inst
  }

  # Hand the last flop to the output's buffer in place of the tie
  lassign [lindex $outputs $chain] index out_port
  set tie_net [[tie_behind [$out_port getNet]] getNet]
  set driver [net_driver [$out_port getNet]]
  while {[[$driver findITerm A] getNet] ne $tie_net} {
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $net

  puts $handle [format "chain %d scan_in\[%d\] scan_out\[%d\] flops %d length_um %.0f first %s last %s" \
    $chain $index $index [llength $order] $length [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts [format "scan: chain %d holds %d flops over %.0f um, %s to %s" $chain [llength $order] $length \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $handle

# Remove tie cells that drive nothing now
set idle {}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      lappend idle $inst $net
    }
  }
}
foreach {inst net} $idle {
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "scan: $total flops in $chains chains, [expr {[llength $idle] / 2}] idle tie cells removed"
