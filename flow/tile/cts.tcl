# Tile clock tree
source [file dirname [info script]]/config.tcl
load_corners $repair_corners $::env(STAGE_IN)
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $routing_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]

# Find the stitch registers and the outgoing word gates
# The incoming registers take the clock straight, the outgoing ones behind
# their group's word gate, which clocks nothing else.
set incoming {}
set word_gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_group\\?\[(\d)\\?\]\.u_compare\.received\\?\[} $name -> group]} {
    dict lappend incoming $group $inst
  } elseif {[regexp {^u_pattern\.u_group\\?\[(\d)\\?\]\.u_word_gate\.u_icg$} $name -> group]} {
    dict set word_gates $group $inst
  }
}
set outgoing {}
dict for {group gate} $word_gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $gate} continue
    if {![regexp "^u_pattern\\.u_group\\\\?\\\[$group\\\\?\\\]\\.word_value" [$inst getName]]} {
      error "word gate of group $group clocks [$inst getName]"
    }
    dict lappend outgoing $group $inst
  }
}
foreach group {0 1 2 3 4 5 6 7} {
  foreach side {incoming outgoing} {
    set count [expr {[dict exists [set $side] $group] ? [llength [dict get [set $side] $group]] : 0}]
    if {$count != $slot_wires} {
      error "group $group has $count $side stitch registers"
    }
  }
}
puts "found [expr {2 * 8 * $slot_wires}] stitch registers and [dict size $word_gates] word gates"

# Take them off the clock while the tree is built
# They get a branch of their own below, so the builder neither balances the
# rest against them nor leaves buffers behind that drive nothing. The port
# registers are untouchable from placement on, and are so again once hung.
dict for {group registers} $incoming {
  foreach inst $registers {
    $inst setDoNotTouch 0
    [$inst findITerm CLK] disconnect
  }
}
dict for {group gate} $word_gates {
  [$gate findITerm CLK] disconnect
}

# Build the tree
# The skew bound keeps the tree from spending skew on data paths, which would
# pull the north port registers off the mean arrival.
estimate_parasitics -placement
# The tree takes SLVT buffers only. With the builder's own choice of RVT cells
# it took 250 ps at SS, and the tile's insertion is clock latency at the top,
# where 5% derates on it cost the stitch ports on both sides.
set clock_buffers [lmap size {4f 6f 8 12f 16f 24} { string cat BUFx $size _ASAP7_75t_SL }]
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list $clock_buffers

# Place a cell over a point
# The cell goes into the row nearest y, centred on x and kept inside its fence.
proc place_over {inst x y} {
  set master [$inst getMaster]
  set best ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$best eq "" || abs([$box yMin] - $y) < abs([[$best getBBox] yMin] - $y)} {
      set best $row
    }
  }
  set box [$best getBBox]
  set left [expr {$x - [$master getWidth] / 2}]
  set group [$inst getGroup]
  if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
    set fence [lindex [[$group getRegion] getBoundaries] 0]
    set left [expr {max([$fence xMin], min([$fence xMax] - [$master getWidth], $left))}]
  }
  set step [$best getSpacing]
  set left [expr {[$box xMin] + round(($left - [$box xMin]) / double($step)) * $step}]
  $inst setOrient [$best getOrient]
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus PLACED
}

# Find the middle of a set of cells
proc centre_of {insts} {
  set x 0.0
  set y_max 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  list [expr {round($x / [llength $insts])}] $y_max
}

# Build the stitch branch
# The clock pin's own net runs down the middle of the tile to two strong
# buffers at the south edge, one for each half, and each group hangs on its
# half's spine with one leaf right above its 32 registers: a buffer on the
# incoming side, the word gate on the outgoing side. The top balances the port
# registers of all tiles to its own mean, and every ps of their latency costs
# the stitch window on both sides, so the branch skips the tree's levels.
# Buffers at the pin instead, driving the 44 um down as well, reached the port
# registers 15 ps later, since the sign-off's extraction reads the spines'
# resistance at the least width whatever their width.
set stitch_root_cell BUFx24_ASAP7_75t_SL
set clock_net [[$block findBTerm clk] getNet]
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set bottom_y [lindex [centre_of [dict get $incoming 0]] 1]
set spines {}
set branch_cells {}
set branch_nets {}
foreach side {west east} {
  set spine [odb::dbNet_create $block clknet_stitch_$side]
  $spine setSigType CLOCK
  set root [odb::dbInst_create $block [$db findMaster $stitch_root_cell] clkbuf_stitch_$side]
  [$root findITerm A] connect $clock_net
  [$root findITerm Y] connect $spine
  place_over $root $pin_x $bottom_y
  dict set spines $side $spine
  lappend branch_cells $root
  lappend branch_nets $spine
}

# Choose each leaf by its distance from the roots
# A leaf near the middle sees its spine's edge some 25 ps before the leaves at
# the ends, so the leaves of the four slots nearest the roots on each side
# take weaker cells, which brings the port registers within about 13 ps of
# each other at SS.
proc leaf_cell {side x} {
  set slots [expr {int(abs($x - $::pin_x) / ([[$::block getDieArea] dx] / double($::stitch_slots)))}]
  if {$side eq "incoming"} {
    set cells {BUFx5 BUFx5 BUFx10 BUFx10}
    set strong BUFx12f
  } else {
    set cells {ICGx3 ICGx5 ICGx5 ICGx4DC ICGx4DC}
    set strong ICGx8DC
  }
  set cell [expr {$slots < [llength $cells] ? [lindex $cells $slots] : $strong}]
  return [$::db findMaster ${cell}_ASAP7_75t_SL]
}

# Hang the leaves on the spines
foreach group {0 1 2 3 4 5 6 7} {
  set registers [dict get $incoming $group]
  set centre [centre_of $registers]
  set side [expr {[lindex $centre 0] < $pin_x ? "west" : "east"}]
  set leaf [odb::dbInst_create $block [leaf_cell incoming [lindex $centre 0]] clkbuf_stitch_incoming_$group]
  set leaf_net [odb::dbNet_create $block clknet_stitch_incoming_$group]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect [dict get $spines $side]
  [$leaf findITerm Y] connect $leaf_net
  foreach inst $registers {
    [$inst findITerm CLK] connect $leaf_net
    $inst setDoNotTouch 1
  }
  place_over $leaf {*}$centre

  set gate [dict get $word_gates $group]
  set centre [centre_of [dict get $outgoing $group]]
  set side [expr {[lindex $centre 0] < $pin_x ? "west" : "east"}]
  $gate swapMaster [leaf_cell outgoing [lindex $centre 0]]
  [$gate findITerm CLK] connect [dict get $spines $side]
  place_over $gate {*}$centre
  lappend branch_cells $leaf $gate
  lappend branch_nets $leaf_net [[$gate findITerm GCLK] getNet]
}
puts "stitch branch: [llength $branch_cells] cells on [dict size $spines] spines"

# Put the clock buffers on the strap columns
# A clock buffer switches its whole load every cycle, up to 60 uA at SS. Left
# halfway between two straps it hangs on 5.4 um of rail each way and drops its
# rail by about 0.7%. Each buffer is centred on the nearest pair of M5 straps
# before legalizing, which moves it by half the strap pitch at most.
proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

set strap_centres {VDD {} VSS {}}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        dict lappend strap_centres $supply [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
set columns [lmap power [lsort -integer -unique [dict get $strap_centres VDD]] {
  expr {($power + [nearest [dict get $strap_centres VSS] $power]) / 2}
}]

# Find the group slice fences
# A buffer whose column runs through a fence joins that fence, since the
# legalizer would push it out to the fence edge, up to 3.8 um away.
set fences {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  foreach box [$region getBoundaries] {
    lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set clock_buffers {}
set joined 0
set shift 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL"} continue
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set column [nearest $columns $centre]
  $inst setLocation [expr {max(0, [$box xMin] + $column - $centre)}] [$box yMin]
  foreach fence $fences {
    lassign $fence group x_min y_min x_max y_max
    if {$column > $x_min && $column < $x_max && [$box yMin] >= $y_min && [$box yMax] <= $y_max} {
      $group addInst $inst
      incr joined
    }
  }
  lappend clock_buffers $inst
  incr shift [expr {abs($column - $centre)}]
}
set moved [llength $clock_buffers]
puts [format "moved %d clock buffers onto %d strap columns, %.2f um on average, %d of them into fences" \
  $moved [llength $columns] [expr {$moved ? $shift / double($moved * [$block getDefUnits]) : 0}] $joined]
detailed_placement

# Hold the clock buffers in place
# Later repairs move cells for shorter wires, which would take the buffers off
# their columns again.
foreach inst $clock_buffers {
  $inst setPlacementStatus FIRM
}

# Keep repair off the stitch branch
foreach inst $branch_cells {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
foreach net $branch_nets {
  $net setDoNotTouch 1
}

# Time the ports against the tree
read_tree_constraints $::env(FLOW_SDC) estimate_parasitics -placement
report_clock_skew -digits 1

# Repair setup at both corners
# Hold waits for the extracted wires after routing.
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
set report_stage 6_cts
source [file dirname [info script]]/report.tcl

save_stage 6_cts
