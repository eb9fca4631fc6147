# The TT cell views are named here, ahead of the common setup that reads them, because only the
# hand-off timing model uses that corner.
set corner_files(tt) {TT nldm_211120 nldm_220122 nldm_220123}
source [file join [file dirname [info script]] .. setup.tcl]
set results $::env(RESULTS)
set stage [expr {[info exists ::env(FINISH_STAGE)] ? $::env(FINISH_STAGE) : "fill"}]

if {$stage eq "fill"} {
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
  exit
}

# hand-off views, one corner and one mode a session
# FINAL_NAME names another final layout, such as that of a metal-only change.
set final [expr {[info exists ::env(FINAL_NAME)] ? $::env(FINAL_NAME) : "6_final"}]
read_db $results/$final.odb
set ::clock_tree_built 1
set corner $::env(CORNERS)
set mode [lindex [split [file tail $::env(SDC)] .] end-1]

if {$stage eq "model"} {
  # The model's arcs start at the block's own pins, so the constraints leave out the driving
  # cell of the inputs, which would otherwise add its delay to every arc.
  set ::timing_model 1
  read_sdc $::env(SDC)
  read_spef $results/$final.spef
  write_timing_model -library_name pacc_slice_$corner $results/${final}_$corner.lib
  if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $results/$final.lef
  }
} else {
  read_sdc $::env(SDC)
  read_spef $results/$final.spef
  write_sdc -map_hpins $results/${final}_$mode.sdc
}
