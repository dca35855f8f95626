# Top layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)

# Show cells and macros without the grid
set options {}
foreach {control value} {Nets/Power false Nets/Ground false Tracks/Pref false Tracks/Non\ Pref false
                         Misc/Instances/names false Layers/M8 false Layers/M9 false Layers/M7 false} {
  lappend options -display_option [list $control $value]
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
