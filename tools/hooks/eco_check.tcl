# The router's own checks on the spliced wires: opens, dead ends and rings by metal alone, and
# the design rules on the whole layout. Either count above zero stops the stage.
set wiring_faults [check_wiring -verbose]
puts "eco check: $wiring_faults wiring faults"
detailed_route -check_only -output_drc $::env(REPORTS)/eco_check_drc.rpt -verbose 1
set file [open $::env(REPORTS)/eco_check_drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
puts "eco check: $violations routing violations"
if {$wiring_faults != 0 || $violations != 0} {
  error "eco check: the spliced layout has faults"
}
