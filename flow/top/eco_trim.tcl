# Top hold trim on exact wires

source [file dirname [info script]]/libraries.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* SDFL* ICG* DHL* DLL*}
hold_cells_lvt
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
# Both corners are loaded, each with its own copy of the wires, since the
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
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports stitch_rx_*]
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
# Each chain of single-load buffers is followed to the pin that ends it.
set chains {}
set end_pins {}
foreach inst [$block getInsts] {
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

# Repair what still misses
# The first round repairs the ends that miss. The second brings every end up
# to 1 ps, since the first round's routing moved some by up to 3 ps and this
# session reads up to 0.6 ps better than the sign-off. Brought up to the floor
# instead, the incoming stitch paths took 19 ps more setup at SS. Hold is met
# first on the incoming stitch paths, whose setup misses, so this repair may
# take their setup.
if {$::env(STAGE_TRIM)} {
  top_repair_hold $floor
} else {
  repair_timing -hold -hold_margin 1.0 -allow_setup_violations
}
report_worst_slack -min -digits 1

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
