# Top routing

source [file dirname [info script]]/libraries.tcl
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* SDFL* ICG* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M4-M7
if {[info exists ::env(TOP_PLACE_SETTINGS)]} {
  source $::env(TOP_PLACE_SETTINGS)
}

set block [ord::get_db_block]
set reports $::env(TOP_REPORTS)
file mkdir $reports

# Route globally and repair on the routes
# The LVT delay cells that placement keeps out serve hold repair here. Hold is
# repaired to 3 ps on these routes, since detailed routing took up to 6 ps off
# the ends that had met hold here without a margin. The repair on the
# extracted routes closes what is left, so a larger margin here only pads the
# stitch paths further at SS.
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing

# Read the constraints again on the global routes
# The port budgets count from the registers' mean clock arrival, which the
# constraints find when they are read. Read before any wire, they took a late
# register for the mean, and hold repair padded stitch outputs that had met.
read_sdc $::env(TOP_SDC)
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
source $::env(TOP_HOOKS)
set all_buffers [get_lib_cells BUF*]
hold_cells_lvt
top_repair_hold 3
unset_dont_use $all_buffers
detailed_placement
check_placement
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -digits 1 > $reports/groute_setup.txt

# Write the stitch paths on the global routes
# Each tile's worst bit is judged from these before the routes are trusted.
file mkdir $reports/windows
foreach corner {SS FF} check {max min} {
  report_checks -scenes $corner -path_delay $check -from [get_ports stitch_rx*] -to [get_clocks core_clk] \
    -group_path_count 4096 -endpoint_path_count 1 -format json -digits 4 > $reports/windows/rx_$corner.json
  report_checks -scenes $corner -path_delay $check -from [get_clocks core_clk] -to [get_ports stitch_tx*] \
    -group_path_count 4096 -endpoint_path_count 1 -format json -digits 4 > $reports/windows/tx_$corner.json
}

# Write the clock arrivals behind the windows
# Early and late arrival at each corner, in ps, of the budgets' reference
# register and of every tile pin.
set handle [open $reports/windows/clocks.txt w]
lassign [at_mean_arrival core_clk] - - - reference
foreach corner {SS FF} {
  foreach pin [concat [list $reference] [get_pins u_tile_*/clk]] {
    with_output_to_variable text { report_arrival -scene $corner -digits 2 $pin }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "route: no core_clk arrival at [get_full_name $pin]"
    }
    puts $handle "$corner [get_full_name $pin] $early $late"
  }
}
close $handle

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.txt

# Fill the rows
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Save checkpoint
write_db $::env(TOP_BUILD)/route.odb
write_def $::env(TOP_BUILD)/route.def
