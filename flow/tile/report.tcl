# Placed timing and area report
set reports $::env(REPORTS_DIR)
set stage [expr {[info exists report_stage] ? $report_stage : "5_place"}]

# Paths
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt

# Count cells by threshold and area
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set counts {L 0 R 0 SL 0}
set cells 0
set taps 0
set area 0.0
set tap_area 0.0
set hold_buffers 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + $size}]
    continue
  }
  if {[$master getName] in $::fill_cells} continue
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $size}]
  }
  incr cells
  set area [expr {$area + $size}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set die [$block getDieArea]

# Summary
set summary [open $reports/${stage}_summary.txt w]
puts $summary [format "die_um %.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($area + $tap_area) / $core_area}]]
puts $summary [format "hold_buffers %d" $hold_buffers]
puts $summary [format "hold_area_pct %.2f" [expr {100.0 * $hold_area / $area}]]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts SL] / $cells}]]
puts $summary [format "lvt_pct %.1f" [expr {100.0 * [dict get $counts L] / $cells}]]
puts $summary [format "wns_ps %.1f" [worst_slack -max]]
puts $summary [format "tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_ps %.1f" [worst_slack -min]]
close $summary
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
set summary [open $reports/${stage}_summary.txt]
puts [read $summary]
close $summary
