# Top ECO helpers

# Walk the incoming stitch paths
# Each stitch_rx port leads through single-load buffers (the port buffer and
# any hold cells) to a tile's pin. The result maps each tile pin's name to its
# timing pin and the cells on the way.
proc stitch_rx_paths {} {
  set paths {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match stitch_rx_* [$bterm getName]]} continue
    set net [$bterm getNet]
    set cells {}
    set end ""
    while {1} {
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $loads] != 1} break
      set load [lindex $loads 0]
      set inst [$load getInst]
      if {[$inst isBlock]} {
        set end [$inst getName]/[[$load getMTerm] getName]
        set pin [[sta::find_instance [$inst getName]] find_pin [[$load getMTerm] getName]]
        break
      }
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
      lappend cells $inst
      set net [[$inst findITerm Y] getNet]
    }
    if {$end ne ""} { dict set paths $end [list $pin $cells] }
  }
  return $paths
}

# Walk the outgoing stitch paths
# Each stitch_tx port is driven through single-load buffers (the port buffer
# and any hold cells) from a tile's pin. The result maps each port's name to
# the timing pin of the cell that drives it and the cells on the way.
proc stitch_tx_paths {} {
  set paths {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match stitch_tx_* [$bterm getName]]} continue
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set last [$driver getInst]
    set cells {}
    set inst $last
    while {![$inst isBlock]} {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
      lappend cells $inst
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
    }
    if {![$inst isBlock] || ![llength $cells]} continue
    set pin [[sta::find_instance [$last getName]] find_pin Y]
    dict set paths [$bterm getName] [list $pin $cells]
  }
  return $paths
}

# Legalize the given cells alone
# A wider cell may overlap its neighbour. Every other cell is locked while the
# rows are legalized, so that only the given cells move; the port buffers,
# which are firm, are freed for it and made firm again. Fill cells go first;
# the rows are filled again at the end.
proc legalize_only {cells} {
  remove_fillers
  set locked {}
  set moving [dict create]
  foreach inst $cells { dict set moving $inst 1 }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $moving $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set firm {}
  foreach inst $cells {
    if {[$inst getPlacementStatus] ne "FIRM"} continue
    $inst setPlacementStatus PLACED
    lappend firm $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach inst $firm { $inst setPlacementStatus FIRM }
}

# Take the flow's port margins out
# The mode constraints count the incoming stitch paths' hold from 20 ps and
# the link inputs' setup from 357 ps. A session of the layout tool takes an
# output's reference early for setup, where the sign-off takes it late, so
# the outgoing stitch paths get the reference's spread at SS back. The scan
# ports' bound is the functional mode's, whose budgets count from test_clk's
# registers. The flow's count from shift_g0's, whose tree comes about 840 ps
# later, which the bound's -ignore_clock_latency leaves in, so the flow read
# the scan inputs of tiles 6 and 7 up to 10.9 ps short on a layout whose
# sign-off passed every mode. The result is the reference's spread at SS.
proc mode_port_budgets {} {
  set outside [at_mean_arrival core_clk]
  set_input_delay {*}$outside -min 20 [get_ports stitch_rx_*]
  set_input_delay {*}$outside -max 357 [get_ports {cfg_valid cfg_data* rsp_ready}]
  set reference [lindex $outside end]
  with_output_to_variable text { report_arrival -scene SS -digits 2 $reference }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at [get_full_name $reference]"
  }
  set_output_delay {*}$outside -max [expr {464 - ($late - $early)}] [get_ports stitch_tx_*]
  set test_outside [at_mean_arrival test_clk]
  set_input_delay {*}$test_outside -max 1000 [get_ports scan_in*]
  set_output_delay {*}$test_outside -max 1000 [get_ports scan_out*]
  expr {$late - $early}
}
