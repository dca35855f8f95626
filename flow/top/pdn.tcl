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
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ibist_tile"} continue
  set row_bottom [expr {min($row_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
}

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

# Lay M8 over the whole die
# M8 carries no signal, so the bay gets the tile row's pitch too. Each macro
# stands about 41 um from the nearer bump of one rail, and the straps take
# the layer's widest width, with the wide-metal spacing, so that 67% of M8
# carries supply. At 1.6 um on a 5.2 um pitch the VSS drop read 2.11%.
set m8_width 2.0
set m8_spacing 1.0
set m8_pitch 6.0
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset [expr {$row_bottom + 0.4}]

# Lay M9 under every bump
# Each 16 um bump pad then covers three straps of each rail. The first strap
# keeps 0.8 um off the west edge, because one that touches the edge is drawn
# past the die's north and south edges.
set m9_width 2.0
set m9_spacing 1.0
set m9_pitch 6.0
set m9_offset 1.6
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

# Lay dense M5, M6 and M7 over the macros
# Each macro draws about 19 mA at SS through its M4 rails, and the IR analysis
# feeds that current in at the middle of the macro. On the core pitch only
# three M6 straps of each rail crossed a macro, and the vias of the middle M5
# strap to the lowest of them carried 1.5 mA, those from M6 to M7 up to
# 2.6 mA. With M6 at 2.7 um the macro farthest from its VDD bump still read
# 6 mV more than the cells beside it, and M7 at twice the core's density
# takes the current up to M8. The M5 straps keep 1 um off both side edges,
# clear of the signal pins on one of them.
#
# The analysis feeds each macro's current into all of its M4 rails at the
# macro's middle column, 8.36 um from either side edge. On release 2.0's
# layout the fail log's bank 1 read 13.2 mV there, 10.2 mV on average on the
# M5 over the macro and 9.3 mV on the M8 above it: about 3 mV lay between the
# grid and that column, in the M4 rails and the vias up to M5. So the M5
# pattern is set to put one pair of straps over the middle column, the VSS
# strap's centre 0.156 um west of it and the VDD strap's 0.036 um east, and
# two more pairs stand 0.48 and 0.60 um to either side, which gives the rails
# of both supplies three vias within 0.8 um of the point where the current
# enters.
define_pdn_grid -name sram -macro -cells {fakeram7_128x64} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.724 -number_of_straps 13
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 7.724 -number_of_straps 2
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sram -layers {M7 M8}

pdngen
