# Resistor network of a sign-off IR run
# Runs the sign-off's own IR script of one supply net (IR_TCL, the run's
# ir/NET.tcl) with its analysis replaced by a write of the network that the
# analysis solves, to SPICE_OUT. The script is read from the run folder and
# is not kept in the project.
set file [open $::env(IR_TCL)]
set text [read $file]
close $file
if {![regsub {analyze_power_grid -net \$::so::net [^\n]*} $text \
      "write_pg_spice -net \$::so::net $::env(SPICE_OUT)" text]} {
  error "ir spice: no analysis command found in $::env(IR_TCL)"
}
regsub {set ::so::here "[^"]*"} $text "set ::so::here \"[pwd]\"" text
eval $text
