# The changed nets' new wires join what each kept of its own in the edited database. Nothing
# else is routed, placed or sized.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_wires.tcl]
set results $::env(RESULTS)
set reports $::env(REPORTS)

read_db $results/7_eco_edit.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set block [ord::get_db_block]

set wires {}
source $results/eco_wires.tcl
dict for {name elements} $wires {
  set net [$block findNet $name]
  set kept [wire_elements $net]
  write_wire $net [concat $kept $elements]
  puts "eco splice: $name, [llength $kept] kept and [llength $elements] new elements"
}

if {[info exists ::env(ECO_CHECK_HOOK)]} {
  source $::env(ECO_CHECK_HOOK)
}

write_db $results/7_eco.odb
write_def $results/7_eco.def
write_verilog $results/7_eco.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/7_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/7_eco.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
