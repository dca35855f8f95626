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
read_sdc $sdc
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
