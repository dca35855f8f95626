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

# Hold the registers at each tile's north pins above that tile
# Each tile gets a region over the lower half of the interface band, so the
# registers within one cell of its pins stand over it, while the upper half
# stays free for the repeaters of the long wires to the bay. Registers shared by
# several tiles stay free, and deeper ones too, since a register held at the
# tile puts all 800 um to the bay into one cycle together with its logic.
set band_height 5.13
set owner {}
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "ibist_tile"} continue
  set inputs {}
  set outputs {}
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match stitch_* [[$iterm getMTerm] getName]] || [$net getSigType] ne "SIGNAL"} continue
    set pin [get_pins [$tile getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal]} { lappend inputs $pin } else { lappend outputs $pin }
  }
  set ends [concat [get_fanin -to $inputs -startpoints_only -flat -levels 1] [get_fanout -from $outputs -endpoints_only -flat -levels 1]]
  foreach pin $ends {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [$inst isBlock] || ![[$inst getMaster] isSequential]} continue
    dict set owner [$inst getName] [$tile getName] 1
  }
}
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "ibist_tile"} continue
  set box [$tile getBBox]
  set region [odb::dbRegion_create $block "band_[$tile getName]"]
  odb::dbBox_create $region [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + round($band_height * $dbu)}]
  set group [odb::dbGroup_create $region "band_[$tile getName]"]
  set members 0
  dict for {name tiles} $owner {
    if {[dict keys $tiles] eq [list [$tile getName]]} {
      $group addInst [$block findInst $name]
      incr members
    }
  }
  puts "place: [$tile getName] holds $members registers in its band"
}

# Place the rest for timing, then stitch the chains by location
global_placement -timing_driven -density 0.6
source [file dirname [info script]]/scan_stitch.tcl

# Keep long wires off the lowest layers
# Left to itself the router lays many wires between the tiles and the bay on
# M2 and M3, and their resistance costs such a path hundreds of ps. M6 and M7
# alone overfill the band, so M4 and M5 share the load. Buffers that repair
# puts on these nets take the rule over.
set long_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] < 60 * $dbu} continue
  set_net_routing -layers M4-M7 [sta::find_net [$net getName]]
  incr long_nets
}
puts "place: $long_nets nets of 60 um and more kept on M4 to M7"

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
