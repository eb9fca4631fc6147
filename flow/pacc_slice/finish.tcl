source [file join [file dirname [info script]] .. setup.tcl]
set results $::env(RESULTS)
set reports $::env(REPORTS)

read_db $results/5_3_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)

# fill
# Filler cells have no metal above the rails, so they go in after routing without touching a
# wire. The decap cells carry M1 shapes and are left out for that reason. Each gap takes the
# threshold flavour of its neighbours, so fillers of all three come in.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/6_final.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
}
report_design_area
