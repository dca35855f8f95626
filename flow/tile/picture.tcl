# Routed tile picture
source [file dirname [info script]]/config.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(TILE_DEF)

# Show cells and signal wires without the grid
set options {}
foreach {control value} {Nets/Power false Nets/Ground false Tracks/Pref false Tracks/Non\ Pref false
                         Misc/Instances/names false} {
  lappend options -display_option [list $control $value]
}
save_image -resolution 0.3 {*}$options $::env(PICTURE)
