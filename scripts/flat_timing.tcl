# Flat timing of the row
set check_name FLAT-TIMING
source [file join [file dirname [info script]] flat_design.tcl]

# Read one mode's constraints on the built tree
set mode [need_env CHECK_MODE]
set sdc [need_env CHECK_SDC]
need_file $sdc "constraints of mode $mode"
if {![info exists ::env(PARASITICS)] || $::env(PARASITICS) ne "none"} {
  set ::clock_tree_built 1
}

# Take the port reference from the top's own registers
# The constraints place every port budget with the sign-off's at_mean_arrival,
# which names the register nearest the mean clock arrival of the registers it
# can see. The top's sign-off sees the tiles as macros, so its mean is taken
# over the top's own registers. Read flat, the tiles' registers would join the
# mean and move every port budget some 45 to 110 ps later, so the ports would
# be timed against another reference than the one the sign-off and the tile
# views assume. The check therefore hides the tiles' registers from the helper
# as soon as the constraints source it. A clock that then reaches no register
# of the top stops the check, because its budgets would silently fall back to
# the ideal clock edge.
# Note that timers differ on a reference pin. OpenSTA, which the sign-off runs,
# takes the reference register's late arrival for an output's setup and its
# early arrival for hold, without reconvergence credit. The router's timer
# takes the opposite edges and credits the clock path shared with the port's
# register, so its port slacks come out tens of picoseconds below the
# sign-off's. Run the check under OpenSTA to compare with the sign-off path by
# path.
set tile_names [dict create {*}[concat {*}[lmap tile $tiles { list $tile 1 }]]]
set reference_hooked 0

proc in_tile {pin} {
  set name [get_full_name $pin]
  set slash [string first / $name]
  return [expr {$slash > 0 && [dict exists $::tile_names [string range $name 0 $slash-1]]}]
}

proc report_reference {clock corner every own scale} {
  set mean_every [expr {[tcl::mathop::+ {*}[dict values $every]] / [dict size $every] * $scale}]
  set mean_own [expr {[tcl::mathop::+ {*}[dict values $own]] / [dict size $own] * $scale}]
  puts [format "%s: reference of %s at %s: mean of %d top registers %.1f ps (of all %d registers %.1f ps, %+.1f ps)" \
    $::check_name $clock $corner [dict size $own] $mean_own [dict size $every] $mean_every [expr {$mean_every - $mean_own}]]
}

# Drop the tiles' registers from the helper's register lists
# Under the router's timer the helper lists {corner {pin latency}} for one
# clock, and under OpenSTA {clock {pin {corner seconds}}} for every clock. A
# clock that reaches no register of the top's own is dropped, and its port
# budgets then count from its edge, as in the sign-off, where the tiles are
# macros. own_reference refuses a missing reference for any other clock.
proc own_sinks {clock} {
  set every [::clock_arrival::every_sink $clock]
  set own {}
  dict for {corner pins} $every {
    set kept [dict filter $pins script {pin time} { expr {![in_tile $pin]} }]
    if {![dict size $kept]} {
      continue
    }
    dict set own $corner $kept
    dict set ::own_clocks [get_name [lindex [get_clocks $clock] 0]] 1
    report_reference $clock $::corner $pins $kept 1.0
  }
  return $own
}

proc own_latencies {{skip {}}} {
  set every [::clock_arrival::every_latency $skip]
  set own {}
  dict for {clock pins} $every {
    set kept [dict filter $pins script {pin corners} { expr {![in_tile $pin]} }]
    if {![dict size $kept]} {
      continue
    }
    dict set own $clock $kept
    dict set ::own_clocks $clock 1
    foreach corner [dict keys [lindex [dict values $kept] 0]] {
      set all_times [dict map {pin corners} $pins { dict get $corners $corner }]
      set own_times [dict map {pin corners} $kept { dict get $corners $corner }]
      report_reference $clock $::corner $all_times $own_times [sta::time_sta_ui 1.0]
    }
  }
  return $own
}

proc own_reference {clock} {
  set words [::clock_arrival::every_reference $clock]
  if {$::clock_tree_built && "-reference_pin" ni $words} {
    if {[dict exists $::own_clocks $clock]} {
      check_fail "at_mean_arrival $clock gave {$words}, which names no register"
    }
    puts "$::check_name: $clock clocks no register of the top's own, so its port budgets count from its edge, as in the sign-off"
  }
  if {"-reference_pin" in $words} {
    set pin [lindex $words [lsearch $words -reference_pin]+1]
    if {[in_tile $pin]} {
      check_fail "at_mean_arrival $clock chose [get_full_name $pin] inside a tile"
    }
    puts "$::check_name: port budgets of $clock count from [get_full_name $pin]"
  }
  return $words
}

proc hook_reference {args} {
  if {$::reference_hooked || [info procs ::at_mean_arrival] eq ""} {
    return
  }
  if {[info procs ::clock_arrival::sinks] ne ""} {
    rename ::clock_arrival::sinks ::clock_arrival::every_sink
    proc ::clock_arrival::sinks {clock} { own_sinks $clock }
  } elseif {[info procs ::clock_arrival::latencies] ne ""} {
    rename ::clock_arrival::latencies ::clock_arrival::every_latency
    proc ::clock_arrival::latencies {{skip {}}} { own_latencies $skip }
  } else {
    check_fail "the sourced at_mean_arrival has no register list that the check knows how to restrict"
  }
  rename ::at_mean_arrival ::clock_arrival::every_reference
  proc ::at_mean_arrival {clock} { own_reference $clock }
  set ::reference_hooked 1
  puts "$::check_name: port references restricted to the top's own registers"
}

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
set ::own_clocks {}
trace add execution source leave hook_reference
read_sdc $sdc
trace remove execution source leave hook_reference
if {!$reference_hooked && [info commands ::at_mean_arrival] ne ""} {
  check_fail "at_mean_arrival was defined outside the check's hook, so its reference may count the tiles"
} elseif {!$reference_hooked} {
  puts "$check_name: note: $sdc sets no port budget against the mean clock arrival"
}
set_propagated_clock [all_clocks]
puts "$check_name: mode $mode from $sdc, clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]]"

# Worst path of a kind, or nothing
proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set best ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    if {$best eq "" || $slack < [lindex $best 0]} {
      set best [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $best
}

set failed {}
set label "$mode/$corner"

# Check setup and hold over the whole row
foreach kind {max min} check {setup hold} {
  set found [worst $kind]
  if {$found eq ""} {
    lappend failed "$check: no constrained path"
    puts "$check_name: $label $check: no constrained path"
    continue
  }
  lassign $found slack from to
  puts [format "%s: %s %-5s worst slack %8.1f ps  %s -> %s" $check_name $label $check $slack $from $to]
  if {$slack < 0} {
    lappend failed [format "%s %.1f ps" $check $slack]
    report_checks -path_delay $kind -group_path_count 5 -format end
  }
}

# Check every crossing between shift groups
set groups [lsort [lmap clock [get_clocks -quiet shift_g*] { get_full_name $clock }]]
if {$mode ne "func"} {
  if {[llength $groups] != 4} {
    check_fail "mode $mode defines shift groups {$groups}, not shift_g0 to shift_g3"
  }
  set crossings 0
  foreach launch $groups {
    foreach capture $groups {
      if {$launch eq $capture} {
        continue
      }
      foreach kind {max min} check {setup hold} {
        set found [worst $kind -from [get_clocks $launch] -to [get_clocks $capture]]
        if {$found eq ""} {
          continue
        }
        incr crossings
        lassign $found slack from to
        puts [format "%s: %s %-5s %s -> %s worst slack %8.1f ps  %s -> %s" \
          $check_name $label $check $launch $capture $slack $from $to]
        if {$slack < 0} {
          lappend failed [format "%s %s -> %s %.1f ps" $check $launch $capture $slack]
        }
      }
    }
  }
  if {$crossings == 0} {
    lappend failed "no path crosses between shift groups"
  }
  puts "$check_name: $label $crossings timed crossings between shift groups"
}

if {[llength $failed]} {
  puts "$check_name FAIL: $label [join $failed {, }]"
  exit 1
}
puts "$check_name PASS: $label setup and hold met"
exit 0
