source [file join [file dirname [info script]] .. setup.tcl]
source $::env(LAYOUT_PLAN)
set results $::env(RESULTS)

read_db $results/3_place.odb
read_sdc $::env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set gates {input banks drain classifier}

source [file join [file dirname [info script]] clock_nets.tcl]

proc add_cell {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * [$block getDefUnits])}] [expr {round($y * [$block getDefUnits])}]
  $inst setPlacementStatus PLACED
  return $inst
}

# trunk
# clk_core enters at mid-height on the west edge and runs east through the gap of the west bank
# block to the middle of the core, where the gates stand. Its buffers stand at most the plan's
# spacing apart, which keeps the edge sharp on the long M6 run.
set core [$block getCoreArea]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set trunk_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set trunk_start [expr {[$core xMin] / double($dbu) + 1.0}]
set trunk_end [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu - 1.0}]
set stages [expr {max(2, int(ceil(($trunk_end - $trunk_start) / $trunk_buffer_spacing)) + 1)}]
set step [expr {($trunk_end - $trunk_start) / ($stages - 1)}]

set port_net [$block findNet clk_core]
set port_loads [$port_net getITerms]
set trunk_nets {}
set previous $port_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set buffer [add_cell clk_core_trunk_buffer_$stage BUFx16f_ASAP7_75t_L [expr {$trunk_start + $stage * $step}] $trunk_y]
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block clk_core_trunk_$stage]
  [$buffer findITerm Y] connect $previous
  lappend trunk_nets [$previous getName]
}

# taps
# Each gate has a tap buffer of its own halfway between the trunk end and the gate. The fifth tap
# takes every sink that is not behind a gate. New nets and cells never share a name, which the
# SPEF name map cannot tell apart.
set tap_nets {}
foreach gate $gates {
  set icg [$block findInst u_gate_$gate.u_icg]
  lassign [$icg getLocation] x y
  set tap [add_cell clk_core_tap_buffer_$gate BUFx6f_ASAP7_75t_L [expr {($trunk_end + $x / double($dbu)) / 2}] \
    [expr {($trunk_y + $y / double($dbu)) / 2}]]
  [$tap findITerm A] connect $previous
  set net [odb::dbNet_create $block clk_core_tap_$gate]
  [$tap findITerm Y] connect $net
  [$icg findITerm CLK] disconnect
  [$icg findITerm CLK] connect $net
  dict set tap_nets $gate clk_core_tap_$gate
}
set tap [add_cell clk_core_tap_buffer_free BUFx6f_ASAP7_75t_L $trunk_end [expr {$trunk_y - 2.0}]]
[$tap findITerm A] connect $previous
set free_net [odb::dbNet_create $block clk_core_free]
[$tap findITerm Y] connect $free_net
dict set tap_nets free clk_core_free
foreach iterm $port_loads {
  if {[$iterm getNet] eq $port_net} {
    $iterm disconnect
    $iterm connect $free_net
  }
}
global_connect
detailed_placement

# The trunk and the taps keep double spacing, so their delay stays steady against neighbours.
# Wider wires are not taken, because the kit's vias and width tables leave the router to draw
# them at the least width anyway. The layer setting that keeps the trunk on M6 is the router's
# own and comes from the hook.
create_ndr -name trunk_rule -spacing {*2}
foreach name [concat $trunk_nets [dict values $tap_nets]] {
  assign_ndr -ndr trunk_rule -net $name
}
if {[info exists ::env(TRUNK_HOOK)]} {
  source $::env(TRUNK_HOOK)
}

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own that arrives about 150 ps
# before the registers. Their clock pins leave the build and get a driver on the register tree.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend macro_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

# regional trees
set tree_nets {}
foreach gate $gates {
  lappend tree_nets [[[[$block findInst u_gate_$gate.u_icg] findITerm GCLK] getNet] getName]
}
lappend tree_nets clk_core_free clk_fab clk_ring
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40

# SRAM clock drivers
# An SRAM clock pin loads 25 fF, as much as a whole leaf of registers, so each macro gets a
# driver of its own near its pins, fed from the input of the nearest leaf buffer or from the net
# one level above. Higher nets span the region, and a driver there slows the whole tree.
set sram_drivers {}
foreach entry $macro_pins {
  lassign $entry iterm root
  set macro [$iterm getInst]
  set unit [regsub -all {u_|\.} [regsub {\.u_(ram|table)\.u_macro$} [$macro getName] {}] {}]
  set name clk_core_sram_$unit
  set pin_box [$iterm getBBox]
  if {![dict exists $sram_drivers $name]} {
    set nearest ""
    set nearest_distance 1e12
    foreach sink [branch_sinks [$block findNet $root]] {
      set leaf [[[[$block findITerm $sink] getNet] getFirstOutput] getInst]
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
      if {$distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    set feeds {}
    set buffer $nearest
    while {[llength $feeds] < 2 && [string match BUF* [[$buffer getMaster] getName]]} {
      set feed [[$buffer findITerm A] getNet]
      lappend feeds [$feed getName]
      set buffer [[$feed getFirstOutput] getInst]
    }
    set macro_box [$macro getBBox]
    set side [expr {[$pin_box xMin] < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -2.0 : 0.5}]
    set driver [add_cell clk_core_sram_driver_$unit BUFx12f_ASAP7_75t_L [expr {[$pin_box xMin] / double($dbu) + $side}] \
      [expr {[$pin_box yMin] / double($dbu)}]]
    [$driver findITerm A] connect [$block findNet [lindex $feeds 0]]
    [$driver findITerm Y] connect [odb::dbNet_create $block $name]
    dict set sram_drivers $name [list $driver [[[$nearest findITerm Y] getNet] getName] $feeds]
  }
  $iterm connect [$block findNet $name]
}
global_connect
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# SRAM driver sizes
# Each driver takes the feed and size whose arrival comes nearest to 10 ps before its leaf. The
# SRAM inputs need 50 ps of hold and have over 100 ps of setup to spare, so an early SRAM clock
# saves hold buffers.
set sram_lead 10.0
dict for {name entry} $sram_drivers {
  lassign $entry driver leaf feeds
  set best {}
  set best_error 1e12
  foreach feed $feeds {
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect [$block findNet $feed]
    foreach master {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
      $driver swapMaster [$db findMaster $master]
      estimate_parasitics -placement
      set error [expr {abs([mean_arrival $name] + $sram_lead - [mean_arrival $leaf])}]
      if {$error < $best_error} {
        set best [list $feed $master]
        set best_error $error
      }
    }
  }
  lassign $best feed master
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect [$block findNet $feed]
  $driver swapMaster [$db findMaster $master]
  puts [format "clock tree: %s on %s, %s, %.1f ps from its aim" $name $feed $master $best_error]
}
estimate_parasitics -placement

# tap padding
# Every branch is padded at its tap with clock buffers until its mean arrival at SS is within half
# a pad of the latest branch, and at least of the middle of the 270 to 350 ps window.
set means {}
dict for {name net} $tap_nets {
  dict set means $name [mean_arrival $net]
}
set target [tcl::mathfunc::max 310.0 {*}[dict values $means]]
dict for {name net} $tap_nets {
  set tap [$block findInst clk_core_tap_buffer_$name]
  lassign [$tap getLocation] x y
  set mean [dict get $means $name]
  set pad_delay 15.0
  set pads 0
  while {$target - $mean > $pad_delay / 2 && $pads < 16} {
    insert_buffer -net $net -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name ${net}_pad_buffer \
      -net_name ${net}_pad -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 0.54}]]
    estimate_parasitics -placement
    set padded [mean_arrival $net]
    set pad_delay [expr {$padded - $mean}]
    set mean $padded
    incr pads
  }
  puts [format "clock tree: branch %s %.1f ps, %d pads, %.1f ps" $name [dict get $means $name] $pads $mean]
}
detailed_placement
set_dont_touch [get_cells {clk_core_trunk_buffer_* clk_core_tap_* clk_core_free_pad_* clk_core_sram_driver_* u_gate_*.u_icg}]

# repair after the tree
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
write_db $results/4_cts.odb
write_def $results/4_cts.def
write_verilog $results/4_cts.v
