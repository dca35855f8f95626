# Top scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(TOP_REPORTS)
file mkdir $reports

# Find the flops on the test clock
# The Johnson counter, scan_phase and the test reset synchronizer run on
# test_clk itself and make the shift clocks, so they stay out of the chains.
set test_clock_net [[$block findBTerm test_clk] getNet]
set left_out {}
foreach iterm [$test_clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] isSequential]} {
    lappend left_out [$inst getName]
  }
}

# Swap every other flop for its scan twin
# SI stays open until the chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
  set name [$inst getName]
  if {$name in $left_out} continue
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# Check that no other plain flop is left
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]] && [$inst getName] ni $left_out} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} { error "scan: flops without a scan twin: [lrange $plain 0 9]" }

set handle [open $reports/scan_left_out.txt w]
foreach name [lsort $left_out] { puts $handle $name }
close $handle
puts "scan: swapped $swapped flops, left [llength $left_out] on test_clk out of the chains"
