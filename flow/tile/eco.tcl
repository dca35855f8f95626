# Tile ECO on the routed tile
source [file dirname [info script]]/config.tcl
load_corners $repair_corners $::env(STAGE_IN)
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use $dont_use_cells
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
source $::env(EDIT_HOOKS)

# Extract the routed wires
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
proc extract_wires {} {
  extract_parasitics {*}$::extract_args
  write_spef $::env(BUILD_DIR)/7_eco.spef
  read_spef $::env(BUILD_DIR)/7_eco.spef
}

# Time the routed tile
read_tree_constraints $::env(FLOW_SDC) extract_wires
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# Open the edit session
open_edits

# Find the one load of a net
proc single_load {net} {
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} { return "" }
  }
  expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}
}

# Replace inverter pairs behind the scan input buffers
# Repair may speed a scan input with a pair of inverters, but the scan ports
# must pass through buffers only. The first inverter becomes the smallest
# buffer of its threshold and the second one goes.
set pairs 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*} [$bterm getName]]} continue
  set port_load [single_load [$bterm getNet]]
  if {$port_load eq ""} continue
  set head [[[$port_load getInst] findITerm Y] getNet]
  while {1} {
    set first [single_load $head]
    if {$first eq "" || ![string match INV* [[[$first getInst] getMaster] getName]]} break
    set first_out [[[$first getInst] findITerm Y] getNet]
    set second [single_load $first_out]
    if {$second eq "" || ![string match INV* [[[$second getInst] getMaster] getName]]} break
    set inverter [$first getInst]
    set other [$second getInst]
    set second_out [[$other findITerm Y] getNet]
    regsub {^INVx\w+_ASAP7} [[$inverter getMaster] getName] BUFx2_ASAP7 buffer_cell
    if {[[ord::get_db] findMaster $buffer_cell] eq "NULL"} {
      error "no buffer $buffer_cell for [$inverter getName]"
    }
    replace_cell [$inverter getName] $buffer_cell
    foreach iterm [$second_out getITerms] {
      if {[$iterm getInst] eq $other} continue
      set pin [[sta::find_instance [[$iterm getInst] getName]] find_pin [[$iterm getMTerm] getName]]
      disconnect_pin [sta::find_net [$second_out getName]] $pin
      connect_pin [sta::find_net [$first_out getName]] $pin
    }
    delete_instance [sta::find_instance [$other getName]]
    delete_net [sta::find_net [$second_out getName]]
    incr pairs
    set head $first_out
  }
}
puts "replaced $pairs inverter pairs behind the scan inputs"

# Measure a buffer's worst delay
proc buffer_delay {inst bound} {
  set delays {}
  foreach edge [get_timing_edges -of_objects [sta::find_instance [$inst getName]]] {
    foreach transition {rise fall} {
      lappend delays [get_property $edge delay_${bound}_$transition]
    }
  }
  tcl::mathfunc::max {*}$delays
}

# Trim hold buffers on late paths
# A path that misses the setup aim loses hold buffers from its start while
# the hold slack at the fast corner, less the buffer's delay there, stays
# above the floor. The flow's extraction reads a few ps better than the final
# one, so the aim stands well past zero. Times are in ps, the kit's unit.
set setup_aim 10.0
set hold_floor 3.0
set trimmed {}
set swapped 0
set paths 0
set ends {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
  lappend ends [list [$inst getName] [[sta::find_instance [$inst getName]] find_pin D] [$data getNet]]
}
foreach port [get_ports stitch_tx*] {
  set name [get_full_name $port]
  lappend ends [list $name $port [[$block findBTerm $name] getNet]]
}
foreach end $ends {
  lassign $end name pin net
  set setup [get_property $pin slack_max]
  if {$setup eq "" || $setup >= $setup_aim} continue
  set hold [get_property $pin slack_min]

  # Collect the buffers and inverters from the end back to the start
  set chain {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set fanout [llength [concat [$net getBTerms] [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]]
    if {$driver eq "" || $fanout != 1} break
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} break
    set chain [linsert $chain 0 $cell]
    set net [[$cell findITerm A] getNet]
  }

  foreach cell $chain {
    if {$setup >= $setup_aim} break
    if {![string match hold* [$cell getName]] || [$cell isDoNotTouch]} continue
    set early [buffer_delay $cell min]
    if {$hold - $early < $hold_floor} continue
    lappend trimmed [$cell getName]
    set setup [expr {$setup + [buffer_delay $cell max]}]
    set hold [expr {$hold - $early}]
  }

  # Swap the rest to the fastest threshold
  # The swap keeps the footprint and the wires, so its slacks are exact.
  foreach cell $chain {
    if {$setup >= $setup_aim} break
    if {[lsearch $trimmed [$cell getName]] >= 0} continue
    set old_cell [[$cell getMaster] getName]
    regsub {_ASAP7_75t_\w+$} $old_cell _ASAP7_75t_SL new_cell
    if {$new_cell eq $old_cell} continue
    replace_cell [$cell getName] $new_cell
    set new_setup [get_property $pin slack_max]
    set new_hold [get_property $pin slack_min]
    if {$new_hold < $hold_floor || $new_setup <= $setup} {
      replace_cell [$cell getName] $old_cell
      continue
    }
    incr swapped
    set setup $new_setup
    set hold $new_hold
  }
  incr paths
  puts [format "%s: setup %.1f ps, hold %.1f ps by estimate" $name $setup $hold]
}
puts "swapped $swapped cells and took out [llength $trimmed] hold buffers on $paths late paths: $trimmed"
if {[llength $trimmed] > 0} {
  remove_buffers [lmap name $trimmed { sta::find_instance $name }]
}

# Place and route the edits
puts "edits routed: [route_edits $extract_args]"
read_tree_constraints $::env(FLOW_SDC) extract_wires
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
check_placement -verbose
check_antennas -report_file $reports/7_eco_antenna.rpt

# Report
set report_stage 7_eco
source [file dirname [info script]]/report.tcl

save_stage 7_eco
