# Top floorplan

source [file dirname [info script]]/libraries.tcl
read_verilog $::env(TOP_NETLIST)
link_design ibist_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# Set sizes of the row
# Every x dimension is a multiple of 1.728 um, which fits the 54 nm site and the
# 36, 48 and 64 nm track pitches, so each tile copy sits on track.
set grid 1.728
set channel 10.368
set strip_rows 12
set row_height 0.27
set band_height 10.26
set bay_width 345.6

set tiles [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ibist_tile"} continue
  $inst getName
}]]
set tile_master [[ord::get_db] findMaster ibist_tile]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set pitch [expr {$tile_width + $channel}]
foreach value [list $tile_width $channel $pitch] {
  if {abs($value / $grid - round($value / $grid)) > 1e-6} {
    error "floorplan: $value um is off the $grid um grid"
  }
}

set sram_master [[ord::get_db] findMaster fakeram7_128x64]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]

# Derive the die from the row and the macro row
# The height is rounded up to whole rows that leave it 36 nm above a 48 nm step,
# because the macros' M4 pins then lie on track with their tops flush with the core.
set strip_height [expr {$strip_rows * $row_height}]
set tile_y $strip_height
set band_top [expr {ceil(($tile_y + $tile_height + $band_height) / $row_height - 1e-6) * $row_height}]
set die_width [expr {[llength $tiles] * $tile_width + ([llength $tiles] - 1) * $channel}]
set rows [expr {int(ceil(($band_top + $sram_height) / $row_height))}]
while {($rows * 270) % 48 != 36} { incr rows }
set die_height [expr {$rows * $row_height}]
set sram_y [expr {$die_height - $sram_height}]

# Set out the macro pairs
# Each pair holds two macros of one memory, mirrored so that their pin edges
# face each other across a routing gap. The pairs stand one VDD bump pitch
# apart, so that each draws on its own bumps of the upper row, and each
# stands midway between a VDD bump and the VSS bump east of it. Centred under
# the VDD bumps, the macros dropped 8 to 10 mV on VDD but 14 to 15 mV on
# VSS, whose bumps then lay 50 um away. The fail log takes the west pair and
# the repair map's two halves the others, so that each half's read
# multiplexers sit beside its two banks.
set pair_gap 15.552
set bump_pitch 100.0
set pair_offset [expr {$bump_pitch / 4}]
set pair_macros {
  {u_sram_fail_log.u_bank0 u_sram_fail_log.u_bank1}
  {u_sram_repair_map.u_bank0_low u_sram_repair_map.u_bank1_low}
  {u_sram_repair_map.u_bank0_high u_sram_repair_map.u_bank1_high}
}
set pair_spans {}
set index 0
foreach pair $pair_macros {
  set centre [expr {$die_width / 2.0 + $pair_offset + ($index - 1) * $bump_pitch}]
  set west [expr {round(($centre - $pair_gap / 2.0 - $sram_width) / 0.054) * 0.054}]
  lappend pair_spans [list $west [expr {$west + 2 * $sram_width + $pair_gap}]]
  incr index
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t

# Trim rows above the band to the bay
# Cells above the interface band go only into the bay, so the rows, rails and
# taps elsewhere up there would only add leakage and tap cells. In the macro
# row, and in the row right under it, whose upper rail would lie on the
# macros' lower edge, the rows also leave out each pair and its gap, which
# carries the pins' wires only. The rows stop four sites short of the macros,
# since rails that end on a macro's edge touch its obstructions.
set band_top_dbu [expr {round($band_top * $dbu)}]
set sram_y_dbu [expr {round($sram_y * $dbu)}]
set bay_west [expr {$die_width / 2.0 + $pair_offset - $bay_width / 2.0}]
set bay_east [expr {$die_width / 2.0 + $pair_offset + $bay_width / 2.0}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $band_top_dbu} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set spans [list [list $bay_west $bay_east]]
  if {[$box yMax] >= $sram_y_dbu} {
    set spans {}
    set west $bay_west
    foreach span $pair_spans {
      lassign $span pair_west pair_east
      lappend spans [list $west $pair_west]
      lappend spans [list [expr {$pair_west + $sram_width}] [expr {$pair_east - $sram_width}]]
      set west $pair_east
    }
    lappend spans [list $west $bay_east]
  }
  odb::dbRow_destroy $row
  set piece 0
  foreach span $spans {
    lassign $span west east
    set first [expr {int(ceil($west * $dbu / $site_width) + 4) * $site_width}]
    set sites [expr {int(($east * $dbu - $first) / $site_width) - 4}]
    odb::dbRow_create $block ${name}_$piece $site $first $y $orient HORIZONTAL $sites $site_width
    incr piece
  }
}

# Drop the strip row right under the tiles
# Its upper rail would lie on the tiles' own edge rail, which their views block.
set tile_bottom [expr {round($tile_y * $dbu)}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] == $tile_bottom} { odb::dbRow_destroy $row }
}

# Drop the two highest rows of the bay
# The north pins take M5 along the die's north edge, so the straps stop short
# of the rails there, and a clock buffer in the highest row dropped 9 mV more
# than the cells around it.
set die_top_dbu [expr {round($die_height * $dbu)}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $die_top_dbu - round(2 * $row_height * $dbu)} { odb::dbRow_destroy $row }
}

# Drop the two lowest strip rows
# The stitch pins take M5 along the die's south edge, so the straps stop short
# of the rails at 0 and 0.27 um and join them only every 15 um or so, which
# cost 3% of supply drop at the port buffers there.
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < round(2 * $row_height * $dbu)} { odb::dbRow_destroy $row }
}

# Make tracks from the origin
foreach {layer pitch_x pitch_y} {M1 0.036 0.036 M3 0.036 0.036 M4 0.036 0.048 M5 0.048 0.048
                                 M6 0.048 0.064 M7 0.064 0.064 M8 0.08 0.08 M9 0.08 0.08} {
  make_tracks $layer -x_offset 0 -x_pitch $pitch_x -y_offset 0 -y_pitch $pitch_y
}
# M2 keeps the cells' own pattern of seven tracks in each row
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0 -x_pitch 0.036 -y_offset $offset -y_pitch 0.27
}

# Place tiles west to east
set index 0
foreach name $tiles {
  place_macro -macro_name $name -location [list [expr {$index * $pitch}] $tile_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

# Place the macro pairs
# The west macro of each pair is mirrored, so that its pins on the kit's west
# edge turn to the east and face its partner's across the gap.
foreach pair $pair_macros span $pair_spans {
  lassign $span west east
  lassign $pair mirrored plain
  place_macro -macro_name $mirrored -orientation MY -exact -location [list $west $sram_y]
  place_macro -macro_name $plain -orientation R0 -exact -location [list [expr {$east - $sram_width}] $sram_y]
  foreach name $pair { [$block findInst $name] setPlacementStatus FIRM }
}

# Insert taps
# Row pieces under 14 um would get no tap, so the channels lose their rows.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0 -halo_width_y 0 -row_min_width 14

# Block channels between tiles
set tile_top [expr {$tile_y + $tile_height}]
for {set index 0} {$index < [llength $tiles] - 1} {incr index} {
  set west [expr {$index * $pitch + $tile_width}]
  create_blockage -region [list $west $tile_y [expr {$west + $channel}] $tile_top]
}

# Block the upper area outside the bay
# Its rows are gone already, and the blockages also keep global placement from
# spreading the central logic over it.
create_blockage -region [list 0 $band_top $bay_west $die_height]
create_blockage -region [list $bay_east $band_top $die_width $die_height]

source [file dirname [info script]]/io.tcl
source [file dirname [info script]]/pdn.tcl

# Save checkpoint
file mkdir $::env(TOP_BUILD)
write_db $::env(TOP_BUILD)/floorplan.odb
write_def $::env(TOP_BUILD)/floorplan.def
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, [llength $tiles] tiles at a pitch of [format %.3f $pitch] um"
