# Top tile clock balance on exact wires

source [file dirname [info script]]/libraries.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* SDFL* ICG* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M4-M7
if {[info exists ::env(TOP_PLACE_SETTINGS)]} {
  source $::env(TOP_PLACE_SETTINGS)
}
source $::env(TOP_HOOKS)
source $::env(EDIT_HOOKS)
source [file dirname [info script]]/clock_arrivals.tcl
source [file dirname [info script]]/eco_common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time on the wires as the sign-off extracts them
# On the global routes that the clock tree stage balances on, the middle
# pairs' trunks, which turn back near the band's long wires, came out 25 ps
# faster at FF than on these.
proc read_wires {} {
  foreach corner $::corners { read_spef -corner $corner $::env(STAGE_SPEF) }
}
read_sdc $::env(TOP_SDC)
read_wires
read_sdc $::env(TOP_SDC)
read_wires

# Take the flow's stitch hold margin out
# The flow constraints pad the incoming stitch paths by 10 ps for the router's
# extraction, which these wires do not need.
set_input_delay {*}[at_mean_arrival core_clk] -min 20 [get_ports stitch_rx_*]

# Measure each tile's stitch registers against the registers' mean at FF
set tile_tree [tile_insertion {SS FF}]
proc stitch_offsets {} {
  set mean [register_mean FF]
  dict map {tile arrival} [tile_arrivals FF] { expr {$arrival + [dict get $::tile_tree FF] - $mean} }
}
proc delay_ff {inst} {
  set name [$inst getName]
  expr {[rise_arrival core_clk [get_pins $name/Y] FF] - [rise_arrival core_clk [get_pins $name/A] FF]}
}
set offsets [stitch_offsets]
set root_buffers {}
set tile_buffers {}
foreach inst [$block getInsts] {
  if {[string match register_delay* [$inst getName]]} { lappend root_buffers $inst }
  if {[string match tile_delay* [$inst getName]]} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[$iterm getInst] isBlock]} { dict lappend tile_buffers [[$iterm getInst] getName] $inst }
    }
  }
}

# Measure a buffer's step at FF
# Where the tree stage left no buffer of a kind, the step is that of the core
# clock's port buffer, a BUFx12f that drives a few um of wire like these.
proc step_of {instances} {
  if {[llength $instances]} { return [delay_ff [lindex $instances 0]] }
  delay_ff [[ord::get_db_block] findInst core_clock_buffer]
}
set root_step [step_of $root_buffers]
set tile_step [step_of [concat {*}[dict values $tile_buffers]]]
dict for {tile offset} $offsets {
  puts [format "eco clock: %s stitch registers %+.1f ps from the mean at FF, %d delay buffers" $tile $offset \
    [llength [expr {[dict exists $tile_buffers $tile] ? [dict get $tile_buffers $tile] : {}}]]]
}

# Find each tile's best skew on its stitch paths
# A bit's window is its setup slack at SS without its hold cells, less 2.3
# times the hold that it lacks at FF without them, since the trim stage buys
# that hold with delay cells that cost about 2.3 times their FF delay at SS. A
# tile clocked s ps later at SS gains s ps of setup on each incoming bit and
# loses about 0.74 s of hold at FF (the trunks' ratio), and each outgoing bit
# the reverse. Each tile's skew is the one that gives its worst bit of either
# direction the widest window. With one aim for all tiles, the sign-off's
# windows on the layout of top-slack-67 put the tiles' best skews 2.3 ps early
# to 7.5 ps late of where they were built.
proc cell_delay {inst side} {
  set name [$inst getName]
  set times {}
  foreach pin {A Y} {
    set pin [get_pins $name/$pin]
    if {$side eq "max"} {
      lappend times [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    } else {
      lappend times [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    }
  }
  expr {[lindex $times 1] - [lindex $times 0]}
}
proc bare_slacks {pin cells} {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  foreach inst $cells {
    if {![string match hold* [$inst getName]]} continue
    set setup [expr {$setup + [cell_delay $inst max]}]
    set hold [expr {$hold - [cell_delay $inst min]}]
  }
  list $setup $hold
}
proc best_skews {} {
  set bits {}
  dict for {end path} [stitch_rx_paths] {
    dict lappend bits [lindex [split $end /] 0] [list 1.0 {*}[bare_slacks {*}$path]]
  }
  set tiles [dict create]
  foreach inst [get_cells -filter "ref_name == ibist_tile"] {
    set name [get_full_name $inst]
    regexp {(\d)$} $name -> index
    dict set tiles $index $name
  }
  dict for {port path} [stitch_tx_paths] {
    regexp {^stitch_tx_(\d)} $port -> index
    dict lappend bits [dict get $tiles $index] [list -1.0 {*}[bare_slacks {*}$path]]
  }
  set skews {}
  dict for {tile rows} $bits {
    set best {}
    for {set step -120} {$step <= 120} {incr step} {
      set skew [expr {$step / 2.0}]
      set worst 1e9
      foreach row $rows {
        lassign $row sign setup hold
        set moved [expr {$sign * $skew}]
        set worst [expr {min($worst, $setup + $moved + 2.3 * min($hold - 0.74 * $moved, 0.0))}]
      }
      if {![llength $best] || $worst > [lindex $best 1]} { set best [list $skew $worst] }
    }
    dict set skews $tile $best
  }
  return $skews
}
set targets {}
set skews [best_skews]
dict for {tile best} $skews {
  lassign $best skew worst
  set offset [dict get $offsets $tile]
  dict set targets $tile [expr {$offset + 0.74 * $skew}]
  puts [format "eco clock: %s best skew %+.1f ps at SS, worst bit %.1f ps at it; aim %+.1f ps from the mean at FF" \
    $tile $skew $worst [dict get $targets $tile]]
}

# Measure how far each tile's clock driver can move it
# The cell that drives each tile's clock pin may take any of the buffers
# from four fingers up in the three thresholds. Each is tried in place and the
# tile's arrival at FF read, which gives the room that the last step below has
# on either side; the trunks' last drivers are held from the repairs and are
# freed for the swaps alone. Into the short net at the tile's pin the fastest
# was the smallest of the menu, and with BUFx6f the smallest, tile 4 ended
# 4.4 ps late of its aim at FF (top-slack-79).
set trim_menu {}
foreach base {BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f} {
  foreach vt {SL L R} { lappend trim_menu ${base}_ASAP7_75t_$vt }
}
proc clock_driver {tile} {
  [[[[ord::get_db_block] findInst $tile] findITerm clk] getNet] getFirstOutput
}
proc try_drivers {tile cells} {
  set inst [[clock_driver $tile] getInst]
  set name [$inst getName]
  set have [[$inst getMaster] getName]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set arrivals {}
  foreach cell [concat [list $have] $cells] {
    replace_cell $name $cell
    dict set arrivals $cell [rise_arrival core_clk [get_pins $tile/clk] FF]
  }
  replace_cell $name $have
  $inst setDoNotTouch $held
  list $inst $have $arrivals
}
set room {}
foreach tile [dict keys $targets] {
  lassign [try_drivers $tile $trim_menu] inst have arrivals
  set base [dict get $arrivals $have]
  set deltas [lmap time [dict values $arrivals] { expr {$time - $base} }]
  dict set room $tile [list [tcl::mathfunc::min {*}$deltas] [tcl::mathfunc::max {*}$deltas]]
  puts [format "eco clock: %s clock driver moves it %+.1f to %+.1f ps at FF" $tile {*}[dict get $room $tile]]
}

# Choose the buffers to add and take out
# A root buffer makes every register later and so every tile earlier against
# them; a buffer at a tile's pin makes that tile later. Each choice is judged
# by the window that it leaves the worst tile: the tile's worst bit at its
# best skew, less a ps for each ps at SS by which its aim lies outside the
# room of its clock driver, less 3 ps for each buffer of latency on either
# side of its paths. Each buffer adds about 15 ps at SS, whose early and late
# arrivals lie about 12% apart and cost their spread at SS and 2.3 times that
# at FF. Chosen only to reach each tile's aim, four root buffers and two more
# at some tiles took the worst tile's worst bit at its best skew from -16.0 ps
# (top-slack-71, one root buffer) to -21.7 ps (top-slack-72).
set lost_per_buffer 3.0
set best {}
for {set roots 0} {$roots <= 4} {incr roots} {
  set worst 1e9
  set plan {}
  dict for {tile offset} $offsets {
    lassign [dict get $room $tile] low high
    set have [expr {[dict exists $tile_buffers $tile] ? [llength [dict get $tile_buffers $tile]] : 0}]
    set chosen 0
    set window -1e9
    for {set change [expr {-$have}]} {$change <= 3} {incr change} {
      set gap [expr {[dict get $targets $tile] - ($offset - $roots * $root_step + $change * $tile_step)}]
      set outside [expr {max($low - $gap, $gap - $high, 0.0) / 0.74}]
      set left [expr {[lindex [dict get $skews $tile] 1] - $outside - $lost_per_buffer * ($roots + $change)}]
      if {$left > $window + 0.01} {
        set window $left
        set chosen $change
      }
    }
    dict set plan $tile $chosen
    set worst [expr {min($worst, $window)}]
  }
  puts [format "eco clock: %d root buffers leave the worst tile %.1f ps of window" $roots $worst]
  if {![llength $best] || $worst > [lindex $best 0] + 0.5} {
    set best [list $worst $roots $plan]
  }
}
lassign $best worst roots plan
puts [format "eco clock: %d root buffers of %.1f ps, tile buffers of %.1f ps, worst tile's window %.1f ps by estimate" \
  $roots $root_step $tile_step $worst]

# Make the changes
open_edits
set root_net [[[$block findInst u_clock_ctrl.u_top_mux.u_mux] findITerm Y] getNet]
set root_box [[$block findInst u_clock_ctrl.u_top_mux.u_mux] getBBox]
for {set index 0} {$index < $roots} {incr index} {
  insert_buffer -net [$root_net getName] -buffer_cell BUFx12f_ASAP7_75t_SL -buffer_name register_delay \
    -location [list [expr {[$root_box xMin] / double($dbu)}] [expr {[$root_box yMin] / double($dbu)}]]
}
set removed {}
dict for {tile change} $plan {
  puts "eco clock: $tile [format %+d $change] delay buffers"
  for {set index 0} {$index < -$change} {incr index} {
    lappend removed [sta::find_instance [[lindex [dict get $tile_buffers $tile] $index] getName]]
  }
  set pin_box [[[$block findInst $tile] findITerm clk] getBBox]
  for {set index 0} {$index < $change} {incr index} {
    insert_buffer -load_pins [get_pins $tile/clk] -buffer_cell BUFx6f_ASAP7_75t_SL -buffer_name tile_delay \
      -location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMax] / double($dbu) + 2.0}]]
  }
}
if {[llength $removed]} {
  remove_buffers $removed
}

# Trim each tile's clock to its aim
# The buffers come in steps of about 10 ps at FF. The cell that drives each
# tile's clock pin then takes the one of the buffers above that brings the
# tile nearest its aim at FF.
set mean [register_mean FF]
set trimmed {}
foreach tile [dict keys $targets] {
  lassign [try_drivers $tile $trim_menu] inst have arrivals
  set best {}
  dict for {cell time} $arrivals {
    set error [expr {abs($time + [dict get $tile_tree FF] - $mean - [dict get $targets $tile])}]
    if {![llength $best] || $error < [lindex $best 1] - 0.1} { set best [list $cell $error] }
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [$inst getName] [lindex $best 0]
  $inst setDoNotTouch $held
  lappend trimmed $inst
  puts [format "eco clock: %s clock driven by %s, %.1f ps from its aim at FF" $tile {*}$best]
}
legalize_only $trimmed
puts "eco clock: edits routed: [route_edits [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]]"

# Save checkpoint
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
