# Top placement

source [file dirname [info script]]/libraries.tcl
read_db $::env(STAGE_IN)
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate wires by the extraction rules, so that estimates foretell extraction
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* SDFL* ICG* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M2-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the router's own settings
if {[info exists ::env(TOP_PLACE_SETTINGS)]} {
  source $::env(TOP_PLACE_SETTINGS)
}

# Swap the flops for scan flops
source [file dirname [info script]]/scan_swap.tcl

# Buffer every port unless synthesis did
# The stitch ports get low-threshold buffers, since the outgoing path is the
# tightest in the design.
set direct 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![string match stitch_* [$bterm getName]]} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isBlock]} { incr direct }
  }
}
if {$direct > 0} {
  buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
}

# Give the stitch ports fast buffers
# A small outgoing buffer took a second buffer from repair for the port's
# load, which cost 40 to 70 ps on the tightest path of the design. The
# incoming side drives only the short wire to its tile pin, where a
# low-threshold buffer saves about 10 ps.
set port_drivers [dict create stitch_tx_* BUFx12f_ASAP7_75t_SL stitch_rx_* BUFx4f_ASAP7_75t_SL]
foreach bterm [$block getBTerms] {
  dict for {pattern cell} $port_drivers {
    if {![string match $pattern [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
      if {![[$iterm getInst] isBlock]} { [$iterm getInst] swapMaster [[ord::get_db] findMaster $cell] }
    }
  }
}

# Find the strip rows below the tiles
set strip_top 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ibist_tile"} {
    set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
  }
}
set strip_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $strip_top} { dict lappend strip_rows [$box yMin] $row }
}
set strip_levels [lsort -integer [dict keys $strip_rows]]

# Collect what already stands in the strip
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  if {[$box yMax] > $strip_top} continue
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Find the free site nearest to x in one strip row
proc free_site {taken rows y x width site} {
  set x [expr {($x / $site) * $site}]
  set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  for {set step 0} {$step < 400} {incr step} {
    set candidate [expr {$x + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site}]
    set inside 0
    foreach row $rows {
      set box [$row getBBox]
      if {$candidate >= [$box xMin] && $candidate + $width <= [$box xMax]} { set inside $row }
    }
    if {$inside eq 0} continue
    set clear 1
    foreach span $spans {
      lassign $span low high
      if {$candidate < $high && $candidate + $width > $low} {
        set clear 0
        break
      }
    }
    if {$clear} { return [list $candidate $inside] }
  }
  return {}
}

# Place each stitch port buffer right below its tile pin
# Buffers take the strip rows in turn along the edge, so neighbors sit twelve
# pins apart in one row and every buffer stays within a site or two of its pin.
set stitch {}
foreach bterm [$block getBTerms] {
  if {![string match stitch_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  lappend stitch [list [expr {([$box xMin] + [$box xMax]) / 2}] $bterm]
}
set stitch [lsort -integer -index 0 $stitch]
set site [[[lindex [dict get $strip_rows [lindex $strip_levels 0]] 0] getSite] getWidth]
set index 0
foreach entry $stitch {
  lassign $entry pin_x bterm
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {![[$iterm getInst] isBlock]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq ""} { error "place: no buffer on [$bterm getName]" }
  set width [[$buffer getMaster] getWidth]
  set level [lindex $strip_levels [expr {$index % [llength $strip_levels]}]]
  set found [free_site $taken [dict get $strip_rows $level] $level [expr {$pin_x - $width / 2}] $width $site]
  if {$found eq {}} { error "place: no free strip site under [$bterm getName]" }
  lassign $found x row
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x $level
  $buffer setPlacementStatus FIRM
  dict lappend taken $level [list $x [expr {$x + $width}]]
  incr index
}
puts "place: [llength $stitch] port buffers in [llength $strip_levels] strip rows"

# Find the tiles and the central bay
set tiles [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ibist_tile"} continue
  $inst getName
}]]
set bay_west 1e12
set bay_east -1e12
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set bay_west [expr {min($bay_west, [[$inst getBBox] xMin])}]
  set bay_east [expr {max($bay_east, [[$inst getBBox] xMax])}]
}
set tile_top [[[$block findInst [lindex $tiles 0]] getBBox] yMax]
set band_height 5.13
set band_middle [expr {$tile_top + round($band_height * $dbu)}]
set band_top [expr {$tile_top + 2 * round($band_height * $dbu)}]

# Make a region and group for a list of cells
proc fence {name box cells} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells { $group addInst $inst }
  puts "place: [llength $cells] cells held in $name"
}

# Find the cells of one instance of the RTL
# The database keeps the brackets of the RTL's names escaped.
proc cells_of {prefix} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] != 0} continue
    set inst
  }
}

# Find the x of a tile pin
proc pin_x {tile pin} {
  set box [[$tile findITerm $pin] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# Hold each band's registers over its tile
# The lower half of the band takes the band registers, the upper half the relay
# stages and the repeaters of the long wires.
set index 0
foreach name $tiles {
  set box [[$block findInst $name] getBBox]
  set registers [lmap inst [cells_of "g_band\[$index\].u_tile_if."] {
    if {![[$inst getMaster] isSequential]} continue
    set inst
  }]
  fence band_$index [list [$box xMin] $tile_top [$box xMax] $band_middle] $registers
  incr index
}

# Hold the two relay stages of each tile at a third and two thirds of the way
# Each is measured from the middle of the bay, where the central logic is. From
# its near edge, the inner stages of the end tiles missed setup by 8 ps into
# the central registers, 100 um further on. The inner stages take the lower
# nine rows of the band's upper half and the outer stages the rest, because a
# tile's inner stage and its neighbor's outer stage can fall on one place.
set relay_width [expr {round(40 * $dbu)}]
set relay_split [expr {$band_middle + 9 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set index 0
foreach name $tiles {
  set box [[$block findInst $name] getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set bay_middle [expr {($bay_west + $bay_east) / 2}]
  set inner [expr {$bay_middle + ($centre - $bay_middle) / 3}]
  set outer [expr {$bay_middle + 2 * ($centre - $bay_middle) / 3}]
  fence inner_relay_$index [list [expr {$inner - $relay_width / 2}] $band_middle [expr {$inner + $relay_width / 2}] $relay_split] \
    [cells_of "g_relay\[$index\].u_inner_relay."]
  fence outer_relay_$index [list [expr {$outer - $relay_width / 2}] $relay_split [expr {$outer + $relay_width / 2}] $band_top] \
    [cells_of "g_relay\[$index\].u_outer_relay."]
  incr index
}

# Hold the freeze latch where its farthest hop is shortest
# Each tile's mismatch and freeze pass one relay register on the way, which
# placement puts between its band and the latch. The latch sits halfway
# between the outer tiles' pins, at the band, so that the end tiles' hops of
# about 350 um each are the longest.
set first_tile [$block findInst [lindex $tiles 0]]
set last_tile [$block findInst [lindex $tiles end]]
set freeze_x [expr {([pin_x $first_tile mismatch] + [pin_x $last_tile mismatch]) / 2}]
set freeze_width [expr {round(8 * $dbu)}]
fence freeze [list [expr {$freeze_x - $freeze_width / 2}] $band_middle [expr {$freeze_x + $freeze_width / 2}] $band_top] \
  [cells_of u_freeze_ctrl.]

# Place the rest for timing, then stitch the chains by location
# The strip is blocked while the cells spread, and opened again for the port
# buffers' hold cells. With the bay one macro row tall, global placement put
# 598 cells of the central logic into the strip below the tiles, the register
# tree's clock multiplexer among them.
set die_box [$block getDieArea]
set strip_blockage [odb::dbBlockage_create $block [$die_box xMin] [$die_box yMin] [$die_box xMax] $strip_top]
global_placement -timing_driven -density 0.6
odb::dbBlockage_destroy $strip_blockage

# Put each band register right over its tile pin
# Timing-driven placement pulls them toward the relay stages, but the tile's
# inputs want their data about 170 ps early, for the tile's own clock tree.
set moved 0
foreach name $tiles {
  set tile [$block findInst $name]
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    set pin_name [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [string match stitch_* $pin_name] || [$net getSigType] ne "SIGNAL"} continue
    set pin [get_pins $name/$pin_name]
    if {[$iterm isInputSignal]} {
      set ends [get_fanin -to $pin -startpoints_only -flat -levels 2]
    } else {
      set ends [get_fanout -from $pin -endpoints_only -flat -levels 2]
    }
    foreach end $ends {
      set inst [$block findInst [get_full_name [get_cells -of_objects $end]]]
      if {$inst eq "NULL" || [$inst isBlock] || ![[$inst getMaster] isSequential]} continue
      if {![string match {g_band*} [$inst getName]]} continue
      $inst setLocation [expr {[pin_x $tile $pin_name] - [[$inst getMaster] getWidth] / 2}] $tile_top
      incr moved
    }
  }
}
puts "place: $moved band registers put over their tile pins"

source [file dirname [info script]]/scan_stitch.tcl

# Keep long wires off the lowest layers
# Left to itself the router lays many wires between the tiles and the bay on
# M2 and M3, and their resistance costs such a path hundreds of ps. M6 and M7
# alone overfill the band, so M4 and M5 share the load.
source $::env(TOP_HOOKS)
set freeze_pins [concat \
  [get_fanin -to [get_pins -of_objects [get_cells u_freeze_ctrl.freeze*] -filter "direction == input"] -flat -levels 4] \
  [get_fanout -from [get_pins -of_objects [get_cells {u_freeze_ctrl.freeze* g_relay*.u_*_relay.band_reset* g_relay*.u_freeze_relay.*}] \
    -filter "direction == output"] -flat -levels 4]]
set freeze_nets {}
foreach pin $freeze_pins {
  foreach net [get_nets -quiet -of_objects $pin] {
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} continue
    set box [$db_net getTermBBox]
    if {[$box dx] + [$box dy] < 60 * $dbu} continue
    dict set freeze_nets [$db_net getName] 1
  }
}
set freeze_nets [dict keys $freeze_nets]
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getName] in $freeze_nets} continue
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] < 60 * $dbu} continue
  lappend long_nets [$net getName]
}
top_net_layers $long_nets M4-M7
puts "place: [llength $long_nets] nets of 60 um and more kept on M4 to M7"

# Give the freeze path and the resets the upper layers
# The mismatch, freeze and reset hops to the end tiles run up to 350 um in one
# cycle, which buffered wires on M4 do only slowly.
top_net_layers $freeze_nets M5-M7
puts "place: [llength $freeze_nets] mismatch, freeze and reset nets kept on M5 to M7"

# Build the scan enable spine
source [file dirname [info script]]/scan_enable.tcl

# Give every tied pin its own tie cell
# The tiles' tile_index pins would otherwise share ties across the row.
repair_tie_fanout -separation 0.5

estimate_parasitics -placement
repair_design -max_wire_length 150
repair_timing -setup

# Release the buffers that repair put into the band regions
# Repair puts its new buffers into the group of the cell that they drive from,
# and inside a region it cannot cut the long wires that leave it.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    if {![[$inst getMaster] isSequential]} { $group removeInst $inst }
  }
}
repair_design -max_wire_length 150
repair_timing -setup
detailed_placement
check_placement

# Drop the band regions
# They only steer placement, and later repair would add its buffers to them,
# which the placement check then counts as cells out of their region.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} { odb::dbRegion_destroy $region }
}

# Save checkpoint
write_db $::env(TOP_BUILD)/place.odb
write_def $::env(TOP_BUILD)/place.def
write_verilog $::env(TOP_BUILD)/place.v

source [file dirname [info script]]/report.tcl
