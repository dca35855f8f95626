# Top libraries

set platform $::env(PLATFORM_DIR)
set abstract $::env(TILE_ABSTRACT)
set corner [expr {[info exists ::env(TOP_CORNER)] ? $::env(TOP_CORNER) : "SS"}]
set flavors [expr {[info exists ::env(TOP_VT)] ? $::env(TOP_VT) : "LVT RVT SLVT"}]
set vt_tag [dict create LVT L RVT R SLVT SL]

# Read technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $flavors {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tag $flavor]_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $abstract/ibist_tile.lef

# Read timing views of the corner
foreach flavor $flavors {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*] 0]
  }
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_*.lib*] 0]
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $abstract/ibist_tile_${corner}.lib
