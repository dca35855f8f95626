# Layout checks on a final database

# Count supply pins left off a supply net
set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "layout check: open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}

# Count signal nets with several pins and no wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "layout check: unrouted net [$net getName]"
    }
  }
}

# Count macros outside the core or off their rows
set core [$block getCoreArea]
set bad_macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] ||
      [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    incr bad_macros
    puts "layout check: macro [$inst getName] outside the core or not fixed"
  }
}

puts "layout check: $open_supplies open supply pins, $unrouted unrouted nets, $bad_macros illegal macros"
if {$open_supplies || $unrouted || $bad_macros} {
  error "layout check failed"
}
