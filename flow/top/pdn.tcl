# Top power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the tile row
set row_bottom 1e9
set row_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ibist_tile"} continue
  set box [$inst getBBox]
  set row_bottom [expr {min($row_bottom, double([$box yMin]) / $dbu)}]
  set row_top [expr {max($row_top, double([$box yMax]) / $dbu)}]
}
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]

# Lay cell rails and the top's own straps
# M5 and M6 stop at the tiles, which own those layers.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Cover the die with M7
set m7_width 0.544
set m7_spacing 1.616
set m7_pitch 4.32
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 1.08

# Lay M8 densest over the tile row
set m8_width 1.6
set m8_spacing 1.0
set m8_row_pitch 5.2
set m8_upper_pitch 10.4
set row_straps [expr {int(($row_top - $row_bottom) / $m8_row_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_row_pitch \
  -offset [expr {$row_bottom + 0.4}] -number_of_straps $row_straps
set upper_offset [expr {$row_bottom + 0.4 + $row_straps * $m8_row_pitch}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_upper_pitch \
  -offset $upper_offset -number_of_straps [expr {int(($die_top - $upper_offset - 2 * $m8_width) / $m8_upper_pitch) + 1}]

# Lay M9 under every bump
# Each 16 um bump pad then covers three straps of each rail.
set m9_width 1.6
set m9_spacing 1.0
set m9_pitch 5.2
set m9_offset 0.8
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset

# Join the layers
# Vias above M6 get a wider cut pitch, since the stock arrays break the via
# spacing rules of the kit's deck.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join each tile's M6 straps from M7
define_pdn_grid -name tile -macro -cells ibist_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}

# Join the SRAMs' M4 rails from M5
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
