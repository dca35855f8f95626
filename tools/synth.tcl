# Tile synthesis
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)
set_thread_count $::env(NUM_THREADS)

# Slow corner, three thresholds
source flow/tile/config.tcl
foreach lib [corner_libs SS] {
  read_liberty $lib
}

# Keep out cells without a scan twin
# DFFHQx4 and the falling-edge and asynchronous flops have no SDFH twin, and
# the scan flops and clock gates come only from the RTL or the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* SDF* ICG* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep every register as written
# Rule checks on the RTL pair registers by name, so none may be merged, dropped
# as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources and constraints
read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

# Reports and netlist
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $out
