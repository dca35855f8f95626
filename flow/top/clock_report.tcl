# Top clock arrivals

set reports $::env(TOP_REPORTS)
set handle [open $reports/clock_arrivals.txt w]

source [file dirname [info script]]/clock_arrivals.tcl
set insertion [tile_insertion $corners]

# Registers at the link ports
set link_cells {}
foreach end [get_fanout -from [get_ports {cfg_valid cfg_data* rsp_ready}] -endpoints_only -flat] {
  dict set link_cells [get_full_name [get_cells -of_objects $end]] 1
}
foreach start [get_fanin -to [get_ports {cfg_ready rsp_valid rsp_data*}] -startpoints_only -flat] {
  dict set link_cells [get_full_name [get_cells -of_objects $start]] 1
}

set scenes [lmap scene [sta::scenes] { $scene name }]
set registers [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
foreach scene $scenes {
  set corner [expr {$scene in $corners ? $scene : [lindex $corners 0]}]

  # Registers of the core clock
  set times {}
  set link_times {}
  foreach pin $registers {
    set time [rise_arrival core_clk $pin $scene]
    if {$time eq ""} continue
    lappend times $time
    if {[dict exists $link_cells [get_full_name [$pin instance]]]} { lappend link_times [list $time [get_full_name $pin]] }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $handle [format "%s registers: mean %.1f ps, %.1f to %.1f ps over %d clock pins" $scene $mean \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
  set worst {0 none}
  foreach entry $link_times {
    set off [expr {abs([lindex $entry 0] - $mean)}]
    if {$off > [lindex $worst 0]} { set worst [list $off [lindex $entry 1]] }
  }
  puts $handle [format "%s link port registers: %d, farthest %.1f ps from the mean (%s)" $scene [llength $link_times] {*}$worst]

  # Tile and SRAM clock pins
  set stitch {}
  foreach cell [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ibist_tile"] { get_full_name $cell }]] {
    set arrival [rise_arrival core_clk [get_pins $cell/clk] $scene]
    if {$arrival eq ""} continue
    set inside [dict get $insertion $corner]
    lappend stitch [expr {$arrival + $inside}]
    puts $handle [format "%s %s/clk: %.1f ps, %.1f ps with its own tree of %.1f ps" $scene $cell $arrival [expr {$arrival + $inside}] $inside]
  }
  puts $handle [format "%s tile stitch registers: %.1f ps apart over the row" $scene \
    [expr {[tcl::mathfunc::max {*}$stitch] - [tcl::mathfunc::min {*}$stitch]}]]
  foreach cell [lmap cell [get_cells -filter "ref_name =~ fakeram*"] { get_full_name $cell }] {
    set arrival [rise_arrival core_clk [get_pins $cell/clk] $scene]
    if {$arrival ne ""} { puts $handle [format "%s %s/clk: %.1f ps" $scene $cell $arrival] }
  }
}
close $handle
puts [exec cat $reports/clock_arrivals.txt]
