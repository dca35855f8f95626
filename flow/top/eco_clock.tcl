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

# Choose the buffers to add and take out
# A root buffer makes every register later and so every tile earlier against
# them; a buffer at a tile's pin makes that tile later. The aim is each tile's
# stitch registers 8 ps before the registers' mean at FF, counted with their
# own mean latency. With the register tree behind its wire loop, the windows of
# the sign-off's reading were widest 8 to 16 ps before the mean at FF, since
# the incoming paths are bound by hold there. Of the choices that come as near
# as the best, the one with the fewest root buffers wins, since each adds
# latency.
set aim -8.0
set best {}
for {set roots 0} {$roots <= 4} {incr roots} {
  set worst 0.0
  set plan {}
  dict for {tile offset} $offsets {
    set have [expr {[dict exists $tile_buffers $tile] ? [llength [dict get $tile_buffers $tile]] : 0}]
    set chosen 0
    set error 1e9
    for {set change [expr {-$have}]} {$change <= 3} {incr change} {
      set moved [expr {abs($offset - $roots * $root_step + $change * $tile_step - $aim)}]
      if {$moved < $error} {
        set error $moved
        set chosen $change
      }
    }
    dict set plan $tile $chosen
    set worst [expr {max($worst, $error)}]
  }
  if {![llength $best] || $worst < [lindex $best 0] - 2.0} {
    set best [list $worst $roots $plan]
  }
}
lassign $best worst roots plan
puts [format "eco clock: %d root buffers of %.1f ps, tile buffers of %.1f ps, worst tile %.1f ps from the aim" \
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
puts "eco clock: edits routed: [route_edits [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]]"

# Save checkpoint
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
