# Tile power grid
source [file dirname [info script]]/config.tcl
load_stage SS $::env(STAGE_IN)

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and straps
# The M6 straps are the tile's supply pins, which the top's M7 straps join at
# every crossing.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 {*}$m5_strap -pitch $strap_pitch -offset $m5_offset
add_pdn_stripe -grid tile -layer M6 {*}$m6_strap -pitch $strap_pitch -offset $m6_offset -extend_to_boundary

# Add straps over the port registers
# The 512 stitch registers switch together on one edge along the south edge,
# so the M6 pitch is halved over that band.
set band_offset [expr {$m6_offset + $strap_pitch / 2}]
set band_straps [expr {int(floor(($port_band_height - $band_offset) / $strap_pitch)) + 1}]
add_pdn_stripe -grid tile -layer M6 {*}$m6_strap -pitch $strap_pitch -offset $band_offset \
  -number_of_straps $band_straps -extend_to_boundary

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

save_stage 3_pdn
