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

# Take the SRAM clocks off the tree
# The tree builder would put both SRAMs on a macro tree of their own, clocked
# well before the registers, so they join the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks $pin [$pin getNet]
  $pin disconnect
}

# Build the clock trees
# Wider clock wires break the kit's width rules on M4 and M5, so the tree keeps
# the default rule. The skew bound keeps the band registers, far out at the row
# ends and behind their clock gates, in step with the central registers, and
# the slew bound holds the clock pins under 60 ps at TT.
source $::env(TOP_HOOKS)
set max_skew 40
set max_sink_slew 50
top_clock_tree $max_skew $max_sink_slew

# Drive the test clock's registers from one buffer
# The Johnson counter, scan_phase and the test reset synchronizer are its only
# registers. The tree built for test_clk balances them against the shift trees
# behind the counter, which left scan_phase 262 ps off the others, so its
# buffers are taken out again.
set test_clock [[$block findBTerm test_clk] getNet]
set test_registers {}
set tree_cells {}
set nets [list $test_clock]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend test_registers $iterm
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [string match clk*test_clk* [$inst getName]]} {
      lappend tree_cells $inst
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      error "cts: test_clk reaches [$inst getName], which is no register"
    }
  }
}
set sum_x 0
set sum_y 0
foreach iterm $test_registers {
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set test_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] test_clock_buffer]
set test_leaf [odb::dbNet_create $block test_clock_leaf]
$test_leaf setSigType CLOCK
[$test_buffer findITerm A] connect $test_clock
[$test_buffer findITerm Y] connect $test_leaf
foreach iterm $test_registers {
  $iterm disconnect
  $iterm connect $test_leaf
}
foreach inst $tree_cells {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && $net ne $test_clock} { odb::dbNet_destroy $net }
}
$test_buffer setLocation [expr {$sum_x / [llength $test_registers]}] [expr {$sum_y / [llength $test_registers]}]
$test_buffer setPlacementStatus PLACED
puts "cts: test_clk drives [llength $test_registers] registers through test_clock_buffer, [llength $tree_cells] tree cells removed"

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

# Hang each SRAM on the nearest ungated leaf of its register tree
foreach {pin net} $sram_clocks {
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] || ![string match clk* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set leaf [$output getNet]
    if {$leaf eq "NULL"} continue
    set scan_flops 0
    foreach load [$leaf getITerms] {
      if {[string match SDFH* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} { incr scan_flops }
    }
    if {!$scan_flops || [behind_gate $leaf]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "cts: no register leaf found for [[$pin getInst] getName]" }
  $pin connect $best
  puts "cts: [[$pin getInst] getName] on [$best getName], [format %.1f [expr {$best_distance / double($dbu)}]] um away"
}

# Time against the tree
# Port budgets now count from the mean arrival of the registers.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew_before_repair.txt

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
