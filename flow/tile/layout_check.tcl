# Tile layout checks
source [file dirname [info script]]/config.tcl
load_stage SS $::env(STAGE_IN)
source [file dirname [info script]]/../common/layout_checks.tcl
