# Top libraries

set platform $::env(PLATFORM_DIR)
set abstract $::env(TILE_ABSTRACT)
set corners [expr {[info exists ::env(TOP_CORNERS)] ? $::env(TOP_CORNERS) : "SS"}]
set flavors [expr {[info exists ::env(TOP_VT)] ? $::env(TOP_VT) : "LVT RVT SLVT"}]
set vt_tag [dict create LVT L RVT R SLVT SL]

# Read technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $flavors {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tag $flavor]_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $::env(TILE_LEF)

# Read timing views of each corner
# The SRAMs have one typical view, which serves every corner.
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach flavor $flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty {*}$scene [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*] 0]
    }
  }
  read_liberty {*}$scene $platform/lib/NLDM/fakeram7_128x64.lib
  read_liberty {*}$scene $abstract/ibist_tile_${corner}.lib
}

# Keep hold repair to LVT cells
# A hold cell is bought at FF and paid for at SS. RVT cells take about 2.1
# times their FF delay at SS, derates included, LVT ones 1.9 times and SLVT
# ones 1.8 times. SLVT hold cells put the top's SLVT share at 46% of its
# instances, over the limit of 32%, so the top's are LVT.
proc hold_cells_lvt {} {
  set_dont_use [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL HB*_ASAP7_75t_R HB*_ASAP7_75t_SL}]
  unset_dont_use {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
}

# Find the nets of the stitch paths
# The port nets and the nets at the tiles' stitch pins, which hold the port
# buffers and any hold cells between them.
proc stitch_nets {} {
  concat [get_nets -of_objects [get_ports {stitch_rx_* stitch_tx_*}]] \
    [get_nets -of_objects [get_pins -of_objects [get_cells -filter "ref_name == ibist_tile"] -filter "name =~ stitch_*"]]
}
