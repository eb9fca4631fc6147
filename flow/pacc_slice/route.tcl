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

  # SRAM clock drivers on the global routes
  # Sized on the placement estimate, the SRAM clock pins came out up to 20 ps off their registers
  # once routed. Each driver takes its size again from the global routes, aiming 10 ps ahead of
  # the mean of its region's registers.
  source [file join [file dirname [info script]] clock_nets.tcl]
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach driver [$block getInsts] {
    if {![string match clk_core_sram_driver_* [$driver getName]]} {
      continue
    }
    set root [[$driver findITerm A] getNet]
    while {![string match ICG* [[[[$root getFirstOutput] getInst] getMaster] getName]]} {
      set root [[[[$root getFirstOutput] getInst] findITerm A] getNet]
    }
    # A bank SRAM's driver stands behind its port gate, and aims at the registers of the net that
    # clocks that gate.
    set gate [[$root getFirstOutput] getInst]
    if {[string match *.u_port_*.u_icg [$gate getName]]} {
      set root [[$gate findITerm CLK] getNet]
    }
    set registers {}
    while {1} {
      foreach sink [branch_sinks $root] {
        if {![[[[$block findITerm $sink] getInst] getMaster] isBlock]} {
          lappend registers $sink
        }
      }
      set above [[$root getFirstOutput] getInst]
      if {[llength $registers] || ![string match BUF* [[$above getMaster] getName]]} {
        break
      }
      # a leaf that clocks port gates alone aims at the net above it
      set root [[$above findITerm A] getNet]
    }
    set srams [branch_sinks [[$driver findITerm Y] getNet]]
    $driver setDoNotTouch 0
    set best ""
    set best_error 1e12
    foreach master {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
      $driver swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -global_routing
      set error [expr {abs([pins_mean $srams] + 10.0 - [pins_mean $registers])}]
      if {$error < $best_error} {
        set best $master
        set best_error $error
      }
    }
    $driver swapMaster [[ord::get_db] findMaster $best]
    $driver setDoNotTouch 1
    puts [format "clock tree: %s %s, %.1f ps from its aim" [$driver getName] $best $best_error]
  }
  estimate_parasitics -global_routing

  # loop gates on the global routes
  # The tree script pads a bank's loop and write-behind gates on the placement estimate, which
  # left a gate with two pads up to 18 ps late once the wires were extracted. On the global
  # routes, a padded gate more than 8 ps later than the latest unpadded gate of its bank loses
  # its last pad, a gate more than 8 ps earlier takes one more, and the pads of each take the
  # size that brings it nearest that gate.
  foreach bank {0 1 2 3 4 5 6 7} {
    set gates {}
    foreach stage {read_data result behind1 behind2} {
      lappend gates [$block findInst u_bank$bank.u_local_$stage.u_icg]
    }
    set pads {}
    set means {}
    foreach gate $gates {
      set chain {}
      set buffer [[[$gate findITerm CLK] getNet] getFirstOutput]
      while {[string match *_pad* [[$buffer getInst] getName]]} {
        lappend chain [$buffer getInst]
        set buffer [[[[$buffer getInst] findITerm A] getNet] getFirstOutput]
      }
      dict set pads [$gate getName] $chain
      dict set means [$gate getName] [mean_arrival [[[$gate findITerm GCLK] getNet] getName]]
    }
    set unpadded [lmap gate $gates {expr {[llength [dict get $pads [$gate getName]]] ? [list] : [dict get $means [$gate getName]]}}]
    set unpadded [concat {*}$unpadded]
    set target [tcl::mathfunc::max {*}[expr {[llength $unpadded] ? $unpadded : [dict values $means]}]]
    foreach gate $gates {
      set chain [dict get $pads [$gate getName]]
      set net [[[$gate findITerm GCLK] getNet] getName]
      if {abs([dict get $means [$gate getName]] - $target) <= 3.0} {
        continue
      }
      if {$target - [dict get $means [$gate getName]] > 8.0} {
        # a gate that comes early by more than half a pad takes one more
        set clock_pin [$gate findITerm CLK]
        set name [string map {. _ \\ {} [ _ ] _} [$gate getName]]_CLK_grt
        $gate setDoNotTouch 0
        insert_buffer -load_pins [list [$gate getName]/CLK] -buffer_cell BUFx2_ASAP7_75t_L \
          -buffer_name ${name}_pad -net_name ${name}_pad
        $gate setDoNotTouch 1
        set chain [concat [list [[[$clock_pin getNet] getFirstOutput] getInst]] $chain]
      } elseif {![llength $chain]} {
        continue
      } elseif {[dict get $means [$gate getName]] - $target > 8.0} {
        # the pad next to the gate goes, its input net taking the gate's clock pin
        set pad [lindex $chain 0]
        set clock_pin [$gate findITerm CLK]
        set pad_net [$clock_pin getNet]
        set feed [[$pad findITerm A] getNet]
        $clock_pin disconnect
        [$pad findITerm A] disconnect
        [$pad findITerm Y] disconnect
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $pad_net
        $clock_pin connect $feed
        set chain [lrange $chain 1 end]
      }
      set best ""
      set best_error 1e12
      foreach master [expr {[llength $chain] ? {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L} : {none}}] {
        foreach pad $chain {
          $pad swapMaster [[ord::get_db] findMaster $master]
        }
        estimate_parasitics -global_routing
        set error [expr {abs([mean_arrival $net] - $target)}]
        if {$error < $best_error} {
          set best $master
          set best_error $error
        }
      }
      foreach pad $chain {
        $pad swapMaster [[ord::get_db] findMaster $best]
      }
      puts [format "clock tree: %s, %d pads of %s, %.1f ps from the bank's %.1f ps" [$gate getName] [llength $chain] $best $best_error $target]
    }
    estimate_parasitics -global_routing
    set final [lmap gate $gates {mean_arrival [[[$gate findITerm GCLK] getNet] getName]}]
    puts [format "clock tree: bank %d loop gates %.1f to %.1f ps on the global routes" $bank [tcl::mathfunc::min {*}$final] [tcl::mathfunc::max {*}$final]]
  }

  # ungated leaves of the gated regions
  # The loop gates' pads lift a bank's local registers above the ungated registers beside them.
  # On the global routes, each leaf of ungated registers in the input and banks regions that comes
  # more than 25 ps before the mean of its region's local gate registers takes a pad.
  foreach region {input banks} {
    set root [[[$block findInst u_gate_$region.u_icg] findITerm GCLK] getNet]
    set local_means {}
    set leaves {}
    foreach sink [tree_sinks $root] {
      set inst [$sink getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[string match *.u_local_*.u_icg [$inst getName]]} {
        lappend local_means [mean_arrival [[[$inst findITerm GCLK] getNet] getName]]
      } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        set leaf [[[$sink getNet] getFirstOutput] getInst]
        if {[string match BUF* [[$leaf getMaster] getName]]} {
          dict set leaves [$leaf getName] [[$sink getNet] getName]
        }
      }
    }
    set target [expr {[::tcl::mathop::+ {*}$local_means] / [llength $local_means]}]
    set padded 0
    dict for {leaf net} $leaves {
      if {$target - [mean_arrival $net] > 25.0} {
        set name [string map {. _ \\ {} [ _ ] _} $leaf]
        insert_buffer -load_pins [list $leaf/A] -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name ${name}_lift -net_name ${name}_lift
        incr padded
      }
    }
    estimate_parasitics -global_routing
    puts [format "clock tree: region %s, local gates at %.1f ps, %d of %d ungated leaves padded" $region $target $padded [dict size $leaves]]
  }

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
