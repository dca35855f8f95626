# SRAM clock gates of the top
# Each SRAM macro takes its clock from a clock gate of its own in the memory
# wrapper, enabled by its bank enable. The clock-tree stage keeps that gate:
# the tree is built without the gates, each gate's clock input then hangs on a
# buffer of its own beside the macro's clock pin, and the gate stands between
# that buffer and the pin.

# Find the gate that drives a macro's clock pin
# Stops if the pin's net has any other driver, or another load.
proc macro_gate {macro} {
  set pin [$macro findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "macro gates: the clock pin of [$macro getName] is not connected"
  }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr loads
    }
  }
  if {[llength $drivers] != 1} {
    error "macro gates: the clock pin of [$macro getName] has [llength $drivers] drivers"
  }
  set gate [[lindex $drivers 0] getInst]
  set master [[$gate getMaster] getName]
  if {![string match ICG* $master] || [[[lindex $drivers 0] getMTerm] getName] ne "GCLK"} {
    error "macro gates: the clock pin of [$macro getName] is driven by [$gate getName] ($master), not by a clock gate"
  }
  if {$loads != 1} {
    error "macro gates: the gate [$gate getName] of [$macro getName] drives $loads pins, not the macro's clock pin alone"
  }
  return $gate
}

# List the SRAM macros
proc sram_macros {block} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} { lappend macros $inst }
  }
  if {![llength $macros]} { error "macro gates: the layout holds no SRAM macro" }
  return $macros
}

# Check that every macro's clock pin is driven by its own gate
# Each gate must be fed from the clock, not from another gate's output.
proc check_macro_gates {block} {
  set gates {}
  foreach macro [sram_macros $block] {
    set gate [macro_gate $macro]
    if {[dict exists $gates [$gate getName]]} {
      error "macro gates: [$gate getName] drives two macros"
    }
    dict set gates [$gate getName] [$macro getName]
    set clock [[$gate findITerm CLK] getNet]
    if {$clock eq "NULL"} {
      error "macro gates: the clock input of [$gate getName] is not connected"
    }
  }
  puts "macro gates: [dict size $gates] macros, each on a clock gate of its own"
  return $gates
}

# Take each gate's clock input off the clock before the tree is built
# Returns the pairs of macro and gate.
proc detach_macro_gates {block} {
  check_macro_gates $block
  set pairs {}
  foreach macro [sram_macros $block] {
    set gate [macro_gate $macro]
    [$gate findITerm CLK] disconnect
    lappend pairs $macro $gate
  }
  return $pairs
}

# Put a gate beside its macro's clock pin, on the side away from the macro
proc place_macro_gate {block macro gate offset} {
  set dbu [$block getDbUnitsPerMicron]
  set box [[$macro findITerm clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro_box [$macro getBBox]
  set west [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2}]
  set width [[$gate getMaster] getWidth]
  if {$west} {
    set x [expr {[$macro_box xMin] - round($offset * $dbu) - $width}]
  } else {
    set x [expr {[$macro_box xMax] + round($offset * $dbu)}]
  }
  $gate setLocation $x $pin_y
  $gate setPlacementStatus PLACED
  return [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}] $west]
}

# Report the worst hold slack at each macro's inputs
# The gate's delay moves the macro's clock later, so the inputs' hold time is
# read again once the gate stands in the clock path.
proc report_macro_hold {block label} {
  foreach macro [sram_macros $block] {
    set worst ""
    set misses 0
    foreach pin [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"] {
      set slack [get_property $pin slack_min]
      if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e20} continue
      if {$slack < 0} { incr misses }
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "macro gates: no timed input on [$macro getName]" }
    puts [format "macro gates: %s inputs' hold %s: worst %+.1f ps, %d missed" [$macro getName] $label $worst $misses]
  }
}

# Report each macro's clock arrival against the registers' mean
proc report_macro_clocks {block corners} {
  foreach corner $corners {
    set mean [register_mean $corner]
    foreach macro [sram_macros $block] {
      set arrival [rise_arrival core_clk [get_pins [$macro getName]/clk] $corner]
      if {$arrival eq ""} { error "macro gates: no clock arrival at [$macro getName]/clk" }
      puts [format "macro gates: %s clock %+.1f ps from the registers' mean at %s" [$macro getName] \
        [expr {$arrival - $mean}] $corner]
    }
  }
}
