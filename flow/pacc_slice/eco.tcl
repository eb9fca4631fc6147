source [file join [file dirname [info script]] .. setup.tcl]
source $::env(LAYOUT_PLAN)
set results $::env(RESULTS)
set reports $::env(REPORTS)

read_db $results/5_2_route.odb
set ::clock_tree_built 1

# The routed wires are timed from the route stage's extraction, because extracting in this
# session would drop the router's patches from the database. The port budgets choose their
# reference register when the constraints are read, so a plan that reads the extraction first
# has it chosen on the routed wires, as sign-off chooses it.
if {$spef_before_sdc} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/5_2_route.spef
  }
}
read_sdc $::env(SDC)
set_routing_layers -signal M2-M7 -clock M4-M7
if {!$spef_before_sdc} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/5_2_route.spef
  }
}

set block [ord::get_db_block]

# tree trim
source [file join [file dirname [info script]] clock_nets.tcl]
set registers [register_sinks [$block findNet clk_core_free]]
foreach gate {input banks drain classifier} {
  set registers [concat $registers [register_sinks [[[$block findInst u_gate_$gate.u_icg] findITerm GCLK] getNet]]]
}
set trimmed [trim_tree [pins_mean $registers]]

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup $hold]

if {$setup < 0 || $hold < $hold_floor} {
  # cells as routed
  # A cell that changed flavour only keeps its wires, since every flavour of a cell has the same
  # footprint and pins.
  proc footprint {inst} {
    return [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {}]
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [footprint $inst]]
  }

  # repair on extracted wires
  global_route -start_incremental
  if {$setup < 0} {
    repair_timing -setup -setup_margin 5
  }
  repair_timing -hold -hold_margin $hold_floor
  detailed_placement
  check_placement

  # Nets of every new, moved or resized cell lose their wires, so the router lays them again
  # from new guides.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [footprint $inst]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/eco_drc.rpt -verbose 1
  check_antennas -report_file $reports/eco_antennas.rpt

  write_db $results/5_3_eco.odb
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $results/5_3_eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/5_3_eco.spef
  }
  puts [format "eco: after, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
} elseif {$trimmed} {
  write_db $results/5_3_eco.odb
} else {
  file copy -force $results/5_2_route.odb $results/5_3_eco.odb
}
