# Top extraction of a routed stage

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $::env(TILE_LEF)
read_def $::env(STAGE_DEF)

# Give the vias the kit's resistance
# The technology LEF leaves the cut layers without it. The values are the
# platform's RC settings, in kilohms there and ohms here.
set file [open $platform/setRC.tcl]
set settings [read $file]
close $file
set cuts 0
foreach {line layer kilohms} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} $settings] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  incr cuts
}
if {$cuts == 0} {
  error "extract: no via resistance in the platform's RC settings"
}

# Extract and write the wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_SPEF)
puts "extract: $cuts via layers priced, wires written to $::env(STAGE_SPEF)"
