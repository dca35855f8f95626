# Top clock tree

source [file dirname [info script]]/libraries.tcl
read_db $::env(STAGE_IN)
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* SDFL* ICG* DHL* DLL*}

# Keep clock wires on the upper layers
# Their lower resistance takes about 60 ps off the tree's latency, which the
# row's length makes larger than half the period.
set_routing_layers -signal M2-M7 -clock M4-M7
if {[info exists ::env(TOP_PLACE_SETTINGS)]} {
  source $::env(TOP_PLACE_SETTINGS)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(TOP_REPORTS)
file mkdir $reports

# Take the SRAM clock gates off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers, so each macro's clock gate joins the register tree
# once it stands. The gate's clock input, not the macro's pin, is taken off.
source [file dirname [info script]]/macro_gates.tcl
set sram_gates [detach_macro_gates $block]

# Put the clock gates on strong SLVT cells
# The wrapper's ICGx1 RVT cell takes about 40 ps at SS from CLK to GCLK, and
# its early and late arrivals lie 12% apart before any derate. Every register
# behind a gate is timed through it, the reference of the port budgets too.
set gate_cell [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
  $inst swapMaster $gate_cell
  incr gates
}
puts "cts: $gates clock gates on [$gate_cell getName]"

# Build the clock trees
# Wider clock wires break the kit's width rules on M4 and M5, so the tree keeps
# the default rule. The skew bound keeps the band registers, far out at the row
# ends and behind their clock gates, in step with the central registers, and
# the slew bound holds the clock pins under 60 ps at TT. The tree is built of
# strong SLVT buffers, which bring the registers' own mean latency at SS from
# about 475 ps to 400 ps, below the tiles' trunks and trees. Every ps of
# latency that the balance below does not need costs the stitch ports twice,
# once in the 5% derates of each side.
source $::env(TOP_HOOKS)
set max_skew 40
set max_sink_slew 50
top_clock_tree $max_skew $max_sink_slew BUFx24_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL

# Drive each port clock's first loads from one buffer
# The tree builder gives a clock with few loads a level for each step of its
# grid, one buffer at a time: four buffers and 90 ps for core_clk, whose five
# loads are the clock multiplexers within 2 um of each other, and a test_clk
# tree that left scan_phase 262 ps off the other registers of that clock. Each
# of these trees is taken out again and one buffer drives the loads.
proc clock_tree {root pattern} {
  set tree_cells {}
  set loads {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
        lappend tree_cells $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $tree_cells $loads]
}
proc remove_tree {tree_cells root} {
  foreach inst $tree_cells {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && $net ne $root} { odb::dbNet_destroy $net }
  }
}
proc drive_from_one_buffer {clock pattern cell name} {
  set block [ord::get_db_block]
  lassign [clock_tree $clock $pattern] tree_cells loads
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_buffer]
  set leaf [odb::dbNet_create $block ${name}_leaf]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $clock
  [$buffer findITerm Y] connect $leaf
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $leaf
  }
  remove_tree $tree_cells $clock
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  puts "cts: [$clock getName] drives [llength $loads] loads through ${name}_buffer, [llength $tree_cells] tree cells removed"
  return $loads
}
foreach iterm [drive_from_one_buffer [[$block findBTerm test_clk] getNet] clk*test_clk* BUFx4_ASAP7_75t_L test_clock] {
  if {![[[$iterm getInst] getMaster] isSequential]} {
    error "cts: test_clk reaches [[$iterm getInst] getName], which is no register"
  }
}
foreach iterm [drive_from_one_buffer [[$block findBTerm core_clk] getNet] clk*core_clk* BUFx12f_ASAP7_75t_SL core_clock] {
  if {![string match *_mux.u_mux [[$iterm getInst] getName]]} {
    error "cts: core_clk reaches [[$iterm getInst] getName], which is no clock multiplexer"
  }
}

# Drive the group clocks' multiplexers from one buffer too
# Group 0 feeds the top's multiplexer and the first pair's, and the builder
# put five buffers in front of the first only. In shift the first pair's tiles
# then ran 60 ps ahead of the top's registers, and hold repair padded their
# stitch ports, which costs the functional mode setup.
foreach group {0 1 2 3} {
  set wrapper [lindex [lmap inst [$block getInsts] {
    if {![string match u_clock_ctrl.u_shift_g$group.u_* [$inst getName]]} continue
    set inst
  }] 0]
  set clock [[$wrapper findITerm Y] getNet]
  foreach iterm [drive_from_one_buffer $clock clkbuf_* BUFx12f_ASAP7_75t_SL shift_g${group}_clock] {
    if {![string match *_mux.u_mux [[$iterm getInst] getName]]} {
      error "cts: shift_g$group reaches [[$iterm getInst] getName], which is no clock multiplexer"
    }
  }
}

# Replace the tile clock trees by trunks of equal length
# Each pair of tiles has a clock multiplexer of its own in the middle of the
# row, and the tree builder gave its two loads a chain of whatever buffers it
# chose: weak ones with 60 ps edges in one run, and slower trees at FF for the
# middle pairs than for the outer ones in another. Every pair now gets the same
# chain of strong buffers over the same length of wire, so that the eight
# tiles keep one latency at every corner. The middle pairs' trunks run past
# their tiles and turn back, since every tile's stitch ports count from the
# same reference register.
# On M6 (11.9 ohm and 0.18 fF per um) a repeated wire is fastest where the
# wire's own delay per stage equals the cell's. At SS a BUFx12f costs about
# 16 ps in the cell and 0.39 ps per fF of load, which puts its best stage at
# about 140 um and 0.32 ps per um, against 0.33 at the former 100 um. A BUFx24
# (22 ps and 0.25 ps per fF) reaches 0.33 at 170 um, an INVx13 pair 0.31 at
# 115 um with twice the cells, so the trunk keeps the BUFx12f. The split stage
# drives both branches, about 250 um of wire, and takes a BUFx24.
set trunk_cell [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set split_cell [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set pin_cell $trunk_cell
set trunk_step 140.0
# The trunks leave the bay over the macro row and run along the row in the
# free space above the band, each pair on a line of its own.
set trunk_rows {0 {72 72} 1 {66 78} 2 {66 78} 3 {72 72}}
set pair_muxes {}
foreach inst [$block getInsts] {
  if {[regexp {g_pair\\?\[(\d)\\?\]\.u_pair_mux\.u_mux$} [$inst getName] -> pair]} { dict set pair_muxes $pair $inst }
}
set pairs {}
foreach pair {0 1 2 3} {
  set mux [dict get $pair_muxes $pair]
  lassign [$mux getLocation] mux_x mux_y
  set pins {}
  foreach tile [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    set box [[[$block findInst u_tile_$tile] findITerm clk] getBBox]
    lappend pins [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu)}]
  }
  dict set pairs $pair [list $mux [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}] $pins]
}
set trunk_length 0.0
dict for {pair entry} $pairs {
  lassign $entry mux mux_x mux_y pins
  set middle [expr {([lindex $pins 0] + [lindex $pins 2]) / 2}]
  set trunk_length [expr {max($trunk_length, abs($mux_x - $middle))}]
}
proc path_length {points} {
  set length 0.0
  for {set index 2} {$index < [llength $points]} {incr index 2} {
    lassign [lrange $points [expr {$index - 2}] [expr {$index + 1}]] x0 y0 x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}
proc point_along {points distance} {
  for {set index 2} {$index < [llength $points]} {incr index 2} {
    lassign [lrange $points [expr {$index - 2}] [expr {$index + 1}]] x0 y0 x1 y1
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $step && $step > 0} {
      set share [expr {$distance / $step}]
      return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lrange $points end-1 end]
}
proc trunk_stage {block cell name input x y} {
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $cell $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}
set longest 0.0
set trunks {}
dict for {pair entry} $pairs {
  lassign $entry mux mux_x mux_y pins
  lassign [dict get $trunk_rows $pair] out_y back_y
  set middle [expr {([lindex $pins 0] + [lindex $pins 2]) / 2}]
  set away [expr {abs($mux_x - $middle)}]
  set side [expr {$middle < $mux_x ? -1 : 1}]
  if {$away < $trunk_length - 1.0} {
    set turn [expr {$middle + $side * ($trunk_length - $away) / 2}]
    dict set trunks $pair [list $mux_x $mux_y $mux_x $out_y $turn $out_y $turn $back_y $middle $back_y]
  } else {
    dict set trunks $pair [list $mux_x $mux_y $mux_x $out_y $middle $out_y]
  }
  set longest [expr {max($longest, [path_length [dict get $trunks $pair]])}]
}
set stages [expr {int(ceil($longest / $trunk_step))}]
dict for {pair entry} $pairs {
  lassign $entry mux mux_x mux_y pins
  set root [[$mux findITerm Y] getNet]
  lassign [clock_tree $root *] tree_cells loads
  foreach iterm $loads {
    if {![[$iterm getInst] isBlock]} {
      error "cts: the tile clock of pair $pair reaches [[$iterm getInst] getName]"
    }
  }
  remove_tree $tree_cells $root
  set points [dict get $trunks $pair]
  set length [path_length $points]
  set net $root
  for {set stage 1} {$stage < $stages} {incr stage} {
    lassign [point_along $points [expr {$length * $stage / $stages}]] x y
    set net [trunk_stage $block $trunk_cell tile_trunk_${pair}_stage$stage $net $x $y]
  }
  lassign [lrange $points end-1 end] x y
  set split [trunk_stage $block $split_cell tile_trunk_${pair}_split $net $x $y]
  foreach tile [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {pin_x pin_y} $pins {
    set leaf [trunk_stage $block $pin_cell tile_trunk_${pair}_tile$tile $split $pin_x [expr {$pin_y + 4.0}]]
    set clock_pin [[$block findInst u_tile_$tile] findITerm clk]
    $clock_pin disconnect
    $clock_pin connect $leaf
  }
  puts [format "cts: tiles %d and %d on a trunk of %.0f um, %d stages, %d tree cells removed" \
    [expr {2 * $pair}] [expr {2 * $pair + 1}] $length [expr {$stages + 1}] [llength $tree_cells]]
}
set_dont_touch [get_cells tile_trunk_*]

# Keep the trunks on the thick layers
# On the default layers the routed trunks came out 30 ps slower than their
# estimate, which the balance below could not foresee.
set trunk_nets {}
foreach net [$block getNets] {
  if {[string match tile_trunk_*_stage*_clock [$net getName]] || [string match tile_trunk_*_split_clock [$net getName]]} {
    lappend trunk_nets [$net getName]
  }
}
top_net_layers $trunk_nets M6-M7

# The trunk wires keep the default rule
# On release 2.0's layout the wire from the last stage of the second pair's
# trunk to its split, on the way back from its turn, carried 18 fF of
# coupling to the band's signal nets (29 fF in all, against 16 fF on the
# same length of the last pair's trunk; no other trunk wire over 5.5 fF),
# which the global routes of the balance below do not see. Four times the
# layers' spacing on every trunk wire (top-route-75, -78, -79) or on the
# turning pairs' last wires (top-route-81) took that coupling out, but
# without the clock round after routing the tiles then came 50 to 57 ps
# before the registers' mean at both corners, and aimed later on the global
# routes, the hold repair there padded their incoming paths with thousands
# of cells that the trim rounds took out again, and the incoming bits still
# missed by up to 7 ps (record Release 2.1). The clock round therefore stays.


# Put a strong buffer beside each clock multiplexer
# The roots that the tree builder places for the multiplexers stand up to
# 65 um away, and the multiplexer's weak output then drives that wire with a
# slow edge.
foreach mux [lsort [lmap inst [$block getInsts] {
    if {![string match u_clock_ctrl.*_mux.u_mux [$inst getName]]} continue
    $inst getName
  }]] {
  set box [[$block findInst $mux] getBBox]
  insert_buffer -net [[[[$block findInst $mux] findITerm Y] getNet] getName] -buffer_cell BUFx12f_ASAP7_75t_SL \
    -buffer_name mux_driver -location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Give the register tree's root a delay of wire
# A trunk's delay is about 40% wire, which keeps its delay from SS to FF,
# while the register tree is mostly cells. Balanced at SS, the tiles came
# about 15 ps late at FF, and their incoming hold paid for it. A loop of M4
# ahead of the register tree's root, 120 um out and back, gives that side
# about 45 ps of wire delay at both corners. The loop runs west under the
# macro row, since the macros block M4.
set top_mux [$block findInst u_clock_ctrl.u_top_mux.u_mux]
set root_driver [[lindex [lmap iterm [[[$top_mux findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }] 0] getInst]
set line_box [$root_driver getBBox]
set macro_bottom 1e12
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
set line_y [expr {min([$line_box yMin] / double($dbu), $macro_bottom - 1.0)}]
set line_x [expr {[$line_box xMin] / double($dbu) - (120.0 - ([$line_box yMin] / double($dbu) - $line_y))}]
set line_input [[$root_driver findITerm Y] getNet]
insert_buffer -net [$line_input getName] -buffer_cell BUFx12f_ASAP7_75t_SL -buffer_name register_line \
  -location [list $line_x $line_y]
set line_nets {}
foreach inst [$block getInsts] {
  if {![string match register_line* [$inst getName]]} continue
  lappend line_nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
}
top_net_layers $line_nets M4-M4
set_dont_touch [get_cells register_line*]
puts "cts: register tree root behind a wire loop on [join $line_nets {, }]"

# Find whether a clock net lies behind a clock gate
proc behind_gate {net} {
  for {set step 0} {$step < 64} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return 1 }
    if {![regexp {^(BUF|INV|CKINV)} $master]} { return 0 }
    set net [[lindex [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet]
  }
  return 1
}

# Hang each SRAM's clock gate on its own buffer beside the macro's clock pin
# Each macro's inputs need 50 ps of hold, and its read data 218 ps from its
# clock to the registers of the next cycle. In release 2.0 each macro hung on
# a buffer fed from the input of its nearest ungated leaf, which put its clock
# 3 to 12 ps after the registers' mean at SS and 2 to 9 ps at FF. The gate
# adds 42 ps at SS (22 ps at FF): hung on the same buffer, the macros' clocks
# came 45 to 77 ps after the mean at SS, hold cells on their inputs rose from
# 2.8% to 5.7% of the cell area and the fail log's read path missed setup by
# 83 ps. So each gate's buffer is fed from an ungated net inside the tree,
# within 150 um, whose own arrival at SS, with the buffer, the gate and the
# wire to it, puts the macro's clock at most 5 ps after the registers' mean
# at SS, and nearest it. The tree's levels near the macros lie 60 to 80 ps
# apart, so a macro's clock can come some 30 ps before that aim. Hung on a
# leaf itself, 107 um away, the fail log's clock pin once saw a 95 ps edge,
# so the gate has its own buffer. The gate stands 1 um from the macro's edge
# at the height of its clock pin, and the buffer 1 um beyond the gate.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
source [file dirname [info script]]/clock_arrivals.tcl
set macro_aim [expr {[register_mean SS] + 5.0}]
set behind_ps 60.0
set wire_ps_per_um 0.15
set reach_um 150.0
set tree_nets {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || ![string match clk* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [behind_gate $net]} continue
  # Only nets inside the tree, whose loads are all tree buffers: hung on a
  # net that clocks registers or other gates, a macro's buffer and its wire
  # moved those registers (26 to 96 ps of setup lost on the response store's
  # paths in top-route-77)
  set inner 1
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set load_inst [$load getInst]
    if {![string match BUF* [[$load_inst getMaster] getName]] || ![string match clk* [$load_inst getName]]} { set inner 0 }
  }
  if {!$inner} continue
  set arrival [rise_arrival core_clk [get_pins [$inst getName]/Y] SS]
  if {$arrival eq ""} continue
  lassign [$inst getLocation] x y
  lappend tree_nets [list $net $x $y $arrival]
}
if {![llength $tree_nets]} { error "cts: no ungated tree net for the SRAM clock gates" }
puts [format "cts: SRAM clocks aimed at %.1f ps at SS, 5 ps after the registers' mean" $macro_aim]
foreach {macro gate} $sram_gates {
  lassign [place_macro_gate $block $macro $gate 1.0] pin_x pin_y west
  set gate_box [$gate getBBox]
  set gate_x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]
  set gate_y [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]
  # Early is cheaper than late: a late macro clock costs hold cells on the
  # macro's inputs and time on its read path, an early one only the setup
  # of its short input paths. So the latest net that is not late wins, and
  # a late one only where none is early.
  set best ""
  foreach entry $tree_nets {
    lassign $entry net x y arrival
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
    if {$distance > $reach_um} continue
    set expected [expr {$arrival + $behind_ps + $wire_ps_per_um * $distance}]
    set miss [expr {$expected <= $macro_aim ? $macro_aim - $expected : 1000.0 + $expected - $macro_aim}]
    if {$best eq "" || $miss < [lindex $best 1]} { set best [list $net $miss $distance $expected] }
  }
  if {$best eq ""} { error "cts: no ungated tree net within $reach_um um of [$gate getName]" }
  lassign $best parent miss distance expected
  set buffer_x [expr {$west ? [$gate_box xMin] / double($dbu) - 1.0 - 2.0 : [$gate_box xMax] / double($dbu) + 1.0}]
  set name clock_[string map {. _} [$macro getName]]
  set net [trunk_stage $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] $name $parent $buffer_x $pin_y]
  [$gate findITerm CLK] connect $net
  puts [format "cts: %s behind %s, whose clock input hangs on its own buffer from %s, %.1f um away, %.1f ps expected at SS" \
    [$macro getName] [$gate getName] [$parent getName] $distance $expected]
}
check_macro_gates $block

# Time against the tree
# Port budgets now count from the mean arrival of the registers.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Balance the tiles against the registers on global routes
# Each pair of tiles hangs on its own clock multiplexer and trunk, which the
# tree builder never balances against the register tree, while both stitch
# budgets count from the registers' mean arrival. Buffers at the root of the
# register tree move that mean, and a buffer ahead of a tile's clock pin moves
# the tile, until the tiles' stitch registers (pin plus the tile's own tree)
# sit just before the mean. The trunks are timed on global routes, since their
# routed delay came out 25 to 45 ps over the placement estimate.
proc clock_wires {} {
  global_route
  estimate_parasitics -global_routing
}
detailed_placement
clock_wires
set tile_tree [tile_insertion {SS FF}]
set register_root [[[$block findInst u_clock_ctrl.u_top_mux.u_mux] findITerm Y] getNet]
set root_box [[$block findInst u_clock_ctrl.u_top_mux.u_mux] getBBox]
set root_at [list [expr {[$root_box xMin] / double($dbu)}] [expr {[$root_box yMin] / double($dbu)}]]
# The trunks' wires keep their delay at FF while the cells speed up, so a
# tile balanced at SS alone came 10 to 25 ps late at FF, which the stitch
# inputs' hold pays for. The offset balanced is the average of SS and FF.
# The stitch registers are aimed at the registers' mean on these routes, and
# the ECO stage's clock round sets the final skew on exact wires. Aimed 25 to
# 40 ps after the mean without the round, the tiles came within 25 ps of the
# mean as built, but the hold repair on these routes padded their incoming
# paths with 6,200 to 7,500 cells (top-route-78, -79, -81).
proc stitch_offsets {tile_tree} {
  set offsets {}
  foreach corner {SS FF} {
    set mean [register_mean $corner]
    dict for {tile arrival} [tile_arrivals $corner] {
      dict lappend offsets $tile [expr {$arrival + [dict get $tile_tree $corner] - $mean}]
    }
  }
  dict map {tile pair} $offsets { expr {([lindex $pair 0] + [lindex $pair 1]) / 2} }
}
set trim_ps 5.0
set stitch_aim 0.0
for {set round 0} {$round < 16} {incr round} {
  set excess [expr {[tcl::mathfunc::max {*}[dict values [stitch_offsets $tile_tree]]] - $stitch_aim}]
  puts [format "cts: register mean %.1f ps at SS, latest stitch registers %+.1f ps from the aim over SS and FF" \
    [register_mean SS] $excess]
  if {$excess < 0} break
  insert_buffer -net [$register_root getName] -buffer_cell BUFx12f_ASAP7_75t_SL -location $root_at \
    -buffer_name register_delay
  detailed_placement
  clock_wires
}
for {set round 0} {$round < 10} {incr round} {
  set added 0
  dict for {tile offset} [stitch_offsets $tile_tree] {
    set early [expr {$stitch_aim - $offset}]
    if {$early < $trim_ps} continue
    set pin_box [[[$block findInst $tile] findITerm clk] getBBox]
    insert_buffer -load_pins [get_pins $tile/clk] -buffer_cell BUFx6f_ASAP7_75t_SL -buffer_name tile_delay \
      -location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMax] / double($dbu) + 2.0}]]
    puts [format "cts: %s stitch registers %.1f ps before the aim, one buffer added" $tile $early]
    incr added
  }
  if {!$added} break
  detailed_placement
  clock_wires
}
foreach corner {SS FF} {
  set mean [register_mean $corner]
  dict for {tile arrival} [tile_arrivals $corner] {
    puts [format "cts: %s stitch registers %+.1f ps from the mean at %s" $tile \
      [expr {$arrival + [dict get $tile_tree $corner] - $mean}] $corner]
  }
}

# Report each trunk's speed at SS
# From the multiplexer's output to the tile pin, over the trunk's path and the
# split's branch to the pin.
dict for {pair entry} $pairs {
  lassign $entry mux mux_x mux_y pins
  set points [dict get $trunks $pair]
  set start [rise_arrival core_clk [get_pins [$mux getName]/Y] SS]
  foreach tile [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {pin_x pin_y} $pins {
    set length [expr {[path_length $points] + [path_length [list {*}[lrange $points end-1 end] $pin_x $pin_y]]}]
    set delay [expr {[rise_arrival core_clk [get_pins u_tile_$tile/clk] SS] - $start}]
    puts [format "cts: trunk to u_tile_%d: %.0f um, %.1f ps at SS, %.2f ps per um" $tile $length $delay [expr {$delay / $length}]]
  }
}

# Read the constraints again for the moved mean
estimate_parasitics -placement
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew_before_repair.txt
report_macro_clocks $block {SS FF}
report_macro_hold $block "after the tree, on placement estimates, before hold repair"

# Repair setup at both corners
# Hold is repaired on the global routes, since hold cells added on these
# estimates were partly wasted there.
repair_design -max_wire_length 150
repair_timing -setup -repair_tns 100
detailed_placement
check_placement

# Save checkpoint
write_db $::env(TOP_BUILD)/cts.odb
write_def $::env(TOP_BUILD)/cts.def

source [file dirname [info script]]/clock_report.tcl

puts [format "cts: setup %.1f ps, hold %.1f ps over both corners" [sta::worst_slack -max] [sta::worst_slack -min]]
