# Top hold trim on exact wires

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/eco_common.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
# The cells that the repairs may use; the fit below opens more for a while.
proc session_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* SDFL* ICG* DHL* DLL*}
  hold_cells_lvt
}
session_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
if {[info exists ::env(TOP_PLACE_SETTINGS)]} {
  source $::env(TOP_PLACE_SETTINGS)
}
source $::env(TOP_HOOKS)
source $::env(EDIT_HOOKS)
set block [ord::get_db_block]
set reports $::env(TOP_REPORTS)

# Time on the wires as the sign-off extracts them
# The router's own extraction reads the tiles' trunks up to 14 ps early at FF,
# so the repair on the extracted routes pads the incoming stitch paths against
# a margin and misses other ends by up to 12 ps. These wires come from a
# separate extraction of this stage's DEF with the kit's via resistances, on
# which a session of the fast corner reads hold within 0.2 ps of the sign-off.
# Every corner given is loaded, each with its own copy of the wires, since the
# scan paths' hold binds at SS too.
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
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival core_clk] -min 20 [get_ports stitch_rx_*]
report_worst_slack -min -digits 1

# Open the edit session
open_edits

# Measure a buffer's least delay
proc least_delay {inst} {
  set delays {}
  foreach edge [get_timing_edges -of_objects [sta::find_instance [$inst getName]]] {
    foreach transition {rise fall} {
      lappend delays [get_property $edge delay_min_$transition]
    }
  }
  tcl::mathfunc::min {*}$delays
}

# Find the one load of a net
proc only_load {net} {
  set ports [$net getBTerms]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $ports] == 1 && [llength $loads] == 0 && [[lindex $ports 0] getIoType] eq "OUTPUT"} {
    return [list port [[lindex $ports 0] getName]]
  }
  if {[llength $ports] || [llength $loads] != 1} { return "" }
  return [list iterm [lindex $loads 0]]
}

# Group the hold cells by the end that they pad
# Each chain of single-load buffers is followed to the pin that ends it. The
# result maps each end to its hold cells and to its timing pin.
proc hold_chains {} {
  set chains {}
  set end_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set end ""
    while {$end eq ""} {
      lassign [only_load $net] kind load
      if {$kind eq ""} break
      if {$kind eq "port"} {
        set end $load
        set pin [sta::find_pin $load]
        break
      }
      set cell [$load getInst]
      if {[regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
        set net [[$cell findITerm Y] getNet]
        continue
      }
      set end [$cell getName]/[[$load getMTerm] getName]
      set pin [[sta::find_instance [$cell getName]] find_pin [[$load getMTerm] getName]]
    }
    if {$end eq ""} continue
    dict lappend chains $end $inst
    dict set end_pins $end $pin
  }
  list $chains $end_pins
}
lassign [hold_chains] chains end_pins

# Trim each end down to the floor
# A hold cell goes while the end's hold slack at FF, less the cell's least
# delay, stays at the floor or above. That turns padding that the earlier
# repairs placed on estimated wires back into setup slack. A second round
# only repairs what the first round's routing moved.
set floor 3.0
set trimmed {}
if {!$::env(STAGE_TRIM)} { set chains {} }
dict for {end cells} $chains {
  set hold [get_property [dict get $end_pins $end] slack_min]
  if {$hold eq "" || $hold == 1e30} continue
  foreach inst $cells {
    set early [least_delay $inst]
    if {$hold - $early < $floor} continue
    lappend trimmed $inst
    set hold [expr {$hold - $early}]
  }
}
puts "eco trim: [llength $trimmed] of [llength [concat {*}[dict values $chains]]] hold cells on [dict size $chains] ends go"
if {[llength $trimmed] > 0} {
  remove_buffers [lmap inst $trimmed { sta::find_instance [$inst getName] }]
}

# Fit the cells of the incoming stitch paths
# Hold cells come in steps of 10 to 20 ps at FF, so an end that lacks a few ps
# gets a whole cell. On the layout of top-signoff-28 the worst incoming bit
# kept 14.4 ps of hold slack at FF behind its one cell, which cost it about
# 33 ps of setup at SS. Each incoming path, from its port to the tile's pin,
# is fitted to a hold slack target in two steps. A hold cell goes where the
# end's hold slack less the cell's least delay stays at the target. Then each
# cell on the path takes, of the kit's cells of its kind in the three
# thresholds, the one that leaves the end the most setup slack with its hold
# slack at the target or above; where none reaches the target, the one that
# gives the most hold. Hold cells choose among the delay buffers, the port's
# buffer among buffers of up to six fingers, so that a path whose last hold
# cell goes can take the few ps that it still needs there: a hold cell goes
# where that leaves the end up to 5 ps short of the target, and the ends that
# stay short are repaired. The smallest delay buffer gives about 9 ps at FF,
# and on the first fitted layout (top-slack-65) the worst incoming bits kept 7
# to 10 ps of hold slack behind one. The cells differ in width by four sites
# at most, so the wires around them barely move.
proc fit_cell {inst pin menu target {setup_only 0}} {
  set name [$inst getName]
  set have [[$inst getMaster] getName]
  set best ""
  set best_setup -1e30
  set best_hold -1e30
  foreach cell [concat [list $have] $menu] {
    replace_cell $name $cell
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$setup_only} {
      if {$setup > $best_setup + 0.05} {
        lassign [list $cell $setup $hold] best best_setup best_hold
      }
    } elseif {$hold >= $target} {
      if {$best_hold < $target || $setup > $best_setup + 0.05} {
        lassign [list $cell $setup $hold] best best_setup best_hold
      }
    } elseif {$best_hold < $target && $hold > $best_hold} {
      lassign [list $cell $setup $hold] best best_setup best_hold
    }
  }
  replace_cell $name $best
  if {$best ne $have} { lappend ::fitted $inst }
}

proc fit_stitch_rx {target} {
  set delay_menu {}
  foreach base {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    foreach vt {SL L R} { lappend delay_menu ${base}_ASAP7_75t_$vt }
  }
  set port_menu {}
  foreach base {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f} {
    foreach vt {SL L R} { lappend port_menu ${base}_ASAP7_75t_$vt }
  }
  unset_dont_use [concat $delay_menu $port_menu]
  set port_reach 5.0
  set paths [stitch_rx_paths]
  set removed {}
  dict for {end path} $paths {
    lassign $path pin cells
    set hold [get_property $pin slack_min]
    foreach inst $cells {
      if {![string match hold* [$inst getName]]} continue
      set early [least_delay $inst]
      if {$hold - $early < $target - $port_reach} continue
      lappend removed [$inst getName]
      set hold [expr {$hold - $early}]
    }
  }
  if {[llength $removed]} {
    remove_buffers [lmap name $removed { sta::find_instance $name }]
  }
  set before 0.0
  set after 0.0
  set ::fitted {}
  dict for {end path} [stitch_rx_paths] {
    lassign $path pin cells
    set before [expr {$before + [get_property $pin slack_max]}]
    foreach inst $cells {
      set menu [expr {[string match hold* [$inst getName]] ? $delay_menu : $port_menu}]
      fit_cell $inst $pin $menu $target
    }
    set after [expr {$after + [get_property $pin slack_max]}]
  }
  session_dont_use
  legalize_only $::fitted
  top_repair_hold $target
  set worst {}
  dict for {end path} [stitch_rx_paths] {
    set pin [lindex $path 0]
    set tile [lindex [split $end /] 0]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![dict exists $worst $tile]} { dict set worst $tile [list $setup $hold] }
    lassign [dict get $worst $tile] least_setup least_hold
    dict set worst $tile [list [expr {min($setup, $least_setup)}] [expr {min($hold, $least_hold)}]]
  }
  dict for {tile slacks} $worst {
    puts [format "eco trim: %s incoming setup %.1f ps, hold %.1f ps at worst" $tile {*}$slacks]
  }
  puts [format "eco trim: %d hold cells go and %d cells are fitted on %d incoming stitch paths, %.1f ps of setup in all after the cuts" \
    [llength $removed] [llength $::fitted] [dict size $paths] [expr {$after - $before}]]
}

# Fit the cells of the link inputs
# The link inputs' hold cells and port buffers were sized on the router's
# estimates, and on the layout of top-slack-77 the eco hold step made
# rsp_ready's port buffer a delay cell, which left its path into the response
# link 8.5 ps short at SS. Each chain of single-load buffers behind a link input is fitted as the
# stitch paths are, against the worst end that its last cell reaches. A chain
# whose ends miss setup takes the cells that give the most setup, and hold
# repair then pads only the branches that need it: on release 2.2's first
# layout a delay cell on rsp_ready's chain, kept for the hold of the response
# link's skid register, left the enable of its clock gate 12.4 ps short at SS.
proc fit_link_inputs {target} {
  set delay_menu {}
  foreach base {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    foreach vt {SL L R} { lappend delay_menu ${base}_ASAP7_75t_$vt }
  }
  set port_menu {}
  foreach base {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f} {
    foreach vt {SL L R} { lappend port_menu ${base}_ASAP7_75t_$vt }
  }
  unset_dont_use [concat $delay_menu $port_menu]
  set ::fitted {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^(cfg_valid|cfg_data|rsp_ready)} [$bterm getName]]} continue
    set net [$bterm getNet]
    set cells {}
    while {1} {
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $loads] != 1} break
      set inst [[lindex $loads 0] getInst]
      if {[$inst isBlock] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
      lappend cells $inst
      set net [[$inst findITerm Y] getNet]
    }
    if {![llength $cells]} continue
    set pin [[sta::find_instance [[lindex $cells end] getName]] find_pin Y]
    set setup_only [expr {[get_property $pin slack_max] < 0}]
    foreach inst $cells {
      set menu [expr {[string match hold* [$inst getName]] ? $delay_menu : $port_menu}]
      fit_cell $inst $pin $menu $target $setup_only
    }
  }
  session_dont_use
  legalize_only $::fitted
  top_repair_hold $target
  puts "eco trim: [llength $::fitted] cells fitted on the link inputs"
}

# Repair what still misses
# The first round repairs the ends that miss. The second brings every end up
# to 1 ps, since the first round's routing moved some by up to 3 ps and this
# session reads up to 0.6 ps better than the sign-off. Brought up to the floor
# instead, the incoming stitch paths took 19 ps more setup at SS. Hold is met
# first on the incoming stitch paths, whose setup misses, so this repair may
# take their setup. The fit then sets the incoming paths' cells.
# The last fit leaves 4 ps of hold. The sign-off's TT corner read 27
# incoming paths up to 1.2 ps short behind a fit to 1.5 ps made at FF alone
# (top-slack-79), and still 21 paths 0.4 ps short with TT loaded here
# (top-slack-81), since the sign-off finds its reference register at each
# corner apart. Behind a fit to 3 ps, flat timing across the tiles' netlists
# read five incoming paths 0.2 ps short at FF (top-slack-82), 2.2 ps below
# the tiles' views.
set last_target 4.0
if {$::env(STAGE_TRIM)} {
  top_repair_hold $floor
} else {
  repair_timing -hold -hold_margin 1.0 -allow_setup_violations
}
report_worst_slack -min -digits 1
fit_stitch_rx [expr {$::env(STAGE_TRIM) ? $floor : $last_target}]
fit_link_inputs [expr {$::env(STAGE_TRIM) ? $floor : $last_target}]
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# Place and route the edits
puts "eco trim: edits routed: [route_edits [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]]"
drt::check_drc -output_file $reports/eco_trim_drc.rpt

# Fill the rows again
# The removed cells leave gaps in the rows.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Save checkpoint
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
