# Stitch path reports of a sign-off run

# Read the run's own libraries, layout and parasitics
set run $::env(SIGNOFF_OUT)
set corner $::env(CORNER)
set out $::env(WINDOWS_DIR)
set script [open $run/timing/func/$corner/sta.tcl]
set text [read $script]
close $script
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> libraries]} {
  error "stitch windows: no library list in $run/timing/func/$corner/sta.tcl"
}
suppress_message STA 1212
foreach library [lmap word $libraries { string trim $word \" }] {
  read_liberty $library
}
read_db $run/layout/final.odb
set spef $run/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Read the functional constraints as the sign-off does
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source constraints/top_func.sdc

# Write every stitch path, setup at SS and hold at FF
set check [expr {$corner eq "SS" ? "max" : "min"}]
puts "stitch windows: $check paths at $corner"
report_checks -path_delay $check -from [get_ports stitch_rx*] -group_path_count 4096 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -format json -digits 4 > $out/rx_$corner.json
report_checks -path_delay $check -to [get_ports stitch_tx*] -group_path_count 4096 -endpoint_path_count 1 \
  -format json -digits 4 > $out/tx_$corner.json
