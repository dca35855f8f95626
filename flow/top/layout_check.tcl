# Top layout checks
source [file dirname [info script]]/libraries.tcl
read_db $::env(STAGE_IN)
source [file dirname [info script]]/../common/layout_checks.tcl
