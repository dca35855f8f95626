# Tile clock tree
source [file dirname [info script]]/config.tcl
load_corners $repair_corners $::env(STAGE_IN)
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $routing_layers
set_dont_use $dont_use_cells

# Build the tree
# The skew bound keeps the tree from spending skew on data paths, which would
# pull the port registers off the mean arrival.
estimate_parasitics -placement
# The tree takes SLVT buffers only. With the builder's own choice of RVT cells
# it took 250 ps at SS, and the tile's insertion is clock latency at the top,
# where 5% derates on it cost the stitch ports on both sides.
set clock_buffers [lmap size {4f 6f 8 12f 16f 24} { string cat BUFx $size _ASAP7_75t_SL }]
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list $clock_buffers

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

set block [ord::get_db_block]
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

# Time the ports against the tree
read_tree_constraints $::env(FLOW_SDC) estimate_parasitics -placement
report_clock_skew -digits 1

# Repair setup and hold at both corners
repair_timing -setup -repair_tns 100
repair_hold
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
set report_stage 6_cts
source [file dirname [info script]]/report.tcl

save_stage 6_cts
