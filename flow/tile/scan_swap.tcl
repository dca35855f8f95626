# Scan flop swap
source [file dirname [info script]]/config.tcl
load_stage SS $::env(STAGE_IN)
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# Swap every flop for its scan twin
# The scan flop is made under the old name, with D, CLK and QN on their nets
# and SE on the scan enable. SI waits on shared tie cells until the chains are
# stitched.
set swapped 0
set tie_net ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flop vt]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $flop]_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  if {$swapped % $tie_fanout == 0} {
    set tie_net [odb::dbNet_create $block scan_tie_[expr {$swapped / $tie_fanout}]]
    set tie [odb::dbInst_create $block $tie_master scan_tie_cell_[expr {$swapped / $tie_fanout}]]
    [$tie findITerm L] connect $tie_net
  }
  [$scan findITerm SI] connect $tie_net
  incr swapped
}

# Check that no plain flop is left
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL|DHL|DLL|ASYNC)} $master]} {
    puts "not swapped: [$inst getName] ($master)"
    incr plain
  }
}
puts "swapped $swapped flops, $plain sequential cells left without a scan twin"
if {$plain} { exit 1 }

save_stage 4_scan
