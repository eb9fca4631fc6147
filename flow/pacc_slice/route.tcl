source [file join [file dirname [info script]] .. setup.tcl]
set results $::env(RESULTS)
set reports $::env(REPORTS)
set stage $::env(ROUTE_STAGE)

if {$stage eq "global"} {
  read_db $results/4_cts.odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_routing_layers -signal M2-M7 -clock M4-M7
  if {[info exists ::env(TRUNK_HOOK)]} {
    source $::env(TRUNK_HOOK)
  }

  # global route
  # M2 is the pin layer of every cell and loses most to access, so it keeps more in reserve than
  # the layers above. M7 already lacks every third track, which its track grid leaves out.
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3-M7 0.25
  global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min

  # tree on the global routes
  # Placement estimates put the tuned points of the input and banks regions up to 20 ps off their
  # arrivals on the global routes. Each point is aimed again there, at the mean arrival at SS of
  # every clk_core register.
  source [file join [file dirname [info script]] clock_nets.tcl]
  set block [ord::get_db_block]
  global_route -start_incremental
  set registers {}
  foreach gate {input banks drain classifier} {
    set registers [concat $registers [register_sinks [[[$block findInst u_gate_$gate.u_icg] findITerm GCLK] getNet]]]
  }
  set registers [concat $registers [register_sinks [$block findNet clk_core_free]]]
  tune_tree [pins_mean $registers] global_routing global
  detailed_placement
  estimate_parasitics -global_routing

  # repair on global routes
  repair_design
  repair_timing -setup -setup_margin 10
  repair_timing -hold -hold_margin 10
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

  # antennas
  if {[check_antennas] > 0} {
    repair_antennas -iterations 5 -ratio_margin 30
    detailed_placement
    check_placement
  }

  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
  }
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/grt_setup.rpt
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/grt_hold.rpt
  write_db $results/5_1_grt.odb
  write_guides $results/5_1_grt.guide
} else {
  read_db $results/5_1_grt.odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_routing_layers -signal M2-M7 -clock M4-M7

  # detailed route
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $reports/route_drc.rpt -verbose 1
  check_antennas -report_file $reports/route_antennas.rpt

  write_db $results/5_2_route.odb
  write_def $results/5_2_route.def
  write_verilog $results/5_2_route.v

  # routed timing
  # Each corner reads the extracted file on its own, which in one session with both corners loaded
  # is the only way the fast corner gets its parasitics.
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $results/5_2_route.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/5_2_route.spef
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
  }
}
