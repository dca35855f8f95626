# Top placed reports

set reports $::env(TOP_REPORTS)
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time at the slow corner on placed wires
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# Count cells and area
set cells 0
set cell_area 0.0
set taps 0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
}

# Measure the rows that the top's own cells may take
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set die [$block getDieArea]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set figures [list \
  setup_wns_ps [format %.1f $wns] \
  setup_tns_ps [format %.1f $tns] \
  hold_wns_ps [format %.1f $hold] \
  cells $cells taps $taps \
  cell_area_um2 [format %.1f $cell_area] \
  row_area_um2 [format %.1f $row_area] \
  row_utilization_pct [format %.1f [expr {100.0 * ($cell_area + $tap_area) / $row_area}]] \
  core_utilization_pct [format %.1f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $die_area}]] \
  die_um [format "%.3fx%.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]]
set handle [open $reports/place_figures.txt w]
foreach {name value} $figures {
  puts $handle "$name $value"
  puts "report: $name $value"
}
close $handle
report_design_area
