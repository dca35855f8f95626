# Tile layout settings

# Kit
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set thresholds {LVT RVT SLVT}
set site asap7sc7p5t
set row_height 0.27

proc corner_libs {corner} {
  set dir $::platform_dir/lib/NLDM
  set files {}
  foreach vt $::thresholds {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend files $dir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  return $files
}

# Read the kit and a saved stage
proc load_stage {corner {odb ""}} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  if {$odb ne ""} {
    read_db $odb
  }
}

# Read the kit at several corners and a saved stage
proc load_corners {corners odb} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $odb
}

# Read the flow constraints behind a built tree
# The port delays then count from the registers' mean clock arrival, which
# the constraints find only on wires with parasitics. The parasitics are made
# again after reading, since a port load set later is otherwise timed wrong.
proc read_tree_constraints {sdc args} {
  set ::clock_tree_built 1
  {*}$args
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  {*}$args
}

# Save a stage as database and DEF
proc save_stage {name} {
  write_db $::env(BUILD_DIR)/$name.odb
  write_def $::env(BUILD_DIR)/$name.def
  puts "saved $name"
}

# Floorplan
# Routed cells fill this share of the core. The scan swap is counted exactly
# from the netlist, and the clock tree, hold and repair buffers as a share of
# the scan netlist (8 to 24% on this kit, the more the further timing misses).
set target_utilization 0.66
set routing_growth 1.14

# The rows start two rows up. The M5 straps stop short of the stitch pins, so
# rails below 0.54 um would get no stacked via.
set core_bottom 0.54

# A trial may fix the height in outline grids with TILE_OUTLINE_STEPS.
set outline_steps [expr {[info exists ::env(TILE_OUTLINE_STEPS)] ? $::env(TILE_OUTLINE_STEPS) : ""}]
set aspect_ratio 4.0
set outline_grid 1.728
set pin_layer M5
set pin_depth 0.384
set stitch_slots 16
set slot_wires 32

# Tracks
# M3 and above start at 0, so that every copy of the tile, turned or not, has
# its pins on the top's tracks. M2 repeats seven tracks in each row.
set m2_track_offsets {0.045 0.081 0.117 0.153 0.189 0.225 0.27}
set track_pitches {M3 {0.036 0.036} M4 {0.036 0.048} M5 {0.048 0.048} M6 {0.048 0.064} M7 {0.064 0.064}}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set port_band_height 8.64
# The straps stand twice the kit's pitch apart, since the stacked vias from
# the M2 rails up to each M5 strap take horizontal tracks on M2 to M4. A trial
# may set another pitch with TILE_STRAP_PITCH.
set strap_pitch [expr {[info exists ::env(TILE_STRAP_PITCH)] ? $::env(TILE_STRAP_PITCH) : 10.8}]
# The M5 straps are 0.216 um wide, the kit's next width after 0.12, so that
# the stacked vias down to the rails hold twice the cuts (six on V2, four on
# V3). That halves the resistance from strap to rail and costs vertical tracks
# only, of which the tile has room to spare.
set m5_strap {-width 0.216 -spacing 0.072}
set m5_offset 0.3
set m6_strap {-width 0.288 -spacing 0.096}
set m6_offset 0.513

# Scan swap
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set tie_fanout 16

# Scan chains
# A chain is one per scan input, and none may hold over 700 flops.
set scan_chain_limit 700
set scan_buffer BUFx2_ASAP7_75t_R
set scan_lane_width 2.0

# Placement
# Repair keeps to the cells that synthesis may use, and may size scan flops
# and clock gates.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* SDFL* DHL* DLL*}
set routing_layers M2-M6

# The cells are spread nearly evenly, since at a density of 0.72 they gather
# in the middle of the tile and its horizontal tracks overflow.
set placement_density 0.64

# Clock tree
# The port registers may lie at most 30 ps from the mean arrival, and clock
# pins may see at most 60 ps of slew at the typical corner.
set repair_corners {SS FF}
set clock_max_skew 20
set clock_max_slew 45
set clock_wire_layer M5
set hold_margin 4
set hold_buffer_percent 7

# Repair hold with SLVT buffers only
# A hold buffer is bought at FF and paid for at SS. RVT buffers take about
# 2.1 times their FF delay at SS, derates included, and SLVT ones 1.8 times,
# which leaves the stitch inputs more of their setup window at the top.
proc repair_hold {} {
  set slow_buffers [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}]
  set_dont_use $slow_buffers
  repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $::hold_buffer_percent
  unset_dont_use $slow_buffers
}

# Routing
# Global routing counts every track, since the detailed router closes this
# tile with all of them and the kit's reduction of a quarter leaves overflow.
set clock_routing_layers M4-M6
set routing_adjustment 0.0

# Fill comes in each threshold, since a gap takes the implant of its row.
set fill_cells {}
foreach vt {R L SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}

# Group slices
# Registers of group g by side, as patterns of instance names. The outgoing
# side of group g sits above slot 2g, the incoming side above slot 15 - 2g.
set slice_density 0.6
set slice_patterns {
  outgoing {{^u_pattern\.u_group\\?\[%d\\?\]}}
  incoming {{^u_expected\..*u_group\\?\[%d\\?\]} {^u_group\\?\[%d\\?\]\.}}
}
