# Tile floorplan
source [file dirname [info script]]/config.tcl
load_stage SS
read_verilog $::env(SYNTH_NETLIST)
link_design ibist_tile
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Measure the synthesized cells
set cell_area 0.0
set flop_growth 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} [$master getName] -> flop vt]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins $flop]_ASAP7_75t_$vt]
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set flop_growth [expr {$flop_growth + $twin_area - $area}]
    incr flops
  }
}
set routed_area [expr {($cell_area + $flop_growth) * $routing_growth}]
puts [format "synthesized %d cells, %.1f um2, %d flops, scan swap adds %.1f um2" \
  [llength [$block getInsts]] $cell_area $flops $flop_growth]

# Size the outline
# The tile is exactly 4:1 with both sides on the outline grid, so the height
# steps by one grid and the width by four. Take the step whose rows bring the
# routed cells nearest the target.
set best ""
set candidates $outline_steps
if {$candidates eq ""} {
  for {set steps 10} {$steps < 60} {incr steps} { lappend candidates $steps }
}
foreach steps $candidates {
  set height [expr {$steps * $outline_grid}]
  set width [expr {$aspect_ratio * $height}]
  set rows [expr {int(floor(($height - $core_bottom) / $row_height + 1e-9))}]
  set share [expr {$routed_area / ($width * $rows * $row_height)}]
  if {$best eq "" || abs($share - $target_utilization) < abs([lindex $best 0] - $target_utilization)} {
    set best [list $share $width $height $rows]
  }
}
lassign $best share width height rows
puts [format "outline %.3f x %.3f um, %d rows, routed cells %.1f um2 at %.1f%%" \
  $width $height $rows $routed_area [expr {100.0 * $share}]]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $core_bottom $width [expr {$core_bottom + $rows * $row_height}]] -site $site

# Make tracks
# M1 and M2 follow the cell rows as the kit gives them.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset $m2_track_offsets {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.27
}
dict for {layer pitches} $track_pitches {
  lassign $pitches x_pitch y_pitch
  make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}

# Place the stitch pins
# Outgoing group g takes slot 2g and incoming group g slot 15 - 2g. An incoming
# wire lies at the mirror position of the outgoing wire of the same number, so
# a copy turned by 180 degrees meets this one wire for wire.
set track [lindex [dict get $track_pitches $pin_layer] 0]
set pin_size [list 0.024 $pin_depth]
set slot_width [expr {$width / $stitch_slots}]
proc on_track {x} { expr {round($x / $::track) * $::track} }
for {set wire 0} {$wire < $stitch_slots / 2 * $slot_wires} {incr wire} {
  set group [expr {$wire / $slot_wires}]
  set index [expr {$wire % $slot_wires}]
  set x [on_track [expr {(2 * $group + ($index + 0.5) / $slot_wires) * $slot_width}]]
  place_pin -pin_name "stitch_tx\[$wire\]" -layer $pin_layer -location [list $x [expr {$pin_depth / 2}]] \
    -pin_size $pin_size -force_to_die_boundary
  place_pin -pin_name "stitch_rx\[$wire\]" -layer $pin_layer -location [list [expr {$width - $x}] [expr {$pin_depth / 2}]] \
    -pin_size $pin_size -force_to_die_boundary
}

# Place the north pins
# They follow the order of the interface, with the clock in the middle.
set order {rst tile_index reg_valid reg_write reg_addr reg_wdata reg_rvalid reg_rdata
           run_arm run_start run_abort freeze marker_seen tx_done rx_done mismatch
           evt_valid evt_wire evt_class evt_count evt_cycle scan_en scan_in scan_out}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match stitch_* $name] || $name eq "clk" || [$bterm getSigType] in {POWER GROUND}} continue
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
  set rank [lsearch $order $base]
  if {$rank < 0} { set rank [llength $order] }
  lappend north [list $rank $base [expr {$bit eq "" ? 0 : $bit}] $name]
}
set north [lmap entry [lsort -integer -index 0 [lsort -integer -index 2 [lsort -index 1 $north]]] { lindex $entry 3 }]
set north [linsert $north [expr {[llength $north] / 2}] clk]
set spacing [expr {$width / ([llength $north] + 1)}]
set slot 0
foreach name $north {
  incr slot
  place_pin -pin_name $name -layer $pin_layer -location [list [on_track [expr {$slot * $spacing}]] [expr {$height - $pin_depth / 2}]] \
    -pin_size $pin_size -force_to_die_boundary
}
puts "placed [expr {$stitch_slots * $slot_wires}] stitch pins and [llength $north] north pins"

# Insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

save_stage 2_floorplan
