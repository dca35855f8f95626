# Tile fill, netlist and final reports
source [file dirname [info script]]/config.tcl
load_corners $repair_corners $::env(STAGE_IN)
source $platform_dir/setRC.tcl
set reports $::env(REPORTS_DIR)

# Fill every free site
filler_placement $fill_cells

# Connect the supplies of every cell
# Cells made after the power grid, from the scan swap to the fill, have their
# supply pins still open.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Write the layout before extraction
save_stage 8_final

# Check supplies, routing and macros
source [file dirname [info script]]/../common/layout_checks.tcl
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $::env(BUILD_DIR)/8_final.v

# Extract and report
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/8_final.spef
read_tree_constraints $::env(FLOW_SDC) read_spef $::env(BUILD_DIR)/8_final.spef
report_clock_skew -digits 1 > $reports/8_final_skew.txt
set report_stage 8_final
source [file dirname [info script]]/report.tcl
